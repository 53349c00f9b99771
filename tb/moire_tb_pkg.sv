// =============================================================================
// moire_tb_pkg.sv : testbench state, settings and hit classification
// =============================================================================

package moire_tb_pkg;

  import moire_pkg::*;
  import moire_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int  HIT_LIMIT       = 8;      // edges from acceptance to response
  localparam int  MARGIN          = 64;     // cycles for a fill or translation to be written
  localparam int  LOAD_TIMEOUT    = 6000;   // cycles
  localparam int  ERROR_LIMIT     = 20;
  localparam int  SWEEP_START     = 6;      // cycles after rst_n rises until the sweep has begun
  localparam int  SWEEP_READY_GAP = 8;      // longest run of a low fill or translation ready in the sweep
  localparam int  SWEEP_LIMIT     = 300;    // cycles after rst_n rises until lsu_req_ready
  localparam int  RESET_EDGE      = 3;      // the core reset acts at the third edge after rst_n falls
  localparam int  POWER_ON_CYCLES = 80;     // both resets low together
  localparam int  OVERLAP_LIMIT   = 24;     // longest overlap of the two resets outside power-on
  localparam int  RING_RELEASE    = 2;      // the ring listens from the third edge after ring_rst_n rises
  localparam real RING_PERIOD_NS  = 10.0;
  localparam int  TAGS            = 1 << (WARP_W + REG_W);
  localparam int  FLAG_DELAY      = 16;     // cycles by which the flag model trails the design

  // ---------------------------------------------------------------------------
  // Time, errors and resets
  // ---------------------------------------------------------------------------

  int unsigned cycle         = 0;       // number of the core clock edge now being taken
  int unsigned ring_cycle    = 0;
  int          error_count   = 0;
  logic        trace         = 1'b0;

  logic        power_on      = 1'b1;    // both resets have been low together since the start
  logic        core_in_reset = 1'b1;
  int unsigned core_fall     = 0;       // last edge before rst_n fell
  int unsigned core_rise     = 0;       // last edge before rst_n rose
  logic        generation    = 1'b0;
  int unsigned core_epoch    = 0;       // core resets so far
  logic        ring_in_reset = 1'b1;
  int unsigned ring_fall     = 0;       // last ring edge before ring_rst_n fell
  int unsigned ring_rise     = 0;       // last ring edge before ring_rst_n rose

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", ERROR_LIMIT);
      $finish;
    end
  endfunction

  // Handshakes count on the core ports except while the core reset has acted.
  // rst_n reaches the core domain through a synchronizer, so the ports work
  // normally up to and including the reset edge.
  function automatic int unsigned reset_edge();
    return core_fall + RESET_EDGE;
  endfunction

  function automatic logic core_live();
    if (power_on)
      return 1'b0;
    return !core_in_reset || cycle <= reset_edge();
  endfunction

  // ---------------------------------------------------------------------------
  // Load-store unit requests
  // ---------------------------------------------------------------------------

  // A queued request is kept short and is filled in by the driver, which
  // chooses its lanes, data and tag when it first shows it.
  typedef struct packed {
    logic                store;
    logic [VA_W-1:0]     va;
    logic [SECTORS-1:0]  sectors;
    logic [6:0]          percent;   // active lanes of a load, partial sectors of a store
  } order_t;

  typedef struct {
    request_t    request;
    outcome_t    outcome;
    int unsigned accepted;
  } pending_t;

  order_t      lsu_queue        [$];
  logic        tag_busy         [TAGS];
  int unsigned next_tag         = 0;
  pending_t    outstanding      [int unsigned];
  int          lsu_idle_percent = 0;
  int          lsu_gap          = 0;       // cycles to leave empty before the next request

  function automatic int unsigned tag_of(request_t request);
    return {request.warp, request.destination};
  endfunction

  function automatic int unsigned take_tag();
    int unsigned tag;

    for (int n = 0; n < TAGS; n++) begin
      tag      = next_tag;
      next_tag = (next_tag + 1) % TAGS;
      if (!tag_busy[tag])
        break;
    end
    if (tag_busy[tag])
      error("no free warp and register for a request");
    tag_busy[tag] = 1'b1;
    return tag;
  endfunction

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  int unsigned loads_accepted  = 0;
  int unsigned stores_accepted = 0;
  int unsigned load_count      = 0;     // responses without fault since the core reset
  int unsigned store_count     = 0;     // WRITE requests since the core reset
  int unsigned miss_count      = 0;     // READ requests since the core reset
  int unsigned faults_seen     = 0;
  int unsigned hit_count       = 0;
  int unsigned max_hit_latency = 0;
  int unsigned max_latency     = 0;

  logic        measuring       = 1'b0;
  int unsigned measure_first   = 0;
  int unsigned measure_last    = 0;
  int unsigned measure_count   = 0;

  // ---------------------------------------------------------------------------
  // Records of directed phases
  // ---------------------------------------------------------------------------

  typedef struct {
    logic            store;
    logic [VA_W-1:0] va;
    int unsigned     when;
    int unsigned     tag;
  } accept_record_t;

  typedef struct {
    logic            kind;
    line_addr_t      line;
    int unsigned     when;
  } noc_record_t;

  typedef struct {
    int unsigned     tag;
    int unsigned     accepted;
    int unsigned     answered;     // edge that loads the response
  } answer_record_t;

  // An edge without acceptance, with lsu_req_ready high (a slot that the LSU
  // leaves empty) or low (a slot claimed by the design)
  typedef struct {
    logic            ready;
    int unsigned     when;
  } idle_record_t;

  logic           recording  = 1'b0;
  accept_record_t accept_log [$];
  noc_record_t    noc_log    [$];
  answer_record_t answer_log [$];
  idle_record_t   idle_log   [$];

  // A phase asks for the B0 arbiter, and the probe build answers by forcing
  // the arbiter hook of the lookup low. The sign-off bench leaves it alone.
  logic           b0_wanted  = 1'b0;
  logic           b0_forced  = 1'b0;

  // ---------------------------------------------------------------------------
  // Replay-queue bounds
  // ---------------------------------------------------------------------------

  // A load that misses parks at its edge 3 and holds its queue slot until the
  // edge 3 of the replay that answers it, five edges before its response. A
  // load answered at edge 8 never parked. The margins allow for a registered
  // occupancy one or two edges behind the slots.
  answer_record_t recent_answers [$];

  function automatic void answer_recorded(int unsigned tag, int unsigned accepted, int unsigned answered);
    recent_answers.push_back('{tag, accepted, answered});
    if (recording)
      answer_log.push_back('{tag, accepted, answered});
  endfunction

  // A core reset empties the queue at its reset edge, as a replay answered
  // five edges later would.
  function automatic void loads_discarded(int unsigned reset_edge);
    foreach (outstanding[tag])
      if (!outstanding[tag].request.store)
        recent_answers.push_back('{tag, outstanding[tag].accepted, reset_edge + 5});
  endfunction

  function automatic void queue_bounds(int unsigned c, output int may, output int sure);
    int unsigned accepted;
    int unsigned answered;

    may  = 0;
    sure = 0;
    foreach (outstanding[tag]) begin
      if (outstanding[tag].request.store)
        continue;
      accepted = outstanding[tag].accepted;
      if (accepted + 2 <= c)
        may++;
      if (accepted + 5 <= c)
        sure++;
    end
    foreach (recent_answers[i]) begin
      accepted = recent_answers[i].accepted;
      answered = recent_answers[i].answered;
      if (answered > accepted + HIT_LIMIT && accepted + 2 <= c && answered >= c + 3)
        may++;
      if (accepted + 5 <= c && answered >= c + 8)
        sure++;
    end
    while (recent_answers.size() > 0 && recent_answers[0].answered + 8 < c)
      void'(recent_answers.pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Network-on-chip and L2 TLB settings
  // ---------------------------------------------------------------------------

  int          noc_ready_percent       = 100;
  int          noc_stall_period        = 0;        // ready low one edge in each period
  logic        noc_ready_hold          = 1'b0;
  int          fill_delay_min          = 2;
  int          fill_delay_max          = 24;
  int          fill_gap_percent        = 0;
  logic        fill_hold               = 1'b0;
  logic        fill_hold_line          [line_addr_t];
  int          fill_generation_only    = -1;       // -1 for either

  int          tlb_ready_percent       = 100;
  int          tlb_delay_min           = 2;
  int          tlb_delay_max           = 30;
  logic        tlb_hold                = 1'b0;
  int          tlb_generation_only     = -1;
  logic        tlb_faults_first        = 1'b0;

  int          pending_beats           = 0;
  int          pending_beats_of        [2] = '{0, 0};
  int          pending_translations    = 0;
  int          pending_translations_of [2] = '{0, 0};
  int unsigned translations_answered   = 0;
  int unsigned translation_requests    [vpn_t];

  // Directed handshakes at one edge: a ready raised for that edge alone, or
  // a held beat or response shown for it
  int unsigned noc_ready_edge          = 0;
  logic        tlb_ready_hold          = 1'b0;
  int unsigned tlb_ready_edge          = 0;
  int unsigned fill_show_edge          = 0;
  logic [MISS_ID_W-1:0] fill_show_id   = '0;
  int unsigned tlb_show_edge           = 0;
  logic [XLAT_ID_W-1:0] tlb_show_id    = '0;

  // Last transfer of each kind
  int unsigned last_read_at            = 0;
  logic [MISS_ID_W-1:0] last_read_id   = '0;
  int unsigned last_beat_at            = 0;
  int unsigned last_request_at         = 0;
  logic [XLAT_ID_W-1:0] last_request_id = '0;
  int unsigned last_answer_at          = 0;

  // ---------------------------------------------------------------------------
  // Hit classification
  // ---------------------------------------------------------------------------

  typedef struct {
    vpn_t        vpn;
    int unsigned when;
  } tlb_write_t;

  typedef struct {
    line_addr_t  line;
    int unsigned when;
  } tag_write_t;

  // Residency is known from the cycle "known" on, and any write of another
  // entry into the same set from "start" on may have replaced it.
  typedef struct {
    int unsigned known;
    int unsigned start;
  } residency_t;

  tlb_write_t  tlb_writes      [64][$];
  tag_write_t  replacements    [256][$];
  residency_t  tlb_known       [vpn_t];
  residency_t  data_known      [logic [LINE_ADDR_W+1:0]];
  logic        allocated       [line_addr_t];
  int          allocated_count [256];
  logic        fetched         [logic [LINE_ADDR_W+1:0]];
  int          entry_of        [line_addr_t];
  int unsigned line_reads      [line_addr_t];

  function automatic residency_t residency(int unsigned known, int unsigned start);
    residency_t value;

    value.known = known;
    value.start = start > MARGIN ? start - MARGIN : 0;
    return value;
  endfunction

  function automatic void forget_contents();
    for (int s = 0; s < 64; s++)
      tlb_writes[s].delete();
    for (int s = 0; s < 256; s++) begin
      replacements[s].delete();
      allocated_count[s] = 0;
    end
    tlb_known.delete();
    data_known.delete();
    allocated.delete();
    fetched.delete();
    entry_of.delete();
    line_reads.delete();
  endfunction

  function automatic void translation_written(vpn_t vpn);
    tlb_writes[int'(vpn[5:0])].push_back('{vpn, cycle});
    tlb_known[vpn] = residency(cycle + MARGIN, cycle);
  endfunction

  // Records a READ and tells whether it may replace a line. No line is
  // replaced while its set has held at most four distinct lines since the
  // sweep, so only a READ beyond that can replace one.
  function automatic logic read_requested(line_addr_t line, logic [SECTORS-1:0] sectors, int entry);
    int set;

    set = int'(line[7:0]);
    entry_of[line] = entry;
    if (line_reads.exists(line))
      line_reads[line]++;
    else
      line_reads[line] = 1;
    for (int s = 0; s < SECTORS; s++)
      if (sectors[s])
        fetched[{line, 2'(s)}] = 1'b1;
    if (!allocated.exists(line)) begin
      allocated[line] = 1'b1;
      allocated_count[set]++;
    end
    return allocated_count[set] > WAYS;
  endfunction

  // The first beat of a READ writes the tag word, which is when the line it
  // replaces stops being readable.
  function automatic void sector_filled(line_addr_t line, logic [1:0] sector, logic replacing, int unsigned requested);
    if (replacing)
      replacements[int'(line[7:0])].push_back('{line, cycle});
    data_known[{line, sector}] = residency(cycle + MARGIN, requested);
  endfunction

  // A load answered within the limit found its translation and sectors in
  // place, which is as good a proof of residency as a fill.
  function automatic void hit_observed(request_t request, line_addr_t line, int unsigned accepted);
    tlb_known[vpn_of(request.va)] = residency(accepted, accepted);
    for (int s = 0; s < SECTORS; s++)
      if (request.sector_mask[s])
        data_known[{line, 2'(s)}] = residency(accepted, accepted);
  endfunction

  // Only a READ makes a sector valid, and the sweep invalidates them all.
  function automatic logic ever_fetched(line_addr_t line, logic [SECTORS-1:0] sectors);
    for (int s = 0; s < SECTORS; s++)
      if (sectors[s] && !fetched.exists({line, 2'(s)}))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic translation_present(vpn_t vpn, int unsigned accepted);
    int         tlb_set;
    residency_t known;

    tlb_set = int'(vpn[5:0]);
    if (!tlb_known.exists(vpn))
      return 1'b0;
    known = tlb_known[vpn];
    if (known.known > accepted)
      return 1'b0;
    foreach (tlb_writes[tlb_set][i])
      if (tlb_writes[tlb_set][i].vpn != vpn
          && tlb_writes[tlb_set][i].when >= known.start
          && tlb_writes[tlb_set][i].when <= accepted + HIT_LIMIT)
        return 1'b0;
    return 1'b1;
  endfunction

  // A load is timed when its translation and every sector it reads are known
  // to be in place and nothing could have replaced them since. The
  // replacement choice is not visible, so any replacing write into the same
  // set counts. A load without read permission needs only the translation.
  function automatic logic surely_hits(pending_t load);
    int unsigned accepted;
    line_addr_t  line;
    int          set;
    residency_t  known;

    accepted = load.accepted;
    if (!translation_present(vpn_of(load.request.va), accepted))
      return 1'b0;
    if (load.request.store)
      return 1'b0;
    if (load.outcome.fault)
      return 1'b1;

    line = load.outcome.line;
    set  = int'(line[7:0]);
    for (int s = 0; s < SECTORS; s++) begin
      if (!load.request.sector_mask[s])
        continue;
      if (!data_known.exists({line, 2'(s)}))
        return 1'b0;
      known = data_known[{line, 2'(s)}];
      if (known.known > accepted)
        return 1'b0;
      foreach (replacements[set][i])
        if (replacements[set][i].line != line
            && replacements[set][i].when >= known.start
            && replacements[set][i].when <= accepted + HIT_LIMIT)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [RING_W-1:0] packet;
    logic [RING_W-1:0] expected;
    logic [RING_W-1:0] compare;
    logic              cut;
  } ring_op_t;

  ring_op_t    ring_queue       [$];
  int unsigned ring_done        = 0;
  int unsigned ring_max_latency = 0;

  localparam logic [5:0] STATUS_ADDRESS = 6'h20;

  // Bit 6 of each STATUS read answered without error, judged once the flag
  // model has passed the answer
  typedef struct {
    int unsigned first;
    int unsigned last;
    logic        seen;
  } flag_read_t;

  flag_read_t  flag_reads     [$];
  logic        flag_last_seen = 1'b0;

  // Only the response and error bits and the read data of a response are specified.
  localparam logic [RING_W-1:0] RING_HEADER = {1'b1, 1'b0, 1'b1, 7'h00, 6'h00, 32'h0};

  function automatic ring_op_t ring_read(logic [5:0] address, logic [31:0] data, logic check_data);
    ring_op_t op;

    op.packet   = {1'b0, 1'b0, 1'b0, 7'd0, address, 32'h0};
    op.expected = {1'b1, 1'b0, 1'b0, 7'd0, address, data};
    op.compare  = RING_HEADER | (check_data ? {16'h0, 32'hFFFF_FFFF} : '0);
    op.cut      = 1'b0;
    return op;
  endfunction

  function automatic ring_op_t ring_write(logic [5:0] address, logic [31:0] data);
    ring_op_t op;

    op.packet   = {1'b0, 1'b1, 1'b0, 7'd0, address, data};
    op.expected = {1'b1, 1'b0, 1'b0, 7'd0, address, 32'h0};
    op.compare  = RING_HEADER;
    op.cut      = 1'b0;
    return op;
  endfunction

  function automatic ring_op_t ring_error(logic [5:0] address, logic write, logic check_data);
    ring_op_t op;

    op.packet   = {1'b0, write, 1'b0, 7'd0, address, write ? 32'hA5A5_5A5A : 32'h0};
    op.expected = {1'b1, 1'b0, 1'b1, 7'd0, address, 32'h0};
    op.compare  = RING_HEADER | (check_data ? {16'h0, 32'hFFFF_FFFF} : '0);
    op.cut      = 1'b0;
    return op;
  endfunction

  // A read that a core reset cuts carries either the error bit and data 0, or
  // no error and the register's value. The value may also be the register's
  // reset value, 0, when the reset acts after the core domain took the read
  // but before its answer left the core's node.
  function automatic ring_op_t ring_cut(logic [5:0] address, logic [31:0] value);
    ring_op_t op;

    op.packet   = {1'b0, 1'b0, 1'b0, 7'd0, address, 32'h0};
    op.expected = {1'b1, 1'b0, 1'b0, 7'd0, address, value};
    op.compare  = {1'b1, 47'h0};
    op.cut      = 1'b1;
    return op;
  endfunction

  function automatic ring_op_t ring_forward(logic [RING_W-1:0] packet);
    ring_op_t op;

    op.packet   = packet;
    op.expected = packet;
    op.compare  = '1;
    if (!packet[RING_RSP])
      op.expected[RING_HOP_HI:RING_HOP_LO] = packet[RING_HOP_HI:RING_HOP_LO] - 7'd1;
    op.cut      = 1'b0;
    return op;
  endfunction

endpackage
