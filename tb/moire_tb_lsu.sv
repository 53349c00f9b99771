// =============================================================================
// moire_tb_lsu.sv : load-store unit request driver
// =============================================================================

module moire_tb_lsu
  import moire_pkg::*;
(
  input  logic                         clk,
  output logic                         lsu_req_valid,
  input  logic                         lsu_req_ready,
  output logic [VA_W-1:0]              lsu_req_va,
  output logic                         lsu_req_store,
  output logic [SECTORS-1:0]           lsu_req_sector_mask,
  output logic [LANES-1:0]             lsu_req_lane_mask,
  output logic [LANES*WORD_OFF_W-1:0]  lsu_req_word_offset,
  output logic [WARP_W-1:0]            lsu_req_warp,
  output logic [REG_W-1:0]             lsu_req_reg,
  output logic [LINE_BITS-1:0]         lsu_req_data,
  output logic [LINE_BITS/8-1:0]       lsu_req_byte_mask
);

  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  request_t shown;
  logic     holding;

  // ---------------------------------------------------------------------------
  // Request contents
  // ---------------------------------------------------------------------------

  function automatic request_t noise();
    request_t value;

    value.store       = 1'($urandom);
    value.va          = {$urandom, $urandom};
    value.sector_mask = 4'($urandom);
    value.lane_mask   = $urandom;
    for (int w = 0; w < LANES * WORD_OFF_W / 32; w++)
      value.word_offset[32*w +: 32] = $urandom;
    value.warp        = 6'($urandom);
    value.destination = 8'($urandom);
    for (int w = 0; w < LINE_BITS / 32; w++)
      value.data[32*w +: 32] = $urandom;
    for (int w = 0; w < LINE_BITS / 256; w++)
      value.byte_mask[32*w +: 32] = $urandom;
    return value;
  endfunction

  // One lane for each sector read, then the rest at random, so that the
  // sector mask is exactly the set of sectors read.
  function automatic void choose_lanes(ref request_t request, input int lane_percent);
    int chosen [$];
    int first;
    int lane;
    int sector;

    for (int s = 0; s < SECTORS; s++)
      if (request.sector_mask[s])
        chosen.push_back(s);

    request.lane_mask = '0;
    first = $urandom_range(LANES - 1);
    foreach (chosen[k]) begin
      lane = (first + k) % LANES;
      request.lane_mask[lane] = 1'b1;
      request.word_offset[WORD_OFF_W*lane +: WORD_OFF_W] = {2'(chosen[k]), 3'($urandom)};
    end
    for (int i = 0; i < LANES; i++) begin
      if ((i - first + LANES) % LANES < chosen.size())
        continue;
      if ($urandom_range(99) < lane_percent) begin
        sector = chosen[$urandom_range(chosen.size() - 1)];
        request.lane_mask[i] = 1'b1;
        request.word_offset[WORD_OFF_W*i +: WORD_OFF_W] = {2'(sector), 3'($urandom)};
      end
    end
  endfunction

  function automatic void choose_bytes(ref request_t request, input int partial_percent);
    logic [31:0] bytes;

    request.byte_mask = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (!request.sector_mask[s])
        continue;
      if ($urandom_range(99) < partial_percent) begin
        bytes = $urandom & $urandom;
        if (bytes == '0 || bytes == '1)
          bytes = 32'h0000_0F00;
      end else begin
        bytes = '1;
      end
      request.byte_mask[32*s +: 32] = bytes;
    end
  endfunction

  // Fields that the request kind ignores are left random.
  function automatic request_t expand(order_t order);
    request_t    request;
    int unsigned tag;

    request             = noise();
    request.store       = order.store;
    request.va          = order.va;
    request.sector_mask = order.sectors;
    if (order.store)
      choose_bytes(request, order.percent);
    else
      choose_lanes(request, order.percent);
    tag                 = take_tag();
    request.warp        = tag[REG_W +: WARP_W];
    request.destination = tag[REG_W-1:0];
    return request;
  endfunction

  function automatic string kind_of(request_t request);
    if (request.store)
      return "store";
    return "load";
  endfunction

  task automatic show(logic valid, request_t request);
    lsu_req_valid       = valid;
    lsu_req_va          = request.va;
    lsu_req_store       = request.store;
    lsu_req_sector_mask = request.sector_mask;
    lsu_req_lane_mask   = request.lane_mask;
    lsu_req_word_offset = request.word_offset;
    lsu_req_warp        = request.warp;
    lsu_req_reg         = request.destination;
    lsu_req_data        = request.data;
    lsu_req_byte_mask   = request.byte_mask;
  endtask

  initial begin
    holding = 1'b0;
    shown   = noise();
    show(1'b0, shown);
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    outcome_t    outcome;
    int unsigned tag;

    if (lsu_req_valid && lsu_req_ready && core_live()) begin
      void'(lsu_queue.pop_front());
      holding = 1'b0;
      outcome = accept(shown);
      if (trace)
        $display("cycle %0d accept %0s warp %0d register %0d va %h line %h sectors %b", cycle, kind_of(shown),
                 shown.warp, shown.destination, shown.va, outcome.line, shown.sector_mask);
      tag     = tag_of(shown);
      if (recording)
        accept_log.push_back('{shown.store, shown.va, cycle, tag});
      if (shown.store)
        stores_accepted++;
      else
        loads_accepted++;
      if (outcome.respond)
        outstanding[tag] = '{shown, outcome, cycle};
      else
        tag_busy[tag] = 1'b0;
      if (measuring) begin
        measure_count++;
        measure_last = cycle;
      end
    end else if (recording && core_live()) begin
      idle_log.push_back('{lsu_req_ready, cycle});
    end
  end

  // ---------------------------------------------------------------------------
  // Presentation
  // ---------------------------------------------------------------------------

  // A request once shown stays until it is taken, except across a core reset.
  // Requests are still offered up to the reset edge, and those taken there
  // are discarded with the rest.
  always @(negedge clk) begin
    if (core_in_reset && cycle >= reset_edge()) begin
      if (holding)
        tag_busy[tag_of(shown)] = 1'b0;
      holding = 1'b0;
      show(1'b0, noise());
    end else if (holding) begin
      show(1'b1, shown);
    end else if (lsu_gap > 0) begin
      lsu_gap--;
      show(1'b0, noise());
    end else if (lsu_queue.size() > 0 && $urandom_range(99) >= lsu_idle_percent) begin
      holding = 1'b1;
      shown   = expand(lsu_queue[0]);
      show(1'b1, shown);
    end else begin
      show(1'b0, noise());
    end
  end

endmodule
