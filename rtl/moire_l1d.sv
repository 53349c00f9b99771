// =============================================================================
// moire_l1d.sv : L1 data cache top level
// =============================================================================

module moire_l1d
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // load-store unit request
  input  logic                         lsu_req_valid,
  output logic                         lsu_req_ready,
  input  logic [VA_W-1:0]              lsu_req_va,
  input  logic                         lsu_req_store,
  input  logic [SECTORS-1:0]           lsu_req_sector_mask,
  input  logic [LANES-1:0]             lsu_req_lane_mask,
  input  logic [LANES*WORD_OFF_W-1:0]  lsu_req_word_offset,
  input  logic [WARP_W-1:0]            lsu_req_warp,
  input  logic [REG_W-1:0]             lsu_req_reg,
  input  logic [LINE_BITS-1:0]         lsu_req_data,
  input  logic [LINE_BITS/8-1:0]       lsu_req_byte_mask,

  // load-store unit response
  output logic                         lsu_rsp_valid,
  output logic                         lsu_rsp_fault,
  output logic [WARP_W-1:0]            lsu_rsp_warp,
  output logic [REG_W-1:0]             lsu_rsp_reg,
  output logic [LANES-1:0]             lsu_rsp_lane_mask,
  output logic [LINE_BITS-1:0]         lsu_rsp_data,

  // network-on-chip requests
  output logic                         noc_req_valid,
  input  logic                         noc_req_ready,
  output logic                         noc_req_kind,
  output logic [LINE_ADDR_W-1:0]       noc_req_line,
  output logic [SECTORS-1:0]           noc_req_sector_mask,
  output logic [MISS_ID_W-1:0]         noc_req_id,
  output logic [LINE_BITS-1:0]         noc_req_data,
  output logic [LINE_BITS/8-1:0]       noc_req_byte_mask,

  // network-on-chip fill
  input  logic                         noc_fill_valid,
  output logic                         noc_fill_ready,
  input  logic [MISS_ID_W-1:0]         noc_fill_id,
  input  logic [1:0]                   noc_fill_sector,
  input  logic [SECTOR_BITS-1:0]       noc_fill_data,

  // L2 TLB
  output logic                         l2tlb_req_valid,
  input  logic                         l2tlb_req_ready,
  output logic [VPN_W-1:0]             l2tlb_req_vpn,
  output logic [XLAT_ID_W-1:0]         l2tlb_req_id,
  input  logic                         l2tlb_rsp_valid,
  output logic                         l2tlb_rsp_ready,
  input  logic [XLAT_ID_W-1:0]         l2tlb_rsp_id,
  input  logic [PPN_W-1:0]             l2tlb_rsp_ppn,
  input  logic [PERM_W-1:0]            l2tlb_rsp_perm,
  input  logic                         l2tlb_rsp_fault,

  // register ring
  input  logic                         ring_in_valid,
  input  logic [RING_W-1:0]            ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_W-1:0]            ring_out_data,

  // scan
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ring_sync_rst_n;

  // The core reset is synchronized on both edges, so the whole core domain and
  // every handshake register at the ports enter reset at one clock edge, and
  // a transfer made at that edge is seen alike by the partner and the counts.
  moire_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  moire_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  // ===========================================================================
  // Partition nets
  // ===========================================================================

  // request stage to lookup
  logic                         req_valid;
  logic                         req_ready;
  logic [STORE_SLOT_W-1:0]      req_store_slot;
  logic                         req_sweep;
  logic [VA_W-1:7]              req_va;
  logic                         req_store;
  logic                         req_partial;
  logic [SECTORS-1:0]           req_sector_mask;
  logic [LANES-1:0]             req_lane_mask;
  logic [LANES*WORD_OFF_W-1:0]  req_word_offset;
  logic [WARP_W-1:0]            req_warp;
  logic [REG_W-1:0]             req_reg;

  // lookup result
  lk_op_e                       lk_op;
  logic [SET_W-1:0]             lk_set;
  logic [1:0]                   lk_way;
  logic [SECTORS-1:0]           lk_sector_mask;
  logic [LANES-1:0]             lk_lane_mask;
  logic [LANES*WORD_OFF_W-1:0]  lk_word_offset;
  logic                         lk_fill_slot;
  logic [STORE_SLOT_W-1:0]      lk_source_store_slot;
  logic                         lk_source_fill_slot;
  logic                         lk_source_fill;
  logic                         lk_rsp;
  logic                         lk_fault;
  logic [WARP_W-1:0]            lk_warp;
  logic [REG_W-1:0]             lk_reg;

  // store data
  logic                         st_valid;
  logic [STORE_SLOT_W-1:0]      st_slot;
  logic [LINE_BITS-1:0]         st_data;
  logic [LINE_BITS/8-1:0]       st_byte_mask;

  // fill beat
  logic                         fill_valid;
  logic                         fill_slot;
  logic [MISS_ID_W-1:0]         fill_id;
  logic [1:0]                   fill_sector;
  logic [SECTOR_BITS-1:0]       fill_data;
  logic [SECTORS-1:0]           fill_bank_valid;

  // miss and write-through
  logic                         miss_valid;
  logic                         miss_ready;
  logic                         miss_kind;
  logic [LINE_ADDR_W-1:0]       miss_line;
  logic [SECTORS-1:0]           miss_sector_mask;
  logic [MISS_ID_W-1:0]         miss_id;
  logic [SECTORS-1:0]           wt_valid;
  logic                         wt_ready;
  logic [LINE_BITS-1:0]         wt_data;
  logic [LINE_BITS/8-1:0]       wt_byte_mask;

  // lane buses
  logic [LINE_BITS-1:0]         lane_data [SECTORS];

  // ring between the nodes
  logic                         head_valid;
  logic [RING_W-1:0]            head_data;
  logic                         node_valid;
  logic [RING_W-1:0]            node_data;

  // register access and count events
  logic                         access_req;
  logic [1:0]                   access_address;
  logic                         access_ack;
  logic [31:0]                  access_data;
  logic                         core_up;
  logic                         load_done;
  logic                         write_sent;
  logic                         read_sent;
  logic                         read_sent_generation;
  logic [2:0]                   read_sent_beats;

  // handshake outputs before the reset gate
  logic                         lookup_l2tlb_req_valid;
  logic                         lookup_l2tlb_rsp_ready;
  logic                         noc_req_valid_q;
  logic                         noc_fill_ready_q;

  // scan
  logic [LOOKUP_CHAINS-1:0]     lookup_scan_out;
  logic [BANK_CHAINS-1:0]       bank_scan_out [SECTORS];

  // ===========================================================================
  // LSU request stage
  // ===========================================================================

  moire_top_lsu_stage u_lsu_stage (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lsu_req_valid       (lsu_req_valid),
    .lsu_req_ready       (req_ready),
    .lsu_req_va          (lsu_req_va[VA_W-1:7]),
    .lsu_req_store       (lsu_req_store),
    .lsu_req_sector_mask (lsu_req_sector_mask),
    .lsu_req_lane_mask   (lsu_req_lane_mask),
    .lsu_req_word_offset (lsu_req_word_offset),
    .lsu_req_warp        (lsu_req_warp),
    .lsu_req_reg         (lsu_req_reg),
    .lsu_req_data        (lsu_req_data),
    .lsu_req_byte_mask   (lsu_req_byte_mask),
    .store_slot          (req_store_slot),
    .req_valid           (req_valid),
    .req_va              (req_va),
    .req_store           (req_store),
    .req_partial         (req_partial),
    .req_sector_mask     (req_sector_mask),
    .req_lane_mask       (req_lane_mask),
    .req_word_offset     (req_word_offset),
    .req_warp            (req_warp),
    .req_reg             (req_reg),
    .st_valid            (st_valid),
    .st_slot             (st_slot),
    .st_data             (st_data),
    .st_byte_mask        (st_byte_mask)
  );

  // ===========================================================================
  // Lookup partition
  // ===========================================================================

  // VA[6:0] is not used by the lookup, so it is not registered.
  moire_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_store_slot   (req_store_slot),
    .req_sweep        (req_sweep),
    .req_va           ({req_va, 7'd0}),
    .req_store        (req_store),
    .req_partial      (req_partial),
    .req_sector_mask  (req_sector_mask),
    .req_lane_mask    (req_lane_mask),
    .req_word_offset  (req_word_offset),
    .req_warp         (req_warp),
    .req_reg          (req_reg),
    .lk_op            (lk_op),
    .lk_set           (lk_set),
    .lk_way           (lk_way),
    .lk_sector_mask   (lk_sector_mask),
    .lk_lane_mask     (lk_lane_mask),
    .lk_word_offset   (lk_word_offset),
    .lk_fill_slot     (lk_fill_slot),
    .lk_rsp           (lk_rsp),
    .lk_fault         (lk_fault),
    .lk_warp          (lk_warp),
    .lk_reg           (lk_reg),
    .lk_source_store_slot (lk_source_store_slot),
    .lk_source_fill_slot  (lk_source_fill_slot),
    .lk_source_fill       (lk_source_fill),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_id          (fill_id),
    .fill_sector      (fill_sector),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_kind        (miss_kind),
    .miss_line        (miss_line),
    .miss_sector_mask (miss_sector_mask),
    .miss_id          (miss_id),
    .miss_sent            (read_sent),
    .miss_sent_generation (read_sent_generation),
    .miss_sent_beats      (read_sent_beats),
    .l2tlb_req_valid  (lookup_l2tlb_req_valid),
    .l2tlb_req_ready  (l2tlb_req_ready),
    .l2tlb_req_vpn    (l2tlb_req_vpn),
    .l2tlb_req_id     (l2tlb_req_id),
    .l2tlb_rsp_valid  (l2tlb_rsp_valid),
    .l2tlb_rsp_ready  (lookup_l2tlb_rsp_ready),
    .l2tlb_rsp_id     (l2tlb_rsp_id),
    .l2tlb_rsp_ppn    (l2tlb_rsp_ppn),
    .l2tlb_rsp_perm   (l2tlb_rsp_perm),
    .l2tlb_rsp_fault  (l2tlb_rsp_fault),
    .ring_in_valid    (head_valid),
    .ring_in_data     (head_data),
    .ring_out_valid   (node_valid),
    .ring_out_data    (node_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_CHAINS +: LOOKUP_CHAINS]),
    .scan_out         (lookup_scan_out)
  );

  // ===========================================================================
  // Bank partitions
  // ===========================================================================

  moire_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_index     (2'd0),
    .lk_op          (lk_op),
    .lk_set         (lk_set),
    .lk_way         (lk_way),
    .lk_sector_mask (lk_sector_mask),
    .lk_lane_mask   (lk_lane_mask),
    .lk_word_offset (lk_word_offset),
    .lk_source_store_slot (lk_source_store_slot),
    .lk_source_fill_slot  (lk_source_fill_slot),
    .lk_source_fill       (lk_source_fill),
    .st_valid       (st_valid),
    .st_slot        (st_slot),
    .st_data        (st_data[SECTOR_BITS*0 +: SECTOR_BITS]),
    .st_byte_mask   (st_byte_mask[SECTOR_BITS/8*0 +: SECTOR_BITS/8]),
    .fill_valid     (fill_bank_valid[0]),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .wt_valid       (wt_valid[0]),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data[SECTOR_BITS*0 +: SECTOR_BITS]),
    .wt_byte_mask   (wt_byte_mask[SECTOR_BITS/8*0 +: SECTOR_BITS/8]),
    .lane_data      (lane_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + LOOKUP_CHAINS + BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out       (bank_scan_out[0])
  );

  moire_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_index     (2'd1),
    .lk_op          (lk_op),
    .lk_set         (lk_set),
    .lk_way         (lk_way),
    .lk_sector_mask (lk_sector_mask),
    .lk_lane_mask   (lk_lane_mask),
    .lk_word_offset (lk_word_offset),
    .lk_source_store_slot (lk_source_store_slot),
    .lk_source_fill_slot  (lk_source_fill_slot),
    .lk_source_fill       (lk_source_fill),
    .st_valid       (st_valid),
    .st_slot        (st_slot),
    .st_data        (st_data[SECTOR_BITS*1 +: SECTOR_BITS]),
    .st_byte_mask   (st_byte_mask[SECTOR_BITS/8*1 +: SECTOR_BITS/8]),
    .fill_valid     (fill_bank_valid[1]),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .wt_valid       (wt_valid[1]),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data[SECTOR_BITS*1 +: SECTOR_BITS]),
    .wt_byte_mask   (wt_byte_mask[SECTOR_BITS/8*1 +: SECTOR_BITS/8]),
    .lane_data      (lane_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + LOOKUP_CHAINS + BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out       (bank_scan_out[1])
  );

  moire_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_index     (2'd2),
    .lk_op          (lk_op),
    .lk_set         (lk_set),
    .lk_way         (lk_way),
    .lk_sector_mask (lk_sector_mask),
    .lk_lane_mask   (lk_lane_mask),
    .lk_word_offset (lk_word_offset),
    .lk_source_store_slot (lk_source_store_slot),
    .lk_source_fill_slot  (lk_source_fill_slot),
    .lk_source_fill       (lk_source_fill),
    .st_valid       (st_valid),
    .st_slot        (st_slot),
    .st_data        (st_data[SECTOR_BITS*2 +: SECTOR_BITS]),
    .st_byte_mask   (st_byte_mask[SECTOR_BITS/8*2 +: SECTOR_BITS/8]),
    .fill_valid     (fill_bank_valid[2]),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .wt_valid       (wt_valid[2]),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data[SECTOR_BITS*2 +: SECTOR_BITS]),
    .wt_byte_mask   (wt_byte_mask[SECTOR_BITS/8*2 +: SECTOR_BITS/8]),
    .lane_data      (lane_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + LOOKUP_CHAINS + BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out       (bank_scan_out[2])
  );

  moire_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_index     (2'd3),
    .lk_op          (lk_op),
    .lk_set         (lk_set),
    .lk_way         (lk_way),
    .lk_sector_mask (lk_sector_mask),
    .lk_lane_mask   (lk_lane_mask),
    .lk_word_offset (lk_word_offset),
    .lk_source_store_slot (lk_source_store_slot),
    .lk_source_fill_slot  (lk_source_fill_slot),
    .lk_source_fill       (lk_source_fill),
    .st_valid       (st_valid),
    .st_slot        (st_slot),
    .st_data        (st_data[SECTOR_BITS*3 +: SECTOR_BITS]),
    .st_byte_mask   (st_byte_mask[SECTOR_BITS/8*3 +: SECTOR_BITS/8]),
    .fill_valid     (fill_bank_valid[3]),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .wt_valid       (wt_valid[3]),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data[SECTOR_BITS*3 +: SECTOR_BITS]),
    .wt_byte_mask   (wt_byte_mask[SECTOR_BITS/8*3 +: SECTOR_BITS/8]),
    .lane_data      (lane_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + LOOKUP_CHAINS + BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out       (bank_scan_out[3])
  );

  // ===========================================================================
  // Response path
  // ===========================================================================

  moire_top_response u_response (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lk_rsp            (lk_rsp),
    .lk_fault          (lk_fault),
    .lk_warp           (lk_warp),
    .lk_reg            (lk_reg),
    .lk_lane_mask      (lk_lane_mask),
    .lane_data         (lane_data),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_fault     (lsu_rsp_fault),
    .lsu_rsp_warp      (lsu_rsp_warp),
    .lsu_rsp_reg       (lsu_rsp_reg),
    .lsu_rsp_lane_mask (lsu_rsp_lane_mask),
    .lsu_rsp_data      (lsu_rsp_data),
    .load_done         (load_done)
  );

  // ===========================================================================
  // NoC ports
  // ===========================================================================

  moire_top_noc_request u_noc_request (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_kind           (miss_kind),
    .miss_line           (miss_line),
    .miss_sector_mask    (miss_sector_mask),
    .miss_id             (miss_id),
    .wt_valid            (wt_valid),
    .wt_ready            (wt_ready),
    .wt_data             (wt_data),
    .wt_byte_mask        (wt_byte_mask),
    .noc_req_valid       (noc_req_valid_q),
    .noc_req_ready       (noc_req_ready),
    .noc_req_kind        (noc_req_kind),
    .noc_req_line        (noc_req_line),
    .noc_req_sector_mask (noc_req_sector_mask),
    .noc_req_id          (noc_req_id),
    .noc_req_data        (noc_req_data),
    .noc_req_byte_mask   (noc_req_byte_mask),
    .write_sent          (write_sent),
    .read_sent           (read_sent),
    .read_sent_generation (read_sent_generation),
    .read_sent_beats     (read_sent_beats)
  );

  moire_top_fill u_fill (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .noc_fill_valid  (noc_fill_valid),
    .noc_fill_ready  (noc_fill_ready_q),
    .noc_fill_id     (noc_fill_id),
    .noc_fill_sector (noc_fill_sector),
    .noc_fill_data   (noc_fill_data),
    .lk_op           (lk_op),
    .lk_fill_slot    (lk_fill_slot),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_id         (fill_id),
    .fill_sector     (fill_sector),
    .fill_data       (fill_data),
    .fill_bank_valid (fill_bank_valid)
  );

  // ===========================================================================
  // Handshake outputs
  // ===========================================================================

  assign lsu_req_ready   = req_ready;
  assign noc_req_valid   = noc_req_valid_q;
  assign noc_fill_ready  = noc_fill_ready_q;
  assign l2tlb_req_valid = lookup_l2tlb_req_valid;
  assign l2tlb_rsp_ready = lookup_l2tlb_rsp_ready;

  // ===========================================================================
  // Register ring
  // ===========================================================================

  moire_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_sweep      (req_sweep),
    .load_done      (load_done),
    .write_sent     (write_sent),
    .read_sent      (read_sent),
    .access_req     (access_req),
    .access_address (access_address),
    .access_ack     (access_ack),
    .access_data    (access_data),
    .core_up        (core_up)
  );

  moire_top_ring_head u_ring_head (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .access_req     (access_req),
    .access_address (access_address),
    .access_ack     (access_ack),
    .access_data    (access_data),
    .core_up        (core_up)
  );

  moire_top_ring_out u_ring_out (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .node_valid     (node_valid),
    .node_data      (node_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The top's own chains are stitched after placement, so their outputs are tied
  // low here and their inputs have no load yet.
  assign scan_out = {bank_scan_out[3],
                     bank_scan_out[2],
                     bank_scan_out[1],
                     bank_scan_out[0],
                     lookup_scan_out,
                     {TOP_CHAINS{1'b0}}};

  // inputs without a load
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{lsu_req_va[6:0], scan_in[TOP_CHAINS-1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
