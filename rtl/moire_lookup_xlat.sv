// =============================================================================
// moire_lookup_xlat.sv : translation table and L2 TLB port
// =============================================================================

module moire_lookup_xlat
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         generation,

  // search and allocation from the park stage
  input  logic                         search,
  input  logic [VPN_W-1:0]             search_vpn,
  output logic                         search_hit,
  output logic [XLAT_ID_W-2:0]         search_entry,
  output logic                         full,

  // response waiting for its slot
  output logic                         pending,
  output logic                         pending_left,
  output logic [XLAT_ID_W-2:0]         pending_entry,
  output logic                         pending_fault,
  input  logic                         issue,

  // micro-TLB write in the slot of the response
  output logic [WAYS-1:0]              tlb_write,
  output logic [TLB_SET_W-1:0]         tlb_write_set,
  output logic [TLB_TAG_W-1:0]         tlb_write_tag,
  output logic [PPN_W-1:0]             tlb_write_ppn,
  output logic [PERM_W-1:0]            tlb_write_perm,

  // entry freed at edge 3 of the slot
  input  logic                         complete,
  input  logic [XLAT_ID_W-2:0]         complete_entry,

  // handshakes for the generation counts
  output logic                         sent,
  output logic                         taken,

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
  input  logic                         l2tlb_rsp_fault
);

  localparam int ENTRY_W = XLAT_ID_W - 1;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [XLAT_ENTRIES-1:0]            entry_valid;
  logic [XLAT_ENTRIES-1:0]            entry_sent;
  logic [XLAT_ENTRIES-1:0][VPN_W-1:0] entry_vpn;

  logic [XLAT_ENTRIES-1:0]            search_match;
  logic [XLAT_ENTRIES-1:0]            unsent;
  logic [XLAT_ENTRIES-1:0]            send_select;
  logic [ENTRY_W-1:0]                 free_entry;
  logic                               allocate;
  logic                               send;

  // search
  always_comb begin
    for (int e = 0; e < XLAT_ENTRIES; e++) begin
      search_match[e] = entry_valid[e] & (entry_vpn[e] == search_vpn);
    end
  end

  // The entry found, or the lowest free entry when the VPN has none.
  always_comb begin
    free_entry = '0;
    for (int e = XLAT_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = ENTRY_W'(e);
      end
    end
    search_entry = free_entry;
    for (int e = 0; e < XLAT_ENTRIES; e++) begin
      if (search_match[e]) begin
        search_entry = ENTRY_W'(e);
      end
    end
  end

  assign search_hit = |search_match;
  assign full       = &entry_valid;
  assign allocate   = search & !search_hit & !full;

  // lowest entry not yet sent
  assign unsent      = entry_valid & ~entry_sent;
  assign send_select = unsent & ~(unsent - 1'b1);
  assign send        = (|unsent) & (!l2tlb_req_valid | l2tlb_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent  <= '0;
    end else begin
      for (int e = 0; e < XLAT_ENTRIES; e++) begin
        if (allocate && (free_entry == ENTRY_W'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_sent[e]  <= 1'b0;
        end else if (complete && (complete_entry == ENTRY_W'(e))) begin
          entry_valid[e] <= 1'b0;
        end else if (send && send_select[e]) begin
          entry_sent[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < XLAT_ENTRIES; e++) begin
      if (allocate && (free_entry == ENTRY_W'(e))) begin
        entry_vpn[e] <= search_vpn;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L2 TLB request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2tlb_req_valid <= 1'b0;
    end else if (send) begin
      l2tlb_req_valid <= 1'b1;
    end else if (l2tlb_req_ready) begin
      l2tlb_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < XLAT_ENTRIES; e++) begin
      if (send && send_select[e]) begin
        l2tlb_req_vpn <= entry_vpn[e];
        l2tlb_req_id  <= {generation, ENTRY_W'(e)};
      end
    end
  end

  assign sent = l2tlb_req_valid & l2tlb_req_ready;

  // ---------------------------------------------------------------------------
  // L2 TLB response register
  // ---------------------------------------------------------------------------

  logic                response_valid;
  logic                response_valid_next;
  logic [ENTRY_W-1:0]  response_entry;
  logic [PPN_W-1:0]    response_ppn;
  logic [PERM_W-1:0]   response_perm;
  logic                response_fault;
  logic [ENTRY_W-1:0]  arriving_entry;
  logic                arriving_live;
  logic                ready_q;

  // A response of another generation, or for an entry that is not waiting,
  // is dropped as it is taken, so it never fills the register. In the sweep
  // every entry is empty and every response is dropped.
  assign arriving_entry = l2tlb_rsp_id[ENTRY_W-1:0];
  assign arriving_live  = (l2tlb_rsp_id[XLAT_ID_W-1] == generation)
                        & entry_valid[arriving_entry]
                        & entry_sent[arriving_entry];

  assign pending       = response_valid;
  assign pending_left  = response_valid & !issue;
  assign pending_entry = response_entry;
  assign pending_fault = response_fault;

  assign taken               = l2tlb_rsp_valid & l2tlb_rsp_ready;
  assign response_valid_next = (taken & arriving_live) | (response_valid & !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      ready_q        <= !response_valid_next;
    end
  end

  assign l2tlb_rsp_ready = ready_q;

  always_ff @(posedge clk) begin
    if (taken) begin
      response_entry      <= arriving_entry;
      response_ppn        <= l2tlb_rsp_ppn;
      response_perm       <= l2tlb_rsp_perm;
      response_fault      <= l2tlb_rsp_fault;
    end
  end

  // ---------------------------------------------------------------------------
  // Micro-TLB write
  // ---------------------------------------------------------------------------

  logic [1:0]       victim_way;
  logic [VPN_W-1:0] response_vpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= '0;
    end else if (issue & !response_fault) begin
      victim_way <= victim_way + 2'd1;
    end
  end

  always_comb begin
    tlb_write = '0;
    if (issue & !response_fault) begin
      tlb_write[victim_way] = 1'b1;
    end
  end

  assign response_vpn   = entry_vpn[response_entry];
  assign tlb_write_set  = response_vpn[TLB_SET_W-1:0];
  assign tlb_write_tag  = response_vpn[VPN_W-1:TLB_SET_W];
  assign tlb_write_ppn  = response_ppn;
  assign tlb_write_perm = response_perm;

endmodule
