// =============================================================================
// moire_bank_wt_fifo.sv : write-through FIFO of one sector
// =============================================================================

module moire_bank_wt_fifo
  import moire_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // push at edge 5 of every store op
  input  logic                     push,
  input  logic [SECTOR_BITS-1:0]   push_data,
  input  logic [SECTOR_BITS/8-1:0] push_byte_mask,

  // head
  output logic                     wt_valid,
  input  logic                     wt_ready,
  output logic [SECTOR_BITS-1:0]   wt_data,
  output logic [SECTOR_BITS/8-1:0] wt_byte_mask
);

  localparam int INDEX_W = $clog2(WT_DEPTH);
  localparam int ENTRY_W = SECTOR_BITS + SECTOR_BITS / 8;

  logic [INDEX_W:0] write_pointer;
  logic [INDEX_W:0] read_pointer;
  logic             pop;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // The lookup counts occupancy against WT_DEPTH and never pushes into a full
  // FIFO, so no full flag is kept here.
  assign wt_valid = (write_pointer != read_pointer);
  assign pop      = wt_valid && wt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  moire_bank_slots #(
    .ENTRIES (WT_DEPTH),
    .WIDTH   (ENTRY_W),
    .DATA_W  (SECTOR_BITS),
    .GROUPS  (8)
  ) u_entries (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (push),
    .write_index (write_pointer[INDEX_W-1:0]),
    .write_data  ({push_byte_mask, push_data}),
    .read_index  (read_pointer[INDEX_W-1:0]),
    .read_data   ({wt_byte_mask, wt_data})
  );

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The pointers start unknown and the core reset acts two edges after
  // rst_n falls, so the rule is checked only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && push && !pop) begin
      assert ((write_pointer - read_pointer) != (INDEX_W + 1)'(WT_DEPTH))
        else $error("moire_bank_wt_fifo: push into a full FIFO");
    end
  end
`endif

endmodule
