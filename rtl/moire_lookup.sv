// =============================================================================
// moire_lookup.sv : micro-TLB, tags, replay queue and miss table
// =============================================================================

module moire_lookup
  import moire_pkg::*;
#(
  parameter int REPLAY_DEPTH = 24
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // request from the LSU stage
  input  logic                         req_valid,
  output logic                         req_ready,
  output logic [STORE_SLOT_W-1:0]      req_store_slot,
  output logic                         req_sweep,
  input  logic [VA_W-1:0]              req_va,
  input  logic                         req_store,
  input  logic                         req_partial,
  input  logic [SECTORS-1:0]           req_sector_mask,
  input  logic [LANES-1:0]             req_lane_mask,
  input  logic [LANES*WORD_OFF_W-1:0]  req_word_offset,
  input  logic [WARP_W-1:0]            req_warp,
  input  logic [REG_W-1:0]             req_reg,

  // lookup result to the banks and the response stage
  output lk_op_e                       lk_op,
  output logic [SET_W-1:0]             lk_set,
  output logic [1:0]                   lk_way,
  output logic [SECTORS-1:0]           lk_sector_mask,
  output logic [LANES-1:0]             lk_lane_mask,
  output logic [LANES*WORD_OFF_W-1:0]  lk_word_offset,
  output logic                         lk_fill_slot,
  output logic                         lk_rsp,
  output logic                         lk_fault,
  output logic [WARP_W-1:0]            lk_warp,
  output logic [REG_W-1:0]             lk_reg,

  // write source of the next result, a cycle ahead of it
  output logic [STORE_SLOT_W-1:0]      lk_source_store_slot,
  output logic                         lk_source_fill_slot,
  output logic                         lk_source_fill,

  // fill beat held in the top's fill buffer
  input  logic                         fill_valid,
  input  logic                         fill_slot,
  input  logic [MISS_ID_W-1:0]         fill_id,
  input  logic [1:0]                   fill_sector,

  // miss and write-through requests, in order
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic                         miss_kind,
  output logic [LINE_ADDR_W-1:0]       miss_line,
  output logic [SECTORS-1:0]           miss_sector_mask,
  output logic [MISS_ID_W-1:0]         miss_id,
  input  logic                         miss_sent,
  input  logic                         miss_sent_generation,
  input  logic [2:0]                   miss_sent_beats,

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
  input  logic [LOOKUP_CHAINS-1:0]     scan_in,
  output logic [LOOKUP_CHAINS-1:0]     scan_out
);

  // ===========================================================================
  // Sizes and layouts
  // ===========================================================================

  localparam int ENTRY_W     = $clog2(REPLAY_DEPTH);
  localparam int MISS_W      = MISS_ID_W - 1;
  localparam int XLAT_W      = XLAT_ID_W - 1;
  localparam int TAG_WORD_W  = SECTORS + PTAG_W;
  localparam int TLB_WORD_W  = 1 + TLB_TAG_W + PPN_W + PERM_W;
  localparam int WRITE_CNT_W = $clog2(WT_DEPTH) + 1;

  // wait codes, as in the replay queue and the store hold register
  localparam logic [2:0] WAIT_XLAT       = 3'd0;
  localparam logic [2:0] WAIT_XLAT_ENTRY = 3'd1;
  localparam logic [2:0] WAIT_FILL       = 3'd2;
  localparam logic [2:0] WAIT_ENTRY      = 3'd3;
  localparam logic [2:0] WAIT_WAY        = 3'd4;

  // held store only
  localparam logic [2:0] WAIT_CLEAR      = 3'd2;

  typedef enum logic [2:0] {
    SLOT_NONE  = 3'd0,
    SLOT_LOAD  = 3'd1,
    SLOT_STORE = 3'd2,
    SLOT_FILL  = 3'd3,
    SLOT_XLAT  = 3'd4
  } slot_kind_e;

  typedef enum logic [2:0] {
    ACT_NONE   = 3'd0,
    ACT_PARK   = 3'd1,
    ACT_RETIRE = 3'd2,
    ACT_HOLD   = 3'd3,
    ACT_WRITE  = 3'd4,
    ACT_DROP   = 3'd5
  } action_e;

  // A parked load keeps this record in the payload regfiles.
  typedef struct packed {
    logic [VA_W-1:7]             va;
    logic [SECTORS-1:0]          sector_mask;
    logic [LANES-1:0]            lane_mask;
    logic [LANES*WORD_OFF_W-1:0] word_offset;
    logic [WARP_W-1:0]           warp;
    logic [REG_W-1:0]            destination;
  } request_t;

  localparam int REQUEST_W = $bits(request_t);

  typedef struct packed {
    slot_kind_e              kind;
    logic                    replay;
    logic [ENTRY_W-1:0]      entry;
    logic                    held;
    logic                    fault;
    logic [STORE_SLOT_W-1:0] store_slot;
    logic                    partial;
    logic                    conflict;
    logic                    guarded;
    logic                    fill_live;
    logic                    fill_last;
    logic                    fill_slot;
    logic [MISS_W-1:0]       fill_entry;
    logic [1:0]              fill_sector;
    logic [1:0]              fill_way;
    logic [XLAT_W-1:0]       xlat_entry;
  } slot_t;

  // micro-TLB word: valid, VA[47:22], PA[44:16], permissions
  localparam int TLB_VALID = TLB_WORD_W - 1;

  // ===========================================================================
  // Reset release, generation and sweep
  // ===========================================================================

  logic             generation;
  logic             drained;
  logic             sweeping;
  logic             sweep_pass_done;
  logic [SET_W-1:0] sweep_set;
  logic             sweep_write;

  logic             xlat_sent;
  logic             xlat_taken;

  moire_lookup_generation u_generation (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .read_sent       (miss_sent),
    .read_generation (miss_sent_generation),
    .read_beats      (miss_sent_beats),
    .beat_taken      (fill_valid),
    .beat_generation (fill_id[MISS_ID_W-1]),
    .xlat_sent       (xlat_sent),
    .xlat_taken      (xlat_taken),
    .xlat_generation (l2tlb_rsp_id[XLAT_ID_W-1]),
    .generation      (generation),
    .drained         (drained)
  );

  // The sweep clears every tag set and micro-TLB set once, then waits until
  // no response of the current generation value is still outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping        <= 1'b1;
      sweep_pass_done <= 1'b0;
      sweep_set       <= '0;
    end else if (sweeping) begin
      if (!sweep_pass_done) begin
        sweep_set <= sweep_set + 1'b1;
      end
      if (sweep_set == '1) begin
        sweep_pass_done <= 1'b1;
      end
      if (sweep_pass_done & drained) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_write = sweeping & !sweep_pass_done;
  assign req_sweep   = sweeping;

  // registered copy for the ring node, which synchronizes it
  logic core_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= !sweeping;
    end
  end

  // ===========================================================================
  // Pipeline registers and tables
  // ===========================================================================

  // request stage and edge 1 to edge 3
  logic                    s0_valid;
  request_t                s0_request;
  logic                    s0_store;
  logic                    s0_partial;
  logic [STORE_SLOT_W-1:0] s0_store_slot;
  logic                    s0_guarded;
  slot_t                   s1_slot;
  request_t                s1_request;
  slot_t                   s2_slot;
  logic [STORE_SLOT_W-1:0] s3_store_slot;
  request_t                s2_request;

  action_e                 s3_action;
  logic                    s3_replay;
  logic [ENTRY_W-1:0]      s3_entry;
  logic                    s3_held;
  logic                    s3_tlb_hit;
  logic [PPN_W-1:0]        s3_ppn;
  logic                    s3_line_present;
  logic [1:0]              s3_hit_way;
  logic [SECTORS-1:0]      s3_hit_sectors;
  logic [WAYS-1:0]         s3_empty_ways;
  logic [WAYS-1:0]         s3_locked;
  logic [VA_W-1:15]        s3_va;
  logic [SECTORS-1:0]      s3_sector_mask;
  logic                    s3_partial;

  // a load leaving edge 3 to park in the given set
  function automatic logic s3_parks_in(input logic [SET_W-1:0] set);
    return (s3_action == ACT_PARK) & (lk_set == set);
  endfunction

  // park stage results
  logic [VPN_W-1:0]       park_vpn;
  logic [LINE_ADDR_W-1:0] park_line;
  logic                   park_load;
  logic                   park_data_miss;
  logic                   park_needs_xlat;
  logic [2:0]             park_wait;
  logic [3:0]             park_index;
  logic [2:0]             hold_wait;
  logic                   hold_pop;
  request_t               park_request;

  // translation table
  logic                   xlat_search_hit;
  logic [XLAT_W-1:0]      xlat_search_entry;
  logic                   xlat_full;
  logic                   xlat_pending;
  logic                   xlat_after;
  logic [XLAT_W-1:0]      xlat_pending_entry;
  logic                   xlat_pending_fault;
  logic                   issue_xlat;
  logic                   xlat_done;
  logic [WAYS-1:0]        tlb_write;
  logic [TLB_SET_W-1:0]   tlb_write_set;
  logic [TLB_TAG_W-1:0]   tlb_write_tag;
  logic [PPN_W-1:0]       tlb_write_ppn;
  logic [PERM_W-1:0]      tlb_write_perm;

  moire_lookup_xlat u_xlat (
    .clk             (clk),
    .rst_n           (rst_n),
    .generation      (generation),
    .search          (park_needs_xlat),
    .search_vpn      (park_vpn),
    .search_hit      (xlat_search_hit),
    .search_entry    (xlat_search_entry),
    .full            (xlat_full),
    .pending         (xlat_pending),
    .pending_left    (xlat_after),
    .pending_entry   (xlat_pending_entry),
    .pending_fault   (xlat_pending_fault),
    .issue           (issue_xlat),
    .tlb_write       (tlb_write),
    .tlb_write_set   (tlb_write_set),
    .tlb_write_tag   (tlb_write_tag),
    .tlb_write_ppn   (tlb_write_ppn),
    .tlb_write_perm  (tlb_write_perm),
    .complete        (xlat_done),
    .complete_entry  (s2_slot.xlat_entry),
    .sent            (xlat_sent),
    .taken           (xlat_taken),
    .l2tlb_req_valid (l2tlb_req_valid),
    .l2tlb_req_ready (l2tlb_req_ready),
    .l2tlb_req_vpn   (l2tlb_req_vpn),
    .l2tlb_req_id    (l2tlb_req_id),
    .l2tlb_rsp_valid (l2tlb_rsp_valid),
    .l2tlb_rsp_ready (l2tlb_rsp_ready),
    .l2tlb_rsp_id    (l2tlb_rsp_id),
    .l2tlb_rsp_ppn   (l2tlb_rsp_ppn),
    .l2tlb_rsp_perm  (l2tlb_rsp_perm),
    .l2tlb_rsp_fault (l2tlb_rsp_fault)
  );

  // miss table
  logic                   miss_merge;
  logic [MISS_W-1:0]      miss_merge_entry;
  logic                   miss_full;
  logic                   miss_allocate;
  logic [MISS_W-1:0]      miss_allocate_entry;
  logic [1:0]             miss_allocate_way;
  logic [MISS_W-1:0]      read_entry;
  logic [LINE_ADDR_W-1:0] read_line;
  logic [SECTORS-1:0]     read_sectors;
  logic                   fill_pending;
  logic                   fill_after;
  logic                   fill_after_both;
  logic                   pick_slot;
  logic [MISS_W-1:0]      pick_entry;
  logic [1:0]             pick_sector;
  logic                   pick_live;
  logic                   pick_last;
  logic [SET_W-1:0]       pick_set;
  logic [1:0]             pick_way;
  logic [TAG_WORD_W-1:0]  pick_tag_word;
  logic                   issue_fill;
  logic                   fill_complete;
  logic [1:0]             fill_complete_way;
  logic [SET_W-1:0]       compare_set;
  logic                   miss_set_busy;
  logic [3:0]             miss_bucket_busy;
  logic [4:0]             miss_in_use;
  logic [WAYS-1:0]        miss_locked;
  logic [WAYS-1:0]        park_locked;

  moire_lookup_miss u_miss (
    .clk            (clk),
    .rst_n          (rst_n),
    .generation     (generation),
    .search         (park_data_miss),
    .search_line    (park_line),
    .search_present (s3_line_present),
    .search_way     (s3_hit_way),
    .search_kept    (s3_hit_sectors),
    .search_wanted  (s3_sector_mask),
    .search_empty   (s3_empty_ways),
    .search_locked  (park_locked),
    .merge          (miss_merge),
    .merge_entry    (miss_merge_entry),
    .full           (miss_full),
    .allocate       (miss_allocate),
    .allocate_entry (miss_allocate_entry),
    .allocate_way   (miss_allocate_way),
    .read_entry     (read_entry),
    .read_line      (read_line),
    .read_sectors   (read_sectors),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_id        (fill_id),
    .fill_sector    (fill_sector),
    .fill_pending   (fill_pending),
    .fill_after     (fill_after),
    .fill_after_both (fill_after_both),
    .pick_slot      (pick_slot),
    .pick_entry     (pick_entry),
    .pick_sector    (pick_sector),
    .pick_live      (pick_live),
    .pick_last      (pick_last),
    .pick_set       (pick_set),
    .pick_way       (pick_way),
    .pick_tag_word  (pick_tag_word),
    .fill_issue     (issue_fill),
    .complete       (fill_complete),
    .complete_entry (s2_slot.fill_entry),
    .complete_way   (fill_complete_way),
    .query_set      (s2_request.va[14:7]),
    .query_locked   (miss_locked),
    .compare_set    (compare_set),
    .compare_busy   (miss_set_busy),
    .bucket_busy    (miss_bucket_busy),
    .in_use         (miss_in_use)
  );

  // replay queue
  logic                   park;
  logic                   retire;
  logic                   way_released;
  logic                   park_releases;
  logic [WAYS-1:0]        holder_locked;
  logic                   candidate_valid;
  logic [ENTRY_W-1:0]     candidate_entry;
  logic                   candidate_fault;
  logic [REQUEST_W-1:0]   candidate_payload;
  logic                   issue_replay;
  logic                   replay_set_busy;
  logic [3:0]             replay_bucket_busy;
  logic                   woken_any;
  logic                   woken_after;
  logic                   woken_after_many;
  logic                   candidate_next;
  logic [5:0]             occupancy;
  logic [ENTRY_W:0]       replay_free;

  moire_lookup_replay #(
    .DEPTH     (REPLAY_DEPTH),
    .ENTRY_W   (ENTRY_W),
    .PAYLOAD_W (REQUEST_W)
  ) u_replay (
    .clk                 (clk),
    .rst_n               (rst_n),
    .park                (park),
    .park_replay         (s3_replay),
    .park_entry          (s3_entry),
    .park_payload        (park_request),
    .park_set            (lk_set),
    .park_wait           (park_wait),
    .park_index          (park_index),
    .retire              (retire),
    .way_released        (way_released),
    .lock_released       (park_releases),
    .query_set           (s2_request.va[14:7]),
    .query_replay        (s2_slot.replay),
    .query_entry         (s2_slot.entry),
    .holder_locked       (holder_locked),
    .xlat_done           (xlat_done),
    .xlat_done_entry     (s2_slot.xlat_entry),
    .xlat_done_fault     (s2_slot.fault),
    .miss_complete       (fill_complete),
    .miss_complete_entry (s2_slot.fill_entry),
    .miss_complete_way   (fill_complete_way),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_fault     (candidate_fault),
    .candidate_payload   (candidate_payload),
    .issue               (issue_replay),
    .compare_set         (compare_set),
    .compare_busy        (replay_set_busy),
    .bucket_busy         (replay_bucket_busy),
    .woken_any           (woken_any),
    .woken_after         (woken_after),
    .woken_after_many    (woken_after_many),
    .candidate_next      (candidate_next),
    .occupancy           (occupancy),
    .free_count          (replay_free)
  );

  // store hold register
  logic                    hold_busy;
  logic                    hold_ready;
  logic [VA_W-1:7]         hold_va;
  logic [SECTORS-1:0]      hold_sector_mask;
  logic [LANES-1:0]        hold_lane_mask;
  logic [WARP_W-1:0]       hold_warp;
  logic [REG_W-1:0]        hold_destination;
  logic [STORE_SLOT_W-1:0] hold_store_slot;
  logic                    hold_partial;
  logic                    hold_fault;
  logic                    issue_held;

  moire_lookup_hold u_hold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             ((s3_action == ACT_HOLD) & !s3_held),
    .update           ((s3_action == ACT_HOLD) & s3_held),
    .pop              (hold_pop),
    .push_wait        (hold_wait),
    .push_index       (xlat_search_entry),
    .push_va          ({s3_va, lk_set}),
    .push_sector_mask (s3_sector_mask),
    .push_lane_mask   (lk_lane_mask),
    .push_warp        (lk_warp),
    .push_destination (lk_reg),
    .push_store_slot  (s3_store_slot),
    .push_partial     (s3_partial),
    .xlat_done        (xlat_done),
    .xlat_done_entry  (s2_slot.xlat_entry),
    .xlat_done_fault  (s2_slot.fault),
    .set_busy         (miss_set_busy | replay_set_busy),
    .busy             (hold_busy),
    .ready            (hold_ready),
    .held_va          (hold_va),
    .held_sector_mask (hold_sector_mask),
    .held_lane_mask   (hold_lane_mask),
    .held_warp        (hold_warp),
    .held_destination (hold_destination),
    .held_store_slot  (hold_store_slot),
    .held_partial     (hold_partial),
    .held_fault       (hold_fault),
    .issue            (issue_held)
  );

  // ordered read and write-through stream
  logic [WRITE_CNT_W-1:0] write_count;

  moire_lookup_order u_order (
    .clk              (clk),
    .rst_n            (rst_n),
    .generation       (generation),
    .write_push       (s3_action == ACT_WRITE),
    .write_line       (park_line),
    .write_sectors    (s3_sector_mask),
    .read_push        (miss_allocate),
    .read_push_entry  (miss_allocate_entry),
    .read_entry       (read_entry),
    .read_line        (read_line),
    .read_sectors     (read_sectors),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_kind        (miss_kind),
    .miss_line        (miss_line),
    .miss_sector_mask (miss_sector_mask),
    .miss_id          (miss_id),
    .write_count      (write_count)
  );

  // ===========================================================================
  // Edge 0: request stage and store guard
  // ===========================================================================

  // last-store page
  logic             last_store_valid;
  logic [VPN_W-1:0] last_store_vpn;

  // checks on the request being accepted
  logic             accept_store;
  logic [3:0]       set_equal;
  logic [3:0]       bucket_busy;
  logic             accept_conflict;
  logic             accept_loads_ahead;
  logic             accept_guarded;
  logic             s0_conflict;

  assign accept_store = req_valid & req_store;

  // set of the request against the stages ahead
  assign set_equal[0] = lk_set == req_va[14:7];
  assign set_equal[1] = s0_request.va[14:7] == req_va[14:7];
  assign set_equal[2] = s1_request.va[14:7] == req_va[14:7];
  assign set_equal[3] = s2_request.va[14:7] == req_va[14:7];

  // The request arrives late in the cycle, so its set is checked against
  // queue and miss entries by its two low bits only, which may guard a store
  // that is not held later. The exact compare follows in the request stage.
  assign bucket_busy     = replay_bucket_busy | miss_bucket_busy;
  assign accept_conflict = bucket_busy[req_va[8:7]] | ((s3_action == ACT_PARK) & set_equal[0]);

  assign accept_loads_ahead = (s0_valid & !s0_store & set_equal[1])
                            | ((s1_slot.kind == SLOT_LOAD) & set_equal[2])
                            | ((s2_slot.kind == SLOT_LOAD) & set_equal[3]);

  // The VPN compare is kept as eight nibble compares, so that synthesis
  // builds a shallow tree behind the late request instead of a chain, since
  // it does not know the input delay.
  (* keep *) logic [7:0] vpn_nibble_equal;

  for (genvar n = 0; n < 8; n++) begin : g_vpn_nibble
    assign vpn_nibble_equal[n] = last_store_vpn[4*n +: 4] == req_va[16 + 4*n +: 4];
  end

  // A guarded store keeps the port closed until its edge 3, so nothing
  // younger is in flight if it is held there. A translation issued at this
  // edge clears the last-store page too late for this compare, so it guards.
  assign accept_guarded = accept_conflict
                        | accept_loads_ahead
                        | !last_store_valid
                        | (vpn_nibble_equal != '1)
                        | issue_xlat;

  // While a store is held no request is accepted, so the comparators of the
  // queue and the miss table serve the held store then.
  assign compare_set = hold_busy ? hold_va[14:7] : s0_request.va[14:7];
  assign s0_conflict = miss_set_busy | replay_set_busy | s3_parks_in(s0_request.va[14:7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_request.va          <= req_va[VA_W-1:7];
    s0_request.sector_mask <= req_sector_mask;
    s0_request.lane_mask   <= req_lane_mask;
    s0_request.word_offset <= req_word_offset;
    s0_request.warp        <= req_warp;
    s0_request.destination <= req_reg;
    s0_store               <= req_store;
    s0_partial             <= req_store & req_partial;
    s0_store_slot          <= req_store_slot;
    s0_guarded             <= accept_guarded;
  end

  // ===========================================================================
  // Edge 1: arbiter and macro addresses
  // ===========================================================================

  logic                    issue_new;
  logic                    issue_internal;
  logic                    issue_read;
  logic                    write_slot;
  request_t                issue_request;
  slot_t                   issue_slot;
  logic [SET_W-1:0]        issue_set;
  logic [TLB_SET_W-1:0]    issue_tlb_set;
  logic                    issue_partial_store;

  // The slot after a partial store stays empty for its write. The port was
  // closed for it, and the internal sources keep out of it too.
  assign issue_new      = s0_valid;
  assign issue_internal = !s0_valid & !write_slot;
  assign issue_fill     = issue_internal & fill_pending;
  assign issue_xlat     = issue_internal & !fill_pending & xlat_pending;
  assign issue_held     = issue_internal & !sweeping & !fill_pending & !xlat_pending & hold_ready;
  assign issue_replay   = issue_internal & !sweeping & !fill_pending & !xlat_pending & !hold_ready
                        & candidate_valid;
  assign issue_read     = issue_new | issue_held | issue_replay;

  always_comb begin
    issue_request = s0_request;
    if (issue_held) begin
      issue_request.va          = hold_va;
      issue_request.sector_mask = hold_sector_mask;
      issue_request.lane_mask   = hold_lane_mask;
      issue_request.word_offset = '0;
      issue_request.warp        = hold_warp;
      issue_request.destination = hold_destination;
    end else if (!issue_new) begin
      issue_request = request_t'(candidate_payload);
    end
    if (issue_fill) begin
      issue_request.va[14:7] = pick_set;
    end
  end

  assign issue_set     = issue_request.va[14:7];
  assign issue_tlb_set = issue_request.va[21:16];

  always_comb begin
    issue_slot             = '0;
    issue_slot.kind        = SLOT_NONE;
    issue_slot.entry       = candidate_entry;
    issue_slot.store_slot  = issue_held ? hold_store_slot : s0_store_slot;
    issue_slot.fill_slot   = pick_slot;
    issue_slot.fill_entry  = pick_entry;
    issue_slot.fill_sector = pick_sector;
    issue_slot.fill_way    = pick_way;
    issue_slot.fill_live   = pick_live;
    issue_slot.fill_last   = pick_last;
    issue_slot.xlat_entry  = xlat_pending_entry;
    if (issue_new) begin
      if (s0_store) begin
        issue_slot.kind    = SLOT_STORE;
      end else begin
        issue_slot.kind    = SLOT_LOAD;
      end
      issue_slot.partial   = s0_partial;
      issue_slot.conflict  = s0_conflict;
      issue_slot.guarded   = s0_store & s0_guarded;
    end else if (issue_fill) begin
      issue_slot.kind      = SLOT_FILL;
    end else if (issue_xlat) begin
      issue_slot.kind      = SLOT_XLAT;
      issue_slot.fault     = xlat_pending_fault;
    end else if (issue_held) begin
      issue_slot.kind      = SLOT_STORE;
      issue_slot.held      = 1'b1;
      issue_slot.fault     = hold_fault;
      issue_slot.partial   = hold_partial;
    end else if (issue_replay) begin
      issue_slot.kind      = SLOT_LOAD;
      issue_slot.replay    = 1'b1;
      issue_slot.fault     = candidate_fault;
    end
  end

  assign issue_partial_store = (issue_new & s0_partial) | (issue_held & hold_partial);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= issue_partial_store;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [WAYS-1:0]                 tag_enable;
  logic [WAYS-1:0]                 tag_write;
  logic [SET_W-1:0]                tag_addr;
  logic [TAG_WORD_W-1:0]           tag_write_data;
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_read_data;
  logic [WAYS-1:0]                 tlb_write_enable;
  logic [TLB_SET_W-1:0]            tlb_write_addr;
  logic [63:0]                     tlb_write_data;
  logic [WAYS-1:0][63:0]           tlb_read_data;

  // tag macros: sweep, fill tag write or lookup read
  for (genvar w = 0; w < WAYS; w++) begin : g_tag_control
    assign tag_write[w]  = sweep_write | (issue_fill & pick_live & (pick_way == w));
    assign tag_enable[w] = tag_write[w] | (issue_read & !sweeping);
  end

  assign tag_addr       = sweep_write ? sweep_set : issue_set;
  assign tag_write_data = sweep_write ? '0 : pick_tag_word;

  // micro-TLB: sweep or translation write in its own slot, lookup read
  assign tlb_write_enable = sweep_write ? '1 : tlb_write;
  assign tlb_write_addr   = sweep_write ? sweep_set[TLB_SET_W-1:0] : tlb_write_set;
  assign tlb_write_data   = sweep_write ? 64'd0
                          : 64'({1'b1, tlb_write_tag, tlb_write_ppn, tlb_write_perm});

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    moire_sram_256x34 u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .addr       (tag_addr),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[w])
    );

    moire_rf_64x64 u_tlb (
      .clk          (clk),
      .write_enable (tlb_write_enable[w]),
      .write_addr   (tlb_write_addr),
      .write_data   (tlb_write_data),
      .read_enable  (issue_read & !sweeping),
      .read_addr    (issue_tlb_set),
      .read_data    (tlb_read_data[w])
    );
  end

  // ===========================================================================
  // Edge 1 and edge 2 registers
  // ===========================================================================

  logic [WAYS-1:0][TLB_WORD_W-1:0] s2_tlb_word;
  logic [WAYS-1:0][TAG_WORD_W-1:0] s2_tag_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_slot.kind <= SLOT_NONE;
      s2_slot.kind <= SLOT_NONE;
    end else begin
      s1_slot          <= issue_slot;
      s2_slot          <= s1_slot;
      s2_slot.conflict <= s1_slot.conflict | s3_parks_in(s1_request.va[14:7]);
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= issue_request;
    s2_request <= s1_request;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_word
    always_ff @(posedge clk) begin
      s2_tlb_word[w] <= tlb_read_data[w][TLB_WORD_W-1:0];
      s2_tag_word[w] <= tag_read_data[w];
    end
  end

  // ===========================================================================
  // Edge 3: compare, hit way and park decision
  // ===========================================================================

  logic                             tlb_hit;
  logic [PPN_W-1:0]                 ppn;
  logic [PERM_W-1:0]                perm;
  logic [WAYS-1:0]                  way_hit;
  logic [WAYS-1:0]                  tlb_valid;
  logic [WAYS-1:0][TLB_TAG_W-1:0]   tlb_tag;
  logic [WAYS-1:0][PPN_W-1:0]       tlb_ppn;
  logic [WAYS-1:0][PERM_W-1:0]      tlb_perm;
  logic [WAYS-1:0][SECTORS-1:0]     tag_sectors;
  logic [WAYS-1:0][PTAG_W-1:0]      tag_line;
  logic [WAYS-1:0]                  way_covers;
  logic [WAYS-1:0]                  way_empty;
  logic [1:0]                       hit_way;
  logic [SECTORS-1:0]               hit_sectors;
  logic                             line_present;
  logic                             load_covered;
  logic                             load_fault;
  logic                             store_fault;
  logic                             store_hold;
  logic [SECTORS-1:0]               store_sectors;
  logic                             store_leaves;

  for (genvar w = 0; w < WAYS; w++) begin : g_field
    assign tlb_valid[w]   = s2_tlb_word[w][TLB_VALID];
    assign tlb_tag[w]     = s2_tlb_word[w][TLB_VALID-1 -: TLB_TAG_W];
    assign tlb_ppn[w]     = s2_tlb_word[w][PERM_W +: PPN_W];
    assign tlb_perm[w]    = s2_tlb_word[w][PERM_W-1:0];
    assign tag_sectors[w] = s2_tag_word[w][TAG_WORD_W-1 -: SECTORS];
    assign tag_line[w]    = s2_tag_word[w][PTAG_W-1:0];
    assign way_covers[w]  = (s2_request.sector_mask & ~tag_sectors[w]) == '0;
    assign way_empty[w]   = tag_sectors[w] == '0;
  end

  moire_lookup_match u_match (
    .va_tag      (s2_request.va[VA_W-1:22]),
    .va_page_bit (s2_request.va[15]),
    .tlb_valid   (tlb_valid),
    .tlb_tag     (tlb_tag),
    .tlb_ppn     (tlb_ppn),
    .tlb_perm    (tlb_perm),
    .tag_sectors (tag_sectors),
    .tag_line    (tag_line),
    .tlb_hit     (tlb_hit),
    .ppn         (ppn),
    .perm        (perm),
    .way_hit     (way_hit)
  );

  always_comb begin
    hit_way     = '0;
    hit_sectors = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way     = hit_way | ({2{way_hit[w]}} & 2'(w));
      hit_sectors = hit_sectors | ({SECTORS{way_hit[w]}} & tag_sectors[w]);
    end
  end

  assign line_present  = |way_hit;
  assign load_covered  = |(way_hit & way_covers);
  assign store_sectors = s2_request.sector_mask & hit_sectors;

  assign load_fault  = s2_slot.fault | (tlb_hit & !perm[0]);
  assign store_fault = s2_slot.fault | (tlb_hit & !perm[1]);
  assign store_hold  = !store_fault
                     & (!tlb_hit | s2_slot.conflict | s3_parks_in(s2_request.va[14:7]));

`ifndef SYNTHESIS
  // The registers start unknown and the core reset acts two edges after
  // rst_n falls, so the rule is checked only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A store is held only when it closed the port at its acceptance, or when
  // it comes back from the hold register.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!((s2_slot.kind == SLOT_STORE) && store_hold) || s2_slot.guarded || s2_slot.held);
    end
  end
`endif

  // store slot leaves with its store op
  assign store_leaves = (s2_slot.kind == SLOT_STORE) & !store_hold;

  // last beat of a miss entry written
  assign fill_complete = (s2_slot.kind == SLOT_FILL) & s2_slot.fill_live & s2_slot.fill_last;

  // translation entry freed and its waiters woken
  assign xlat_done = s2_slot.kind == SLOT_XLAT;

  // lookup result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_op     <= LK_NONE;
      lk_rsp    <= 1'b0;
      s3_action <= ACT_NONE;
    end else begin
      lk_op     <= LK_NONE;
      lk_rsp    <= 1'b0;
      s3_action <= ACT_NONE;
      case (s2_slot.kind)
        SLOT_LOAD: begin
          if (load_fault) begin
            lk_rsp    <= 1'b1;
            s3_action <= ACT_RETIRE;
          end else if (tlb_hit & load_covered) begin
            lk_op     <= LK_LOAD;
            lk_rsp    <= 1'b1;
            s3_action <= ACT_RETIRE;
          end else begin
            s3_action <= ACT_PARK;
          end
        end
        SLOT_STORE: begin
          if (store_fault) begin
            lk_op     <= LK_STORE_DROP;
            lk_rsp    <= 1'b1;
            s3_action <= ACT_DROP;
          end else if (store_hold) begin
            s3_action <= ACT_HOLD;
          end else if ((store_sectors != '0) && s2_slot.partial) begin
            lk_op     <= LK_STORE_RMW;
            s3_action <= ACT_WRITE;
          end else if (store_sectors != '0) begin
            lk_op     <= LK_STORE_FULL;
            s3_action <= ACT_WRITE;
          end else begin
            lk_op     <= LK_STORE_WT;
            s3_action <= ACT_WRITE;
          end
        end
        SLOT_FILL: begin
          lk_op <= LK_FILL;
        end
        default: begin
          lk_op <= LK_NONE;
        end
      endcase
    end
  end

  // The bank reads its write source a cycle after the lookup result leaves,
  // so the source is sent from the edge-2 registers, and the bank's select
  // then starts at registers of its own.
  assign lk_source_store_slot = s2_slot.store_slot;
  assign lk_source_fill_slot  = s2_slot.fill_slot;
  assign lk_source_fill       = s2_slot.kind == SLOT_FILL;

  always_ff @(posedge clk) begin
    lk_fault       <= (s2_slot.kind == SLOT_LOAD) ? load_fault : store_fault;
    lk_set         <= s2_request.va[14:7];
    lk_way         <= (s2_slot.kind == SLOT_FILL) ? s2_slot.fill_way : hit_way;
    lk_lane_mask   <= s2_request.lane_mask;
    lk_word_offset <= s2_request.word_offset;
    s3_store_slot  <= s2_slot.store_slot;
    lk_fill_slot   <= s2_slot.fill_slot;
    lk_warp        <= s2_request.warp;
    lk_reg         <= s2_request.destination;
    if (s2_slot.kind == SLOT_FILL) begin
      lk_sector_mask <= s2_slot.fill_live ? (SECTORS'(1) << s2_slot.fill_sector) : '0;
    end else if ((s2_slot.kind == SLOT_STORE) && (store_sectors != '0) && !store_fault) begin
      lk_sector_mask <= store_sectors;
    end else begin
      lk_sector_mask <= s2_request.sector_mask;
    end

    s3_replay       <= s2_slot.replay;
    s3_entry        <= s2_slot.entry;
    s3_held         <= s2_slot.held;
    s3_partial      <= s2_slot.partial;
    s3_tlb_hit      <= tlb_hit;
    s3_ppn          <= ppn;
    s3_line_present <= line_present;
    s3_hit_way      <= hit_way;
    s3_hit_sectors  <= hit_sectors;
    s3_empty_ways   <= way_empty;
    s3_locked       <= holder_locked | miss_locked;
    s3_va           <= s2_request.va[VA_W-1:15];
    s3_sector_mask  <= s2_request.sector_mask;
  end

  // ===========================================================================
  // Edge 4: park stage
  // ===========================================================================

  // The way locks of the set are taken at edge 3. The park stage ahead may
  // have changed them at the last edge: a way it allocated is added, and any
  // lock it released wakes a load that would wait for a way.
  logic             previous_allocate;
  logic             previous_release;
  logic [SET_W-1:0] previous_set;
  logic [1:0]       previous_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocate <= 1'b0;
      previous_release  <= 1'b0;
    end else begin
      previous_allocate <= miss_allocate;
      previous_release  <= park_releases;
    end
  end

  always_ff @(posedge clk) begin
    previous_set <= lk_set;
    previous_way <= miss_allocate_way;
  end

  always_comb begin
    park_locked = s3_locked;
    if (previous_allocate && (previous_set == lk_set)) begin
      park_locked[previous_way] = 1'b1;
    end
  end

  assign way_released = previous_release;

  assign park_vpn  = s3_va[VA_W-1:16];
  assign park_line = {s3_ppn, s3_va[15], lk_set};
  assign park_load = s3_action == ACT_PARK;

  assign park_needs_xlat = (park_load | (s3_action == ACT_HOLD)) & !s3_tlb_hit;
  assign park_data_miss  = park_load & s3_tlb_hit;

  // wait of a parking load
  always_comb begin
    park_index = 4'(xlat_search_entry);
    if (!s3_tlb_hit) begin
      park_wait = (xlat_search_hit | !xlat_full) ? WAIT_XLAT : WAIT_XLAT_ENTRY;
    end else if (miss_merge) begin
      park_wait  = WAIT_FILL;
      park_index = miss_merge_entry;
    end else if (miss_full) begin
      park_wait = WAIT_ENTRY;
    end else if (miss_allocate) begin
      park_wait  = WAIT_FILL;
      park_index = miss_allocate_entry;
    end else begin
      park_wait = WAIT_WAY;
    end
  end

  // wait of a held store
  assign hold_wait = s3_tlb_hit ? WAIT_CLEAR
                   : ((xlat_search_hit | !xlat_full) ? WAIT_XLAT : WAIT_XLAT_ENTRY);

  assign park     = park_load;
  assign retire   = (s3_action == ACT_RETIRE) & s3_replay;
  assign hold_pop = ((s3_action == ACT_WRITE) | (s3_action == ACT_DROP)) & s3_held;

  assign park_request.va          = {s3_va, lk_set};
  assign park_request.sector_mask = s3_sector_mask;
  assign park_request.lane_mask   = lk_lane_mask;
  assign park_request.word_offset = lk_word_offset;
  assign park_request.warp        = lk_warp;
  assign park_request.destination = lk_reg;

  // Every micro-TLB write clears the last-store page. A store sets it at
  // edge 3 only if no translation has issued since its own edge 1, that is
  // none at edge 1 or 2 of the pipeline behind it.
  logic store_translated;

  assign store_translated = (s2_slot.kind == SLOT_STORE) & tlb_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_store_valid <= 1'b0;
    end else if (issue_xlat) begin
      last_store_valid <= 1'b0;
    end else if (store_translated) begin
      last_store_valid <= s1_slot.kind != SLOT_XLAT;
    end
  end

  always_ff @(posedge clk) begin
    if (store_translated) begin
      last_store_vpn <= s2_request.va[VA_W-1:16];
    end
  end

  // ===========================================================================
  // Port control
  // ===========================================================================

  // B0 gates this net with the three-quarters-full compare of hook_occupancy.
  (* keep *) logic hook_replay_wins;
  logic            replay_wins;

  assign hook_replay_wins = woken_any;

  moire_lookup_buffer u_replay_wins (
    .in  (hook_replay_wins),
    .out (replay_wins)
  );

  // store slots, taken at acceptance and given back with the store op
  logic [STORE_SLOTS-1:0]  slot_busy;
  logic [STORE_SLOTS-1:0]  slot_taking;
  logic [STORE_SLOTS-1:0]  slot_freeing;
  logic [STORE_SLOTS-1:0]  slot_next;
  logic [STORE_SLOT_W-1:0] slot_offer;

  always_comb begin
    slot_taking  = '0;
    slot_freeing = '0;
    if (accept_store) begin
      slot_taking[req_store_slot] = 1'b1;
    end
    if (store_leaves) begin
      slot_freeing[s2_slot.store_slot] = 1'b1;
    end
    slot_next  = (slot_busy | slot_taking) & ~slot_freeing;
    slot_offer = '0;
    for (int s = STORE_SLOTS - 1; s >= 0; s--) begin
      if (!slot_next[s]) begin
        slot_offer = STORE_SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      req_store_slot <= '0;
    end else begin
      slot_busy      <= slot_next;
      req_store_slot <= slot_offer;
    end
  end

  // requests already past the port
  //
  // The load at edge 2 takes a replay-queue entry only if it parks at this
  // edge, and an entry retired at this edge is free after it. The park
  // decision comes from the edge-3 compare late in the cycle, so it only
  // selects between two counts made from registers.
  logic [2:0]       loads_in_flight;
  logic             s2_parks;
  logic [ENTRY_W:0] free_after;
  logic [2:0]       stores_in_flight;
  logic             held_after;
  logic             guarded_in_flight;
  logic             space_for_loads;
  logic             space_for_loads_s2;
  logic             space_after_load;
  logic             space_after_load_s2;
  logic             space_for_stores;
  logic             space_after_store;

  assign s2_parks   = (s2_slot.kind == SLOT_LOAD) & !s2_slot.replay
                    & !load_fault & !(tlb_hit & load_covered);
  assign free_after = replay_free + (ENTRY_W + 1)'(retire);
  assign held_after = hold_busy & !hold_pop;

  always_comb begin
    loads_in_flight = 3'(s0_valid & !s0_store)
                    + 3'((s1_slot.kind == SLOT_LOAD) & !s1_slot.replay)
                    + 3'(park_load & !s3_replay);
    stores_in_flight = 3'(s0_valid & s0_store)
                     + 3'((s1_slot.kind == SLOT_STORE) & !s1_slot.held)
                     + 3'((s2_slot.kind == SLOT_STORE) & !s2_slot.held)
                     + 3'((s3_action == ACT_WRITE) | (s3_action == ACT_HOLD))
                     + 3'(held_after);
    guarded_in_flight = (s0_valid & s0_store & s0_guarded)
                      | ((s1_slot.kind == SLOT_STORE) & s1_slot.guarded)
                      | ((s2_slot.kind == SLOT_STORE) & s2_slot.guarded & store_hold)
                      | (s3_action == ACT_HOLD);
  end

  // Space for the request that the new ready admits, and for one more when a
  // request is accepted at this edge.
  assign space_for_loads     = free_after >= (ENTRY_W + 1)'(loads_in_flight + 3'd1);
  assign space_for_loads_s2  = free_after >= (ENTRY_W + 1)'(loads_in_flight + 3'd2);
  assign space_after_load    = free_after >= (ENTRY_W + 1)'(loads_in_flight + 3'd2);
  assign space_after_load_s2 = free_after >= (ENTRY_W + 1)'(loads_in_flight + 3'd3);
  assign space_for_stores    = (WRITE_CNT_W + 1)'(write_count)
                             + (WRITE_CNT_W + 1)'(stores_in_flight)
                             + (WRITE_CNT_W + 1)'(1) <= (WRITE_CNT_W + 1)'(WT_DEPTH);
  assign space_after_store   = (WRITE_CNT_W + 1)'(write_count)
                             + (WRITE_CNT_W + 1)'(stores_in_flight)
                             + (WRITE_CNT_W + 1)'(2) <= (WRITE_CNT_W + 1)'(WT_DEPTH);

  // internal slot claims
  //
  // A fill beat, a translation response or a woken replay left waiting after
  // this edge takes the free slot of the next edge, or needs the port closed
  // at the next edge when that slot is not free. With no request accepted at
  // this edge, one of them issues at the next edge in the arbiter's order,
  // so the claim covers what is left. A request accepted at this edge fills
  // the next slot, so the accept-edge register then closes the port for any
  // item left.
  //
  // A0 leaves the next candidate out for one cycle whether it issues or not,
  // so a replay that does not issue at the next edge needs a slot two edges
  // on only if another entry is woken. B0 keeps a candidate that did not
  // issue, and moves the buffer below onto every woken entry.
  logic            replay_waiting;
  logic            replay_left;
  logic            replay_held;
  (* keep *) logic hook_replay_left;
  (* keep *) logic hook_replay_waiting;
  logic            claim_after_accept;
  logic            claim_after_idle;
  logic            ready_next;

  assign replay_waiting      = replay_wins & woken_after;
  assign replay_left         = replay_wins & (candidate_next ? woken_after_many : woken_after);
  assign hook_replay_left    = replay_left;
  assign hook_replay_waiting = replay_waiting;

  moire_lookup_buffer u_replay_held (
    .in  (hook_replay_left),
    .out (replay_held)
  );

  assign claim_after_accept = fill_after | xlat_after | replay_held;

  always_comb begin
    if (issue_partial_store) begin
      claim_after_idle = claim_after_accept;
    end else if (fill_after) begin
      claim_after_idle = fill_after_both | xlat_after | replay_held;
    end else if (xlat_after) begin
      claim_after_idle = replay_held;
    end else begin
      claim_after_idle = replay_left;
    end
  end

  assign ready_next = !sweeping
                    & !held_after
                    & !guarded_in_flight
                    & !claim_after_idle
                    & (slot_next != '1)
                    & (s2_parks ? space_for_loads_s2 : space_for_loads)
                    & space_for_stores;

  // The request being accepted arrives late in the cycle, so its own claim
  // on the next cycle has a register of its own: a partial store keeps the
  // next slot for its write, a guarded store closes the port until the guard
  // term above takes over from its request stage, and a request that fills
  // the next slot or the last space closes the port for one cycle.
  logic ready_q;
  logic accept_blocks;
  logic accept_load;

  assign accept_load = req_valid & !req_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      accept_blocks <= 1'b0;
    end else begin
      ready_q       <= ready_next;
      accept_blocks <= (accept_store & (req_partial | accept_guarded | !space_after_store))
                     | (accept_load & !(s2_parks ? space_after_load_s2 : space_after_load))
                     | (req_valid & claim_after_accept);
    end
  end

  assign req_ready = ready_q & !accept_blocks;

  // ===========================================================================
  // Status register and ring node
  // ===========================================================================

  logic        access;
  logic        access_write;
  logic        access_write_reserved;
  logic [31:0] access_read_data;

  moire_lookup_ring u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_ready            (core_open),
    .access                (access),
    .access_write          (access_write),
    .access_write_reserved (access_write_reserved),
    .access_read_data      (access_read_data)
  );

  moire_lookup_status u_status (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .access                (access),
    .access_write          (access_write),
    .access_write_reserved (access_write_reserved),
    .occupancy             (occupancy),
    .miss_in_use           (miss_in_use),
    .store_held            (hold_busy),
    .read_data             (access_read_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
