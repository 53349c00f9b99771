// =============================================================================
// moire_tb.sv : self-checking top-level testbench of the L1 data cache
// =============================================================================

module moire_tb;

  import moire_pkg::*;
  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int SETTLE_CYCLES   = 20000;
  localparam int STALL_CYCLES    = 5000;
  localparam int LINE_RATE       = 990;      // load lines per 1000 cycles in the workload
  localparam real POWER_ON_NS    = 0.1;      // both resets fall here, ahead of the first clock edge
  localparam logic [31:0] ID_VALUE = 32'h4D4C3144;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  logic                         clk;
  logic                         ring_clk;
  logic                         rst_n;
  logic                         ring_rst_n;

  logic                         lsu_req_valid;
  logic                         lsu_req_ready;
  logic [VA_W-1:0]              lsu_req_va;
  logic                         lsu_req_store;
  logic [SECTORS-1:0]           lsu_req_sector_mask;
  logic [LANES-1:0]             lsu_req_lane_mask;
  logic [LANES*WORD_OFF_W-1:0]  lsu_req_word_offset;
  logic [WARP_W-1:0]            lsu_req_warp;
  logic [REG_W-1:0]             lsu_req_reg;
  logic [LINE_BITS-1:0]         lsu_req_data;
  logic [LINE_BITS/8-1:0]       lsu_req_byte_mask;

  logic                         lsu_rsp_valid;
  logic                         lsu_rsp_fault;
  logic [WARP_W-1:0]            lsu_rsp_warp;
  logic [REG_W-1:0]             lsu_rsp_reg;
  logic [LANES-1:0]             lsu_rsp_lane_mask;
  logic [LINE_BITS-1:0]         lsu_rsp_data;

  logic                         noc_req_valid;
  logic                         noc_req_ready;
  logic                         noc_req_kind;
  logic [LINE_ADDR_W-1:0]       noc_req_line;
  logic [SECTORS-1:0]           noc_req_sector_mask;
  logic [MISS_ID_W-1:0]         noc_req_id;
  logic [LINE_BITS-1:0]         noc_req_data;
  logic [LINE_BITS/8-1:0]       noc_req_byte_mask;

  logic                         noc_fill_valid;
  logic                         noc_fill_ready;
  logic [MISS_ID_W-1:0]         noc_fill_id;
  logic [1:0]                   noc_fill_sector;
  logic [SECTOR_BITS-1:0]       noc_fill_data;

  logic                         l2tlb_req_valid;
  logic                         l2tlb_req_ready;
  logic [VPN_W-1:0]             l2tlb_req_vpn;
  logic [XLAT_ID_W-1:0]         l2tlb_req_id;
  logic                         l2tlb_rsp_valid;
  logic                         l2tlb_rsp_ready;
  logic [XLAT_ID_W-1:0]         l2tlb_rsp_id;
  logic [PPN_W-1:0]             l2tlb_rsp_ppn;
  logic [PERM_W-1:0]            l2tlb_rsp_perm;
  logic                         l2tlb_rsp_fault;

  logic                         ring_in_valid;
  logic [RING_W-1:0]            ring_in_data;
  logic                         ring_out_valid;
  logic [RING_W-1:0]            ring_out_data;

  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  moire_l1d dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .lsu_req_valid       (lsu_req_valid),
    .lsu_req_ready       (lsu_req_ready),
    .lsu_req_va          (lsu_req_va),
    .lsu_req_store       (lsu_req_store),
    .lsu_req_sector_mask (lsu_req_sector_mask),
    .lsu_req_lane_mask   (lsu_req_lane_mask),
    .lsu_req_word_offset (lsu_req_word_offset),
    .lsu_req_warp        (lsu_req_warp),
    .lsu_req_reg         (lsu_req_reg),
    .lsu_req_data        (lsu_req_data),
    .lsu_req_byte_mask   (lsu_req_byte_mask),
    .lsu_rsp_valid       (lsu_rsp_valid),
    .lsu_rsp_fault       (lsu_rsp_fault),
    .lsu_rsp_warp        (lsu_rsp_warp),
    .lsu_rsp_reg         (lsu_rsp_reg),
    .lsu_rsp_lane_mask   (lsu_rsp_lane_mask),
    .lsu_rsp_data        (lsu_rsp_data),
    .noc_req_valid       (noc_req_valid),
    .noc_req_ready       (noc_req_ready),
    .noc_req_kind        (noc_req_kind),
    .noc_req_line        (noc_req_line),
    .noc_req_sector_mask (noc_req_sector_mask),
    .noc_req_id          (noc_req_id),
    .noc_req_data        (noc_req_data),
    .noc_req_byte_mask   (noc_req_byte_mask),
    .noc_fill_valid      (noc_fill_valid),
    .noc_fill_ready      (noc_fill_ready),
    .noc_fill_id         (noc_fill_id),
    .noc_fill_sector     (noc_fill_sector),
    .noc_fill_data       (noc_fill_data),
    .l2tlb_req_valid     (l2tlb_req_valid),
    .l2tlb_req_ready     (l2tlb_req_ready),
    .l2tlb_req_vpn       (l2tlb_req_vpn),
    .l2tlb_req_id        (l2tlb_req_id),
    .l2tlb_rsp_valid     (l2tlb_rsp_valid),
    .l2tlb_rsp_ready     (l2tlb_rsp_ready),
    .l2tlb_rsp_id        (l2tlb_rsp_id),
    .l2tlb_rsp_ppn       (l2tlb_rsp_ppn),
    .l2tlb_rsp_perm      (l2tlb_rsp_perm),
    .l2tlb_rsp_fault     (l2tlb_rsp_fault),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  moire_tb_clocks u_clocks (
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  moire_tb_lsu u_lsu (
    .clk                 (clk),
    .lsu_req_valid       (lsu_req_valid),
    .lsu_req_ready       (lsu_req_ready),
    .lsu_req_va          (lsu_req_va),
    .lsu_req_store       (lsu_req_store),
    .lsu_req_sector_mask (lsu_req_sector_mask),
    .lsu_req_lane_mask   (lsu_req_lane_mask),
    .lsu_req_word_offset (lsu_req_word_offset),
    .lsu_req_warp        (lsu_req_warp),
    .lsu_req_reg         (lsu_req_reg),
    .lsu_req_data        (lsu_req_data),
    .lsu_req_byte_mask   (lsu_req_byte_mask)
  );

  moire_tb_checker u_checker (
    .clk               (clk),
    .lsu_rsp_valid     (lsu_rsp_valid),
    .lsu_rsp_fault     (lsu_rsp_fault),
    .lsu_rsp_warp      (lsu_rsp_warp),
    .lsu_rsp_reg       (lsu_rsp_reg),
    .lsu_rsp_lane_mask (lsu_rsp_lane_mask),
    .lsu_rsp_data      (lsu_rsp_data),
    .lsu_req_ready     (lsu_req_ready),
    .noc_req_valid     (noc_req_valid),
    .noc_fill_ready    (noc_fill_ready),
    .l2tlb_req_valid   (l2tlb_req_valid),
    .l2tlb_rsp_ready   (l2tlb_rsp_ready)
  );

  moire_tb_noc u_noc (
    .clk                 (clk),
    .noc_req_valid       (noc_req_valid),
    .noc_req_ready       (noc_req_ready),
    .noc_req_kind        (noc_req_kind),
    .noc_req_line        (noc_req_line),
    .noc_req_sector_mask (noc_req_sector_mask),
    .noc_req_id          (noc_req_id),
    .noc_req_data        (noc_req_data),
    .noc_req_byte_mask   (noc_req_byte_mask),
    .noc_fill_valid      (noc_fill_valid),
    .noc_fill_ready      (noc_fill_ready),
    .noc_fill_id         (noc_fill_id),
    .noc_fill_sector     (noc_fill_sector),
    .noc_fill_data       (noc_fill_data)
  );

  moire_tb_l2tlb u_l2tlb (
    .clk             (clk),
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

  moire_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets are low together from before the first clock edge, so this is
  // the power-on reset.
  task automatic power_up();
    repeat (POWER_ON_CYCLES) @(posedge clk);
    #0.3;
    rst_n         = 1'b1;
    core_rise     = cycle;
    core_in_reset = 1'b0;
    power_on      = 1'b0;
    @(posedge ring_clk);
    #2.1;
    ring_rst_n    = 1'b1;
    ring_rise     = ring_cycle;
    ring_in_reset = 1'b0;
    wait_ready();
  endtask

  // Everything in flight is forgotten once the reset has acted at its reset
  // edge.
  task automatic forget();
    loads_discarded(reset_edge());
    foreach (outstanding[tag])
      tag_busy[tag] = 1'b0;
    outstanding.delete();
    lsu_queue.delete();
    forget_contents();
    resynchronize();
    core_epoch++;
    load_count  = 0;
    store_count = 0;
    miss_count  = 0;
  endtask

  // Returns once the reset edge has passed.
  task automatic core_reset_fall();
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    core_fall     = cycle;
    while (cycle < reset_edge())
      @(posedge clk);
    @(negedge clk);
    forget();
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #0.25;
    core_reset_fall();
  endtask

  task automatic core_reset_rise();
    rst_n         = 1'b1;
    core_rise     = cycle;
    core_in_reset = 1'b0;
    generation    = !generation;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #0.3;
    core_reset_rise();
  endtask

  task automatic ring_reset_fall();
    ring_rst_n    = 1'b0;
    ring_in_reset = 1'b1;
    ring_fall     = ring_cycle;
  endtask

  task automatic ring_reset_rise();
    ring_rst_n    = 1'b1;
    ring_rise     = ring_cycle;
    ring_in_reset = 1'b0;
  endtask

  task automatic ring_reset(int hold);
    @(posedge ring_clk);
    #3.3;
    ring_reset_fall();
    repeat (hold) @(posedge ring_clk);
    #4.1;
    ring_reset_rise();
  endtask

  // Both resets low together for the power-on time, while the NoC and the
  // L2 TLB hold nothing of this core
  task automatic power_cycle();
    settle();
    ring_wait();
    @(posedge clk);
    #0.25;
    ring_reset_fall();
    core_reset_fall();
    power_on   = 1'b1;
    generation = 1'b0;
    power_up();
  endtask

  // A core reset with a ring reset overlapping it. Times are clk cycles from
  // the fall of rst_n, and the ring reset may start before it.
  task automatic overlapped_reset(int core_length, int ring_start, int ring_length);
    int first;
    int last;

    ring_wait();
    if (core_length <= RESET_EDGE)
      error($sformatf("a core reset of %0d cycles ends before its reset edge", core_length));
    first = ring_start < 0 ? ring_start : 0;
    last  = core_length > ring_start + ring_length ? core_length : ring_start + ring_length;
    for (int t = first; t <= last; t++) begin
      @(posedge clk);
      #0.25;
      if (t == ring_start)
        ring_reset_fall();
      if (t == 0)
        fork
          core_reset_fall();
        join_none
      if (t == ring_start + ring_length)
        ring_reset_rise();
      if (t == core_length)
        core_reset_rise();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int unsigned start;

    start = cycle;
    while (!lsu_req_ready) begin
      @(posedge clk);
      if (cycle - start > SWEEP_LIMIT + 100) begin
        error("lsu_req_ready never rose after the reset");
        return;
      end
    end
  endtask

  function automatic logic idle();
    return lsu_queue.size() == 0 && outstanding.size() == 0 && writes.size() == 0
           && pending_beats == 0 && pending_translations == 0;
  endfunction

  task automatic settle(int limit = SETTLE_CYCLES);
    int unsigned start;

    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d stores not written, %0d fill beats, %0d translations",
                        limit, lsu_queue.size(), outstanding.size(), writes.size(), pending_beats, pending_translations));
        return;
      end
    end
  endtask

  // Fails only when no request is taken for STALL_CYCLES.
  task automatic drain();
    int unsigned last;
    int unsigned taken;

    last  = cycle;
    taken = loads_accepted + stores_accepted;
    while (lsu_queue.size() > 0) begin
      @(posedge clk);
      if (loads_accepted + stores_accepted != taken) begin
        last  = cycle;
        taken = loads_accepted + stores_accepted;
      end else if (cycle - last > STALL_CYCLES) begin
        error($sformatf("no request taken for %0d cycles, %0d still queued", STALL_CYCLES, lsu_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_reads(int unsigned target, int limit = 2000);
    int unsigned start;

    start = cycle;
    while (miss_count < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d READ requests after %0d cycles, expected %0d", miss_count, limit, target));
        return;
      end
    end
  endtask

  task automatic wait_translations(int generation_bit, int target, int limit = 2000);
    int unsigned start;

    start = cycle;
    while (pending_translations_of[generation_bit] < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d translations of generation %0d outstanding after %0d cycles, expected %0d",
                        pending_translations_of[generation_bit], generation_bit, limit, target));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pages and requests
  // ---------------------------------------------------------------------------

  function automatic vpn_t page_vpn(int index, int tlb_set);
    return {26'(index * 37 + 11), 6'(tlb_set)};
  endfunction

  function automatic vpn_t map(int index, int tlb_set, logic [1:0] perm = 2'b11);
    vpn_t vpn;

    vpn = page_vpn(index, tlb_set);
    map_page(vpn, 29'(index * 32'h0009_E377 + 32'h0001_2345), perm);
    return vpn;
  endfunction

  // Line index is VA[15:7], whose low eight bits are the set.
  function automatic logic [VA_W-1:0] address(vpn_t vpn, int line);
    return {vpn, 9'(line), 7'($urandom)};
  endfunction

  function automatic logic [SECTORS-1:0] some_sectors();
    return 4'($urandom_range(15, 1));
  endfunction

  function automatic void load(logic [VA_W-1:0] va, logic [SECTORS-1:0] sectors = 4'b1111, int lane_percent = 60);
    lsu_queue.push_back('{1'b0, va, sectors, 7'(lane_percent)});
  endfunction

  function automatic void store(logic [VA_W-1:0] va, logic [SECTORS-1:0] sectors = 4'b1111, int partial_percent = 50);
    lsu_queue.push_back('{1'b1, va, sectors, 7'(partial_percent)});
  endfunction

  task automatic warm(logic [VA_W-1:0] lines [$], logic [SECTORS-1:0] sectors = 4'b1111);
    foreach (lines[k])
      load(lines[k], sectors, 100);
    settle();
    cycles(MARGIN + 8);
  endtask

  // Random loads and stores
  function automatic void traffic(logic [VA_W-1:0] lines [$], int count, int store_percent, int partial_percent);
    for (int n = 0; n < count; n++)
      if ($urandom_range(99) < store_percent)
        store(lines[$urandom_range(lines.size() - 1)], some_sectors(), partial_percent);
      else
        load(lines[$urandom_range(lines.size() - 1)], some_sectors(), $urandom_range(100, 10));
  endfunction

  task automatic release_fills(int delay_min, int delay_max);
    fill_delay_min = delay_min;
    fill_delay_max = delay_max;
    fill_hold      = 1'b0;
  endtask

  task automatic hold_line(logic [VA_W-1:0] va, logic hold);
    fill_hold_line[physical_line(va)] = hold;
  endtask

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  task automatic record_start();
    accept_log.delete();
    noc_log.delete();
    answer_log.delete();
    idle_log.delete();
    recording = 1'b1;
  endtask

  // Cycle of the first NoC request of a kind and line in the record, else 0
  function automatic int unsigned taken_at(logic kind, line_addr_t line);
    foreach (noc_log[i])
      if (noc_log[i].kind == kind && noc_log[i].line == line)
        return noc_log[i].when;
    return 0;
  endfunction

  function automatic int unsigned reads_of(line_addr_t line);
    int unsigned count;

    count = 0;
    foreach (noc_log[i])
      if (noc_log[i].kind == NOC_READ && noc_log[i].line == line)
        count++;
    return count;
  endfunction

  // Cycles with lsu_req_ready high while watched
  logic        watching_ready = 1'b0;
  int unsigned ready_high     = 0;

  always @(posedge clk)
    if (watching_ready && lsu_req_ready)
      ready_high++;

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  int unsigned ring_requested = 0;

  task automatic ring(ring_op_t op);
    ring_queue.push_back(op);
    ring_requested++;
  endtask

  task automatic ring_wait(int limit = 20000);
    int unsigned start;

    start = cycle;
    while (ring_done < ring_requested) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d ring requests still open", ring_requested - ring_done));
        return;
      end
    end
  endtask

  // Ring requests against the core reset
  realtime clk_edge_time = 0;
  realtime clk_period    = 0;

  always @(posedge clk) begin
    clk_period    = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  // Sends one request and asserts the core reset relative to the ring edge
  // that samples it, after the given number of rising clk edges past the last
  // one ahead of that ring edge. With none, rst_n falls before the ring edge
  // but after every clk edge before it, so the request arrives at a core in
  // reset whose registers have not yet taken a clk edge in it.
  task automatic ring_with_reset(ring_op_t op, int clk_edges);
    realtime sample;
    realtime last_edge;
    realtime gap;

    ring_wait();
    forever begin
      @(posedge ring_clk);
      sample    = $realtime + RING_PERIOD_NS;
      last_edge = clk_edge_time + clk_period * $floor((sample - clk_edge_time) / clk_period);
      gap       = sample - last_edge;
      if (gap > 0.2 && gap < clk_period - 0.2)
        break;
    end

    ring(op);
    #(last_edge + clk_period * clk_edges + gap / 2 - $realtime);
    core_reset_fall();
  endtask

  // Counters and status of an idle core
  task automatic counters_at_rest();
    ring(ring_read(6'h01, load_count, 1'b1));
    ring(ring_read(6'h02, store_count, 1'b1));
    ring(ring_read(6'h03, miss_count, 1'b1));
    ring(ring_read(6'h20, 32'h0, 1'b1));
    ring_wait();
  endtask

  // ---------------------------------------------------------------------------
  // Replay-queue-full flag
  // ---------------------------------------------------------------------------

  localparam logic [31:0] FLAG_WORD = 32'h1 << FLAG_BIT;

  function automatic logic [31:0] status_word(int occupancy, int entries, logic held);
    return {19'h0, held, 5'(entries), 1'b0, 6'(occupancy)};
  endfunction

  // The directed steps rely on a flag that the model knows, so each checks
  // that once the model has caught up. A0 has no flag.
  task automatic flag_known(logic value);
    logic [1:0] expected;

    cycles(FLAG_DELAY + 2);
    expected = STEPPING_B0 && value ? FLAG_SET : FLAG_CLEAR;
    if (flag_values != expected)
      error($sformatf("the flag model holds values %b at cycle %0d, where %b was set up", flag_values, flag_cycle, expected));
  endtask

  // Loads parked on one held line fill the replay queue, and one more waits
  // at the closed port
  task automatic fill_queue(logic [VA_W-1:0] va);
    int unsigned start;

    load({va[VA_W-1:16], 16'hFF80}, 4'b0001, 50);
    settle();
    hold_line(va, 1'b1);
    for (int n = 0; n <= REPLAY_DEPTH; n++)
      load(va, 4'b1111, 50);
    start = cycle;
    while (outstanding.size() < REPLAY_DEPTH && cycle - start < 400)
      @(posedge clk);
    cycles(20);
    if (outstanding.size() != REPLAY_DEPTH)
      error($sformatf("%0d loads outstanding behind a full replay queue, expected %0d", outstanding.size(), REPLAY_DEPTH));
  endtask

  task automatic status_read(logic [31:0] value);
    ring(ring_read(STATUS_ADDRESS, value, 1'b1));
    ring_wait();
  endtask

  // ---------------------------------------------------------------------------
  // Workload: sustained load hits
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    vpn_t            pages [16];
    logic [VA_W-1:0] lines [$];
    int unsigned     window;
    int unsigned     rate;

    // Every way of 32 sets and of four micro-TLB sets holds a line or a page
    for (int p = 0; p < 16; p++)
      pages[p] = map(p, 1 + p % 4);
    for (int s = 0; s < 32; s++)
      for (int w = 0; w < WAYS; w++)
        lines.push_back(address(pages[(4 * s + w) % 16], 8 * s));

    fill_delay_min = 2;
    fill_delay_max = 16;
    warm(lines);

    measuring     = 1'b1;
    measure_first = cycle + 1;
    measure_count = 0;
    for (int n = 0; n < 2000; n++)
      load(lines[$urandom_range(127)], 4'b1111, 100);
    drain();
    measuring = 1'b0;
    settle();

    window = measure_last - measure_first + 1;
    rate   = measure_count * 1000 / window;
    if (hit_count == 0)
      error("no load was timed as a hit");
    if (rate < LINE_RATE)
      error($sformatf("%0d load lines per 1000 cycles in a stream of hits, expected at least %0d", rate, LINE_RATE));
    $display("%0d load lines accepted in %0d cycles", measure_count, window);
    $display("FIGURE lines_per_kcycle %0d", rate);
    $display("FIGURE load_hit_latency %0d", max_hit_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Mixed: random loads and stores with misses and stalls
  // ---------------------------------------------------------------------------

  task automatic run_mixed();
    vpn_t            pages [9];
    vpn_t            read_only;
    vpn_t            unmapped;
    logic [VA_W-1:0] lines [$];

    // Six pages share one micro-TLB set, so translations are replaced too
    for (int p = 0; p < 6; p++)
      pages[p] = map(10 + p, 5);
    for (int p = 6; p < 9; p++)
      pages[p] = map(10 + p, p);
    read_only = map(19, 9, 2'b01);
    unmapped  = page_vpn(29, 5);
    for (int k = 0; k < 48; k++)
      lines.push_back(address(pages[$urandom_range(8)], (int'($urandom_range(1)) << 8) | (3 + 7 * (k % 10))));
    for (int k = 0; k < 3; k++)
      lines.push_back(address(read_only, 3 + 7 * k));
    lines.push_back(address(unmapped, 10));

    noc_ready_percent = 75;
    fill_delay_min    = 2;
    fill_delay_max    = 40;
    fill_gap_percent  = 15;
    tlb_ready_percent = 70;
    tlb_delay_min     = 2;
    tlb_delay_max     = 50;
    lsu_idle_percent  = 10;

    traffic(lines, 3000, 40, 50);
    fork
      drain();
      for (int n = 0; n < 10; n++) begin
        cycles(300);
        fill_hold = 1'b1;
        cycles(60);
        fill_hold = 1'b0;
        cycles(100);
        noc_ready_hold = 1'b1;
        cycles(25);
        noc_ready_hold = 1'b0;
        tlb_hold = 1'b1;
        cycles(40);
        tlb_hold = 1'b0;
      end
      for (int n = 0; n < 40; n++) begin
        ring(ring_read(6'(n % 4), n % 4 == 0 ? ID_VALUE : 32'h0, n % 4 == 0));
        ring(ring_read(6'h20, 32'h0, 1'b0));
        ring_wait();
      end
    join
    fill_hold      = 1'b0;
    tlb_hold       = 1'b0;
    noc_ready_hold = 1'b0;
    settle();
    counters_at_rest();
  endtask

  // ---------------------------------------------------------------------------
  // Wake burst: fills that wake many parked loads while hits stream in
  // ---------------------------------------------------------------------------

  task automatic hit_stream(logic [VA_W-1:0] hot [$], int count);
    for (int n = 0; n < count; n++)
      if ($urandom_range(99) < 10)
        store(hot[8 + $urandom_range(7)], some_sectors(), 100);
      else
        load(hot[$urandom_range(15)], some_sectors(), 100);
  endtask

  task automatic run_wake_burst();
    vpn_t            page_a;
    vpn_t            page_b;
    vpn_t            page_c;
    logic [VA_W-1:0] hot [$];
    logic [VA_W-1:0] cold;
    logic [VA_W-1:0] cold_second;

    page_a = map(20, 10);
    page_b = map(21, 11);
    for (int k = 0; k < 16; k++)
      hot.push_back(address(page_a, k));
    cold        = address(page_a, 100);
    cold_second = address(page_a, 101);
    warm(hot);
    load(address(page_b, 255));
    settle();
    cycles(MARGIN);

    // One line, many parked loads
    fill_hold = 1'b1;
    for (int n = 0; n < 24; n++)
      load(cold, some_sectors(), $urandom_range(100, 20));
    cycles(80);
    hit_stream(hot, 300);
    cycles(40);
    release_fills(1, 1);
    drain();
    settle();

    // Twelve lines filled back to back
    fill_hold = 1'b1;
    for (int j = 0; j < 12; j++)
      for (int n = 0; n < 3; n++)
        load(address(page_b, 120 + j), some_sectors(), 50);
    cycles(100);
    hit_stream(hot, 400);
    cycles(30);
    release_fills(1, 1);
    drain();
    settle();

    // A nearly full replay queue
    fill_hold = 1'b1;
    for (int n = 0; n < 30; n++)
      load(cold_second, some_sectors(), 50);
    cycles(100);
    hit_stream(hot, 200);
    cycles(20);
    release_fills(1, 3);
    drain();
    settle();

    // Woken loads under the B0 arbiter, where the probe build provides it:
    // with the port idle, every woken load replays in an empty slot, and with
    // a new request in every slot the new requests win
    b0_wanted = 1'b1;
    @(posedge clk);
    for (int trial = 0; trial < 3; trial++) begin
      hold_line(address(page_b, 140 + trial), 1'b1);
      for (int n = 0; n < 16; n++)
        load(address(page_b, 140 + trial), some_sectors(), 60);
      drain();
      cycles(60);
      lsu_idle_percent = 40 * trial;
      hold_line(address(page_b, 140 + trial), 1'b0);
      if (trial > 0)
        hit_stream(hot, 100);
      settle();
      lsu_idle_percent = 0;
    end
    for (int trial = 0; trial < 3; trial++)
      woken_against_stream(hot, address(page_b, 150 + trial), 8 + 4 * trial);
    b0_wanted = 1'b0;
    @(posedge clk);

    // A woken load against a new request at occupancies 17, 18 and 24, then
    // released by one empty slot, and raised to the threshold with no empty
    // slot
    page_c = map(22, 12);
    load(address(page_c, 0), 4'b0001, 50);
    settle();
    replay_meets_stream(hot, address(page_c, 230), address(page_c, 210), 17, 1, 0, 0);
    replay_meets_stream(hot, address(page_c, 231), address(page_c, 211), 18, 1, 0, 0);
    replay_meets_stream(hot, address(page_c, 232), address(page_c, 212), REPLAY_DEPTH, 1, 0, 0);
    replay_meets_stream(hot, address(page_c, 233), address(page_c, 213), 12, 2, 40, 0);
    replay_meets_stream(hot, address(page_c, 234), address(page_c, 214), 12, 1, 40, 0);
    replay_meets_stream(hot, address(page_c, 235), address(page_c, 215), 12, 1, 41, 0);
    replay_meets_stream(hot, address(page_c, 236), address(page_c, 216), 17, 1, 0, 40);
  endtask

  // Loads parked on one line are woken while a stream of hits offers a new
  // request in every cycle. A0 replays them ahead of the stream, and B0 with
  // a queue below three quarters full lets the stream go first.
  task automatic woken_against_stream(logic [VA_W-1:0] hot [$], logic [VA_W-1:0] cold, int count);
    int unsigned parked [$];
    int unsigned answered;
    int unsigned taken;

    hold_line(cold, 1'b1);
    for (int n = 0; n < count; n++)
      load(cold, some_sectors(), 60);
    drain();
    cycles(60);
    foreach (outstanding[tag])
      parked.push_back(tag);

    fill_delay_min = 1;
    fill_delay_max = 1;
    for (int n = 0; n < 300; n++)
      load(hot[$urandom_range(15)], some_sectors(), 100);
    taken = loads_accepted;
    while (loads_accepted < taken + 20)
      @(posedge clk);
    hold_line(cold, 1'b0);
    while (lsu_queue.size() > 0)
      @(posedge clk);

    answered = 0;
    foreach (parked[i])
      if (!outstanding.exists(parked[i]))
        answered++;
    if ((b0_forced || !replay_first(parked.size())) && answered != 0)
      error($sformatf("%0d of %0d woken loads replayed ahead of a stream of new requests under the B0 arbiter",
                      answered, parked.size()));
    if (!b0_forced && replay_first(parked.size()) && answered != parked.size())
      error($sformatf("%0d of %0d woken loads replayed ahead of a stream of new requests under the A0 arbiter",
                      answered, parked.size()));
    settle();
    fill_delay_min = 2;
    fill_delay_max = 24;
  endtask

  // ---------------------------------------------------------------------------
  // Woken replays at the B0 threshold
  // ---------------------------------------------------------------------------

  localparam int WAKE_LIMIT = 24;   // cycles from a fill beat to the answer of the load it wakes, replay first

  // Loads parked on a held line keep the replay queue at the given occupancy
  // while the fill of a second line wakes the loads parked on it, and hits
  // offer a new request in every cycle. With a gap, the LSU leaves one slot
  // empty that many requests after the fill, and with a raise one more load
  // of the held line joins the stream there.
  task automatic replay_meets_stream(logic [VA_W-1:0] hot [$], logic [VA_W-1:0] held, logic [VA_W-1:0] cold,
                                     int occupancy, int woken, int gap_after, int raise_after);
    int unsigned parked [$];
    int unsigned answers [$];
    int unsigned empty [$];
    int unsigned beat_at;
    int unsigned raise_at;
    int unsigned taken;
    int unsigned start;
    int          left;
    logic        first;
    string       what;

    // Queue at the given occupancy, woken loads last
    hold_line(held, 1'b1);
    hold_line(cold, 1'b1);
    for (int n = 0; n < occupancy - woken; n++)
      load(held, 4'b1111, 50);
    for (int n = 0; n < woken; n++)
      load(cold, 4'b0001, 60);
    drain();
    cycles(40);
    foreach (outstanding[tag])
      if (outstanding[tag].outcome.line == physical_line(cold))
        parked.push_back(tag);

    // Stream of hits, and the fill once the stream runs
    record_start();
    for (int n = 0; n < 160; n++)
      load(hot[$urandom_range(15)], some_sectors(), 100);
    taken = loads_accepted;
    start = cycle;
    while (loads_accepted < taken + 20 && cycle - start < 40)
      @(posedge clk);
    release_line(cold);
    beat_at = cycle;
    if (gap_after > 0 || raise_after > 0) begin
      taken = loads_accepted;
      while (loads_accepted < taken + gap_after + raise_after)
        @(posedge clk);
      if (gap_after > 0)
        lsu_gap = 1;
      else
        lsu_queue.insert(1, '{1'b0, held, 4'b1111, 7'd50});
    end

    // Until the woken loads are answered
    start = cycle;
    left  = parked.size();
    while (left > 0 && cycle - start < 2000) begin
      @(posedge clk);
      left = 0;
      foreach (parked[i])
        if (outstanding.exists(parked[i]))
          left++;
    end
    cycles(2);
    recording = 1'b0;

    // Records
    raise_at = 0;
    foreach (accept_log[i])
      if (accept_log[i].va == held)
        raise_at = accept_log[i].when;
    foreach (answer_log[i])
      foreach (parked[k])
        if (answer_log[i].tag == parked[k])
          answers.push_back(answer_log[i].answered);
    answers.sort();
    foreach (idle_log[i])
      if (idle_log[i].when > beat_at && idle_log[i].ready)
        empty.push_back(idle_log[i].when);

    // Checks
    first = replay_first(occupancy);
    what  = $sformatf("%0d woken of %0d loads in the replay queue, fill beat at cycle %0d", woken, occupancy, beat_at);
    if (answers.size() != parked.size()) begin
      error($sformatf("%s: %0d of the woken loads answered", what, answers.size()));
    end else if (raise_at != 0 && !first) begin
      // The load of the held line brings the occupancy to the threshold
      foreach (answers[k])
        if (answers[k] <= raise_at + HIT_LIMIT || answers[k] > raise_at + WAKE_LIMIT)
          error($sformatf("%s: woken load answered at cycle %0d, expected once the load accepted at cycle %0d brought the occupancy to %0d, within %0d cycles",
                          what, answers[k], raise_at, REPLAY_THRESHOLD, WAKE_LIMIT));
    end else if (first) begin
      // The replay closes the port and goes ahead of the new requests
      foreach (answers[k])
        if (answers[k] > beat_at + WAKE_LIMIT + k)
          error($sformatf("%s: woken load answered at cycle %0d, expected ahead of the stream within %0d cycles of the fill",
                          what, answers[k], WAKE_LIMIT + k));
    end else begin
      // The port stays open, and each woken load takes the first slot that
      // the LSU leaves empty, one slot each
      foreach (answers[k])
        if (k >= empty.size() || answers[k] != empty[k] + HIT_LIMIT)
          error($sformatf("%s: woken load answered at cycle %0d, expected in the slot after empty LSU cycle %0d (cycle %0d)",
                          what, answers[k], k + 1, k < empty.size() ? empty[k] : 0));
    end

    hold_line(held, 1'b0);
    drain();
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Gather: miss table full, and every way of a set locked
  // ---------------------------------------------------------------------------

  task automatic run_gather();
    vpn_t            gather_page;
    vpn_t            twin_page;
    vpn_t            column [16];
    logic [VA_W-1:0] lines [$];
    logic [VA_W-1:0] kept;
    int unsigned     start;

    gather_page = map(30, 12);
    twin_page   = map(47, 13);
    for (int j = 0; j < 16; j++)
      column[j] = map(31 + j, 20 + j);
    lines.push_back(address(gather_page, 511));
    lines.push_back(address(twin_page, 511));
    for (int j = 0; j < 16; j++)
      lines.push_back(address(column[j], 510 - j));
    warm(lines);

    // 32 lines
    start     = miss_count;
    fill_hold = 1'b1;
    for (int k = 0; k < 32; k++)
      load(address(gather_page, 2 * k), some_sectors(), 70);
    wait_reads(start + MISS_ENTRIES);
    cycles(150);
    if (miss_count - start > MISS_ENTRIES)
      error($sformatf("%0d READ requests outstanding with %0d miss entries", miss_count - start, MISS_ENTRIES));
    release_fills(2, 20);
    settle();

    // 32 lines of one set
    fill_hold = 1'b1;
    for (int j = 0; j < 16; j++)
      for (int half = 0; half < 2; half++)
        load(address(column[j], (half << 8) | 200), some_sectors(), 70);
    cycles(250);
    release_fills(2, 30);
    settle();

    // Loads merging into live miss entries, every entry twice
    for (int trial = 0; trial < 2; trial++) begin
      start     = miss_count;
      fill_hold = 1'b1;
      for (int k = 0; k < MISS_ENTRIES; k++)
        load(address(gather_page, 300 + 16 * trial + k), 4'b1111, 50);
      for (int n = 0; n < 2; n++)
        for (int k = 0; k < MISS_ENTRIES; k++)
          load(address(gather_page, 300 + 16 * trial + k), some_sectors(), 50);
      wait_reads(start + MISS_ENTRIES);
      cycles(60);
      release_fills(2, 20);
      settle();
      if (miss_count - start != MISS_ENTRIES)
        error($sformatf("%0d READ requests for %0d lines whose later loads all merge", miss_count - start, MISS_ENTRIES));
    end

    // Merges into each miss entry while every other entry is free
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      start     = miss_count;
      fill_hold = 1'b1;
      for (int k = 0; k < MISS_ENTRIES; k++)
        load(address(twin_page, MISS_ENTRIES * entry + k), 4'b1111, 50);
      wait_reads(start + MISS_ENTRIES);
      kept = address(twin_page, MISS_ENTRIES * entry);
      for (int k = 0; k < MISS_ENTRIES; k++)
        if (entry_of[physical_line(address(twin_page, MISS_ENTRIES * entry + k))] == entry)
          kept = address(twin_page, MISS_ENTRIES * entry + k);
      hold_line(kept, 1'b1);
      release_fills(1, 8);
      while (pending_beats > SECTORS)
        @(posedge clk);
      cycles(20);
      for (int n = 0; n < 3; n++)
        load(kept, some_sectors(), 50);
      load(address(twin_page, 256 + entry), 4'b1111, 50);
      cycles(40);
      hold_line(kept, 1'b0);
      settle();
      if (miss_count - start != MISS_ENTRIES + 1)
        error($sformatf("%0d READ requests where %0d were needed", miss_count - start, MISS_ENTRIES + 1));
    end

    // Twelve lines of one set, repeated, with slow fills
    fill_delay_min = 20;
    fill_delay_max = 80;
    for (int n = 0; n < 40; n++)
      load(address(column[$urandom_range(5)], (int'($urandom_range(1)) << 8) | 201), some_sectors(), 70);
    settle();

    // Two loads of one line, the second inside the first one's READ, while a
    // fifth line of the set waits for a way and lines of other sets fill
    // around them. One READ serves both, however many loads wait ahead.
    for (int trial = 0; trial < 8; trial++)
      shared_line(trial, 8 - trial % 7);
  endtask

  task automatic shared_line(int trial, int ahead);
    vpn_t            pages [8];
    logic [VA_W-1:0] others [3];
    logic [VA_W-1:0] shared;
    logic [VA_W-1:0] fifth;
    logic [VA_W-1:0] earlier;
    logic [VA_W-1:0] leading;
    logic [VA_W-1:0] filler;
    int              set;

    // Translations of every page
    set = 60 + trial;
    for (int p = 0; p < 8; p++) begin
      pages[p] = map(130 + 8 * trial + p, 40 + (8 * trial + p) % 24);
      load(address(pages[p], 150 + trial), 4'b0001, 50);
    end
    settle();
    load(address(pages[0], 160 + trial), 4'b0001, 50);
    settle();

    for (int p = 0; p < 3; p++)
      others[p] = address(pages[p], set);
    shared  = address(pages[3], set);
    fifth   = address(pages[4], set);
    earlier = address(pages[5], set + 100);
    leading = address(pages[6], set + 101);
    filler  = address(pages[7], set + 102);

    // Every fill held
    fill_hold = 1'b1;
    for (int n = 0; n < ahead - 1; n++)
      load(filler, 4'b0001, 50);
    load(earlier, 4'b0001, 50);
    load(shared, 4'b0001, 50);
    for (int n = 0; n < 3; n++)
      load(leading, 4'b0001, 50);
    load(shared, 4'b0001, 50);
    for (int n = 0; n < 4; n++)
      load(leading, 4'b0001, 50);
    foreach (others[p])
      load(others[p], some_sectors(), 50);
    drain();
    cycles(60);

    // Earlier line filled
    foreach (others[p])
      hold_line(others[p], 1'b1);
    hold_line(shared, 1'b1);
    hold_line(leading, 1'b1);
    hold_line(filler, 1'b1);
    release_fills(1, 1);
    cycles(40);

    // Fifth line of the set, which waits for a way while the other four are
    // in flight
    load(filler, 4'b0001, 50);
    load(fifth, some_sectors(), 50);
    for (int n = 0; n < 11 - ahead; n++)
      load(filler, 4'b0001, 50);
    drain();
    cycles(40);

    // Leading line, then the shared line
    release_line(leading);
    release_line(shared);
    hold_line(filler, 1'b0);
    cycles(150);
    foreach (others[p])
      hold_line(others[p], 1'b0);
    settle();

    if (line_reads[physical_line(shared)] != 1)
      error($sformatf("%0d READ requests of line %h, whose loads all want sectors of its first READ",
                      line_reads[physical_line(shared)], physical_line(shared)));
  endtask

  // Lets the beats of one line through and waits until one is taken
  task automatic release_line(logic [VA_W-1:0] va);
    int beats;

    beats = pending_beats;
    hold_line(va, 1'b0);
    while (pending_beats == beats)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Faults
  // ---------------------------------------------------------------------------

  task automatic run_faults();
    vpn_t            normal;
    vpn_t            read_only;
    vpn_t            write_only;
    vpn_t            unmapped;
    vpn_t            unmapped_second;
    logic [VA_W-1:0] lines [$];
    int unsigned     earlier;

    normal          = map(50, 40);
    read_only       = map(51, 41, 2'b01);
    write_only      = map(52, 42, 2'b10);
    unmapped        = page_vpn(53, 43);
    unmapped_second = page_vpn(54, 44);

    // Faulting load and store among good requests
    load(address(normal, 0));
    load(address(unmapped, 0));
    store(address(unmapped, 1));
    load(address(normal, 0));
    settle();

    // Permission faults on mapped pages
    store(address(read_only, 3));
    load(address(read_only, 3));
    load(address(write_only, 4));
    store(address(write_only, 4));
    load(address(normal, 5));
    settle();

    // A fault is never kept in the micro-TLB, a permission is
    for (int n = 0; n < 2; n++) begin
      earlier = translation_requests[unmapped];
      load(address(unmapped, 7 + n));
      settle();
      if (translation_requests[unmapped] != earlier + 1)
        error($sformatf("faulting page requested %0d times for one load", translation_requests[unmapped] - earlier));
    end
    earlier = translation_requests[read_only];
    store(address(read_only, 9));
    settle();
    if (translation_requests[read_only] != earlier)
      error("a translation without fault was not kept in the micro-TLB");

    // A faulting translation first, while other loads wait for data and for
    // the three other translation entries
    tlb_faults_first = 1'b1;
    for (int trial = 0; trial < XLAT_ENTRIES; trial++) begin
      tlb_hold  = 1'b1;
      fill_hold = 1'b1;
      load(address(normal, 40 + trial));
      for (int p = 0; p < XLAT_ENTRIES; p++)
        if (p == trial)
          load(address(page_vpn(60 + trial, 50 + trial), 1));
        else
          load(address(map(70 + 4 * trial + p, 45 + p), 1));
      load(address(normal, 40 + trial), 4'b0001, 50);
      wait_translations(generation, XLAT_ENTRIES);
      cycles(20);
      tlb_hold = 1'b0;
      cycles(40);
      fill_hold = 1'b0;
      settle();
    end
    tlb_faults_first = 1'b0;

    // A faulting translation while the replay queue is full, with the
    // faulting load first and then in the middle of the queue
    for (int trial = 0; trial < 2; trial++) begin
      tlb_hold  = 1'b1;
      fill_hold = 1'b1;
      for (int k = 0; k < 32; k++)
        if (k == 16 * trial)
          load(address(page_vpn(64 + trial, 54 + trial), 1));
        else
          load(address(normal, 100 + 10 * trial + k % 10), some_sectors(), 50);
      wait_translations(generation, 1);
      cycles(60);
      tlb_hold = 1'b0;
      cycles(40);
      fill_hold = 1'b0;
      settle();
    end

    // Faulting stores back to back, then good traffic
    for (int n = 0; n < 3; n++)
      store(address(unmapped_second, n));
    for (int n = 0; n < 6; n++)
      if (n % 2 == 0)
        store(address(normal, 20 + n));
      else
        load(address(normal, 20 + n - 1));
    settle();

    // Everything mixed
    lines.push_back(address(normal, 30));
    lines.push_back(address(normal, 31));
    lines.push_back(address(read_only, 30));
    lines.push_back(address(write_only, 30));
    lines.push_back(address(unmapped, 30));
    lines.push_back(address(unmapped_second, 30));
    tlb_delay_max = 60;
    traffic(lines, 300, 40, 50);
    settle();
    if (faults_seen == 0)
      error("no fault response was seen");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  // The request shown through the sweep must be taken at the first edge
  // with lsu_req_ready high.
  task automatic first_after_sweep(logic [VA_W-1:0] va);
    int unsigned accepted;
    int unsigned first_ready;

    load(va);
    accepted = loads_accepted;
    wait_ready();
    first_ready = cycle;
    @(negedge clk);
    if (loads_accepted != accepted + 1)
      error($sformatf("the request shown through the sweep was not taken at the first ready edge, cycle %0d", first_ready));
  endtask

  task automatic run_core_reset();
    vpn_t            page_a;
    vpn_t            page_b;
    vpn_t            page_c;
    vpn_t            page_d;
    vpn_t            before_pages [4];
    vpn_t            after_pages [3];
    logic [VA_W-1:0] lines_b [$];
    logic            old;
    int unsigned     accepted;
    int unsigned     start;
    logic [5:0]      arriving [6];
    int              under_way [11];
    logic [VA_W-1:0] cut_line;
    logic [31:0]     value;

    page_a = map(60, 50);
    page_b = map(61, 51);
    page_c = map(69, 59);
    for (int p = 0; p < 4; p++)
      before_pages[p] = map(62 + p, 52 + p);
    for (int p = 0; p < 3; p++)
      after_pages[p] = map(66 + p, 56 + p);
    for (int k = 0; k < 8; k++)
      lines_b.push_back(address(page_b, 300 + k));
    load(address(page_a, 511));
    warm(lines_b);

    // 16 misses and three translations outstanding
    fill_hold = 1'b1;
    tlb_hold  = 1'b1;
    for (int k = 0; k < 16; k++)
      load(address(page_a, 4 * k));
    for (int k = 0; k < 2; k++)
      load(address(page_a, 200 + k));
    for (int p = 0; p < 3; p++)
      load(address(before_pages[p], 7));
    wait_reads(MISS_ENTRIES);
    wait_translations(generation, 3);
    traffic(lines_b, 60, 50, 50);
    cycles(12);

    // Reset, with ring accesses while it lasts
    core_reset_assert();
    old = generation;
    repeat (2) @(posedge ring_clk);
    ring(ring_error(6'h00, 1'b0, 1'b1));
    ring(ring_error(6'h02, 1'b1, 1'b0));
    ring(ring_error(6'h20, 1'b0, 1'b1));
    cycles(300);
    core_reset_release();
    first_after_sweep(address(after_pages[0], 9));
    if (ring_done < ring_requested)
      error("ring access during the core reset was not answered before the sweep ended");

    // New misses reuse the ids of the old ones, which arrive first
    for (int p = 1; p < 3; p++)
      load(address(after_pages[p], 9));
    for (int k = 0; k < 16; k++)
      load(address(page_a, 256 + 4 * k));
    foreach (lines_b[k])
      load(lines_b[k]);
    wait_translations(generation, XLAT_ENTRIES);

    tlb_generation_only = old;
    tlb_hold            = 1'b0;
    while (pending_translations_of[old] > 0)
      @(posedge clk);
    cycles(20);
    tlb_generation_only = -1;

    wait_reads(MISS_ENTRIES);
    fill_generation_only = old;
    release_fills(1, 4);
    while (pending_beats_of[old] > 0)
      @(posedge clk);
    cycles(20);
    fill_generation_only = -1;
    settle();

    traffic(lines_b, 200, 40, 50);
    settle();
    counters_at_rest();

    // Two resets in a row bring the old generation back, so the second
    // sweep must wait for every old response
    fill_hold = 1'b1;
    tlb_hold  = 1'b1;
    for (int k = 0; k < 16; k++)
      load(address(page_c, 8 * k));
    wait_translations(generation, 1);
    tlb_hold = 1'b0;
    wait_reads(miss_count + MISS_ENTRIES);
    tlb_hold = 1'b1;
    for (int p = 0; p < 4; p++)
      load(address(before_pages[p], 33));
    wait_translations(generation, XLAT_ENTRIES);
    traffic(lines_b, 20, 50, 50);
    cycles(8);

    core_reset_assert();
    cycles(40);
    core_reset_release();
    cycles(100);
    core_reset_assert();
    cycles(40);
    core_reset_release();
    load(address(page_c, 8 * 3 + 256));
    accepted = loads_accepted;
    cycles(SWEEP_LIMIT + 100);
    if (lsu_req_ready || loads_accepted != accepted)
      error("lsu_req_ready rose while responses of the current generation were outstanding");

    tlb_delay_min = 5;
    tlb_delay_max = 40;
    tlb_hold      = 1'b0;
    release_fills(5, 60);
    start = cycle;
    while (!lsu_req_ready && cycle - start < 3000)
      @(posedge clk);
    @(negedge clk);
    if (loads_accepted != accepted + 1)
      error($sformatf("the request shown through the second sweep was not taken at the first ready edge, cycle %0d", cycle));
    for (int k = 0; k < 16; k++)
      load(address(page_c, 8 * k + 256));
    settle();
    counters_at_rest();

    // Ring requests sampled just after rst_n falls, each after a successful
    // read, so a stale answer would show
    arriving = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h20, 6'h20};
    foreach (arriving[i]) begin
      ring(ring_read(6'h00, ID_VALUE, 1'b1));
      ring_with_reset(ring_error(arriving[i], i % 2 == 1, i % 2 == 0), 0);
      cycles(16);
      core_reset_release();
      wait_ready();
      ring_wait();
    end

    // The same with core resets of a few cycles, which end before the ring
    // side has seen them
    for (int hold = 1; hold < 9; hold++) begin
      ring(ring_read(6'h00, ID_VALUE, 1'b1));
      ring_with_reset(ring_error(hold % 2 == 0 ? 6'h20 : 6'h00, 1'b0, 1'b1), 0);
      cycles(hold);
      core_reset_release();
      wait_ready();
      ring_wait();
    end

    // Ring requests arriving while rst_n stays low are answered before it
    // rises
    foreach (arriving[i]) begin
      core_reset_assert();
      repeat (2) @(posedge ring_clk);
      ring(ring_error(arriving[i], i % 2 == 1, i % 2 == 0));
      start = cycle;
      while (ring_done < ring_requested && cycle - start < 200)
        @(posedge clk);
      if (ring_done < ring_requested)
        error($sformatf("ring request to address %h not answered in 200 cycles with rst_n low", arriving[i]));
      core_reset_release();
      wait_ready();
      ring_wait();
    end

    // Ring requests under way when rst_n falls, after loads that leave both
    // registers other than 0. Each is answered before the sweep ends.
    under_way = '{4, 9, 13, 16, 18, 20, 22, 27, 36, 45, 54};
    foreach (under_way[i])
      for (int node = 0; node < 2; node++) begin
        cut_line = address(page_b, 400 + 2 * i + node);
        if (node == 0) begin
          for (int n = 0; n < 3; n++)
            load(cut_line, 4'b0001, 50);
          settle();
          value = load_count;
        end else begin
          hold_line(cut_line, 1'b1);
          for (int n = 0; n < 3; n++)
            load(cut_line, 4'b0001, 50);
          wait_reads(miss_count + 1);
          cycles(40);
          value = {19'h0, 1'b0, 5'd1, 1'b0, 6'd3};
        end
        ring(ring_read(6'h00, ID_VALUE, 1'b1));
        ring_with_reset(ring_cut(node == 0 ? 6'h01 : 6'h20, value), under_way[i]);
        cycles(16);
        core_reset_release();
        wait_ready();
        if (ring_done < ring_requested)
          error($sformatf("ring request cut by a core reset %0d cycles into it still open after the sweep", under_way[i]));
        hold_line(cut_line, 1'b0);
        ring_wait();
      end
    counters_at_rest();

    // Core reset alone in mid-traffic with FULL_SEEN set, first with the
    // queue draining and then after it drained, and a request and a STATUS
    // read in the first cycle after the sweep
    page_d = map(75, 49);
    for (int trial = 0; trial < 2; trial++) begin
      fill_queue(address(page_d, 100 + trial));
      if (trial == 1) begin
        hold_line(address(page_d, 100 + trial), 1'b0);
        settle();
      end
      flag_known(1'b1);
      traffic(lines_b, 100, 40, 50);
      hold_line(address(page_d, 100 + trial), 1'b0);
      cycles(6 + 20 * trial);
      core_reset_assert();
      cycles(20);
      core_reset_release();
      first_after_sweep(address(page_d, 120 + trial));
      ring(ring_read(STATUS_ADDRESS, 32'h0, 1'b0));
      ring_wait();
      flag_known(1'b0);
      settle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Store ordering
  // ---------------------------------------------------------------------------

  // With let_through below 0 the fill waits until the port has been watched,
  // and the port must stay closed from the store's acceptance until then.
  // Otherwise the fill is let through that many cycles after the acceptance.
  task automatic store_behind_miss(logic [VA_W-1:0] va, logic [VA_W-1:0] other, int trial, int let_through);
    line_addr_t line;

    line = physical_line(va);
    store(other, 4'b0001, 0);
    if (trial % 2 == 1)
      load(va, 4'b0001, 100);
    settle();

    hold_line(va, 1'b1);
    fill_delay_min = 1;
    fill_delay_max = 1;
    load(va, 4'b0010, 100);
    cycles(30);

    record_start();
    store(va, trial % 4 < 2 ? 4'b0011 : 4'b0010, trial % 3 == 0 ? 0 : 100);
    load(va, 4'b0011, 100);
    store(va, 4'b0110, 0);
    load(va, 4'b0111, 100);
    while (accept_log.size() == 0)
      @(posedge clk);

    if (let_through >= 0) begin
      cycles(let_through);
      hold_line(va, 1'b0);
    end else begin
      ready_high     = 0;
      watching_ready = 1'b1;
      cycles(60);
      watching_ready = 1'b0;
      if (accept_log.size() != 1 || ready_high != 0)
        error($sformatf("store to line %h held behind its miss: %0d requests taken and lsu_req_ready high for %0d cycles after it",
                        line, accept_log.size() - 1, ready_high));
      hold_line(va, 1'b0);
    end
    settle();
    recording      = 1'b0;
    fill_delay_min = 2;
    fill_delay_max = 24;
  endtask

  task automatic store_behind_slot(vpn_t page, int slot);
    logic [VA_W-1:0] below;
    logic [VA_W-1:0] line;

    below = address(page, 200 + slot);
    line  = address(page, 300 + slot);
    hold_line(below, 1'b1);
    hold_line(line, 1'b1);
    for (int n = 0; n < slot; n++)
      load(below, 4'b0001, 30);
    load(line, 4'b0011, 100);
    cycles(30);
    store(line, 4'b0001, 0);
    cycles(30);
    hold_line(line, 1'b0);
    cycles(60);
    hold_line(below, 1'b0);
    settle();
  endtask

  task automatic run_store_order();
    vpn_t            page;
    vpn_t            untranslated;
    vpn_t            untranslated_second;
    vpn_t            untranslated_third;
    logic [VA_W-1:0] missing;
    logic [VA_W-1:0] missing_second;
    logic [VA_W-1:0] partly;
    logic [VA_W-1:0] resident;
    logic [VA_W-1:0] fresh;
    logic [VA_W-1:0] lines [$];

    page                = map(70, 60);
    untranslated        = map(71, 61);
    untranslated_second = map(72, 62);
    untranslated_third  = map(73, 63);
    missing        = address(page, 22);
    missing_second = address(page, 23);
    partly         = address(page, 20);
    resident       = address(page, 21);
    fresh          = address(page, 30);
    load(partly, 4'b0001, 100);
    settle();
    warm('{resident});

    // Store behind a pending miss on its line
    hold_line(missing, 1'b1);
    load(missing, 4'b0011);
    cycles(30);
    store(missing, 4'b0001, 100);
    load(missing, 4'b0011);
    cycles(100);
    hold_line(missing, 1'b0);
    settle();
    load(missing);
    settle();

    hold_line(missing_second, 1'b1);
    load(missing_second, 4'b0001);
    cycles(30);
    store(missing_second, 4'b0100, 0);
    load(missing_second, 4'b0101);
    cycles(100);
    hold_line(missing_second, 1'b0);
    settle();
    load(missing_second);
    settle();

    // Store to a sector of a parked, partly hitting load
    hold_line(partly, 1'b1);
    load(partly, 4'b0011);
    cycles(20);
    store(partly, 4'b0001, 100);
    load(partly, 4'b0001);
    load(partly, 4'b0011);
    cycles(80);
    hold_line(partly, 1'b0);
    settle();
    load(partly);
    settle();

    // Three stores to an untranslated page, then a load of the first
    tlb_delay_min = 20;
    tlb_delay_max = 60;
    store(address(untranslated, 5), some_sectors(), 50);
    store(address(untranslated, 6), some_sectors(), 50);
    store(address(untranslated, 7), some_sectors(), 50);
    load(address(untranslated, 5));
    settle();
    store(address(untranslated_second, 5), 4'b1111, 50);
    store(address(untranslated_second, 5), 4'b0110, 50);
    store(address(untranslated_second, 9), 4'b1111, 0);
    load(address(untranslated_second, 5));
    settle();
    tlb_delay_min = 2;
    tlb_delay_max = 30;

    // Load missing the micro-TLB, then a store to its address
    load(address(untranslated_third, 5), 4'b1111, 80);
    store(address(untranslated_third, 5), 4'b0111, 50);
    load(address(untranslated_third, 5), 4'b1111, 80);
    settle();

    // Store then load, load then store, on one line
    store(resident, 4'b0010, 100);
    load(resident, 4'b0010);
    load(resident, 4'b0100);
    store(resident, 4'b0100, 100);
    load(resident, 4'b0110);
    store(fresh, 4'b1111, 50);
    load(fresh, 4'b1111);
    load(address(page, 31), 4'b1111);
    store(address(page, 31), 4'b1001, 50);
    load(address(page, 31), 4'b1001);
    settle();

    // Two stores behind a load miss of their line, accepted back to back
    store(address(page, 50), 4'b0001, 0);
    settle();
    load(address(page, 51), 4'b1111);
    store(address(page, 51), 4'b0011, 50);
    store(address(page, 51), 4'b0110, 50);
    load(address(page, 51), 4'b1111);
    settle();

    // A store behind a live miss entry of its line, on the last-store page,
    // with a load and a second store of the line offered right behind it
    for (int trial = 0; trial < 8; trial++)
      store_behind_miss(address(page, 60 + trial), address(page, 80 + trial), trial, -1);

    // The same with the line's fill let through around the store's edges
    for (int offset = 0; offset < 10; offset++)
      store_behind_miss(address(page, 90 + offset), address(page, 80 + offset), offset, offset);

    // A store held behind the fill of a line whose load waits in each slot of
    // the replay queue. The woken load must replay before the store issues.
    for (int slot = 0; slot < 22; slot++)
      store_behind_slot(page, slot);

    // Random order on three lines
    lines = '{resident, partly, address(page, 40)};
    noc_ready_percent = 70;
    fill_delay_max    = 40;
    traffic(lines, 400, 45, 60);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Victim: hits to the victim line before the first fill beat
  // ---------------------------------------------------------------------------

  task automatic run_victim();
    vpn_t            pages [3];
    logic [VA_W-1:0] victims [$];
    logic [VA_W-1:0] newcomer;

    for (int p = 0; p < 3; p++)
      pages[p] = map(80 + p, 30 + p);
    victims = '{address(pages[0], 77), address(pages[0], 256 + 77),
                address(pages[1], 77), address(pages[1], 256 + 77)};
    foreach (victims[k]) begin
      load(victims[k], 4'b1111, 100);
      settle();
    end
    cycles(MARGIN + 8);

    for (int trial = 0; trial < 2; trial++) begin
      newcomer = address(pages[2], 256 * trial + 77);

      // After a replacement, hits mark the remaining lines resident again
      if (trial > 0) begin
        foreach (victims[k])
          load(victims[k], 4'b1111, 50);
        settle();
      end

      // Hits to every line of the set before the first fill beat
      hold_line(newcomer, 1'b1);
      load(newcomer, 4'b1111);
      cycles(30);
      for (int n = 0; n < 6; n++) begin
        foreach (victims[k])
          load(victims[k], some_sectors(), 80);
        cycles(8);
      end
      store(victims[1], 4'b0011, 100);
      store(victims[2], 4'b1111, 0);
      cycles(40);

      // The fill, with loads of the set around it
      fill_delay_min = 1;
      fill_delay_max = 1;
      hold_line(newcomer, 1'b0);
      for (int n = 0; n < 40; n++)
        load(victims[$urandom_range(3)], some_sectors(), 80);
      settle();
      fill_delay_min = 2;
      fill_delay_max = 24;
      foreach (victims[k])
        load(victims[k]);
      load(newcomer);
      settle();
      cycles(MARGIN + 8);
    end

    // A line with one valid sector in the only way of its set that is not
    // locked, taken by a miss of another line, then loaded with a sector it
    // lacks at each distance from that miss, or just ahead of it
    for (int trial = 0; trial < 9; trial++)
      partly_valid_victim(trial, trial - 1);
  endtask

  // The line being replaced keeps its tag until the first beat of the miss
  // that took its way, so its sector 0 still hits, while its sector miss must
  // wait for the way and must not send a READ of its own in the meantime.
  task automatic partly_valid_victim(int trial, int gap);
    vpn_t            pages [5];
    logic [VA_W-1:0] lines [5];
    line_addr_t      partly;
    line_addr_t      newcomer;
    int              set;

    set = 140 + trial;
    for (int p = 0; p < 5; p++) begin
      pages[p] = map(120 + 5 * trial + p, 20 + (5 * trial + p) % 40);
      lines[p] = address(pages[p], set);
      load(address(pages[p], set - 100), 4'b0001, 50);
    end
    settle();
    partly   = physical_line(lines[0]);
    newcomer = physical_line(lines[1]);
    load(lines[0], 4'b0001, 100);
    settle();

    // Ahead of the miss, the sector READ of the partly valid line locks the
    // last way until its own fill, so that fill is held as well. Otherwise a
    // short fill delay would unlock the way, and the woken miss would send
    // its READ inside the checked window.
    for (int p = (gap < 0) ? 0 : 1; p < 5; p++)
      hold_line(lines[p], 1'b1);
    record_start();
    for (int p = 2; p < 5; p++)
      load(lines[p], 4'b0001, 50);
    cycles(30);
    if (gap < 0)
      load(lines[0], 4'b0011, 100);
    load(lines[1], 4'b0001, 50);
    if (gap > 0) begin
      drain();
      cycles(gap);
    end
    if (gap >= 0)
      load(lines[0], 4'b0011, 100);
    load(lines[0], 4'b0001, 100);
    cycles(40);

    if (gap < 0) begin
      if (reads_of(newcomer) != 0)
        error($sformatf("READ of line %h while every way of set %0d was locked", newcomer, set));
    end else begin
      if (reads_of(newcomer) != 1)
        error($sformatf("line %h sent %0d READs, expected one into the way of line %h", newcomer, reads_of(newcomer), partly));
      if (reads_of(partly) != 0)
        error($sformatf("READ of line %h while the miss of line %h owns its way", partly, newcomer));
    end

    hold_line(lines[0], 1'b0);
    hold_line(lines[1], 1'b0);
    cycles(60);
    for (int p = 2; p < 5; p++)
      hold_line(lines[p], 1'b0);
    settle();
    recording = 1'b0;
    load(lines[0], 4'b1111, 80);
    load(lines[1], 4'b1111, 80);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Write-through against a stalling network-on-chip
  // ---------------------------------------------------------------------------

  // The store waits in the write-through path, and the READ of the load
  // behind it must not leave first, or the fill would lack the store.
  task automatic write_then_read(logic [VA_W-1:0] va, logic [VA_W-1:0] other, int gap, int partial_percent, int ahead);
    line_addr_t  line;
    int unsigned store_at;
    int unsigned load_at;
    int unsigned write_at;
    int unsigned read_at;
    int unsigned slots;

    line  = physical_line(va);
    slots = partial_percent > 0 ? 2 : 1;
    noc_ready_hold = 1'b1;
    for (int n = 0; n < ahead; n++)
      store(other, 4'b1111, 0);
    drain();
    cycles(8);
    record_start();
    store(va, 4'b0011, partial_percent);
    if (gap > 0) begin
      drain();
      cycles(gap);
    end
    load(va, 4'b0011, 100);
    drain();
    cycles(40);
    noc_ready_hold = 1'b0;
    settle();
    recording = 1'b0;

    store_at = 0;
    load_at  = 0;
    foreach (accept_log[i])
      if (accept_log[i].store)
        store_at = accept_log[i].when;
      else
        load_at = accept_log[i].when;
    write_at = taken_at(NOC_WRITE, line);
    read_at  = taken_at(NOC_READ, line);

    if (gap == 0 && load_at != store_at + slots)
      error($sformatf("load of line %h accepted at cycle %0d, %0d after the store, expected %0d",
                      line, load_at, load_at - store_at, slots));
    if (write_at == 0 || read_at == 0)
      error($sformatf("line %h: WRITE taken at cycle %0d and READ at cycle %0d, expected both", line, write_at, read_at));
    else if (read_at < write_at)
      error($sformatf("READ of line %h taken at cycle %0d ahead of the older WRITE taken at cycle %0d (store accepted at %0d, load at %0d)",
                      line, read_at, write_at, store_at, load_at));
  endtask

  // The first requests fill the NoC request stage while the NoC takes
  // nothing, and the rest are created only after that, so they wait in the
  // lookup. The path from the lookup to the NoC runs at one request a cycle,
  // so from the first edge with noc_req_ready high every queued request
  // leaves at the edge after the one before it, with no cycle of
  // noc_req_valid low in between.
  task automatic queued_behind_stall(logic [VA_W-1:0] stored [$], logic [VA_W-1:0] missing,
                                     int ahead, int behind, int miss_at);
    int unsigned opened;
    int unsigned expected;
    int          next_store;

    noc_ready_hold = 1'b1;
    for (int k = 0; k < ahead; k++)
      store(stored[k], 4'b1111, 0);
    drain();
    cycles(12);

    next_store = ahead;
    for (int k = 0; k < behind; k++)
      if (k == miss_at) begin
        load(missing, 4'b1111, 100);
      end else begin
        store(stored[next_store], 4'b1111, 0);
        next_store++;
      end
    drain();
    cycles(60);

    // Release
    record_start();
    noc_ready_hold = 1'b0;
    @(posedge clk);
    opened = cycle;
    if (!noc_req_ready)
      error("noc_req_ready low at the edge after the stall ended");
    settle();
    recording = 1'b0;

    expected = ahead + behind;
    if (noc_log.size() != expected)
      error($sformatf("%0d NoC requests after the stall, expected %0d", noc_log.size(), expected));
    foreach (noc_log[i])
      if (noc_log[i].when != opened + i) begin
        error($sformatf("request %0d of %0d queued in the stall (line %h) taken at cycle %0d, expected %0d: noc_req_valid fell while requests were queued",
                        i + 1, expected, noc_log[i].line, noc_log[i].when, opened + i));
        break;
      end
  endtask

  task automatic run_wt_stall();
    vpn_t            page;
    logic [VA_W-1:0] lines [$];
    logic [VA_W-1:0] resident [$];
    int unsigned     window;

    page = map(90, 2);
    for (int k = 0; k < 64; k++)
      lines.push_back(address(page, 3 * k));
    for (int k = 0; k < 32; k++)
      resident.push_back(lines[k]);
    warm(resident);

    // Full-line stores, one edge in ten without noc_req_ready
    noc_stall_period = 10;
    measuring        = 1'b1;
    measure_first    = cycle + 1;
    measure_count    = 0;
    for (int n = 0; n < 1000; n++)
      store(lines[$urandom_range(63)], 4'b1111, 0);
    drain();
    measuring = 1'b0;
    settle();
    window = measure_last - measure_first + 1;
    $display("%0d store lines accepted in %0d cycles", measure_count, window);
    $display("FIGURE store_lines_per_kcycle %0d", measure_count * 1000 / window);

    // Store bursts against a network-on-chip that takes nothing
    for (int count = 6; count < 14; count++) begin
      noc_ready_hold = 1'b1;
      for (int k = 0; k < count; k++)
        store(lines[(5 * count + k) % 64], 4'b1111, 30);
      cycles(60);
      noc_ready_hold = 1'b0;
      settle();
    end

    // Full-line stores back to back against a NoC that takes nothing, which
    // fill the write-through buffers to the last entry, in bursts of both
    // parities of the buffer pointers
    for (int count = 9; count < 13; count++) begin
      noc_ready_hold = 1'b1;
      for (int k = 0; k < count; k++)
        store(resident[(7 * count + k) % 32], 4'b1111, 0);
      cycles(60);
      noc_ready_hold = 1'b0;
      settle();
    end

    // Stores that miss the cache, each followed by a load of its line that
    // misses too, while the NoC takes nothing. With two stores ahead, the
    // NoC request stage is full and the store waits in the bank buffers.
    for (int k = 0; k < 8; k++) begin
      write_then_read(address(page, 400 + 2 * k), resident[k], k, 0, k % 4);
      write_then_read(address(page, 401 + 2 * k), resident[k], k, 100, 3 - k % 4);
    end

    // Long stalls under mixed stores and loads
    noc_stall_period = 0;
    traffic(lines, 600, 70, 40);
    fork
      drain();
      for (int n = 0; n < 5; n++) begin
        cycles(100);
        noc_ready_hold = 1'b1;
        cycles(40);
        noc_ready_hold = 1'b0;
      end
    join
    settle();

    // Requests queued behind a full NoC request stage, stores and one miss
    noc_ready_percent = 100;
    queued_behind_stall(resident[0:6], address(page, 460), 2, 1, -1);
    queued_behind_stall(resident[1:7], address(page, 461), 2, 3, 0);
    queued_behind_stall(resident[2:8], address(page, 462), 2, 4, 2);
    queued_behind_stall(resident[3:9], address(page, 463), 3, 3, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic ring_registers();
    logic [5:0] bad [8];

    bad = '{6'h04, 6'h05, 6'h10, 6'h1F, 6'h21, 6'h22, 6'h30, 6'h3F};
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    ring(ring_read(6'h01, 32'h0, 1'b0));
    ring(ring_read(6'h02, 32'h0, 1'b0));
    ring(ring_read(6'h03, 32'h0, 1'b0));
    ring(ring_read(6'h20, 32'h0, 1'b0));
    foreach (bad[i]) begin
      ring(ring_error(bad[i], 1'b0, 1'b0));
      ring(ring_error(bad[i], 1'b1, 1'b0));
    end
    ring(ring_write(6'h00, 32'hFFFF_FFFF));
    ring(ring_write(6'h01, 32'h1234_5678));
    ring(ring_write(6'h02, 32'h0000_0001));
    ring(ring_write(6'h03, 32'h8000_0000));
    ring(ring_write(6'h20, 32'hFFFF_FFFF));
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    ring(ring_forward({1'b0, 1'b0, 1'b0, 7'd1, 6'h00, 32'h0000_1234}));
    ring(ring_forward({1'b0, 1'b1, 1'b0, 7'd2, 6'h01, 32'hCAFE_0001}));
    ring(ring_forward({1'b0, 1'b0, 1'b0, 7'd127, 6'h3F, 32'h0}));
    ring(ring_forward({1'b1, 1'b0, 1'b0, 7'd0, 6'h00, 32'hDEAD_BEEF}));
    ring(ring_forward({1'b1, 1'b1, 1'b1, 7'd9, 6'h21, 32'h0102_0304}));
  endtask

  task automatic run_ring();
    vpn_t            pages [2];
    logic [VA_W-1:0] lines [$];

    pages[0] = map(100, 7);
    pages[1] = map(101, 8);
    for (int k = 0; k < 24; k++)
      lines.push_back(address(pages[k % 2], 5 * k));

    // First accesses of each partition after the power-on reset, with five
    // loads parked on five missing lines
    fill_hold = 1'b1;
    for (int k = 0; k < 5; k++)
      load(address(pages[1], 430 + k), 4'b1111);
    cycles(150);
    ring(ring_read(6'h20, {19'h0, 1'b0, 5'd5, 1'b0, 6'd5}, 1'b1));
    ring(ring_read(6'h03, 32'd5, 1'b1));
    ring_wait();
    release_fills(2, 24);
    settle();

    // Registers with core traffic running
    traffic(lines, 1500, 30, 50);
    ring_registers();
    ring_wait();

    // Ring reset alone, with one access cut off and one in its first cycle
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    while (ring_queue.size() > 0)
      @(posedge clk);
    repeat (2) @(posedge ring_clk);
    ring_reset(4);
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    ring(ring_read(6'h20, 32'h0, 1'b0));
    ring(ring_forward({1'b0, 1'b0, 1'b0, 7'd3, 6'h02, 32'h5555_AAAA}));
    ring_wait();
    ring_registers();
    ring_wait();
    drain();
    settle();

    // Counters and status at rest
    ring(ring_read(6'h01, load_count, 1'b1));
    ring(ring_read(6'h02, store_count, 1'b1));
    ring(ring_read(6'h03, miss_count, 1'b1));
    ring(ring_read(6'h20, 32'h0, 1'b1));
    ring_wait();

    // Status with five parked loads on five missing lines
    fill_hold = 1'b1;
    for (int k = 0; k < 5; k++)
      load(address(pages[0], 400 + k), 4'b1111);
    cycles(150);
    ring(ring_read(6'h20, {19'h0, 1'b0, 5'd5, 1'b0, 6'd5}, 1'b1));
    ring_wait();

    // The same, cut by a ring reset and read again in its first cycle
    ring(ring_read(6'h20, {19'h0, 1'b0, 5'd5, 1'b0, 6'd5}, 1'b1));
    while (ring_queue.size() > 0)
      @(posedge clk);
    @(posedge ring_clk);
    ring_reset(3);
    ring(ring_read(6'h20, {19'h0, 1'b0, 5'd5, 1'b0, 6'd5}, 1'b1));
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    ring_wait();
    release_fills(2, 20);
    settle();

    // Status with a store held behind a missing line
    fill_hold = 1'b1;
    load(address(pages[0], 420), 4'b1111);
    cycles(40);
    store(address(pages[0], 420), 4'b0001, 0);
    cycles(60);
    ring(ring_read(6'h20, {19'h0, 1'b1, 5'd1, 1'b0, 6'd1}, 1'b1));
    ring_wait();
    release_fills(2, 20);
    settle();
    counters_at_rest();

    full_seen(map(102, 9), lines);
  endtask

  // Set by a full queue, held after it drains, cleared by a write of one
  // and not by a write of zero, kept by a ring reset alone
  task automatic full_seen(vpn_t page, logic [VA_W-1:0] lines [$]);
    int   reads_clear;
    int   reads_set;

    // Cleared at rest
    ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
    ring_wait();
    flag_known(1'b0);
    status_read(status_word(0, 0, 1'b0));

    // Read while the queue is full and after it drains
    fill_queue(address(page, 300));
    flag_known(1'b1);
    status_read(status_word(REPLAY_DEPTH, 1, 1'b0));
    hold_line(address(page, 300), 1'b0);
    settle();
    status_read(status_word(0, 0, 1'b0));
    flag_known(1'b1);

    // Writes of zero and of one to bit 6
    ring(ring_write(STATUS_ADDRESS, ~FLAG_WORD));
    status_read(status_word(0, 0, 1'b0));
    flag_known(1'b1);
    ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
    status_read(status_word(0, 0, 1'b0));
    flag_known(1'b0);
    status_read(status_word(0, 0, 1'b0));

    // A clear while the queue stays full
    fill_queue(address(page, 301));
    ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
    ring_wait();
    flag_known(1'b1);
    hold_line(address(page, 301), 1'b0);
    settle();
    status_read(status_word(0, 0, 1'b0));

    // The last full cycle moved across the access of the clear, which must
    // leave the flag at 0 after an early drain and at 1 after a late one
    reads_clear = 0;
    reads_set   = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fill_queue(address(page, 310 + offset));
      ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
      while (ring_queue.size() > 0)
        @(posedge clk);
      cycles(5 * offset);
      hold_line(address(page, 310 + offset), 1'b0);
      ring_wait();
      settle();
      status_read(status_word(0, 0, 1'b0));
      if (flag_last_seen)
        reads_set++;
      else
        reads_clear++;
    end
    $display("FULL_SEEN after a clear met by the drain: %0d reads of 0, %0d of 1", reads_clear, reads_set);
    if (STEPPING_B0 && (reads_set == 0 || reads_clear == 0))
      error($sformatf("the drain never met the access of the clear: FULL_SEEN read 0 %0d times and 1 %0d times",
                      reads_clear, reads_set));
    ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
    ring_wait();

    // Ring reset alone in mid-traffic, and reads in its first ring cycle
    fill_queue(address(page, 302));
    hold_line(address(page, 302), 1'b0);
    settle();
    flag_known(1'b1);
    traffic(lines, 400, 30, 50);
    cycles(60);
    ring_reset(4);
    ring(ring_read(STATUS_ADDRESS, 32'h0, 1'b0));
    ring(ring_read(6'h00, ID_VALUE, 1'b1));
    ring_wait();
    drain();
    settle();
    flag_known(1'b1);
    status_read(status_word(0, 0, 1'b0));
    ring(ring_write(STATUS_ADDRESS, FLAG_WORD));
    status_read(status_word(0, 0, 1'b0));
    flag_known(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Translation table and micro-TLB races
  // ---------------------------------------------------------------------------

  int fresh_page = 0;

  function automatic vpn_t new_page(int tlb_set);
    fresh_page++;
    return map(200 + fresh_page, tlb_set);
  endfunction

  task automatic wait_answers(int unsigned target);
    int unsigned start;

    start = cycle;
    while (translations_answered < target) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        error($sformatf("%0d translations answered after 2000 cycles, expected %0d", translations_answered, target));
        return;
      end
    end
  endtask

  task automatic release_translations(int delay);
    tlb_delay_min = delay;
    tlb_delay_max = delay;
    tlb_hold      = 1'b0;
  endtask

  // The last-store page leaves the micro-TLB with its translation, so the
  // first of the two stores is guarded and held for its translation, and the
  // second must wait behind it.
  task automatic stores_after_replacement(int trial);
    vpn_t        page;
    int unsigned requested;

    page = new_page(33);
    store(address(page, 2), 4'b1111, 0);
    settle();
    for (int p = 0; p < 4; p++) begin
      load(address(new_page(33), 2 + p));
      if (trial % 2 == 0)
        settle();
    end
    settle();

    requested = translation_requests[page];
    store(address(page, 10 + trial), 4'b1111, 0);
    store(address(page, trial < 3 ? 10 + trial : 20 + trial), 4'b1111, 0);
    load(address(page, 10 + trial));
    load(address(page, 20 + trial));
    settle();
    if (translation_requests[page] != requested + 1)
      error($sformatf("page %h requested %0d times after four other pages of its micro-TLB set, expected once",
                      page, translation_requests[page] - requested));
  endtask

  // Four translations fill the four ways of one micro-TLB set. Each must be
  // found again without a new request, and its page number must lead to the
  // right line.
  task automatic patterned_translations(int round);
    vpn_t        patterned [4];
    int unsigned requested;

    for (int w = 0; w < WAYS; w++) begin
      patterned[w] = {round == 0 ? ~26'(w) : 26'(w + 1), 6'd35};
      map_page(patterned[w], round == 0 ? ~29'(w) : 29'(w + 1), 2'b11);
      load(address(patterned[w], 4 + round));
      settle();
    end
    foreach (patterned[w]) begin
      requested = translation_requests[patterned[w]];
      load(address(patterned[w], 6 + round));
      store(address(patterned[w], 6 + round), 4'b0001, 50);
      load(address(patterned[w], 4 + round));
      settle();
      if (translation_requests[patterned[w]] != requested)
        error($sformatf("page %h requested again while its translation was still in the micro-TLB", patterned[w]));
    end
  endtask

  // The slots below the one given hold loads of lines whose fills are held
  // back, and four loads of other pages hold the translation entries, so the
  // load of a fifth page parks in that slot until an entry frees.
  task automatic wait_for_entry_from(int slot, vpn_t filler);
    logic [VA_W-1:0] below;
    logic [VA_W-1:0] freed;

    below = address(filler, 2 * slot);
    freed = address(filler, 2 * slot + 1);
    hold_line(below, 1'b1);
    hold_line(freed, 1'b1);
    tlb_hold = 1'b1;
    if (slot < XLAT_ENTRIES) begin
      for (int n = 0; n < slot; n++)
        load(below, 4'b0001, 30);
      for (int n = slot; n < XLAT_ENTRIES; n++)
        load(freed, 4'b0001, 30);
      for (int p = 0; p < XLAT_ENTRIES; p++)
        load(address(new_page(50 + p), 9));
      wait_translations(generation, XLAT_ENTRIES);
      cycles(20);
      hold_line(freed, 1'b0);
      while (outstanding.size() > XLAT_ENTRIES + slot)
        @(posedge clk);
    end else begin
      for (int p = 0; p < XLAT_ENTRIES; p++)
        load(address(new_page(50 + p), 9));
      for (int n = XLAT_ENTRIES; n < slot; n++)
        load(below, 4'b0001, 30);
      wait_translations(generation, XLAT_ENTRIES);
    end
    cycles(20);
    load(address(new_page(54), 9));
    cycles(30);
    release_translations(2);
    cycles(60);
    hold_line(below, 1'b0);
    hold_line(freed, 1'b0);
    settle();
  endtask

  task automatic run_translation();
    vpn_t            page;
    vpn_t            others [$];
    vpn_t            waiting [4];
    vpn_t            fifth;
    vpn_t            late;
    vpn_t            parked;
    vpn_t            held;
    vpn_t            filler;
    int unsigned     answered;
    int unsigned     start;

    // A fifth page while four translations are outstanding
    for (int trial = 0; trial < 3; trial++) begin
      tlb_hold = 1'b1;
      for (int p = 0; p < 4; p++) begin
        waiting[p] = new_page(10 + p);
        load(address(waiting[p], 3));
      end
      fifth = new_page(14);
      load(address(fifth, 3));
      wait_translations(generation, XLAT_ENTRIES);
      cycles(40);
      if (translation_requests.exists(fifth))
        error("a fifth translation was requested with four outstanding");
      for (int p = 0; p < 4; p++) begin
        // Released for one falling edge only, the model shows one response
        answered = translations_answered;
        release_translations(1);
        @(posedge clk);
        tlb_hold = 1'b1;
        wait_answers(answered + 1);
        cycles(10 * trial + 5);
      end
      release_translations(3);
      settle();
      if (!translation_requests.exists(fifth))
        error("the fifth page was never requested");
    end

    // Stores to a page whose translation may have been replaced
    page = map(190, 9);
    for (int q = 0; q < 3; q++) begin
      others.push_back(new_page(9));
      load(address(others[q], 1));
    end
    settle();
    for (int trial = 0; trial < 4; trial++) begin
      store(address(page, 10 + trial), 4'b0001, 0);
      settle();
      others.push_back(new_page(9));
      load(address(others[$], 1));
      settle();
      store(address(page, 20 + trial), 4'b0011, 50);
      store(address(page, 20 + trial), 4'b0110, 50);
      load(address(page, 20 + trial));
      settle();
    end

    // Stores to a page while a translation of its micro-TLB set arrives
    for (int offset = 0; offset < 8; offset++) begin
      store(address(page, 40 + offset), 4'b0001, 0);
      settle();
      tlb_hold = 1'b1;
      late = new_page(9);
      load(address(late, 2));
      wait_translations(generation, 1);
      store(address(page, 60 + offset), 4'b1111, 50);
      store(address(page, 60 + offset), 4'b0101, 50);
      load(address(page, 60 + offset));
      cycles(offset);
      release_translations(1);
      settle();
    end

    // A load that finds the table full as its last translation arrives
    for (int offset = 0; offset < 8; offset++) begin
      tlb_hold = 1'b1;
      for (int p = 0; p < 4; p++)
        load(address(new_page(20 + p), 5));
      wait_translations(generation, XLAT_ENTRIES);
      release_translations(1);
      cycles(offset);
      load(address(new_page(24), 5));
      settle();
    end

    // A second load of a page while its translation is written
    for (int offset = 0; offset < 8; offset++) begin
      tlb_hold = 1'b1;
      late = new_page(30);
      load(address(late, 6));
      wait_translations(generation, 1);
      release_translations(1);
      cycles(offset);
      load(address(late, 7));
      store(address(late, 6), 4'b1000, 50);
      load(address(late, 6));
      settle();
    end

    // A store that finds the four entries busy with other pages sends its
    // request when one frees, ahead of an older load parked for an entry
    for (int trial = 0; trial < 3; trial++) begin
      tlb_hold = 1'b1;
      for (int p = 0; p < 4; p++)
        load(address(new_page(40 + p), 8));
      wait_translations(generation, XLAT_ENTRIES);
      parked = new_page(44);
      held   = new_page(45);
      load(address(parked, 8));
      store(address(held, 8), 4'b0110, 50);
      load(address(held, 8));
      cycles(40 + 10 * trial);

      answered = translations_answered;
      release_translations(1);
      @(posedge clk);
      tlb_hold = 1'b1;
      wait_answers(answered + 1);
      start = cycle;
      while (!translation_requests.exists(held) && cycle - start < 200)
        @(posedge clk);
      if (!translation_requests.exists(held))
        error("a held store did not request its translation when an entry freed");
      else if (translation_requests.exists(parked))
        error("a parked load took a freed translation entry ahead of a held store");
      release_translations(3);
      settle();
    end

    // Two full-line stores offered back to back to a page that loads of four
    // other pages of its micro-TLB set have just replaced
    for (int trial = 0; trial < 6; trial++)
      stores_after_replacement(trial);

    // Tag, page number and permission bits at both values in every way
    for (int round = 0; round < 2; round++)
      patterned_translations(round);

    // A load that waits for a free translation entry from every slot of the
    // replay queue
    filler = new_page(61);
    load(address(filler, 500));
    settle();
    for (int slot = 0; slot < 22; slot++)
      wait_for_entry_from(slot, filler);
  endtask

  // ---------------------------------------------------------------------------
  // Partial hits and partial stores
  // ---------------------------------------------------------------------------

  task automatic run_partial();
    vpn_t               page;
    vpn_t               page_second;
    logic [VA_W-1:0]    lines [$];
    logic [SECTORS-1:0] resident [8];
    logic [VA_W-1:0]    line;
    logic [VA_W-1:0]    other;
    logic [SECTORS-1:0] sectors;

    page        = map(110, 16);
    page_second = map(111, 17);
    resident    = '{4'b0001, 4'b0101, 4'b1000, 4'b0110, 4'b1110, 4'b0011, 4'b1001, 4'b0100};
    for (int k = 0; k < 12; k++)
      lines.push_back(address(page, 10 + k));
    for (int k = 0; k < 8; k++)
      load(lines[k], resident[k], 100);
    settle();
    cycles(MARGIN + 8);

    // Partly hitting loads between hits
    for (int k = 0; k < 8; k++) begin
      load(lines[k], resident[k] | (4'b0001 << ((k + 1) % 4)), 60);
      load(lines[(k + 3) % 8], resident[(k + 3) % 8], 60);
      load(lines[k], 4'b1111, 60);
      load(lines[(k + 5) % 8], resident[(k + 5) % 8], 60);
    end
    settle();

    // Partial store hit, then a load of its line
    for (int k = 0; k < 8; k++) begin
      store(lines[k], resident[k], 100);
      load(lines[k], resident[k], 80);
      settle();
    end

    // Partial stores and the request right after each
    for (int n = 0; n < 60; n++) begin
      line    = lines[$urandom_range(11)];
      other   = lines[$urandom_range(11)];
      sectors = some_sectors();
      store(line, sectors, 100);
      case ($urandom_range(5))
        0: load(line, sectors, 80);
        1: load(other, some_sectors(), 80);
        2: store(line, sectors, 100);
        3: store(line, 4'b1111, 0);
        4: load(line, ~sectors == 4'b0000 ? 4'b1111 : ~sectors, 80);
        default: store(other, some_sectors(), 100);
      endcase
      if (n % 8 == 7)
        settle();
    end
    settle();

    // Random mix with mostly partial stores
    lines.push_back(address(page_second, 3));
    lines.push_back(address(page_second, 4));
    noc_ready_percent = 80;
    traffic(lines, 400, 45, 80);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Reset overlap: generation counts across resets of both domains
  // ---------------------------------------------------------------------------

  int part = 0;   // +part=N runs that part of a directed test alone

  function automatic logic part_on(int number);
    return part == 0 || part == number;
  endfunction

  task automatic core_reset_alone(int hold = 8);
    core_reset_assert();
    cycles(hold);
    core_reset_release();
  endtask

  task automatic use_generation(logic value);
    if (generation != value) begin
      core_reset_alone();
      wait_ready();
    end
  endtask

  // Waits for the answers only, while beats or translations may be held
  task automatic wait_answered(int limit = 2000);
    int unsigned start;

    start = cycle;
    while (lsu_queue.size() > 0 || outstanding.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d requests queued and %0d unanswered after %0d cycles", lsu_queue.size(), outstanding.size(), limit));
        return;
      end
    end
  endtask

  // Waits until no more than the given number of requests are unanswered
  task automatic wait_answered_but(int left, int limit = 2000);
    int unsigned start;

    start = cycle;
    while (lsu_queue.size() > 0 || outstanding.size() > left) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d requests queued and %0d unanswered after %0d cycles", lsu_queue.size(), outstanding.size(), limit));
        return;
      end
    end
  endtask

  task automatic translate(vpn_t page);
    load(address(page, 511), 4'b0001, 50);
    wait_answered();
  endtask

  task automatic wait_drained(logic value, int limit = 2000);
    int unsigned start;

    start = cycle;
    while (pending_beats_of[value] > 0 || pending_translations_of[value] > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d fill beats and %0d translations of generation %0d still held by the models",
                        pending_beats_of[value], pending_translations_of[value], value));
        return;
      end
    end
  endtask

  // With nothing of the generation taken up outstanding, the sweep ends
  // within the limit.
  task automatic sweep_ends(string what);
    while (!lsu_req_ready && cycle < core_rise + SWEEP_LIMIT)
      @(posedge clk);
    if (!lsu_req_ready)
      error($sformatf("%s: lsu_req_ready still low %0d cycles after rst_n rose, with nothing of generation %0d outstanding",
                      what, SWEEP_LIMIT, generation));
    while (!lsu_req_ready && cycle < core_rise + 3000)
      @(posedge clk);
  endtask

  // With responses of the generation taken up held back, the sweep must not
  // end, and a request shown through it is taken at the first ready edge
  // once they have been delivered.
  task automatic sweep_waits(string what, logic [VA_W-1:0] va, output int unsigned accepted);
    load(va);
    accepted = loads_accepted;
    cycles(SWEEP_LIMIT + 100);
    if (lsu_req_ready || loads_accepted != accepted)
      error($sformatf("%s: lsu_req_ready rose while responses of generation %0d were outstanding", what, generation));
  endtask

  task automatic first_ready_takes(string what, int unsigned accepted);
    int unsigned start;

    start = cycle;
    while (!lsu_req_ready && cycle - start < 3000)
      @(posedge clk);
    @(negedge clk);
    if (loads_accepted != accepted + 1)
      error($sformatf("%s: the request shown through the sweep was not taken at the first ready edge, cycle %0d", what, cycle));
  endtask

  function automatic void generation_used(string what);
    if (last_request_id[XLAT_ID_W-1] != generation)
      error($sformatf("%s: L2 TLB request id %h carries generation %0d, expected %0d",
                      what, last_request_id, last_request_id[XLAT_ID_W-1], generation));
    if (last_read_id[MISS_ID_W-1] != generation)
      error($sformatf("%s: READ id %h carries generation %0d, expected %0d",
                      what, last_read_id, last_read_id[MISS_ID_W-1], generation));
  endfunction

  // Sixteen beats or one translation of generation 1 held across an overlap
  // of both resets, delivered after its sweep, then a core reset alone that
  // takes generation 1 up again
  task automatic overlap_then_core_reset(logic translation);
    vpn_t        page;
    int unsigned start;
    string       what;

    use_generation(1'b1);
    if (translation) begin
      page     = map(301, 21);
      tlb_hold = 1'b1;
      load(address(page, 3));
      wait_translations(1, 1);
      what     = "core reset after one translation of generation 1 held across an overlap of both resets";
    end else begin
      page      = map(300, 20);
      translate(page);
      start     = miss_count;
      fill_hold = 1'b1;
      for (int k = 0; k < 4; k++)
        load(address(page, 10 + k), 4'b1111, 60);
      wait_reads(start + 4);
      what      = "core reset after 16 fill beats of generation 1 held across an overlap of both resets";
    end
    cycles(20);
    if (pending_beats_of[1] != (translation ? 0 : 16) || pending_translations_of[1] != (translation ? 1 : 0))
      error($sformatf("%0d fill beats and %0d translations of generation 1 held before the overlap",
                      pending_beats_of[1], pending_translations_of[1]));

    overlapped_reset(10, 0, 10);
    wait_ready();
    release_fills(1, 4);
    release_translations(2);
    wait_drained(1'b1);
    cycles(20);

    core_reset_alone();
    sweep_ends(what);
    settle();
  endtask

  // Four READs of generation 0 held across an overlap of both resets, which
  // flips the generation, so four new misses take new ids and their loads
  // get their own lines' data when the old beats arrive first
  task automatic overlap_reused_entries();
    vpn_t            page;
    logic [VA_W-1:0] old_lines [4];
    logic [VA_W-1:0] new_lines [4];
    int unsigned     start;

    use_generation(1'b0);
    page = map(302, 22);
    for (int k = 0; k < 4; k++) begin
      old_lines[k] = address(page, 20 + k);
      new_lines[k] = address(page, 40 + k);
      hold_line(old_lines[k], 1'b1);
      hold_line(new_lines[k], 1'b1);
    end
    translate(page);
    start = miss_count;
    foreach (old_lines[k])
      load(old_lines[k], 4'b1111, 60);
    wait_reads(start + 4);
    cycles(20);

    overlapped_reset(10, 0, 10);
    wait_ready();
    translate(page);
    start = miss_count;
    foreach (new_lines[k])
      load(new_lines[k], 4'b1111, 60);
    wait_reads(start + 4);
    generation_used("misses after an overlap of both resets");
    cycles(20);

    foreach (old_lines[k])
      hold_line(old_lines[k], 1'b0);
    wait_drained(1'b0);
    cycles(40);
    if (outstanding.size() != 4)
      error($sformatf("%0d of the four loads that missed after an overlap of both resets answered from the beats of the READs before it",
                      4 - outstanding.size()));
    foreach (new_lines[k])
      hold_line(new_lines[k], 1'b0);
    settle();
  endtask

  // A READ and a translation of generation 0 held across a core reset that a
  // ring reset overlaps. The generation flips, the next requests carry the
  // new value, and the core reset after that waits for the held responses.
  task automatic overlap_keeps_counts(string what, int index, int core_length, int ring_start, int ring_length);
    vpn_t            page;
    vpn_t            waiting;
    vpn_t            fresh;
    logic [VA_W-1:0] held;
    int unsigned     start;
    int unsigned     accepted;

    use_generation(1'b0);
    page    = map(303 + 3 * index, 23 + index);
    waiting = map(304 + 3 * index, 33 + index);
    fresh   = map(305 + 3 * index, 43 + index);
    held    = address(page, 60);
    translate(page);
    hold_line(held, 1'b1);
    start = miss_count;
    load(held, 4'b1111, 60);
    wait_reads(start + 1);
    tlb_hold = 1'b1;
    load(address(waiting, 5));
    wait_translations(0, 1);
    cycles(20);

    overlapped_reset(core_length, ring_start, ring_length);
    wait_ready();
    tlb_generation_only = 1;
    tlb_hold            = 1'b0;
    load(address(fresh, 7), 4'b1111, 60);
    wait_answered();
    generation_used(what);

    core_reset_alone();
    sweep_waits({"core reset after a ", what}, address(fresh, 9), accepted);
    hold_line(held, 1'b0);
    tlb_generation_only = -1;
    first_ready_takes({"core reset after a ", what}, accepted);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // Transfers at the reset edge
  // ---------------------------------------------------------------------------

  // rst_n falls just after an edge, so its reset edge is known ahead.
  task automatic reset_after_edge(output int unsigned edge_at);
    @(posedge clk);
    #0.25;
    edge_at = cycle + RESET_EDGE;
  endtask

  task automatic read_at_reset_edge();
    vpn_t            page;
    logic [VA_W-1:0] line;
    logic [VA_W-1:0] later;
    int unsigned     edge_at;
    int unsigned     start;
    int unsigned     accepted;

    page  = map(320, 50);
    line  = address(page, 80);
    later = address(page, 81);
    translate(page);
    hold_line(line, 1'b1);
    noc_ready_hold = 1'b1;
    load(line, 4'b1111, 60);
    start = cycle;
    while (!noc_req_valid && cycle - start < 200)
      @(posedge clk);
    cycles(3);

    reset_after_edge(edge_at);
    noc_ready_edge = edge_at;
    core_reset_fall();
    noc_ready_hold = 1'b0;
    noc_ready_edge = 0;
    if (last_read_at != edge_at)
      error($sformatf("READ of line %h offered with noc_req_ready low, which rose for the reset edge alone (cycle %0d): last READ taken at cycle %0d",
                      physical_line(line), edge_at, last_read_at));
    cycles(8);
    core_reset_release();
    wait_ready();

    core_reset_alone();
    hold_line(later, 1'b1);
    sweep_waits("second core reset after a READ taken at the reset edge", later, accepted);
    hold_line(line, 1'b0);
    first_ready_takes("second core reset after a READ taken at the reset edge", accepted);
    start = cycle;
    while (outstanding.size() > 0 && miss_count == 0 && cycle - start < 500)
      @(posedge clk);
    cycles(40);
    hold_line(later, 1'b0);
    settle();
  endtask

  task automatic beat_at_reset_edge();
    vpn_t            page;
    logic [VA_W-1:0] line;
    logic            value;
    int unsigned     edge_at;
    int unsigned     start;

    page  = map(321, 51);
    line  = address(page, 90);
    value = generation;
    translate(page);
    hold_line(line, 1'b1);
    start = miss_count;
    load(line, 4'b1111, 60);
    wait_reads(start + 1);
    cycles(20);

    reset_after_edge(edge_at);
    fill_show_id   = last_read_id;
    fill_show_edge = edge_at;
    core_reset_fall();
    fill_show_edge = 0;
    if (last_beat_at != edge_at)
      error($sformatf("fill beat of READ id %h shown for the reset edge alone (cycle %0d): last beat taken at cycle %0d",
                      fill_show_id, edge_at, last_beat_at));
    cycles(8);
    core_reset_release();
    wait_ready();
    hold_line(line, 1'b0);
    wait_drained(value);
    cycles(20);

    core_reset_alone();
    sweep_ends("core reset after a fill beat taken at the reset edge and the rest of its READ delivered");
    settle();
  endtask

  task automatic answer_at_reset_edge();
    vpn_t        page;
    int unsigned edge_at;

    page     = map(322, 52);
    tlb_hold = 1'b1;
    load(address(page, 3));
    wait_translations(generation, 1);
    cycles(20);

    reset_after_edge(edge_at);
    tlb_show_id   = last_request_id;
    tlb_show_edge = edge_at;
    core_reset_fall();
    tlb_show_edge = 0;
    tlb_hold      = 1'b0;
    if (last_answer_at != edge_at)
      error($sformatf("translation response id %h shown for the reset edge alone (cycle %0d): last response taken at cycle %0d",
                      tlb_show_id, edge_at, last_answer_at));
    cycles(8);
    core_reset_release();
    wait_ready();

    core_reset_alone();
    sweep_ends("core reset after a translation response taken at the reset edge");
    settle();
  endtask

  task automatic request_at_reset_edge();
    vpn_t        page;
    vpn_t        later;
    int unsigned edge_at;
    int unsigned start;
    int unsigned accepted;

    page           = map(323, 53);
    later          = map(324, 54);
    tlb_ready_hold = 1'b1;
    tlb_hold       = 1'b1;
    load(address(page, 3));
    start = cycle;
    while (!l2tlb_req_valid && cycle - start < 200)
      @(posedge clk);
    cycles(3);

    reset_after_edge(edge_at);
    tlb_ready_edge = edge_at;
    core_reset_fall();
    tlb_ready_hold = 1'b0;
    tlb_ready_edge = 0;
    if (last_request_at != edge_at)
      error($sformatf("L2 TLB request of vpn %h offered with l2tlb_req_ready low, which rose for the reset edge alone (cycle %0d): last request taken at cycle %0d",
                      page, edge_at, last_request_at));
    cycles(8);
    core_reset_release();
    wait_ready();

    core_reset_alone();
    sweep_waits("second core reset after an L2 TLB request taken at the reset edge", address(later, 3), accepted);
    release_translations(2);
    first_ready_takes("second core reset after an L2 TLB request taken at the reset edge", accepted);
    settle();
  endtask

  task automatic run_reset_overlap();
    // Overlaps of both resets
    if (part_on(1))
      overlap_then_core_reset(1'b0);
    if (part_on(2))
      overlap_then_core_reset(1'b1);
    if (part_on(3))
      overlap_reused_entries();
    if (part_on(4))
      overlap_keeps_counts("ring reset from two cycles before the release of rst_n", 0, 30, 28, 40);
    if (part_on(5))
      overlap_keeps_counts("24-cycle overlap of both resets", 1, OVERLAP_LIMIT, 0, OVERLAP_LIMIT);
    if (part_on(6))
      overlap_keeps_counts("24-cycle overlap ended by the ring reset", 2, 40, -6, OVERLAP_LIMIT + 6);

    // Transfers at the reset edge
    if (part_on(7))
      read_at_reset_edge();
    if (part_on(8))
      beat_at_reset_edge();
    if (part_on(9))
      answer_at_reset_edge();
    if (part_on(10))
      request_at_reset_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Port slots: accept edges around the design's own slot claims
  // ---------------------------------------------------------------------------

  logic [VA_W-1:0] hot_lines [$];

  // Resident lines for hit streams, warmed while older beats or translations
  // may still be held
  task automatic warm_hot(vpn_t page);
    hot_lines.delete();
    for (int k = 0; k < 16; k++) begin
      hot_lines.push_back(address(page, k));
      load(hot_lines[k], 4'b1111, 100);
    end
    wait_answered();
    cycles(MARGIN + 8);
  endtask

  // The request after the first recorded one is accepted a given number of
  // edges later.
  function automatic void next_accepted(string what, int first, int edges);
    if (accept_log.size() < first + 2)
      error($sformatf("%s: %0d requests recorded", what, accept_log.size()));
    else if (accept_log[first + 1].when != accept_log[first].when + edges)
      error($sformatf("%s accepted at cycle %0d: next request accepted at cycle %0d, expected edge %0d (cycle %0d)",
                      what, accept_log[first].when, accept_log[first + 1].when, edges, accept_log[first].when + edges));
  endfunction

  localparam int ITEM_BEAT   = 0;
  localparam int ITEM_ANSWER = 1;
  localparam int ITEM_WAKE   = 2;
  localparam int ITEM_WINDOW = 60;    // cycles watched after the item is let through
  localparam int KEPT_LOADS  = 17;    // loads held parked while a pair of entries is woken
  localparam int HIT_EDGES [4] = '{160, 80, 53, 40};   // 40 load hits with 1 to 4 free entries

  // Load hits are offered in every cycle while one item is let through: a
  // beat or a translation response shown for one edge, or the fill of a
  // held line that wakes its parked loads. Counts the edges at which the
  // port is closed.
  task automatic closed_edges(string what, int item, int id, logic [VA_W-1:0] line, int fewest, int most);
    int unsigned taken;
    int unsigned start;
    int unsigned at;
    int          closed;
    int          empty;
    string       edges;

    for (int n = 0; n < 120; n++)
      load(hot_lines[$urandom_range(15)], 4'b1111, 100);
    taken = loads_accepted;
    start = cycle;
    while (loads_accepted < taken + 20 && cycle - start < 200)
      @(posedge clk);

    record_start();
    start = cycle;
    case (item)
      ITEM_BEAT: begin
        fill_show_id   = MISS_ID_W'(id);
        fill_show_edge = cycle + 2;
      end
      ITEM_ANSWER: begin
        tlb_show_id   = XLAT_ID_W'(id);
        tlb_show_edge = cycle + 2;
      end
      default:
        hold_line(line, 1'b0);
    endcase
    while (last_beat_at <= start && last_answer_at <= start && cycle - start < 40)
      @(posedge clk);
    at = cycle;
    fill_show_edge = 0;
    tlb_show_edge  = 0;
    cycles(ITEM_WINDOW);
    recording = 1'b0;

    closed = 0;
    empty  = 0;
    edges  = "";
    foreach (idle_log[i])
      if (idle_log[i].ready) begin
        empty++;
      end else begin
        closed++;
        edges = {edges, $sformatf(" %0d", idle_log[i].when)};
      end
    if (at - start >= 40)
      error($sformatf("%s: not taken in 40 cycles", what));
    else if (empty > 0 || lsu_queue.size() == 0)
      error($sformatf("%s: the stream of load hits left %0d slots empty", what, empty));
    else if (closed < fewest || closed > most)
      error($sformatf("%s taken at cycle %0d: port closed at %0d edges (%s ) in a stream of load hits, expected %s",
                      what, at, closed, edges, fewest == most ? $sformatf("%0d", most) : $sformatf("%0d to %0d", fewest, most)));
    drain();
    cycles(20);
  endtask

  task automatic run_port_slots();
    vpn_t            hot_page;
    vpn_t            store_page;
    vpn_t            other_page;
    vpn_t            untranslated;
    vpn_t            old_page;
    logic [VA_W-1:0] resident [$];
    logic [VA_W-1:0] line;
    logic            value;
    int unsigned     start;
    int unsigned     taken;
    int              beat_id;
    int              answer_id;
    logic [VA_W-1:0] filler;
    logic [VA_W-1:0] keeper;
    int unsigned     edges;

    hot_page   = map(330, 60);
    store_page = map(331, 61);
    other_page = map(332, 62);
    for (int k = 0; k < 10; k++)
      resident.push_back(address(store_page, 100 + k));
    resident.push_back(address(other_page, 120));
    resident.push_back(address(other_page, 121));
    warm(resident);
    warm_hot(hot_page);

    // Guarded store to a new page, then 3 cycles after a load of its line
    if (part_on(1)) begin
      store(resident[0], 4'b1111, 0);
      settle();
      record_start();
      store(resident[10], 4'b1111, 0);
      for (int n = 0; n < 8; n++)
        load(hot_lines[n], 4'b1111, 100);
      drain();
      cycles(12);
      recording = 1'b0;
      next_accepted("guarded store to a new page", 0, 4);
      settle();

      record_start();
      load(resident[11], 4'b1111, 100);
      load(hot_lines[0], 4'b1111, 100);
      load(hot_lines[1], 4'b1111, 100);
      store(resident[11], 4'b1111, 0);
      for (int n = 0; n < 8; n++)
        load(hot_lines[2 + n], 4'b1111, 100);
      drain();
      cycles(12);
      recording = 1'b0;
      if (accept_log.size() < 4 || accept_log[3].when != accept_log[0].when + 3)
        error("the store was not accepted 3 cycles after the load of its line");
      else
        next_accepted("guarded store 3 cycles after a load of its line", 3, 4);
      settle();
    end

    // The last replay-queue entry, reached by loads offered 12 cycles apart
    if (part_on(2)) begin
      untranslated = map(333, 63);
      tlb_hold     = 1'b1;
      for (int n = 0; n < REPLAY_DEPTH - 1; n++) begin
        taken = loads_accepted;
        load(address(untranslated, 5), 4'b0001, 50);
        start = cycle;
        while (loads_accepted == taken && cycle - start < 40)
          @(posedge clk);
        if (loads_accepted == taken)
          error($sformatf("load %0d of a page whose translation is held not accepted in 40 cycles", n + 1));
        cycles(11);
      end
      cycles(20);
      status_read(status_word(REPLAY_DEPTH - 1, 0, 1'b0));
      taken = loads_accepted;
      load(address(untranslated, 6), 4'b0001, 50);
      start = cycle;
      while (loads_accepted == taken && cycle - start < 40)
        @(posedge clk);
      if (loads_accepted == taken)
        error($sformatf("with %0d loads parked for a held translation and none in flight, one more load not accepted in 40 cycles",
                        REPLAY_DEPTH - 1));
      cycles(20);
      taken = loads_accepted;
      load(address(untranslated, 7), 4'b0001, 50);
      cycles(40);
      if (loads_accepted != taken)
        error($sformatf("a load accepted with all %0d replay-queue entries parked", REPLAY_DEPTH));
      release_translations(2);
      settle();
    end

    // A fill beat of a parked load's READ, one of four
    if (part_on(3)) begin
      line = address(hot_page, 300);
      hold_line(line, 1'b1);
      start = miss_count;
      load(line, 4'b1111, 60);
      wait_reads(start + 1);
      cycles(30);
      closed_edges("fill beat for a parked load", ITEM_BEAT, last_read_id, line, 1, 1);
      hold_line(line, 1'b0);
      settle();
    end

    // A fill beat and a translation response of the old generation
    if (part_on(4)) begin
      old_page = map(334, 0);
      line     = address(hot_page, 310);
      value    = generation;
      hold_line(line, 1'b1);
      start    = miss_count;
      load(line, 4'b1111, 60);
      wait_reads(start + 1);
      beat_id  = last_read_id;
      tlb_hold = 1'b1;
      load(address(old_page, 3));
      wait_translations(value, 1);
      answer_id = last_request_id;
      cycles(20);
      core_reset_alone();
      wait_ready();
      tlb_generation_only = !value;
      tlb_hold            = 1'b0;
      warm_hot(hot_page);
      closed_edges("fill beat of the old generation", ITEM_BEAT, beat_id, line, 1, 1);
      closed_edges("translation response of the old generation", ITEM_ANSWER, answer_id, line, 0, 1);
      hold_line(line, 1'b0);
      tlb_generation_only = -1;
      settle();
    end

    // Woken replays, alone and in bursts, behind a fill beat and behind a
    // faulting translation. B0 keeps the port open for them below the
    // threshold, so they wait for the end of the stream there.
    if (part_on(5)) begin
      for (int k = 1; k <= 8; k = 2 * k) begin
        line = address(hot_page, 320 + k);
        hold_line(line, 1'b1);
        for (int n = 0; n < k; n++)
          load(line, 4'b0001, 60);
        drain();
        cycles(40);
        closed_edges($sformatf("fill beat waking %0d parked loads", k), ITEM_WAKE, 0, line,
                     replay_first(k) ? 1 + k : 1, replay_first(k) ? 1 + k : 1);
        settle();
      end

      untranslated = page_vpn(335, 1);
      tlb_hold     = 1'b1;
      for (int n = 0; n < 2; n++)
        load(address(untranslated, 9), 4'b0001, 60);
      wait_translations(generation, 1);
      answer_id = last_request_id;
      drain();
      cycles(40);
      closed_edges("faulting translation response waking 2 parked loads", ITEM_ANSWER, answer_id, line,
                   replay_first(2) ? 3 : 1, replay_first(2) ? 3 : 1);
      tlb_hold = 1'b0;
      settle();
    end

    // Stores while the NoC takes nothing: seven WRITEs waiting leave room
    // for an eighth store
    if (part_on(6)) begin
      store(resident[0], 4'b1111, 0);
      settle();
      noc_ready_hold = 1'b1;
      taken = stores_accepted;
      for (int n = 1; n < 8; n++)
        store(resident[n], 4'b1111, 0);
      start = cycle;
      while (stores_accepted < taken + 7 && cycle - start < 100)
        @(posedge clk);
      cycles(40);
      if (writes.size() != 7)
        error($sformatf("%0d WRITEs waiting for noc_req_ready, expected 7", writes.size()));
      store(resident[8], 4'b1111, 0);
      start = cycle;
      while (stores_accepted < taken + 8 && cycle - start < 60)
        @(posedge clk);
      if (stores_accepted != taken + 8)
        error($sformatf("eighth store not accepted in 60 cycles with %0d WRITEs waiting for noc_req_ready", writes.size()));
      noc_ready_hold = 1'b0;
      settle();
    end

    // Two woken replays in each aligned pair of replay-queue entries. Loads
    // of a filler line take the entries below the pair and replay first,
    // and loads of a held line keep the occupancy at the B0 threshold or above.
    if (part_on(7)) begin
      for (int pair = 0; pair < REPLAY_DEPTH / 2; pair++) begin
        filler = address(hot_page, 340 + pair);
        line   = address(hot_page, 360 + pair);
        keeper = address(hot_page, 380 + pair);
        hold_line(filler, 1'b1);
        hold_line(line, 1'b1);
        hold_line(keeper, 1'b1);
        for (int n = 0; n < 2 * pair; n++)
          load(filler, 4'b0001, 60);
        drain();
        cycles(40);
        for (int n = 0; n < 2; n++)
          load(line, 4'b0001, 60);
        drain();
        cycles(40);
        hold_line(filler, 1'b0);
        start = cycle;
        while (outstanding.size() > 2 && cycle - start < 2000)
          @(posedge clk);
        for (int n = 0; n < KEPT_LOADS; n++)
          load(keeper, 4'b0001, 60);
        drain();
        cycles(40);
        closed_edges($sformatf("fill beat waking replay-queue entries %0d and %0d", 2 * pair, 2 * pair + 1),
                     ITEM_WAKE, 0, line, replay_first(KEPT_LOADS + 2) ? 3 : 1, replay_first(KEPT_LOADS + 2) ? 3 : 1);
        hold_line(keeper, 1'b0);
        settle();
      end
    end

    // A store held for the translation of its page, which comes back with a
    // fault in the slot after the store. Its own fault response does not
    // wait for a held fill of another line of its set.
    if (part_on(8)) begin
      for (int offset = 0; offset < 8; offset++) begin
        untranslated = page_vpn(336 + offset, 2);
        line         = address(hot_page, 200 + offset);
        hold_line(line, 1'b1);
        load(line, 4'b0001, 60);
        wait_answered_but(1);
        tlb_hold = 1'b1;
        load(address(untranslated, 200 + offset), 4'b0001, 60);
        wait_translations(generation, 1);
        answer_id = last_request_id;
        cycles(40);
        taken = stores_accepted;
        @(posedge clk);
        #0.2;
        tlb_show_id   = XLAT_ID_W'(answer_id);
        tlb_show_edge = cycle + 1 + offset;
        store(address(untranslated, 200 + offset), 4'b0001, 0);
        start = cycle;
        while (last_answer_at <= start && cycle - start < 40)
          @(posedge clk);
        tlb_show_edge = 0;
        while (outstanding.size() > 1 && cycle - start < 300)
          @(posedge clk);
        if (stores_accepted != taken + 1 || outstanding.size() > 1)
          error($sformatf("store held for a faulting translation shown %0d cycles after it: %0d requests unanswered after %0d cycles while a fill of its set is held",
                          offset, outstanding.size(), cycle - start));
        tlb_hold = 1'b0;
        hold_line(line, 1'b0);
        settle();
      end
    end

    // Load hits against the last free replay-queue entries. Loads parked for
    // a held translation leave 4 to 1 entries free. The stream is timed up to
    // the acceptance of a 41st hit, so that the last of the 40 counts with the
    // edges closed behind it.
    if (part_on(9)) begin
      warm_hot(hot_page);
      for (int free_entries = 4; free_entries >= 1; free_entries--) begin
        untranslated = map(344 + free_entries, 2 + free_entries);
        tlb_hold     = 1'b1;
        for (int n = 0; n < REPLAY_DEPTH - free_entries; n++)
          load(address(untranslated, 5), 4'b0001, 50);
        drain();
        wait_translations(generation, 1);
        cycles(20);
        status_read(status_word(REPLAY_DEPTH - free_entries, 0, 1'b0));

        // Hit stream
        record_start();
        for (int n = 0; n <= 40; n++)
          load(hot_lines[n % 16], 4'b1111, 100);
        drain();
        recording = 1'b0;
        if (accept_log.size() < 41) begin
          error($sformatf("load hits with %0d free replay-queue entries: %0d accepted", free_entries, accept_log.size()));
        end else begin
          edges = accept_log[40].when - accept_log[0].when;
          $display("40 load hits take %0d edges with %0d of %0d replay-queue entries free", edges, free_entries, REPLAY_DEPTH);
          if (edges != HIT_EDGES[free_entries - 1])
            error($sformatf("40 load hits with %0d free replay-queue entries took %0d edges from cycle %0d, expected %0d",
                            free_entries, edges, accept_log[0].when, HIT_EDGES[free_entries - 1]));
        end

        tlb_hold = 1'b0;
        settle();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string test;
  string tests [$];

  // A run may name several tests, separated by commas, with a power-on reset
  // between them.
  function automatic void split_tests(string list);
    int first;

    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Both resets start high and fall before the first clock edge. A random
  // start may already hold them low at time 0, and with no falling edge the
  // reset synchronizers would keep their start values, not cleared
  // asynchronously, until the first edge of their clock.
  initial begin
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    void'($value$plusargs("part=%d", part));
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    forget_contents();

    #(POWER_ON_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    power_up();
    split_tests(test);
    foreach (tests[i]) begin
      if (i > 0)
        power_cycle();
      case (tests[i])
        "workload":      run_workload();
        "mixed":         run_mixed();
        "wake_burst":    run_wake_burst();
        "gather":        run_gather();
        "faults":        run_faults();
        "core_reset":    run_core_reset();
        "store_order":   run_store_order();
        "victim":        run_victim();
        "wt_stall":      run_wt_stall();
        "ring":          run_ring();
        "partial":       run_partial();
        "translation":   run_translation();
        "reset_overlap": run_reset_overlap();
        "port_slots":    run_port_slots();
        default:         error($sformatf("no run named %s", tests[i]));
      endcase
    end
    settle();
    ring_wait();
    for (int n = 0; n < FLAG_DELAY + 2 && flag_reads.size() > 0; n++)
      @(posedge clk);
    if (flag_reads.size() > 0)
      error($sformatf("%0d STATUS reads not judged by the flag model", flag_reads.size()));

    $display("FIGURE cycles %0d", cycle);
    $display("%0d loads and %0d stores accepted, %0d hits timed, longest hit %0d edges, longest load %0d edges, longest ring access %0d ring cycles",
             loads_accepted, stores_accepted, hit_count, max_hit_latency, max_latency, ring_max_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES);
    $finish;
  end

endmodule
