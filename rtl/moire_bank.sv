// =============================================================================
// moire_bank.sv : data bank partition, one 32-byte sector of every line
// =============================================================================

module moire_bank
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // sector served by this copy, tied at the top
  input  logic [1:0]                   bank_index,

  // lookup result
  input  lk_op_e                       lk_op,
  input  logic [SET_W-1:0]             lk_set,
  input  logic [1:0]                   lk_way,
  input  logic [SECTORS-1:0]           lk_sector_mask,
  input  logic [LANES-1:0]             lk_lane_mask,
  input  logic [LANES*WORD_OFF_W-1:0]  lk_word_offset,

  // write source of the next result, a cycle ahead of it
  input  logic [STORE_SLOT_W-1:0]      lk_source_store_slot,
  input  logic                         lk_source_fill_slot,
  input  logic                         lk_source_fill,

  // store data at issue
  input  logic                         st_valid,
  input  logic [STORE_SLOT_W-1:0]      st_slot,
  input  logic [SECTOR_BITS-1:0]       st_data,
  input  logic [SECTOR_BITS/8-1:0]     st_byte_mask,

  // fill beat for this sector
  input  logic                         fill_valid,
  input  logic                         fill_slot,
  input  logic [SECTOR_BITS-1:0]       fill_data,

  // write-through data
  output logic                         wt_valid,
  input  logic                         wt_ready,
  output logic [SECTOR_BITS-1:0]       wt_data,
  output logic [SECTOR_BITS/8-1:0]     wt_byte_mask,

  // lane output, zero where another bank owns the word
  output logic [LINE_BITS-1:0]         lane_data,

  // scan
  input  logic                         scan_en,
  input  logic [BANK_CHAINS-1:0]       scan_in,
  output logic [BANK_CHAINS-1:0]       scan_out
);

  localparam int HALVES       = 2;
  localparam int HALF_BITS    = SECTOR_BITS / HALVES;
  localparam int HALF_BYTES   = HALF_BITS / 8;
  localparam int MASK_W       = SECTOR_BITS / 8;
  localparam int SLOT_W       = SECTOR_BITS + MASK_W + 2 * HALVES;
  localparam int HALF_GROUPS  = 4;
  localparam int GROUP_BITS   = HALF_BITS / HALF_GROUPS;
  localparam int GROUP_BYTES  = HALF_BYTES / HALF_GROUPS;

  typedef logic [HALVES-1:0][HALF_BITS-1:0] sector_t;

  lk_op_e                            command_op;
  logic [SET_W-1:0]                  command_set;
  logic [1:0]                        command_way;
  logic [SECTORS-1:0]                command_sector_mask;
  logic [LANES-1:0]                  command_lane_mask;
  logic [LANES*WORD_OFF_W-1:0]       command_word_offset;

  logic                              sector_hit;
  logic                              load_hit;
  logic                              store_hit;
  logic                              rmw_hit;
  logic                              fill_hit;
  logic                              push_op;

  logic [HALVES-1:0]                 st_half_full;
  logic [HALVES-1:0]                 st_half_partial;

  logic [SECTOR_BITS-1:0]            slot_data;
  logic [MASK_W-1:0]                 slot_byte_mask;
  logic [HALVES-1:0]                 slot_half_full;
  logic [HALVES-1:0]                 slot_half_partial;

  logic [SECTOR_BITS-1:0]            fill_buffer_data;

  logic [STORE_SLOT_W-1:0]           source_store_slot;
  logic                              source_fill_slot;
  logic                              source_fill;
  logic                              source_hold;
  sector_t                           source_data;
  logic [HALVES-1:0][HALF_BYTES-1:0] source_byte_mask;
  logic [HALVES-1:0]                 source_half_full;
  logic [HALVES-1:0]                 source_half_partial;

  logic [SET_W-1:0]                  merge_set;
  logic [HALVES-1:0]                 merge_write;
  logic                              merge_pending;
  logic [HALVES-1:0][WAYS-1:0]       read_way;

  logic [HALVES-1:0]                 write_now;
  logic [HALVES-1:0]                 read_now;
  logic [SET_W-1:0]                  sram_addr;
  logic [WAYS-1:0][HALVES-1:0]       sram_enable;
  logic [WAYS-1:0][HALVES-1:0]       sram_write;
  sector_t                           sram_write_data;
  sector_t [WAYS-1:0]                sram_read_data;
  sector_t                           way_read_data;

  // ---------------------------------------------------------------------------
  // Command stage, edge 4
  // ---------------------------------------------------------------------------

  // The lookup result arrives over about 300 um of top wire, so it goes
  // straight into registers with no logic ahead of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_op <= LK_NONE;
    end else begin
      command_op <= lk_op;
    end
  end

  always_ff @(posedge clk) begin
    command_set         <= lk_set;
    command_way         <= lk_way;
    command_sector_mask <= lk_sector_mask;
    command_lane_mask   <= lk_lane_mask;
    command_word_offset <= lk_word_offset;
  end

  // The write source comes a cycle ahead of its command, so the slot reads
  // of edge 4 start at these registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_fill <= 1'b0;
    end else begin
      source_fill <= lk_source_fill;
    end
  end

  always_ff @(posedge clk) begin
    source_store_slot <= lk_source_store_slot;
    source_fill_slot  <= lk_source_fill_slot;
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign sector_hit = command_sector_mask[bank_index];
  assign load_hit   = (command_op == LK_LOAD) && sector_hit;
  assign store_hit  = ((command_op == LK_STORE_FULL) || (command_op == LK_STORE_RMW)) && sector_hit;
  assign rmw_hit    = (command_op == LK_STORE_RMW) && sector_hit;
  assign fill_hit   = (command_op == LK_FILL) && sector_hit;

  // every bank pushes, so the four FIFOs stay in step
  assign push_op = (command_op == LK_STORE_FULL) || (command_op == LK_STORE_RMW) || (command_op == LK_STORE_WT);

  // ---------------------------------------------------------------------------
  // Store buffer
  // ---------------------------------------------------------------------------

  // Each slot also keeps, per half, whether all or only some bytes are
  // enabled, so the macro enables need no wide AND of the mask.
  for (genvar h = 0; h < HALVES; h++) begin : gen_st_half
    assign st_half_full[h]    = &st_byte_mask[HALF_BYTES*h +: HALF_BYTES];
    assign st_half_partial[h] = |st_byte_mask[HALF_BYTES*h +: HALF_BYTES] && !st_half_full[h];
  end

  moire_bank_slots #(
    .ENTRIES (STORE_SLOTS),
    .WIDTH   (SLOT_W),
    .DATA_W  (SECTOR_BITS),
    .GROUPS  (8)
  ) u_store_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (st_valid),
    .write_index (st_slot),
    .write_data  ({st_half_partial, st_half_full, st_byte_mask, st_data}),
    .read_index  (source_store_slot),
    .read_data   ({slot_half_partial, slot_half_full, slot_byte_mask, slot_data})
  );

  // ---------------------------------------------------------------------------
  // Fill buffer
  // ---------------------------------------------------------------------------

  moire_bank_slots #(
    .ENTRIES (FILL_SLOTS),
    .WIDTH   (SECTOR_BITS),
    .GROUPS  (8)
  ) u_fill_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (fill_valid),
    .write_index (fill_slot),
    .write_data  (fill_data),
    .read_index  (source_fill_slot),
    .read_data   (fill_buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Write source register, edge 4
  // ---------------------------------------------------------------------------

  // The store slot and the fill slot are read at edge 4. The lookup frees a
  // store slot at edge 3 and the next store writes it at edge 5 at the
  // earliest, and a freed fill slot takes its next beat at edge 6, so the
  // entry loaded here is always the command's own.
  // Held through the write slot of a partial store, whose merge at edge 6
  // still needs the store bytes. The lookup leaves that slot empty.
  assign source_hold = (command_op == LK_STORE_RMW);

  // gated in groups of neighbouring bits, as the slots are
  for (genvar h = 0; h < HALVES; h++) begin : gen_source_half
    for (genvar g = 0; g < HALF_GROUPS; g++) begin : gen_group
      localparam int DATA_LOW = HALF_BITS * h + GROUP_BITS * g;
      localparam int MASK_LOW = HALF_BYTES * h + GROUP_BYTES * g;

      logic group_clk;

      moire_icg u_icg (
        .clk       (clk),
        .enable    (!source_hold),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        source_data[h][GROUP_BITS*g +: GROUP_BITS]       <= source_fill ? fill_buffer_data[DATA_LOW +: GROUP_BITS]
                                                                        : slot_data[DATA_LOW +: GROUP_BITS];
        source_byte_mask[h][GROUP_BYTES*g +: GROUP_BYTES] <= source_fill ? '1 : slot_byte_mask[MASK_LOW +: GROUP_BYTES];
      end
    end
  end

  // a fill writes both halves whole
  always_ff @(posedge clk) begin
    if (!source_hold) begin
      source_half_full    <= source_fill ? '1 : slot_half_full;
      source_half_partial <= source_fill ? '0 : slot_half_partial;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro controls, edge 5
  // ---------------------------------------------------------------------------

  assign write_now = {HALVES{store_hit || fill_hit}} & source_half_full;
  assign read_now  = {HALVES{load_hit}} | ({HALVES{rmw_hit}} & source_half_partial);

  assign sram_addr = merge_pending ? merge_set : command_set;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way_control
    for (genvar h = 0; h < HALVES; h++) begin : gen_half_control
      logic command_way_match;

      assign command_way_match = (command_way == 2'(w));

      assign sram_enable[w][h] = (command_way_match && (write_now[h] || read_now[h]))
                              || (read_way[h][w] && merge_write[h]);
      assign sram_write[w][h]  = (command_way_match && write_now[h])
                              || (read_way[h][w] && merge_write[h]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read way and merge write, edge 5
  // ---------------------------------------------------------------------------

  // One-hot way of each half's read. Each half's copy takes that half's read
  // enable, which keeps synthesis from merging the copies, and the half
  // selects its macro data with an AND-OR from registers of its own.
  for (genvar h = 0; h < HALVES; h++) begin : gen_read_way
    for (genvar w = 0; w < WAYS; w++) begin : gen_way_bit
      always_ff @(posedge clk) begin
        read_way[h][w] <= (command_way == 2'(w)) && read_now[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_set <= command_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= '0;
    end else begin
      merge_write <= {HALVES{rmw_hit}} & source_half_partial;
    end
  end

  assign merge_pending = |merge_write;

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  // A fill and a fully enabled half carry an all-ones mask, so the edge-5
  // write and the edge-6 merge share one path.
  for (genvar h = 0; h < HALVES; h++) begin : gen_write_data
    logic [HALF_BITS-1:0] bit_mask;

    for (genvar b = 0; b < HALF_BYTES; b++) begin : gen_byte
      assign bit_mask[8*b +: 8] = {8{source_byte_mask[h][b]}};
    end

    assign sram_write_data[h] = (source_data[h] & bit_mask) | (way_read_data[h] & ~bit_mask);
  end

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    for (genvar h = 0; h < HALVES; h++) begin : gen_half
      moire_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (sram_enable[w][h]),
        .write      (sram_write[w][h]),
        .addr       (sram_addr),
        .write_data (sram_write_data[h]),
        .read_data  (sram_read_data[w][h])
      );
    end
  end

  // way of the edge-5 read, written out because Icarus takes no loop
  // variable as an index into the packed read data
  for (genvar h = 0; h < HALVES; h++) begin : gen_way_select
    assign way_read_data[h] = (sram_read_data[0][h] & {HALF_BITS{read_way[h][0]}})
                            | (sram_read_data[1][h] & {HALF_BITS{read_way[h][1]}})
                            | (sram_read_data[2][h] & {HALF_BITS{read_way[h][2]}})
                            | (sram_read_data[3][h] & {HALF_BITS{read_way[h][3]}});
  end

  // ---------------------------------------------------------------------------
  // Load path
  // ---------------------------------------------------------------------------

  moire_bank_lanes u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_index  (bank_index),
    .load        (load_hit),
    .lane_mask   (command_lane_mask),
    .word_offset (command_word_offset),
    .read_data   (way_read_data),
    .lane_data   (lane_data)
  );

  // ---------------------------------------------------------------------------
  // Write-through FIFO
  // ---------------------------------------------------------------------------

  moire_bank_wt_fifo u_wt_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push_op),
    .push_data      (source_data),
    .push_byte_mask (source_byte_mask),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data),
    .wt_byte_mask   (wt_byte_mask)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // chains stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The registers start unknown and the core reset acts two edges after
  // rst_n falls, so the rules are checked only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The write slot of a partial store owns the macro address and the write
  // source register, so any command there but a drop would be lost or
  // would write the wrong bytes.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && source_hold) begin
      assert ((lk_op == LK_NONE) || (lk_op == LK_STORE_DROP))
        else $error("moire_bank: command in the write slot of a partial store");
    end
  end
`endif

endmodule
