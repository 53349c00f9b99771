// =============================================================================
// moire_top_noc_request.sv : NoC miss and write-through request stage
// =============================================================================

module moire_top_noc_request
  import moire_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // miss and write-through headers from the lookup
  input  logic                         miss_valid,
  output logic                         miss_ready,
  input  logic                         miss_kind,
  input  logic [LINE_ADDR_W-1:0]       miss_line,
  input  logic [SECTORS-1:0]           miss_sector_mask,
  input  logic [MISS_ID_W-1:0]         miss_id,

  // write-through data from the banks
  input  logic [SECTORS-1:0]           wt_valid,
  output logic                         wt_ready,
  input  logic [LINE_BITS-1:0]         wt_data,
  input  logic [LINE_BITS/8-1:0]       wt_byte_mask,

  // network-on-chip requests
  output logic                         noc_req_valid,
  input  logic                         noc_req_ready,
  output logic                         noc_req_kind,
  output logic [LINE_ADDR_W-1:0]       noc_req_line,
  output logic [SECTORS-1:0]           noc_req_sector_mask,
  output logic [MISS_ID_W-1:0]         noc_req_id,
  output logic [LINE_BITS-1:0]         noc_req_data,
  output logic [LINE_BITS/8-1:0]       noc_req_byte_mask,

  // request count events
  output logic                         write_sent,
  output logic                         read_sent,
  output logic                         read_sent_generation,
  output logic [2:0]                   read_sent_beats
);

  localparam int MASK_BITS   = SECTOR_BITS / 8;
  localparam int HEADER_BITS = LINE_ADDR_W + SECTORS + MISS_ID_W;

  logic                   data_ready;
  logic                   upstream_valid;
  logic                   upstream_fire;
  logic                   out_free;
  logic                   out_load;
  logic                   skid_load;
  logic                   skid_valid;
  logic                   skid_kind;
  logic [HEADER_BITS-1:0] upstream_header;
  logic [HEADER_BITS-1:0] skid_header;
  logic                   skid_header_clk;
  logic                   out_header_clk;
  logic                   out_write_next;

  // ---------------------------------------------------------------------------
  // Upstream handshake
  // ---------------------------------------------------------------------------

  // The upstream side sees only the skid state, never noc_req_ready, so the late
  // NoC ready stays inside this stage and the partitions get a full cycle.
  //
  // A WRITE header enters the lookup's order queue at edge 4 of its store,
  // and its data every bank's write-through buffer at edge 5. The header
  // reaches this stage at edge 5 at the earliest and is taken at edge 6, and
  // headers and data leave in the same order, one data entry with each WRITE
  // header taken here, so a WRITE header that reaches this stage always finds
  // its data at the head of all four buffers. The handshake therefore takes
  // nothing from wt_valid, and neither ready depends on a bank output:
  // miss_ready comes from the skid register, wt_ready from the lookup's
  // output registers and the skid register. The assertion below checks the
  // rule in every simulation.
  assign data_ready     = 1'b1;
  assign upstream_valid = miss_valid & data_ready;
  assign upstream_fire  = upstream_valid & ~skid_valid;
  assign miss_ready     = ~skid_valid;
  assign wt_ready       = upstream_fire & (miss_kind == NOC_WRITE);

`ifndef SYNTHESIS
  // The registers start unknown and the core reset acts two edges after
  // rst_n falls, so the rule is checked only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && upstream_fire && (miss_kind == NOC_WRITE)) begin
      assert (&wt_valid)
        else $error("moire_top_noc_request: WRITE header taken without its data in every bank");
    end
  end
`endif

  assign upstream_header = {miss_line, miss_sector_mask, miss_id};

  // ---------------------------------------------------------------------------
  // Output and skid control
  // ---------------------------------------------------------------------------

  assign out_free  = ~noc_req_valid | noc_req_ready;
  assign out_load  = out_free & (skid_valid | upstream_fire);
  assign skid_load = upstream_fire & ~out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_req_valid <= 1'b0;
      noc_req_kind  <= NOC_READ;
      skid_valid    <= 1'b0;
      write_sent    <= 1'b0;
    end else begin
      noc_req_valid <= ~out_free | skid_valid | upstream_fire;
      skid_valid    <= ~out_free & (skid_valid | upstream_fire);
      write_sent    <= noc_req_valid & noc_req_ready & (noc_req_kind == NOC_WRITE);
      if (out_load)
        noc_req_kind <= skid_valid ? skid_kind : miss_kind;
    end
  end

  // READ taken, for the lookup's generation counts
  //
  // This register has no reset, so that a READ taken at the edge at which the
  // core reset acts is still counted.
  always_ff @(posedge clk) begin
    read_sent            <= noc_req_valid & noc_req_ready & (noc_req_kind == NOC_READ);
    read_sent_generation <= noc_req_id[MISS_ID_W-1];
    read_sent_beats      <= 3'(noc_req_sector_mask[0]) + 3'(noc_req_sector_mask[1])
                          + 3'(noc_req_sector_mask[2]) + 3'(noc_req_sector_mask[3]);
  end

  // ---------------------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------------------

  moire_icg u_skid_header_icg (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_header_clk)
  );

  always_ff @(posedge skid_header_clk) begin
    skid_kind   <= miss_kind;
    skid_header <= upstream_header;
  end

  moire_icg u_out_header_icg (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_header_clk)
  );

  always_ff @(posedge out_header_clk) begin
    {noc_req_line, noc_req_sector_mask, noc_req_id} <= skid_valid ? skid_header : upstream_header;
  end

  // ---------------------------------------------------------------------------
  // Data, one clock gate a sector
  // ---------------------------------------------------------------------------

  // The data registers of a sector lie above its bank column, so each group
  // of them takes its select and its kind from register copies of its own. A
  // READ carries zero data and byte mask, which its kind clears after the
  // register.
  assign out_write_next = out_load ? (skid_valid ? (skid_kind == NOC_WRITE) : (miss_kind == NOC_WRITE))
                                   : (noc_req_kind == NOC_WRITE);

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector

    logic                   skid_data_clk;
    logic                   out_data_clk;
    logic [SECTOR_BITS-1:0] skid_data;
    logic [MASK_BITS-1:0]   skid_byte_mask;
    logic [SECTOR_BITS-1:0] out_data;
    logic [MASK_BITS-1:0]   out_byte_mask;

    moire_icg u_skid_data_icg (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_data_clk)
    );

    always_ff @(posedge skid_data_clk) begin
      skid_data      <= wt_data[SECTOR_BITS*s +: SECTOR_BITS];
      skid_byte_mask <= wt_byte_mask[MASK_BITS*s +: MASK_BITS];
    end

    moire_icg u_out_data_icg (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_data_clk)
    );

    // A sector's data pins span about 130 um, so each quarter of them has
    // its own copies.
    for (genvar q = 0; q < 4; q++) begin : g_quarter

      localparam int DATA_LOW = SECTOR_BITS / 4 * q;
      localparam int MASK_LOW = MASK_BITS / 4 * q;

      logic skid_select;
      logic out_write;

      moire_copy_flop u_skid_select (
        .clk (clk),
        .d   (rst_n & ~out_free & (skid_valid | upstream_fire)),
        .q   (skid_select)
      );

      moire_copy_flop u_out_write (
        .clk (clk),
        .d   (rst_n & out_write_next),
        .q   (out_write)
      );

      always_ff @(posedge out_data_clk) begin
        out_data[DATA_LOW +: SECTOR_BITS/4]    <= skid_select ? skid_data[DATA_LOW +: SECTOR_BITS/4]
                                                              : wt_data[SECTOR_BITS*s + DATA_LOW +: SECTOR_BITS/4];
        out_byte_mask[MASK_LOW +: MASK_BITS/4] <= skid_select ? skid_byte_mask[MASK_LOW +: MASK_BITS/4]
                                                              : wt_byte_mask[MASK_BITS*s + MASK_LOW +: MASK_BITS/4];
      end

      assign noc_req_data[SECTOR_BITS*s + DATA_LOW +: SECTOR_BITS/4] = out_data[DATA_LOW +: SECTOR_BITS/4]
                                                                     & {(SECTOR_BITS/4){out_write}};
      assign noc_req_byte_mask[MASK_BITS*s + MASK_LOW +: MASK_BITS/4] = out_byte_mask[MASK_LOW +: MASK_BITS/4]
                                                                      & {(MASK_BITS/4){out_write}};

    end

  end

endmodule
