// =============================================================================
// moire_tb_noc.sv : network-on-chip model with memory and fills
// =============================================================================

module moire_tb_noc
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         noc_req_valid,
  output logic                         noc_req_ready,
  input  logic                         noc_req_kind,
  input  logic [LINE_ADDR_W-1:0]       noc_req_line,
  input  logic [SECTORS-1:0]           noc_req_sector_mask,
  input  logic [MISS_ID_W-1:0]         noc_req_id,
  input  logic [LINE_BITS-1:0]         noc_req_data,
  input  logic [LINE_BITS/8-1:0]       noc_req_byte_mask,
  output logic                         noc_fill_valid,
  input  logic                         noc_fill_ready,
  output logic [MISS_ID_W-1:0]         noc_fill_id,
  output logic [1:0]                   noc_fill_sector,
  output logic [SECTOR_BITS-1:0]       noc_fill_data
);

  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  localparam int IDS = 1 << MISS_ID_W;

  typedef struct {
    logic [MISS_ID_W-1:0]    id;
    line_addr_t              line;
    logic [1:0]              sector;
    logic [SECTOR_BITS-1:0]  data;
    int unsigned             due;
  } beat_t;

  typedef struct {
    logic                    valid;
    line_addr_t              line;
    logic [SECTORS-1:0]      remaining;
    logic                    first_seen;
    logic                    replacing;
    int unsigned             requested;
    int unsigned             epoch;
  } read_t;

  typedef struct packed {
    logic                    kind;
    logic [LINE_ADDR_W-1:0]  line;
    logic [SECTORS-1:0]      sector_mask;
    logic [MISS_ID_W-1:0]    id;
    logic [LINE_BITS-1:0]    data;
    logic [LINE_BITS/8-1:0]  byte_mask;
  } offer_t;

  beat_t    beats [$];
  read_t    reads [IDS];
  beat_t    shown;
  logic     showing;
  offer_t   offered;
  logic     waiting;

  initial begin
    showing = 1'b0;
    waiting = 1'b0;
    offered = '0;
    for (int i = 0; i < IDS; i++)
      reads[i] = '{1'b0, '0, '0, 1'b0, 1'b0, 0, 0};
    noc_req_ready   = 1'b0;
    noc_fill_valid  = 1'b0;
    noc_fill_id     = '0;
    noc_fill_sector = '0;
    noc_fill_data   = '0;
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  task automatic take_write();
    write_t seen;
    string  problem;

    if (noc_req_id != {generation, 4'b0})
      error($sformatf("WRITE of line %h with id %h, expected %h", noc_req_line, noc_req_id, {generation, 4'b0}));
    for (int i = 0; i < IDS; i++)
      if (reads[i].valid && reads[i].line == noc_req_line && reads[i].epoch == core_epoch)
        error($sformatf("WRITE of line %h while READ id %h of the line has fill beats outstanding", noc_req_line, i));
    seen.line        = noc_req_line;
    seen.sector_mask = noc_req_sector_mask;
    seen.byte_mask   = noc_req_byte_mask;
    seen.data        = noc_req_data;
    if (trace)
      $display("cycle %0d WRITE line %h sectors %b", cycle, noc_req_line, noc_req_sector_mask);
    if (recording)
      noc_log.push_back('{NOC_WRITE, noc_req_line, cycle});
    problem = check_write(seen);
    if (problem != "")
      error(problem);
    store_count++;
  endtask

  task automatic take_read();
    line_data_t  value;
    beat_t       beat;
    int unsigned id;

    id = noc_req_id;
    if (noc_req_id[MISS_ID_W-1] != generation)
      error($sformatf("READ of line %h with id %h of the old generation", noc_req_line, noc_req_id));
    if (reads[id].valid)
      error($sformatf("READ of line %h reuses id %h while line %h is still being filled", noc_req_line, noc_req_id, reads[id].line));
    if (noc_req_sector_mask == '0)
      error($sformatf("READ of line %h with no sector", noc_req_line));
    if (noc_req_data != '0 || noc_req_byte_mask != '0)
      error($sformatf("READ of line %h carries data or a byte mask", noc_req_line));

    if (trace)
      $display("cycle %0d READ line %h sectors %b id %h", cycle, noc_req_line, noc_req_sector_mask, noc_req_id);
    if (recording)
      noc_log.push_back('{NOC_READ, noc_req_line, cycle});
    for (int i = 0; i < IDS; i++)
      if (reads[i].valid && reads[i].line == noc_req_line && reads[i].epoch == core_epoch)
        error($sformatf("READ of line %h while READ id %h of the line is outstanding", noc_req_line, i));

    value     = backing_line(noc_req_line);
    reads[id] = '{1'b1, noc_req_line, noc_req_sector_mask, 1'b0,
                 read_requested(noc_req_line, noc_req_sector_mask, int'(noc_req_id[3:0])), cycle, core_epoch};
    for (int s = 0; s < SECTORS; s++)
      if (noc_req_sector_mask[s]) begin
        beat.id     = noc_req_id;
        beat.line   = noc_req_line;
        beat.sector = 2'(s);
        beat.data   = value[SECTOR_BITS*s +: SECTOR_BITS];
        beat.due    = cycle + $urandom_range(fill_delay_max, fill_delay_min);
        beats.push_back(beat);
        pending_beats++;
        pending_beats_of[noc_req_id[MISS_ID_W-1]]++;
      end
    miss_count++;
    last_read_at = cycle;
    last_read_id = noc_req_id;
  endtask

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------

  task automatic take_beat();
    int unsigned id;

    id = shown.id;
    foreach (beats[i])
      if (beats[i].id == shown.id && beats[i].sector == shown.sector) begin
        beats.delete(i);
        break;
      end
    pending_beats--;
    pending_beats_of[shown.id[MISS_ID_W-1]]--;
    showing      = 1'b0;
    last_beat_at = cycle;

    if (trace)
      $display("cycle %0d fill id %h line %h sector %0d", cycle, shown.id, shown.line, shown.sector);
    if (reads[id].epoch == core_epoch)
      sector_filled(shown.line, shown.sector, reads[id].replacing && !reads[id].first_seen, reads[id].requested);
    reads[id].first_seen = 1'b1;
    reads[id].remaining[shown.sector] = 1'b0;
    if (reads[id].remaining == '0)
      reads[id].valid = 1'b0;
  endtask

  // A request once offered must stay, unchanged, until it is taken or the
  // reset edge has passed.
  always @(posedge clk) begin
    offer_t now;

    now = '{noc_req_kind, noc_req_line, noc_req_sector_mask, noc_req_id, noc_req_data, noc_req_byte_mask};
    if (waiting && core_live() && (!noc_req_valid || now != offered))
      error($sformatf("NoC request of line %h withdrawn or changed before it was taken", offered.line));
    waiting = noc_req_valid && !noc_req_ready && core_live();
    offered = now;

    if (noc_req_valid && noc_req_ready && core_live()) begin
      if (core_in_reset && trace)
        $display("cycle %0d NoC request taken %0d edges after rst_n fell", cycle, cycle - core_fall);
      if (noc_req_kind == NOC_WRITE)
        take_write();
      else
        take_read();
    end
    if (noc_fill_valid && noc_fill_ready && !power_on)
      take_beat();
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------

  function automatic logic held(beat_t beat);
    if (fill_hold || beat.due > cycle + 1)
      return 1'b1;
    if (fill_generation_only >= 0 && beat.id[MISS_ID_W-1] != 1'(fill_generation_only))
      return 1'b1;
    return fill_hold_line.exists(beat.line) && fill_hold_line[beat.line];
  endfunction

  always @(negedge clk) begin
    int choices [$];

    choices.delete();
    if (noc_ready_hold)
      noc_req_ready = cycle + 1 == noc_ready_edge;
    else if (noc_stall_period > 0)
      noc_req_ready = (cycle + 1) % noc_stall_period != 0;
    else
      noc_req_ready = $urandom_range(99) < noc_ready_percent;

    if (!showing && cycle + 1 == fill_show_edge) begin
      foreach (beats[i])
        if (!showing && beats[i].id == fill_show_id) begin
          shown   = beats[i];
          showing = 1'b1;
        end
    end
    if (!showing && $urandom_range(99) >= fill_gap_percent) begin
      foreach (beats[i])
        if (!held(beats[i]))
          choices.push_back(i);
      if (choices.size() > 0) begin
        shown   = beats[choices[$urandom_range(choices.size() - 1)]];
        showing = 1'b1;
      end
    end

    noc_fill_valid  = showing;
    noc_fill_id     = showing ? shown.id : MISS_ID_W'($urandom);
    noc_fill_sector = showing ? shown.sector : 2'($urandom);
    for (int w = 0; w < SECTOR_BITS / 32; w++)
      noc_fill_data[32*w +: 32] = showing ? shown.data[32*w +: 32] : $urandom;
  end

endmodule
