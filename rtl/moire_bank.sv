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
  input  logic [STORE_SLOT_W-1:0]      lk_store_slot,
  input  logic                         lk_fill_slot,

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

  localparam int HALVES     = 2;
  localparam int HALF_BITS  = SECTOR_BITS / HALVES;
  localparam int HALF_BYTES = HALF_BITS / 8;
  localparam int MASK_W     = SECTOR_BITS / 8;
  localparam int SLOT_W     = SECTOR_BITS + MASK_W + 2 * HALVES;

  typedef logic [HALVES-1:0][HALF_BITS-1:0] sector_t;

  logic                              sector_hit;
  logic                              load_hit;
  logic                              store_hit;
  logic                              rmw_hit;
  logic                              fill_op;
  logic                              fill_hit;
  logic                              push_op;

  logic [HALVES-1:0]                 st_half_full;
  logic [HALVES-1:0]                 st_half_partial;

  logic [STORE_SLOT_W-1:0]           slot_index;
  logic [SECTOR_BITS-1:0]            slot_data;
  logic [MASK_W-1:0]                 slot_byte_mask;
  logic [HALVES-1:0]                 slot_half_full;
  logic [HALVES-1:0]                 slot_half_partial;

  logic [SECTOR_BITS-1:0]            fill_buffer_data;

  logic [SET_W-1:0]                  held_set;
  logic [1:0]                        held_way;
  logic [STORE_SLOT_W-1:0]           held_slot;
  logic [HALVES-1:0]                 rmw_write;
  logic                              rmw_pending;

  logic [HALVES-1:0]                 write_now;
  logic [HALVES-1:0]                 read_now;
  logic [SET_W-1:0]                  sram_addr;
  logic [WAYS-1:0][HALVES-1:0]       sram_enable;
  logic [WAYS-1:0][HALVES-1:0]       sram_write;
  sector_t                           sram_write_data;
  sector_t [WAYS-1:0]                sram_read_data;
  sector_t                           way_read_data;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign sector_hit = lk_sector_mask[bank_index];
  assign load_hit   = (lk_op == LK_LOAD) && sector_hit;
  assign store_hit  = ((lk_op == LK_STORE_FULL) || (lk_op == LK_STORE_RMW)) && sector_hit;
  assign rmw_hit    = (lk_op == LK_STORE_RMW) && sector_hit;
  assign fill_op    = (lk_op == LK_FILL);
  assign fill_hit   = fill_op && sector_hit;

  // every bank pushes, so the four FIFOs stay in step
  assign push_op = (lk_op == LK_STORE_FULL) || (lk_op == LK_STORE_RMW) || (lk_op == LK_STORE_WT);

  // ---------------------------------------------------------------------------
  // Store buffer
  // ---------------------------------------------------------------------------

  // Each slot also keeps, per half, whether all or only some bytes are
  // enabled, so the macro enables at edge 4 need no wide AND of the mask.
  for (genvar h = 0; h < HALVES; h++) begin : gen_st_half
    assign st_half_full[h]    = &st_byte_mask[HALF_BYTES*h +: HALF_BYTES];
    assign st_half_partial[h] = |st_byte_mask[HALF_BYTES*h +: HALF_BYTES] && !st_half_full[h];
  end

  // The write slot of a partial store carries no command, so the one slot
  // read port serves that store's merge then.
  assign slot_index = rmw_pending ? held_slot : lk_store_slot;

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
    .read_index  (slot_index),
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
    .read_index  (lk_fill_slot),
    .read_data   (fill_buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Command held for edge 5
  // ---------------------------------------------------------------------------

  // read way of loads, write address of partial stores
  always_ff @(posedge clk) begin
    held_set  <= lk_set;
    held_way  <= lk_way;
    held_slot <= lk_store_slot;
  end

  // partial halves to write at edge 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_write <= '0;
    end else begin
      rmw_write <= {HALVES{rmw_hit}} & slot_half_partial;
    end
  end

  assign rmw_pending = |rmw_write;

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------

  // edge 4 accesses per half
  assign write_now = {HALVES{fill_hit}} | ({HALVES{store_hit}} & slot_half_full);
  assign read_now  = {HALVES{load_hit}} | ({HALVES{rmw_hit}} & slot_half_partial);

  assign sram_addr = rmw_pending ? held_set : lk_set;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way_control
    for (genvar h = 0; h < HALVES; h++) begin : gen_half_control
      logic command_way;
      logic held_way_match;

      assign command_way    = (lk_way == 2'(w));
      assign held_way_match = (held_way == 2'(w));

      assign sram_enable[w][h] = (command_way && (write_now[h] || read_now[h]))
                              || (held_way_match && rmw_write[h]);
      assign sram_write[w][h]  = (command_way && write_now[h])
                              || (held_way_match && rmw_write[h]);
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  // Store halves always pass through the byte merge. A fully enabled half
  // comes out as the store data alone, so the edge-4 store write and the
  // edge-5 merge write share one path.
  for (genvar h = 0; h < HALVES; h++) begin : gen_write_data
    logic [HALF_BITS-1:0] bit_mask;
    logic [HALF_BITS-1:0] merged;

    for (genvar b = 0; b < HALF_BYTES; b++) begin : gen_byte
      assign bit_mask[8*b +: 8] = {8{slot_byte_mask[HALF_BYTES*h+b]}};
    end

    assign merged = (slot_data[HALF_BITS*h +: HALF_BITS] & bit_mask)
                  | (way_read_data[h] & ~bit_mask);

    assign sram_write_data[h] = fill_op ? fill_buffer_data[HALF_BITS*h +: HALF_BITS] : merged;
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

  // way of the edge-4 read
  assign way_read_data = sram_read_data[held_way];

  // ---------------------------------------------------------------------------
  // Load path
  // ---------------------------------------------------------------------------

  moire_bank_lanes u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bank_index  (bank_index),
    .load        (load_hit),
    .lane_mask   (lk_lane_mask),
    .word_offset (lk_word_offset),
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
    .push_data      (slot_data),
    .push_byte_mask (slot_byte_mask),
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

  // The write slot of a partial store owns the macro address and the slot
  // read port, so any command there but a drop would be lost or misread.
  always_ff @(posedge clk) begin
    if (rst_n && rmw_pending) begin
      assert ((lk_op == LK_NONE) || (lk_op == LK_STORE_DROP))
        else $error("moire_bank: command in the write slot of a partial store");
    end
  end

endmodule
