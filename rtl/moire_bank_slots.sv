// =============================================================================
// moire_bank_slots.sv : clock-gated register slots with one read port
// =============================================================================

module moire_bank_slots #(
  parameter  int ENTRIES = 4,
  parameter  int WIDTH   = 256,
  parameter  int DATA_W  = WIDTH,
  parameter  int GROUPS  = 1,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               scan_en,

  // write port
  input  logic               write_valid,
  input  logic [INDEX_W-1:0] write_index,
  input  logic [WIDTH-1:0]   write_data,

  // read port
  input  logic [INDEX_W-1:0] read_index,
  output logic [WIDTH-1:0]   read_data
);

  logic [ENTRIES-1:0][WIDTH-1:0] slot_data;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // The bits of a slot follow their pins along the whole edge of the bank, so
  // each slot is gated in GROUPS groups of neighbouring bits, one clock gate
  // each, to keep every gated subtree local. A group holds a run of data bits
  // and the byte mask bits of those bytes; any bits above the mask join the
  // last group.
  localparam int MASK_W       = (WIDTH >= DATA_W + DATA_W / 8) ? DATA_W / 8 : 0;
  localparam int GROUP_DATA_W = DATA_W / GROUPS;
  localparam int GROUP_MASK_W = MASK_W / GROUPS;
  localparam int EXTRA_W      = WIDTH - DATA_W - MASK_W;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_slot
    logic             slot_write;
    logic [WIDTH-1:0] stored;

    assign slot_write = write_valid && (write_index == INDEX_W'(e));

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic group_clk;

      moire_icg u_icg (
        .clk       (clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        stored[GROUP_DATA_W*g +: GROUP_DATA_W] <= write_data[GROUP_DATA_W*g +: GROUP_DATA_W];
      end

      if (MASK_W > 0) begin : gen_mask
        always_ff @(posedge group_clk) begin
          stored[DATA_W + GROUP_MASK_W*g +: GROUP_MASK_W] <= write_data[DATA_W + GROUP_MASK_W*g +: GROUP_MASK_W];
        end
      end

      if (EXTRA_W > 0 && g == GROUPS - 1) begin : gen_extra
        always_ff @(posedge group_clk) begin
          stored[WIDTH-1 -: EXTRA_W] <= write_data[WIDTH-1 -: EXTRA_W];
        end
      end
    end

    assign slot_data[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  assign read_data = slot_data[read_index];

endmodule
