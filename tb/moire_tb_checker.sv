// =============================================================================
// moire_tb_checker.sv : load response and reset port checker
// =============================================================================

module moire_tb_checker
  import moire_pkg::*;
(
  input  logic                   clk,
  input  logic                   lsu_rsp_valid,
  input  logic                   lsu_rsp_fault,
  input  logic [WARP_W-1:0]      lsu_rsp_warp,
  input  logic [REG_W-1:0]       lsu_rsp_reg,
  input  logic [LANES-1:0]       lsu_rsp_lane_mask,
  input  logic [LINE_BITS-1:0]   lsu_rsp_data,
  input  logic                   lsu_req_ready,
  input  logic                   noc_req_valid,
  input  logic                   noc_fill_ready,
  input  logic                   l2tlb_req_valid,
  input  logic                   l2tlb_rsp_ready
);

  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  logic        ready_seen;
  logic        ready_before;
  int unsigned reported_fall;
  int unsigned deadline;

  initial begin
    ready_seen    = 1'b0;
    ready_before  = 1'b0;
    reported_fall = 32'hFFFF_FFFF;
    deadline      = 0;
  end

  function automatic string lanes_differing(logic [LINE_BITS-1:0] seen, logic [LINE_BITS-1:0] expected);
    string text;
    int    shown;

    text  = "";
    shown = 0;
    for (int i = 0; i < LANES && shown < 3; i++)
      if (seen[32*i +: 32] != expected[32*i +: 32]) begin
        text = {text, $sformatf(" lane %0d %h expected %h", i, seen[32*i +: 32], expected[32*i +: 32])};
        shown++;
      end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  task automatic check_response();
    int unsigned tag;
    int unsigned latency;
    pending_t    load;
    string       kind;
    string       what;
    logic        timed;

    tag = {lsu_rsp_warp, lsu_rsp_reg};
    if (!outstanding.exists(tag)) begin
      error($sformatf("response for warp %0d register %0d with nothing outstanding", lsu_rsp_warp, lsu_rsp_reg));
      return;
    end

    load    = outstanding[tag];
    latency = cycle - 1 - load.accepted;
    kind    = "load";
    if (load.request.store)
      kind = "store";
    what    = $sformatf("%s of va %h (line %h, sectors %b) accepted at cycle %0d",
                        kind, load.request.va, load.outcome.line, load.request.sector_mask, load.accepted);

    if (lsu_rsp_fault != load.outcome.fault)
      error($sformatf("%s: fault %0d, expected %0d", what, lsu_rsp_fault, load.outcome.fault));
    else if (lsu_rsp_lane_mask != load.outcome.lane_mask)
      error($sformatf("%s: lane mask %h, expected %h", what, lsu_rsp_lane_mask, load.outcome.lane_mask));
    else if (lsu_rsp_data != load.outcome.data)
      error($sformatf("%s: data differs:%s", what, lanes_differing(lsu_rsp_data, load.outcome.data)));

    if (!lsu_rsp_fault && !ever_fetched(load.outcome.line, load.request.sector_mask))
      error($sformatf("%s: answered although no READ since the sweep fetched its sectors", what));

    if (lsu_rsp_fault)
      faults_seen++;
    else
      load_count++;

    if (latency > max_latency)
      max_latency = latency;
    timed = surely_hits(load);
    if (trace)
      $display("cycle %0d response warp %0d register %0d fault %0d after %0d edges%s", cycle, lsu_rsp_warp, lsu_rsp_reg,
               lsu_rsp_fault, latency, timed ? ", timed" : "");
    if (timed) begin
      hit_count++;
      if (latency > max_hit_latency)
        max_hit_latency = latency;
      if (latency > HIT_LIMIT)
        error($sformatf("%s: load hit answered after %0d edges", what, latency));
    end
    if (!lsu_rsp_fault && latency <= HIT_LIMIT)
      hit_observed(load.request, load.outcome.line, load.accepted);

    if (!load.request.store)
      answer_recorded(tag, load.accepted, cycle - 1);
    outstanding.delete(tag);
    tag_busy[tag] = 1'b0;
  endtask

  always @(posedge clk) begin
    if (lsu_rsp_valid && core_live())
      check_response();
    if (trace && lsu_req_ready != ready_before)
      $display("cycle %0d lsu_req_ready %0d", cycle, lsu_req_ready);
    ready_before = lsu_req_ready;
  end

  // ---------------------------------------------------------------------------
  // Ports in reset and sweep
  // ---------------------------------------------------------------------------

  // Every handshake output takes its reset value at the reset edge, so from
  // the edge after it the readys and valids are low. In the sweep the fill
  // and translation ports take and drop whatever arrives, and the sweep waits
  // for every response still carrying the generation it takes up.
  task automatic port_rule(logic broken, string text);
    if (broken && reported_fall != core_fall) begin
      reported_fall = core_fall;
      error($sformatf("%s, %0d cycles after rst_n %s", text,
                      core_in_reset ? cycle - core_fall : cycle - core_rise, core_in_reset ? "fell" : "rose"));
    end
  endtask

  int fill_low_run;
  int xlat_low_run;

  always @(posedge clk) begin
    if (core_in_reset) begin
      ready_seen   = 1'b0;
      deadline     = 0;
      fill_low_run = 0;
      xlat_low_run = 0;
      if (cycle > reset_edge())
        port_rule(lsu_req_ready || noc_fill_ready || l2tlb_rsp_ready,
                  $sformatf("ready in reset: lsu_req_ready %0d noc_fill_ready %0d l2tlb_rsp_ready %0d",
                            lsu_req_ready, noc_fill_ready, l2tlb_rsp_ready));
      if (cycle > reset_edge())
        port_rule(lsu_rsp_valid || noc_req_valid || l2tlb_req_valid,
                  $sformatf("valid in reset: lsu_rsp_valid %0d noc_req_valid %0d l2tlb_req_valid %0d",
                            lsu_rsp_valid, noc_req_valid, l2tlb_req_valid));
    end else if (!ready_seen) begin
      port_rule(lsu_rsp_valid || noc_req_valid || l2tlb_req_valid,
                $sformatf("valid in sweep: lsu_rsp_valid %0d noc_req_valid %0d l2tlb_req_valid %0d",
                          lsu_rsp_valid, noc_req_valid, l2tlb_req_valid));
      // Both ports keep their own flow control in the sweep, so a ready may
      // fall while its buffer is full, but never for long.
      fill_low_run = noc_fill_ready ? 0 : fill_low_run + 1;
      xlat_low_run = l2tlb_rsp_ready ? 0 : xlat_low_run + 1;
      if (cycle >= core_rise + SWEEP_START)
        port_rule(fill_low_run > SWEEP_READY_GAP || xlat_low_run > SWEEP_READY_GAP,
                  $sformatf("not ready in sweep: noc_fill_ready low %0d cycles, l2tlb_rsp_ready low %0d cycles",
                            fill_low_run, xlat_low_run));

      if (deadline == 0)
        deadline = core_rise + SWEEP_LIMIT;
      if (pending_beats_of[generation] > 0 || pending_translations_of[generation] > 0)
        deadline = cycle + SWEEP_LIMIT;

      if (lsu_req_ready) begin
        ready_seen = 1'b1;
        if (pending_beats_of[generation] > 0 || pending_translations_of[generation] > 0)
          error($sformatf("sweep ended with %0d fill beats and %0d translations of generation %0d outstanding",
                          pending_beats_of[generation], pending_translations_of[generation], generation));
      end else if (cycle == deadline) begin
        error($sformatf("lsu_req_ready still low %0d cycles after the sweep could end", SWEEP_LIMIT));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay-queue-full flag
  // ---------------------------------------------------------------------------

  // The model trails the design by FLAG_DELAY cycles, so that every load that
  // held a queue slot in the stepped cycle has either been answered or is
  // still outstanding. Bit 6 of a STATUS read must be a value that the flag
  // may hold in some cycle between the request and the answer.
  logic reset_at_edge [FLAG_HISTORY];

  always @(posedge clk) begin
    int unsigned stepped;
    int          may;
    int          sure;
    logic [1:0]  values;
    string       allowed;

    reset_at_edge[cycle % FLAG_HISTORY] = core_in_reset && cycle >= reset_edge();
    if (cycle > FLAG_DELAY) begin
      stepped = cycle - FLAG_DELAY;
      queue_bounds(stepped, may, sure);
      flag_step(stepped, reset_at_edge[(stepped + 1) % FLAG_HISTORY], may >= REPLAY_DEPTH, sure >= REPLAY_DEPTH);
      while (flag_reads.size() > 0 && flag_reads[0].last < flag_cycle) begin
        values  = flag_between(flag_reads[0].first, flag_reads[0].last);
        allowed = values == FLAG_SET ? "1" : "0";
        if (!values[flag_reads[0].seen])
          error($sformatf("STATUS bit 6 read as %0d between cycles %0d and %0d, where FULL_SEEN can only be %s",
                          flag_reads[0].seen, flag_reads[0].first, flag_reads[0].last, allowed));
        void'(flag_reads.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lost responses
  // ---------------------------------------------------------------------------

  // Checked every 256 cycles, so each late request is reported once.
  always @(posedge clk) begin
    if (cycle % 256 == 0)
      foreach (outstanding[tag])
        if (cycle - outstanding[tag].accepted > LOAD_TIMEOUT && cycle - outstanding[tag].accepted <= LOAD_TIMEOUT + 256)
          error($sformatf("no response after %0d cycles to the request of va %h accepted at cycle %0d",
                          LOAD_TIMEOUT, outstanding[tag].request.va, outstanding[tag].accepted));
  end

endmodule
