// =============================================================================
// moire_tb_l2tlb.sv : L2 TLB model answering out of order
// =============================================================================

module moire_tb_l2tlb
  import moire_pkg::*;
(
  input  logic                   clk,
  input  logic                   l2tlb_req_valid,
  output logic                   l2tlb_req_ready,
  input  logic [VPN_W-1:0]       l2tlb_req_vpn,
  input  logic [XLAT_ID_W-1:0]   l2tlb_req_id,
  output logic                   l2tlb_rsp_valid,
  input  logic                   l2tlb_rsp_ready,
  output logic [XLAT_ID_W-1:0]   l2tlb_rsp_id,
  output logic [PPN_W-1:0]       l2tlb_rsp_ppn,
  output logic [PERM_W-1:0]      l2tlb_rsp_perm,
  output logic                   l2tlb_rsp_fault
);

  import moire_ref_pkg::*;
  import moire_tb_pkg::*;

  localparam int IDS = 1 << XLAT_ID_W;

  typedef struct {
    logic [XLAT_ID_W-1:0]  id;
    vpn_t                  vpn;
    page_t                 page;
    int unsigned           due;
    int unsigned           epoch;
  } answer_t;

  answer_t                         answers [$];
  logic                            busy    [IDS];
  answer_t                         shown;
  logic                            showing;
  logic [VPN_W+XLAT_ID_W-1:0]      offered;
  logic                            waiting;

  initial begin
    showing = 1'b0;
    waiting = 1'b0;
    offered = '0;
    for (int i = 0; i < IDS; i++)
      busy[i] = 1'b0;
    l2tlb_req_ready = 1'b0;
    l2tlb_rsp_valid = 1'b0;
    l2tlb_rsp_id    = '0;
    l2tlb_rsp_ppn   = '0;
    l2tlb_rsp_perm  = '0;
    l2tlb_rsp_fault = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Requests and responses
  // ---------------------------------------------------------------------------

  task automatic take_request();
    answer_t answer;

    if (l2tlb_req_id[XLAT_ID_W-1] != generation)
      error($sformatf("translation of vpn %h with id %h of the old generation", l2tlb_req_vpn, l2tlb_req_id));
    if (busy[l2tlb_req_id])
      error($sformatf("translation of vpn %h reuses id %h while it is outstanding", l2tlb_req_vpn, l2tlb_req_id));

    if (trace)
      $display("cycle %0d translation request id %h vpn %h", cycle, l2tlb_req_id, l2tlb_req_vpn);
    foreach (answers[i])
      if (answers[i].vpn == l2tlb_req_vpn && answers[i].epoch == core_epoch)
        error($sformatf("translation of vpn %h requested twice", l2tlb_req_vpn));
    answer.id    = l2tlb_req_id;
    answer.vpn   = l2tlb_req_vpn;
    answer.page  = lookup(l2tlb_req_vpn);
    answer.due   = cycle + $urandom_range(tlb_delay_max, tlb_delay_min);
    answer.epoch = core_epoch;
    answers.push_back(answer);
    busy[l2tlb_req_id] = 1'b1;
    pending_translations++;
    pending_translations_of[l2tlb_req_id[XLAT_ID_W-1]]++;
    if (translation_requests.exists(l2tlb_req_vpn))
      translation_requests[l2tlb_req_vpn]++;
    else
      translation_requests[l2tlb_req_vpn] = 1;
    last_request_at = cycle;
    last_request_id = l2tlb_req_id;
  endtask

  task automatic take_answer();
    foreach (answers[i])
      if (answers[i].id == shown.id) begin
        answers.delete(i);
        break;
      end
    busy[shown.id] = 1'b0;
    showing        = 1'b0;
    last_answer_at = cycle;
    pending_translations--;
    translations_answered++;
    pending_translations_of[shown.id[XLAT_ID_W-1]]--;
    if (trace)
      $display("cycle %0d translation id %h vpn %h fault %0d", cycle, shown.id, shown.vpn, shown.page.fault);
    if (!shown.page.fault && shown.epoch == core_epoch)
      translation_written(shown.vpn);
  endtask

  // A request once offered must stay, unchanged, until it is taken or the
  // reset edge has passed.
  always @(posedge clk) begin
    if (waiting && core_live() && (!l2tlb_req_valid || {l2tlb_req_vpn, l2tlb_req_id} != offered))
      error($sformatf("translation request of vpn %h withdrawn or changed before it was taken", offered[VPN_W+XLAT_ID_W-1:XLAT_ID_W]));
    waiting = l2tlb_req_valid && !l2tlb_req_ready && core_live();
    offered = {l2tlb_req_vpn, l2tlb_req_id};

    if (l2tlb_req_valid && l2tlb_req_ready && core_live())
      take_request();
    if (l2tlb_rsp_valid && l2tlb_rsp_ready && !power_on)
      take_answer();
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------

  function automatic logic held(answer_t answer);
    if (tlb_hold || answer.due > cycle + 1)
      return 1'b1;
    return tlb_generation_only >= 0 && answer.id[XLAT_ID_W-1] != 1'(tlb_generation_only);
  endfunction

  always @(negedge clk) begin
    int choices [$];

    choices.delete();
    if (tlb_ready_hold)
      l2tlb_req_ready = cycle + 1 == tlb_ready_edge;
    else
      l2tlb_req_ready = $urandom_range(99) < tlb_ready_percent;

    if (!showing && cycle + 1 == tlb_show_edge) begin
      foreach (answers[i])
        if (!showing && answers[i].id == tlb_show_id) begin
          shown   = answers[i];
          showing = 1'b1;
        end
    end
    if (!showing) begin
      foreach (answers[i])
        if (!held(answers[i]) && (!tlb_faults_first || answers[i].page.fault))
          choices.push_back(i);
      if (choices.size() == 0)
        foreach (answers[i])
          if (!held(answers[i]))
            choices.push_back(i);
      if (choices.size() > 0) begin
        shown   = answers[choices[$urandom_range(choices.size() - 1)]];
        showing = 1'b1;
      end
    end

    // A faulting answer carries a random page number and permissions, which
    // the design must not use.
    l2tlb_rsp_valid = showing;
    l2tlb_rsp_id    = showing ? shown.id : XLAT_ID_W'($urandom);
    l2tlb_rsp_fault = showing ? shown.page.fault : 1'($urandom);
    l2tlb_rsp_ppn   = showing && !shown.page.fault ? shown.page.ppn : PPN_W'($urandom);
    l2tlb_rsp_perm  = showing && !shown.page.fault ? shown.page.perm : PERM_W'($urandom);
  end

endmodule
