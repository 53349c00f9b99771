// =============================================================================
// moire_ref_pkg.sv : reference model of memory, pages and ordering
// =============================================================================

package moire_ref_pkg;

  import moire_pkg::*;

  // ---------------------------------------------------------------------------
  // Stepping
  // ---------------------------------------------------------------------------

`ifdef MOIRE_B0
  localparam logic STEPPING_B0 = 1'b1;
`else
  localparam logic STEPPING_B0 = 1'b0;
`endif

  localparam int REPLAY_DEPTH     = 24;
  localparam int REPLAY_THRESHOLD = 18;     // B0, three quarters of REPLAY_DEPTH

  // A woken replay closes the port ahead of new requests in A0 always, and in
  // B0 only when the registered occupancy has reached the threshold.
  function automatic logic replay_first(int occupancy);
    return !STEPPING_B0 || occupancy >= REPLAY_THRESHOLD;
  endfunction

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef logic [LINE_ADDR_W-1:0]  line_addr_t;
  typedef logic [LINE_BITS-1:0]    line_data_t;
  typedef logic [LINE_BITS/8-1:0]  line_mask_t;
  typedef logic [VPN_W-1:0]        vpn_t;
  typedef logic [PPN_W-1:0]        ppn_t;

  typedef struct packed {
    logic                         store;
    logic [VA_W-1:0]              va;
    logic [SECTORS-1:0]           sector_mask;
    logic [LANES-1:0]             lane_mask;
    logic [LANES*WORD_OFF_W-1:0]  word_offset;
    logic [WARP_W-1:0]            warp;
    logic [REG_W-1:0]             destination;
    line_data_t                   data;
    line_mask_t                   byte_mask;
  } request_t;

  typedef struct packed {
    logic          fault;
    ppn_t          ppn;
    logic [1:0]    perm;
  } page_t;

  typedef struct packed {
    logic          respond;
    logic          fault;
    logic          write;
    line_addr_t    line;
    logic [LANES-1:0] lane_mask;
    line_data_t    data;
  } outcome_t;

  typedef struct packed {
    line_addr_t    line;
    logic [SECTORS-1:0] sector_mask;
    line_mask_t    byte_mask;
    line_data_t    data;
  } write_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // The memory as every accepted request has left it, and the memory as the
  // network-on-chip holds it. They differ by the stores not yet written through.
  line_data_t  memory  [line_addr_t];
  line_data_t  backing [line_addr_t];
  page_t       pages   [vpn_t];
  write_t      writes  [$];

  // ---------------------------------------------------------------------------
  // Contents
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] initial_word(line_addr_t line, int word);
    logic [63:0] x;

    x = 64'(line) * 64'h9E3779B97F4A7C15 + 64'(word) * 64'hC2B2AE3D27D4EB4F;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  function automatic line_data_t initial_line(line_addr_t line);
    line_data_t value;

    for (int w = 0; w < LINE_BITS / 32; w++)
      value[32*w +: 32] = initial_word(line, w);
    return value;
  endfunction

  function automatic line_data_t memory_line(line_addr_t line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  function automatic line_data_t backing_line(line_addr_t line);
    if (backing.exists(line))
      return backing[line];
    return initial_line(line);
  endfunction

  function automatic line_data_t merge(line_data_t old_value, line_data_t new_value, line_mask_t mask);
    line_data_t value;

    value = old_value;
    for (int b = 0; b < LINE_BITS / 8; b++)
      if (mask[b])
        value[8*b +: 8] = new_value[8*b +: 8];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Page table
  // ---------------------------------------------------------------------------

  function automatic void map_page(vpn_t vpn, ppn_t ppn, logic [1:0] perm);
    page_t page;

    page.fault = 1'b0;
    page.ppn   = ppn;
    page.perm  = perm;
    pages[vpn] = page;
  endfunction

  function automatic page_t lookup(vpn_t vpn);
    page_t page;

    if (pages.exists(vpn))
      return pages[vpn];
    page.fault = 1'b1;
    page.ppn   = '0;
    page.perm  = '0;
    return page;
  endfunction

  function automatic vpn_t vpn_of(logic [VA_W-1:0] va);
    return va[VA_W-1:16];
  endfunction

  function automatic line_addr_t physical_line(logic [VA_W-1:0] va);
    page_t page;

    page = lookup(vpn_of(va));
    return {page.ppn, va[15:7]};
  endfunction

  function automatic logic faults(request_t request);
    page_t page;

    page = lookup(vpn_of(request.va));
    if (page.fault)
      return 1'b1;
    return request.store ? !page.perm[1] : !page.perm[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Ordering rule
  // ---------------------------------------------------------------------------

  // Called once for each request, in acceptance order. A load is answered from
  // the memory as every older request left it, and a store changes it at once.
  function automatic outcome_t accept(request_t request);
    outcome_t   outcome;
    line_data_t value;
    write_t     write;

    outcome           = '0;
    outcome.line      = physical_line(request.va);
    outcome.lane_mask = request.lane_mask;

    if (faults(request)) begin
      outcome.respond = 1'b1;
      outcome.fault   = 1'b1;
      return outcome;
    end

    if (request.store) begin
      memory[outcome.line] = merge(memory_line(outcome.line), request.data, request.byte_mask);
      write.line        = outcome.line;
      write.sector_mask = request.sector_mask;
      write.byte_mask   = request.byte_mask;
      write.data        = request.data;
      writes.push_back(write);
      outcome.write = 1'b1;
      return outcome;
    end

    value = memory_line(outcome.line);
    outcome.respond = 1'b1;
    for (int i = 0; i < LANES; i++)
      if (request.lane_mask[i])
        outcome.data[32*i +: 32] = value[32*request.word_offset[WORD_OFF_W*i +: WORD_OFF_W] +: 32];
    return outcome;
  endfunction

  // ---------------------------------------------------------------------------
  // Write-through
  // ---------------------------------------------------------------------------

  // Compares one WRITE from the network-on-chip port with the oldest expected
  // store, applies it to the backing memory, and returns what differed.
  function automatic string check_write(write_t seen);
    write_t expected;
    line_mask_t bytes;

    backing[seen.line] = merge(backing_line(seen.line), seen.data, seen.byte_mask);
    if (writes.size() == 0)
      return $sformatf("WRITE of line %h with no store outstanding", seen.line);

    expected = writes.pop_front();
    bytes    = expected.byte_mask;
    if (seen.line != expected.line)
      return $sformatf("WRITE of line %h, expected line %h", seen.line, expected.line);
    if (seen.sector_mask != expected.sector_mask)
      return $sformatf("WRITE of line %h with sectors %b, expected %b", seen.line, seen.sector_mask, expected.sector_mask);
    if (seen.byte_mask != bytes)
      return $sformatf("WRITE of line %h with byte mask %h, expected %h", seen.line, seen.byte_mask, bytes);
    for (int b = 0; b < LINE_BITS / 8; b++)
      if (bytes[b] && seen.data[8*b +: 8] != expected.data[8*b +: 8])
        return $sformatf("WRITE of line %h byte %0d is %h, expected %h", seen.line, b, seen.data[8*b +: 8], expected.data[8*b +: 8]);
    return "";
  endfunction

  // After a core reset the stores that were not written through are lost, so
  // the model restarts from what the network-on-chip holds.
  function automatic void resynchronize();
    memory = backing;
    writes.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Replay-queue-full flag
  // ---------------------------------------------------------------------------

  // The occupancy is not seen at the ports, so the flag is kept as the set of
  // values that it may hold in each cycle, bit 0 standing for 0 and bit 1 for
  // 1. A ring access takes effect in one unknown cycle between its request
  // and its answer.
  localparam int         FLAG_HISTORY = 8192;    // cycles
  localparam int         FLAG_BIT     = 6;
  localparam logic [1:0] FLAG_CLEAR   = 2'b01;
  localparam logic [1:0] FLAG_SET     = 2'b10;
  localparam logic [1:0] FLAG_EITHER  = 2'b11;

  typedef struct {
    int unsigned first;      // cycle of the request
    int unsigned last;       // cycle of the answer
    logic        open;       // not answered yet
    logic        taken;      // answered without error, so the clear took place
    logic        full_met;   // the queue may have been full since the request
  } clear_t;

  logic [1:0]  flag_history [FLAG_HISTORY];
  logic [1:0]  flag_values  = FLAG_CLEAR;   // values in cycle flag_cycle
  int unsigned flag_cycle   = 0;            // next cycle to be stepped
  clear_t      clears       [$];

  // A write of STATUS with bit 6 set, from the cycle of its request. A0 has
  // no flag, so the write does nothing there.
  function automatic void flag_clear_sent(int unsigned first);
    clear_t clear;

    if (!STEPPING_B0)
      return;
    clear.first    = first;
    clear.last     = 0;
    clear.open     = 1'b1;
    clear.taken    = 1'b0;
    clear.full_met = 1'b0;
    clears.push_back(clear);
  endfunction

  function automatic void flag_clear_answered(int unsigned last, logic taken);
    foreach (clears[i])
      if (clears[i].open) begin
        clears[i].open  = 1'b0;
        clears[i].last  = last;
        clears[i].taken = taken;
        return;
      end
  endfunction

  // Steps one cycle. The flag is cleared at each edge with the core reset
  // low, set at the edge that ends a cycle with the queue full, and cleared
  // by a write at the edge that ends its access cycle, unless the queue is
  // full in that cycle.
  function automatic void flag_step(int unsigned c, logic in_reset, logic may_be_full, logic surely_full);
    logic [1:0] next;

    flag_history[c % FLAG_HISTORY] = flag_values;
    next = flag_values;
    if (STEPPING_B0 && surely_full)
      next = FLAG_SET;
    else if (STEPPING_B0 && may_be_full)
      next = next | FLAG_SET;

    foreach (clears[i]) begin
      if (c < clears[i].first || (!clears[i].open && c > clears[i].last))
        continue;
      clears[i].full_met = clears[i].full_met || may_be_full;
      if (!surely_full)
        next = next | FLAG_CLEAR;
      if (!clears[i].open && c == clears[i].last && clears[i].taken)
        next = surely_full ? FLAG_SET : (clears[i].full_met ? FLAG_EITHER : FLAG_CLEAR);
    end
    while (clears.size() > 0 && !clears[0].open && clears[0].last < c)
      void'(clears.pop_front());

    if (in_reset)
      next = FLAG_CLEAR;
    flag_values = next;
    flag_cycle  = c + 1;
  endfunction

  // Values that a read may return when its access falls between two cycles
  function automatic logic [1:0] flag_between(int unsigned first, int unsigned last);
    logic [1:0] values;

    values = '0;
    for (int unsigned c = first; c <= last; c++)
      values = values | flag_history[c % FLAG_HISTORY];
    return values;
  endfunction

endpackage
