// =============================================================================
// moire_bank_lanes.sv : sector read register and word-to-lane steering
// =============================================================================

module moire_bank_lanes
  import moire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  bank_index,

  // load command, sampled at edge 5 with the macro read
  input  logic                        load,
  input  logic [LANES-1:0]            lane_mask,
  input  logic [LANES*WORD_OFF_W-1:0] word_offset,

  // hit way's macro output, valid between edges 5 and 6
  input  logic [SECTOR_BITS-1:0]      read_data,

  // lanes, registered at edge 7
  output logic [LINE_BITS-1:0]        lane_data
);

  localparam int WORD_W = 32;
  localparam int WORDS  = SECTOR_BITS / WORD_W;
  localparam int SEL_W  = $clog2(WORDS);

  logic [LANES-1:0]              lane_owned;
  logic [LANES-1:0][SEL_W-1:0]   lane_word;

  logic                          read_valid;
  logic                          read_clk;
  logic [LANES-1:0]              read_owned;
  logic [LANES-1:0][SEL_W-1:0]   read_word;

  logic                          steer_valid;
  logic                          steer_clk;
  logic [WORDS-1:0][WORD_W-1:0]  steer_sector;
  logic [LANES-1:0]              steer_owned;
  logic [LANES-1:0][SEL_W-1:0]   steer_word;

  logic                          lane_loaded;
  logic                          lane_enable;
  logic                          lane_clk;
  logic                          lane_write;
  logic [LANES-1:0][WORD_W-1:0]  lane_next;

  // ---------------------------------------------------------------------------
  // Lane ownership at edge 5
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : gen_owner
    assign lane_owned[i] = lane_mask[i] && (word_offset[WORD_OFF_W*i+SEL_W +: 2] == bank_index);
    assign lane_word[i]  = word_offset[WORD_OFF_W*i +: SEL_W];
  end

  // controls held through the macro read
  moire_icg u_read_icg (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_owned <= lane_owned;
    read_word  <= lane_word;
  end

  // ---------------------------------------------------------------------------
  // Sector register at edge 6
  // ---------------------------------------------------------------------------

  moire_icg u_steer_icg (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_sector <= read_data;
    steer_owned  <= read_owned;
    steer_word   <= read_word;
  end

  // ---------------------------------------------------------------------------
  // Lane register at edge 7
  // ---------------------------------------------------------------------------

  // The lane register is clocked once more after the last load to return to
  // zero, and throughout reset, because the top ORs the four banks' lanes.
  assign lane_enable = steer_valid || lane_loaded || !rst_n;
  assign lane_write  = steer_valid && rst_n;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    assign lane_next[i] = (lane_write && steer_owned[i]) ? steer_sector[steer_word[i]] : '0;
  end

  moire_icg u_lane_icg (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= lane_next;
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      steer_valid <= 1'b0;
      lane_loaded <= 1'b0;
    end else begin
      read_valid  <= load;
      steer_valid <= read_valid;
      lane_loaded <= steer_valid;
    end
  end

endmodule
