// =============================================================================
// moire_top_response.sv : lane merge and LSU response register
// =============================================================================

module moire_top_response
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // lookup result at edge 3
  input  logic                         lk_rsp,
  input  logic                         lk_fault,
  input  logic [WARP_W-1:0]            lk_warp,
  input  logic [REG_W-1:0]             lk_reg,
  input  logic [LANES-1:0]             lk_lane_mask,

  // bank lane buses at edge 7
  input  logic [LINE_BITS-1:0]         lane_data [SECTORS],

  // load-store unit response
  output logic                         lsu_rsp_valid,
  output logic                         lsu_rsp_fault,
  output logic [WARP_W-1:0]            lsu_rsp_warp,
  output logic [REG_W-1:0]             lsu_rsp_reg,
  output logic [LANES-1:0]             lsu_rsp_lane_mask,
  output logic [LINE_BITS-1:0]         lsu_rsp_data,

  // load count event
  output logic                         load_done
);

  localparam int DELAY       = 4;
  localparam int TAG_BITS    = WARP_W + REG_W + LANES;
  localparam int GROUPS      = 4;
  localparam int GROUP_BITS  = LINE_BITS / GROUPS;

  logic [DELAY-1:0]      rsp_delay;
  logic [DELAY-1:0]      fault_delay;
  logic [TAG_BITS-1:0]   tag_delay [DELAY];
  logic                  tag_clk;

  // ---------------------------------------------------------------------------
  // Tags, edges 4 to 7
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_delay   <= '0;
      fault_delay <= '0;
    end else begin
      rsp_delay   <= {rsp_delay[DELAY-2:0], lk_rsp};
      fault_delay <= {fault_delay[DELAY-2:0], lk_rsp & lk_fault};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= {lk_warp, lk_reg, lk_lane_mask};
    for (int i = 1; i < DELAY; i++)
      tag_delay[i] <= tag_delay[i-1];
  end

  // ---------------------------------------------------------------------------
  // Response register, edge 8
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_rsp_valid <= 1'b0;
      lsu_rsp_fault <= 1'b0;
    end else begin
      lsu_rsp_valid <= rsp_delay[DELAY-1];
      lsu_rsp_fault <= fault_delay[DELAY-1];
    end
  end

  moire_icg u_tag_icg (
    .clk       (clk),
    .enable    (rsp_delay[DELAY-1]),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    {lsu_rsp_warp, lsu_rsp_reg, lsu_rsp_lane_mask} <= tag_delay[DELAY-1];
  end

  // Lane merge. A north bank's lane bus crosses the south bank of its column
  // and meets that bank's bus at the same place, so each column is merged in a
  // module of its own, which placement keeps under the column, and only the
  // two column buses cross the middle of the die.
  logic [LINE_BITS-1:0] west_lanes;
  logic [LINE_BITS-1:0] east_lanes;

  moire_top_lane_or u_west_lanes (
    .north_lanes (lane_data[0]),
    .south_lanes (lane_data[2]),
    .lanes       (west_lanes)
  );

  moire_top_lane_or u_east_lanes (
    .north_lanes (lane_data[1]),
    .south_lanes (lane_data[3]),
    .lanes       (east_lanes)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    logic                  data_clk;
    logic [GROUP_BITS-1:0] data_q;

    moire_icg u_data_icg (
      .clk       (clk),
      .enable    (rsp_delay[DELAY-1]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= west_lanes[GROUP_BITS*g +: GROUP_BITS] | east_lanes[GROUP_BITS*g +: GROUP_BITS];
    end

    assign lsu_rsp_data[GROUP_BITS*g +: GROUP_BITS] = data_q;

  end

  // ---------------------------------------------------------------------------
  // Load count event
  // ---------------------------------------------------------------------------

  assign load_done = rsp_delay[DELAY-1] & ~fault_delay[DELAY-1];

endmodule
