// =============================================================================
// moire_lookup_replay.sv : replay queue control and payload regfiles
// =============================================================================

module moire_lookup_replay
  import moire_pkg::*;
#(
  parameter int DEPTH     = 32,
  parameter int ENTRY_W   = 5,
  parameter int PAYLOAD_W = 251
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // park stage
  input  logic                   park,
  input  logic                   park_replay,
  input  logic [ENTRY_W-1:0]     park_entry,
  input  logic [PAYLOAD_W-1:0]   park_payload,
  input  logic [SET_W-1:0]       park_set,
  input  logic [2:0]             park_wait,
  input  logic [3:0]             park_index,
  input  logic                   retire,
  input  logic                   way_released,
  output logic                   lock_released,

  // way locks held by woken loads, for the set at edge 3
  input  logic [SET_W-1:0]       query_set,
  input  logic                   query_replay,
  input  logic [ENTRY_W-1:0]     query_entry,
  output logic [WAYS-1:0]        holder_locked,

  // wake events
  input  logic                   xlat_done,
  input  logic [XLAT_ID_W-2:0]   xlat_done_entry,
  input  logic                   xlat_done_fault,
  input  logic                   miss_complete,
  input  logic [MISS_ID_W-2:0]   miss_complete_entry,
  input  logic [1:0]             miss_complete_way,

  // replay issue
  output logic                   candidate_valid,
  output logic [ENTRY_W-1:0]     candidate_entry,
  output logic                   candidate_fault,
  output logic [PAYLOAD_W-1:0]   candidate_payload,
  input  logic                   issue,

  // store ordering queries
  input  logic [SET_W-1:0]       compare_set,
  output logic                   compare_busy,
  output logic [3:0]             bucket_busy,

  // counts
  output logic                   woken_any,
  output logic                   woken_after,
  output logic                   woken_after_many,
  output logic                   candidate_next,
  output logic [5:0]             occupancy,
  output logic [ENTRY_W:0]       free_count
);

  // wait codes
  localparam logic [2:0] WAIT_XLAT       = 3'd0;
  localparam logic [2:0] WAIT_XLAT_ENTRY = 3'd1;
  localparam logic [2:0] WAIT_FILL       = 3'd2;
  localparam logic [2:0] WAIT_ENTRY      = 3'd3;
  localparam logic [2:0] WAIT_WAY        = 3'd4;
  localparam logic [2:0] WOKEN           = 3'd6;
  localparam logic [2:0] REPLAYING       = 3'd7;

  localparam int ROW_W   = 46;
  localparam int COLUMNS = 6;
  localparam int GROUPS  = (DEPTH + 31) / 32;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][2:0]         entry_wait;
  logic [DEPTH-1:0][3:0]         entry_index;
  logic [DEPTH-1:0][SET_W-1:0]   entry_set;
  logic [DEPTH-1:0]              entry_fault;
  logic [DEPTH-1:0]              entry_holds;
  logic [DEPTH-1:0][1:0]         entry_way;

  logic [DEPTH-1:0]              woken;
  logic [DEPTH-1:0]              query_set_match;
  logic [ENTRY_W-1:0]            free_entry;
  logic [ENTRY_W-1:0]            target;
  logic                          parking_new;
  logic                          release_lock;
  logic [2:0]                    wait_now;
  logic                          woken_now;
  logic                          fault_now;
  logic                          holds_now;

  logic [ENTRY_W-1:0]            candidate_entry_q;
  logic                          candidate_valid_q;
  (* keep *) logic               hook_replay_issue;
  logic [ENTRY_W-1:0]            last_issued;
  logic [DEPTH-1:0]              eligible;
  logic [DEPTH-1:0]              above_last;
  logic [DEPTH-1:0]              eligible_above;
  logic                          pick_valid;
  logic [ENTRY_W-1:0]            pick;

  // issue of the candidate, buffered as a B0 hook
  moire_lookup_buffer u_replay_issue (
    .in  (issue),
    .out (hook_replay_issue)
  );

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      woken[i]          = entry_valid[i] & (entry_wait[i] == WOKEN);
      query_set_match[i] = entry_valid[i] & (entry_set[i] == query_set);
    end
  end

  assign woken_any = |woken;

  // Woken entries left after this edge, for the port's slot claims. The next
  // candidate is one of them, so at least two are needed for one to remain
  // after it issues.
  localparam int TREE_LEVELS = 6;

  logic [DEPTH-1:0] woken_left;
  logic [63:0]      woken_some [TREE_LEVELS+1];
  logic [63:0]      woken_many [TREE_LEVELS+1];

  always_comb begin
    woken_left = woken;
    if (hook_replay_issue) begin
      woken_left[candidate_entry_q] = 1'b0;
    end
    woken_some[0] = 64'(woken_left);
    woken_many[0] = '0;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      woken_some[level+1] = '0;
      woken_many[level+1] = '0;
      for (int i = 0; i < (32 >> level); i++) begin
        woken_some[level+1][i] = woken_some[level][2*i] | woken_some[level][2*i+1];
        woken_many[level+1][i] = woken_many[level][2*i] | woken_many[level][2*i+1]
                               | (woken_some[level][2*i] & woken_some[level][2*i+1]);
      end
    end
  end

  assign woken_after      = woken_some[TREE_LEVELS][0];
  assign woken_after_many = woken_many[TREE_LEVELS][0];

  // The two lowest free entries are registered a cycle ahead. When the park
  // one edge earlier took the first of them, the second is used, since that
  // allocation is newer than the registered choice.
  logic [ENTRY_W-1:0] first_free;
  logic [ENTRY_W-1:0] second_free;
  logic [ENTRY_W-1:0] first_free_q;
  logic [ENTRY_W-1:0] second_free_q;
  logic [DEPTH-1:0]   free_after_first;
  logic               parked_new;
  logic [ENTRY_W-1:0] parked_entry;

  always_comb begin
    first_free  = '0;
    second_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = ENTRY_W'(i);
      end
    end
    free_after_first = ~entry_valid;
    free_after_first[first_free] = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_after_first[i]) begin
        second_free = ENTRY_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_new <= 1'b0;
    end else begin
      parked_new <= parking_new;
    end
  end

  always_ff @(posedge clk) begin
    first_free_q  <= first_free;
    second_free_q <= second_free;
    parked_entry  <= target;
  end

  assign free_entry  = (parked_new && (first_free_q == parked_entry)) ? second_free_q : first_free_q;
  assign parking_new = park & !park_replay;
  assign target      = park_replay ? park_entry : free_entry;

  // A replay that leaves edge 3 gives up the way lock that its fill gave it.
  // Every load waiting for a way is woken then, whatever its set, because
  // such waits are rare and a needless replay simply parks again.
  assign release_lock  = (park | retire) & park_replay & entry_holds[park_entry];
  assign lock_released = release_lock;

  // Ways of a set held by woken loads, the querying load's own lock excluded.
  always_comb begin
    holder_locked = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (query_set_match[i] && entry_holds[i] && !(query_replay && (query_entry == ENTRY_W'(i)))) begin
        holder_locked[entry_way[i]] = 1'b1;
      end
    end
  end

  // An event that fires in the edge of the park wakes the parking load too.
  always_comb begin
    woken_now = 1'b0;
    fault_now = 1'b0;
    holds_now = 1'b0;
    case (park_wait)
      WAIT_XLAT: begin
        woken_now = xlat_done & (4'(xlat_done_entry) == park_index);
        fault_now = xlat_done_fault;
      end
      WAIT_XLAT_ENTRY: begin
        woken_now = xlat_done;
      end
      WAIT_FILL: begin
        woken_now = miss_complete & (miss_complete_entry == park_index);
        holds_now = woken_now;
      end
      WAIT_ENTRY: begin
        woken_now = miss_complete;
      end
      WAIT_WAY: begin
        woken_now = way_released;
      end
      default: begin
        woken_now = 1'b0;
      end
    endcase
    wait_now = woken_now ? WOKEN : park_wait;
  end

`ifndef SYNTHESIS
  // checked once the core reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the port only admits loads that the queue can take
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(parking_new && entry_valid[target]));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_holds <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (park && (target == ENTRY_W'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_holds[i] <= holds_now;
        end else if (retire && park_replay && (park_entry == ENTRY_W'(i))) begin
          entry_valid[i] <= 1'b0;
          entry_holds[i] <= 1'b0;
        end else if (miss_complete && entry_valid[i] && (entry_wait[i] == WAIT_FILL)
                     && (entry_index[i] == miss_complete_entry)) begin
          entry_holds[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (park && (target == ENTRY_W'(i))) begin
        entry_wait[i]  <= wait_now;
        entry_index[i] <= park_index;
        entry_fault[i] <= woken_now & fault_now;
        if (holds_now) begin
          entry_way[i] <= miss_complete_way;
        end
        if (parking_new) begin
          entry_set[i] <= park_set;
        end
      end else if (entry_valid[i]) begin
        if (hook_replay_issue && (candidate_entry_q == ENTRY_W'(i))) begin
          entry_wait[i] <= REPLAYING;
        end else begin
          case (entry_wait[i])
            WAIT_XLAT: begin
              if (xlat_done && (entry_index[i] == 4'(xlat_done_entry))) begin
                entry_wait[i]  <= WOKEN;
                entry_fault[i] <= xlat_done_fault;
              end
            end
            WAIT_XLAT_ENTRY: begin
              if (xlat_done) begin
                entry_wait[i] <= WOKEN;
              end
            end
            WAIT_FILL: begin
              if (miss_complete && (entry_index[i] == miss_complete_entry)) begin
                entry_wait[i] <= WOKEN;
                entry_way[i]  <= miss_complete_way;
              end
            end
            WAIT_ENTRY: begin
              if (miss_complete) begin
                entry_wait[i] <= WOKEN;
              end
            end
            WAIT_WAY: begin
              if (release_lock) begin
                entry_wait[i] <= WOKEN;
              end
            end
            default: begin
              entry_wait[i] <= entry_wait[i];
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // B0 compares this count against three quarters of the depth.
  (* keep *) logic [5:0] hook_occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hook_occupancy <= '0;
    end else if (parking_new & !retire) begin
      hook_occupancy <= hook_occupancy + 6'd1;
    end else if (retire & !parking_new) begin
      hook_occupancy <= hook_occupancy - 6'd1;
    end
  end

  assign occupancy  = hook_occupancy;
  assign free_count = (ENTRY_W + 1)'(DEPTH) - (ENTRY_W + 1)'(hook_occupancy);

  // ---------------------------------------------------------------------------
  // Store ordering query
  // ---------------------------------------------------------------------------

  // Busy entries by the two low set bits, for the coarse check of a store
  // at its acceptance, which has little time.
  logic [DEPTH-1:0][3:0] entry_bucket;

  for (genvar i = 0; i < DEPTH; i++) begin : g_bucket
    assign entry_bucket[i] = {4{entry_valid[i]}} & (4'b0001 << entry_set[i][1:0]);
  end

  always_comb begin
    compare_busy = 1'b0;
    bucket_busy  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      compare_busy = compare_busy
                   | (entry_valid[i] & (entry_set[i] == compare_set));
      bucket_busy  = bucket_busy | entry_bucket[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate choice
  // ---------------------------------------------------------------------------

  // The candidate of the last cycle is left out, whether it issued or not,
  // so that the choice does not wait for the arbiter. B0 leaves it out only
  // when it issued, and gates the held candidate with the buffered issue.
  (* keep *) logic hook_candidate_held;
  logic            candidate_excluded;

  assign hook_candidate_held = candidate_valid_q;

  moire_lookup_buffer u_candidate_held (
    .in  (hook_candidate_held),
    .out (candidate_excluded)
  );

  always_comb begin
    eligible = woken;
    if (candidate_excluded) begin
      eligible[candidate_entry_q] = 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      above_last[i] = ENTRY_W'(i) > last_issued;
    end
    eligible_above = eligible & above_last;
  end

  always_comb begin
    pick_valid = |eligible;
    pick       = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = ENTRY_W'(i);
      end
    end
    if (|eligible_above) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (eligible_above[i]) begin
          pick = ENTRY_W'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      last_issued       <= '0;
    end else begin
      candidate_valid_q <= pick_valid;
      if (hook_replay_issue) begin
        last_issued <= candidate_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry_q <= pick;
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_next  = pick_valid;
  assign candidate_entry = candidate_entry_q;
  assign candidate_fault = entry_fault[candidate_entry_q];

  // ---------------------------------------------------------------------------
  // Payload regfiles
  // ---------------------------------------------------------------------------

  logic [COLUMNS*ROW_W-1:0]             write_row;
  logic [GROUPS-1:0][COLUMNS*ROW_W-1:0] read_row;
  logic [GROUPS-1:0]                    write_group;
  logic [GROUPS-1:0]                    read_group;

  assign write_row = (COLUMNS*ROW_W)'(park_payload);

  // Entries 32 and up sit in a second row of regfiles.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      write_group[g] = parking_new & ((ENTRY_W > 5) ? (32'(target) / 32 == g) : (g == 0));
      read_group[g]  = pick_valid  & ((ENTRY_W > 5) ? (32'(pick) / 32 == g)   : (g == 0));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      moire_rf_32x46 u_payload (
        .clk          (clk),
        .write_enable (write_group[g]),
        .write_addr   (target[4:0]),
        .write_data   (write_row[c*ROW_W +: ROW_W]),
        .read_enable  (read_group[g]),
        .read_addr    (pick[4:0]),
        .read_data    (read_row[g][c*ROW_W +: ROW_W])
      );
    end
  end

  if (GROUPS > 1) begin : g_read_select
    logic read_upper;

    always_ff @(posedge clk) begin
      read_upper <= pick[ENTRY_W-1];
    end

    assign candidate_payload = PAYLOAD_W'(read_upper ? read_row[1] : read_row[0]);
  end else begin : g_read_single
    assign candidate_payload = PAYLOAD_W'(read_row[0]);
  end

endmodule
