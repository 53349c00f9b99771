// =============================================================================
// moire_tb_ring.sv : register ring master
// =============================================================================

module moire_tb_ring
  import moire_pkg::*;
(
  input  logic                ring_clk,
  output logic                ring_in_valid,
  output logic [RING_W-1:0]   ring_in_data,
  input  logic                ring_out_valid,
  input  logic [RING_W-1:0]   ring_out_data
);

  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  localparam int RING_TIMEOUT = 64;   // ring cycles

  ring_op_t    current;
  logic        waiting;
  int unsigned sent;
  int unsigned sent_cycle;      // core cycle of the request

  initial begin
    waiting       = 1'b0;
    sent          = 0;
    sent_cycle    = 0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // The ring listens again only a few edges after its reset ends.
  function automatic logic ring_listening();
    return !ring_in_reset && ring_cycle >= ring_rise + RING_RELEASE;
  endfunction

  function automatic logic for_status(logic [RING_W-1:0] packet);
    return !packet[RING_RSP] && packet[RING_HOP_HI:RING_HOP_LO] == '0
           && packet[RING_ADDR_HI:RING_ADDR_LO] == STATUS_ADDRESS;
  endfunction

  function automatic logic clears_flag(logic [RING_W-1:0] packet);
    return for_status(packet) && packet[RING_WRITE] && packet[FLAG_BIT];
  endfunction

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  // A packet inside the design when the ring reset falls is lost. A clearing
  // write lost that way may still act in the core, so the flag model keeps
  // its window open for a ring time-out.
  always @(posedge ring_clk) begin
    logic [RING_W-1:0] compare;
    logic [31:0]       data;
    logic              status_read;

    if (ring_in_reset && waiting) begin
      if (clears_flag(current.packet))
        flag_clear_answered(cycle + 10 * RING_TIMEOUT, 1'b0);
      waiting = 1'b0;
      ring_done++;
    end
    if (ring_in_reset && ring_cycle >= ring_fall + 2 && ring_out_valid && !power_on)
      error($sformatf("ring packet %h sent while the ring is in reset", ring_out_data));

    if (ring_out_valid && !ring_in_reset && ring_cycle > ring_rise + 1) begin
      if (!waiting) begin
        error($sformatf("ring packet %h with no request outstanding", ring_out_data));
      end else begin
        // Bit 6 of STATUS goes to the flag model
        status_read = for_status(current.packet) && !current.packet[RING_WRITE] && !ring_out_data[RING_ERROR];
        compare     = current.compare;
        data        = ring_out_data[31:0];
        if (status_read) begin
          compare[FLAG_BIT] = 1'b0;
          data[FLAG_BIT]    = current.expected[FLAG_BIT];
          flag_reads.push_back('{sent_cycle, cycle, ring_out_data[FLAG_BIT]});
          flag_last_seen = ring_out_data[FLAG_BIT];
        end
        if (clears_flag(current.packet))
          flag_clear_answered(cycle, !ring_out_data[RING_ERROR]);

        if (((ring_out_data ^ current.expected) & compare) != '0)
          error($sformatf("ring request %h answered with %h, expected %h under mask %h",
                          current.packet, ring_out_data, current.expected, compare));
        else if (current.cut && (ring_out_data[RING_ERROR] ? ring_out_data[31:0] != '0
                                 : data != current.expected[31:0] && ring_out_data[31:0] != '0))
          error($sformatf("ring request %h cut by a core reset answered with %h, expected the error bit and data 0, or data %h",
                          current.packet, ring_out_data, current.expected[31:0]));
        if (ring_cycle - sent > ring_max_latency)
          ring_max_latency = ring_cycle - sent;
        if (trace)
          $display("ring cycle %0d packet %h answered with %h after %0d ring cycles", ring_cycle, current.packet, ring_out_data, ring_cycle - sent);
        waiting = 1'b0;
        ring_done++;
      end
    end

    if (waiting && ring_cycle - sent > RING_TIMEOUT) begin
      error($sformatf("ring request %h not answered in %0d ring cycles", current.packet, RING_TIMEOUT));
      if (clears_flag(current.packet))
        flag_clear_answered(cycle, 1'b0);
      waiting = 1'b0;
      ring_done++;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    ring_in_data  = {16'($urandom), $urandom};
    if (!waiting && ring_queue.size() > 0 && ring_listening()) begin
      current       = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data  = current.packet;
      sent          = ring_cycle + 1;
      sent_cycle    = cycle;
      waiting       = 1'b1;
      if (clears_flag(current.packet))
        flag_clear_sent(cycle);
      if (trace)
        $display("ring cycle %0d sends %h, ring reset ended at ring cycle %0d", sent, current.packet, ring_rise);
    end
  end

endmodule
