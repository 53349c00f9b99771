// =============================================================================
// xcheck_tb.sv : unknown control outputs after power-on reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import moire_pkg::*;

  localparam real CORE_PERIOD   = 1.111;
  localparam real RING_PERIOD   = 10.0;
  localparam int  RESET_CYCLES  = 10;
  localparam int  READY_TIMEOUT = 600;
  localparam int  SETTLE_CYCLES = 120;
  localparam int  TLB_DELAY     = 6;
  localparam int  FILL_DELAY    = 8;

  // pages: a mapped page, a page whose translation faults and a read-only page
  localparam logic [VA_W-1:0] PAGE_MAPPED    = 48'h0000_1234_0000;
  localparam logic [VA_W-1:0] PAGE_FAULT     = 48'h0000_5678_0000;
  localparam logic [VA_W-1:0] PAGE_READ_ONLY = 48'h0000_9abc_0000;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         ring_rst_n = 1'b0;

  logic                         lsu_req_valid = 1'b0;
  logic                         lsu_req_ready;
  logic [VA_W-1:0]              lsu_req_va = '0;
  logic                         lsu_req_store = 1'b0;
  logic [SECTORS-1:0]           lsu_req_sector_mask = '0;
  logic [LANES-1:0]             lsu_req_lane_mask = '0;
  logic [LANES*WORD_OFF_W-1:0]  lsu_req_word_offset = '0;
  logic [WARP_W-1:0]            lsu_req_warp = '0;
  logic [REG_W-1:0]             lsu_req_reg = '0;
  logic [LINE_BITS-1:0]         lsu_req_data = '0;
  logic [LINE_BITS/8-1:0]       lsu_req_byte_mask = '0;

  logic                         lsu_rsp_valid;
  logic                         lsu_rsp_fault;
  logic [WARP_W-1:0]            lsu_rsp_warp;
  logic [REG_W-1:0]             lsu_rsp_reg;
  logic [LANES-1:0]             lsu_rsp_lane_mask;
  logic [LINE_BITS-1:0]         lsu_rsp_data;

  logic                         noc_req_valid;
  logic                         noc_req_ready = 1'b1;
  logic                         noc_req_kind;
  logic [LINE_ADDR_W-1:0]       noc_req_line;
  logic [SECTORS-1:0]           noc_req_sector_mask;
  logic [MISS_ID_W-1:0]         noc_req_id;
  logic [LINE_BITS-1:0]         noc_req_data;
  logic [LINE_BITS/8-1:0]       noc_req_byte_mask;

  logic                         noc_fill_valid = 1'b0;
  logic                         noc_fill_ready;
  logic [MISS_ID_W-1:0]         noc_fill_id = '0;
  logic [1:0]                   noc_fill_sector = '0;
  logic [SECTOR_BITS-1:0]       noc_fill_data = '0;

  logic                         l2tlb_req_valid;
  logic                         l2tlb_req_ready = 1'b1;
  logic [VPN_W-1:0]             l2tlb_req_vpn;
  logic [XLAT_ID_W-1:0]         l2tlb_req_id;
  logic                         l2tlb_rsp_valid = 1'b0;
  logic                         l2tlb_rsp_ready;
  logic [XLAT_ID_W-1:0]         l2tlb_rsp_id = '0;
  logic [PPN_W-1:0]             l2tlb_rsp_ppn = '0;
  logic [PERM_W-1:0]            l2tlb_rsp_perm = '0;
  logic                         l2tlb_rsp_fault = 1'b0;

  logic                         ring_in_valid = 1'b0;
  logic [RING_W-1:0]            ring_in_data = '0;
  logic                         ring_out_valid;
  logic [RING_W-1:0]            ring_out_data;

  logic                         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  moire_l1d dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ===========================================================================
  // Unknown control outputs
  // ===========================================================================

  bit checking  = 1'b0;
  int checked   = 0;
  int unknowns  = 0;

  task automatic check_output(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("%9.1f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check_output("lsu_req_ready",   lsu_req_ready);
      check_output("lsu_rsp_valid",   lsu_rsp_valid);
      check_output("lsu_rsp_fault",   lsu_rsp_fault);
      check_output("noc_req_valid",   noc_req_valid);
      check_output("noc_req_kind",    noc_req_kind);
      check_output("noc_fill_ready",  noc_fill_ready);
      check_output("l2tlb_req_valid", l2tlb_req_valid);
      check_output("l2tlb_rsp_ready", l2tlb_rsp_ready);
      check_output("ring_out_valid",  ring_out_valid);
    end
  end

  // ===========================================================================
  // L2 TLB
  // ===========================================================================

  // Each translation returns after a fixed delay, in order. The fault page
  // faults and the read-only page lacks write permission.
  logic [XLAT_ID_W-1:0] xlat_id  [$];
  logic [VPN_W-1:0]     xlat_vpn [$];
  int                   xlat_due [$];
  int                   cycle = 0;
  int                   translations = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (l2tlb_req_valid === 1'b1 && l2tlb_req_ready) begin
      xlat_id.push_back(l2tlb_req_id);
      xlat_vpn.push_back(l2tlb_req_vpn);
      xlat_due.push_back(cycle + TLB_DELAY);
      translations++;
    end
    if (l2tlb_rsp_valid && l2tlb_rsp_ready === 1'b1) begin
      void'(xlat_id.pop_front());
      void'(xlat_vpn.pop_front());
      void'(xlat_due.pop_front());
    end
  end

  logic [VPN_W-1:0] vpn;

  always @(negedge clk) begin
    l2tlb_rsp_valid = 1'b0;
    if (xlat_due.size() != 0 && xlat_due[0] <= cycle) begin
      vpn             = xlat_vpn[0];
      l2tlb_rsp_valid = 1'b1;
      l2tlb_rsp_id    = xlat_id[0];
      l2tlb_rsp_ppn   = {vpn[PPN_W-1:4], 4'h5};
      l2tlb_rsp_fault = vpn == PAGE_FAULT[VA_W-1:16];
      l2tlb_rsp_perm  = vpn == PAGE_READ_ONLY[VA_W-1:16] ? 2'b01 : 2'b11;
    end
  end

  // ===========================================================================
  // Network-on-chip
  // ===========================================================================

  // A read returns one beat for each requested sector, one a cycle.
  logic [MISS_ID_W-1:0] beat_id     [$];
  logic [1:0]           beat_sector [$];
  int                   beat_due    [$];
  int                   reads  = 0;
  int                   writes = 0;

  always @(posedge clk) begin
    if (noc_req_valid === 1'b1 && noc_req_ready) begin
      if (noc_req_kind == NOC_READ) begin
        reads++;
        for (int s = 0; s < SECTORS; s++) begin
          if (noc_req_sector_mask[s]) begin
            beat_id.push_back(noc_req_id);
            beat_sector.push_back(2'(s));
            beat_due.push_back(cycle + FILL_DELAY + s);
          end
        end
      end else begin
        writes++;
      end
    end
    if (noc_fill_valid && noc_fill_ready === 1'b1) begin
      void'(beat_id.pop_front());
      void'(beat_sector.pop_front());
      void'(beat_due.pop_front());
    end
  end

  always @(negedge clk) begin
    noc_fill_valid = 1'b0;
    if (beat_due.size() != 0 && beat_due[0] <= cycle) begin
      noc_fill_valid  = 1'b1;
      noc_fill_id     = beat_id[0];
      noc_fill_sector = beat_sector[0];
      noc_fill_data   = {8{beat_sector[0], 30'h2aaa_5555}};
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  int responses = 0;
  int faults    = 0;

  always @(posedge clk) begin
    if (lsu_rsp_valid === 1'b1) begin
      responses++;
      faults += lsu_rsp_fault === 1'b1;
    end
  end

  // ===========================================================================
  // Requests
  // ===========================================================================

  int accepted = 0;
  int missed   = 0;

  task automatic request(string name, logic [VA_W-1:0] va, logic store,
                         logic [LINE_BITS/8-1:0] byte_mask);
    int waited;
    @(negedge clk);
    lsu_req_valid       = 1'b1;
    lsu_req_va          = va;
    lsu_req_store       = store;
    lsu_req_lane_mask   = store ? '0 : '1;
    lsu_req_warp        = 6'(accepted);
    lsu_req_reg         = 8'(accepted + 8'h40);
    lsu_req_byte_mask   = store ? byte_mask : '0;
    lsu_req_data        = store ? {32{32'hc0de_0000 + 32'(accepted)}} : '0;
    for (int s = 0; s < SECTORS; s++) begin
      lsu_req_sector_mask[s] = store ? |byte_mask[32*s +: 32] : 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lsu_req_word_offset[WORD_OFF_W*lane +: WORD_OFF_W] = 5'(lane);
    end

    // lsu_req_ready comes from a register, so its value between the edges
    // decides the transfer at the next rising edge.
    waited = 0;
    while (lsu_req_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      waited++;
      @(negedge clk);
    end
    if (lsu_req_ready === 1'b1) begin
      accepted++;
      $display("%9.1f ns: %s accepted", $realtime + CORE_PERIOD / 2, name);
    end else begin
      missed++;
      $display("%9.1f ns: %s not accepted in %0d cycles", $realtime, name, READY_TIMEOUT);
    end

    @(negedge clk);
    lsu_req_valid = 1'b0;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic ring_read(logic [5:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = '0;
    ring_in_data[RING_ADDR_HI:RING_ADDR_LO] = address;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int ring_responses = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_responses++;
    end
  end

  initial begin
    // power-on: both resets low together, then released
    repeat (RESET_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // a ring read while the core domain sweeps, past the ring synchronizer
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_read(6'h00);
    request("load miss",          PAGE_MAPPED    + 48'h0080, 1'b0, '0);
    settle(SETTLE_CYCLES);
    request("load hit",           PAGE_MAPPED    + 48'h0080, 1'b0, '0);
    request("full store",         PAGE_MAPPED    + 48'h0080, 1'b1, {96'h0, {32{1'b1}}});
    request("partial store",      PAGE_MAPPED    + 48'h0080, 1'b1, {124'h0, 4'hf});
    request("store miss",         PAGE_MAPPED    + 48'h0100, 1'b1, '1);
    request("load fault",         PAGE_FAULT     + 48'h0200, 1'b0, '0);
    settle(SETTLE_CYCLES / 4);
    request("store no permission", PAGE_READ_ONLY + 48'h0300, 1'b1, '1);
    ring_read(6'h20);
    settle(SETTLE_CYCLES);

    $display("%0d cycles checked: %0d requests accepted, %0d responses (%0d faults), %0d translations, %0d reads, %0d writes, %0d ring packets",
             checked, accepted, responses, faults, translations, reads, writes, ring_responses);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles", unknowns, checked);
    end else if (missed != 0) begin
      $display("XCHECK FAIL: %0d requests not accepted, so not every kind was run", missed);
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles", checked);
    end
    $finish;
  end

endmodule
