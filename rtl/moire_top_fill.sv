// =============================================================================
// moire_top_fill.sv : NoC fill port and two-slot fill buffer
// =============================================================================

module moire_top_fill
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // network-on-chip fill
  input  logic                         noc_fill_valid,
  output logic                         noc_fill_ready,
  input  logic [MISS_ID_W-1:0]         noc_fill_id,
  input  logic [1:0]                   noc_fill_sector,
  input  logic [SECTOR_BITS-1:0]       noc_fill_data,

  // slot release by the lookup
  input  lk_op_e                       lk_op,
  input  logic                         lk_fill_slot,

  // beat to the lookup and the banks
  output logic                         fill_valid,
  output logic                         fill_slot,
  output logic [MISS_ID_W-1:0]         fill_id,
  output logic [1:0]                   fill_sector,
  output logic [SECTOR_BITS-1:0]       fill_data,
  output logic [SECTORS-1:0]           fill_bank_valid
);

  logic                  accept;
  logic                  free_slot;
  logic [FILL_SLOTS-1:0] slot_busy;
  logic [FILL_SLOTS-1:0] slot_release;
  logic [FILL_SLOTS-1:0] slot_claim;
  logic [FILL_SLOTS-1:0] slot_busy_next;
  logic                  beat_clk;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  assign accept    = noc_fill_valid & noc_fill_ready;
  assign free_slot = slot_busy[0];

  for (genvar s = 0; s < FILL_SLOTS; s++) begin : g_slot
    assign slot_release[s] = (lk_op == LK_FILL) & (lk_fill_slot == 1'(s));
    assign slot_claim[s]   = accept & (free_slot == 1'(s));
  end

  // A claim overrides a release of the same slot, so a beat is never lost.
  assign slot_busy_next = (slot_busy & ~slot_release) | slot_claim;

  // Ready is computed from the next slot state, so it falls only when both slots
  // will be held and one more beat would overflow. It stays up during the
  // sweep, because old-generation beats must drain before the sweep can end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      noc_fill_ready <= 1'b0;
    end else begin
      slot_busy      <= slot_busy_next;
      noc_fill_ready <= ~&slot_busy_next;
    end
  end

  // A beat taken at the edge at which the core reset acts still reaches the
  // lookup's generation counts, so this register has no reset. The lookup and
  // the banks drop a beat that arrives in reset.
  always_ff @(posedge clk) begin
    fill_valid <= accept;
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  moire_icg u_beat_icg (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fill_slot   <= free_slot;
    fill_id     <= noc_fill_id;
    fill_sector <= noc_fill_sector;
    fill_data   <= noc_fill_data;
  end

  // bank select
  for (genvar k = 0; k < SECTORS; k++) begin : g_bank
    assign fill_bank_valid[k] = fill_valid & (fill_sector == 2'(k));
  end

endmodule
