// =============================================================================
// moire_lookup_generation.sv : generation bit and outstanding response counts
// =============================================================================

module moire_lookup_generation (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,

  input  logic               read_sent,
  input  logic               read_generation,
  input  logic [2:0]         read_beats,
  input  logic               beat_taken,
  input  logic               beat_generation,
  input  logic               xlat_sent,
  input  logic               xlat_taken,
  input  logic               xlat_generation,

  output logic               generation,
  output logic               drained
);

  // These registers survive a core reset, because responses to requests sent
  // before it keep arriving. Only a power-on reset clears them.
  localparam int POWER_ON_CYCLES = 64;

  logic                       ring_running;
  logic                       in_reset;
  logic                       released;
  logic                       both_in_reset;
  logic [POWER_ON_CYCLES-1:0] both_held;
  logic                       power_on_reset;
  logic                       power_on;
  logic [6:0]                 beats_out [2];
  logic [2:0]                 xlats_out [2];

  moire_sync #(.WIDTH(1)) u_sync_ring_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  assign released = in_reset & rst_n;

  // power-on reset detect
  //
  // Both resets may overlap briefly in traffic, so only a long overlap counts
  // as a power-on reset. A shift chain rather than a counter measures it,
  // because it needs no reset of its own and fills with known values. The
  // detect ends with the overlap, so that a release of rst_n at the same edge
  // still reaches the generation bit.
  assign both_in_reset = !rst_n & !ring_running;

  always_ff @(posedge clk) begin
    both_held <= {both_held[POWER_ON_CYCLES-2:0], 1'b1} & {POWER_ON_CYCLES{both_in_reset}};
  end

  assign power_on_reset = both_held[POWER_ON_CYCLES-1] & both_in_reset;

  // generation bit
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      power_on   <= 1'b1;
      generation <= 1'b0;
    end else if (released) begin
      power_on <= 1'b0;
      if (!power_on) begin
        generation <= !generation;
      end
    end
  end

  // Counts move in reset too. The port registers reset at the same edge as
  // the rest of the core domain, so a transfer made at that edge is counted
  // here from the same registers that the NoC and the L2 TLB saw.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (power_on_reset) begin
        beats_out[g] <= '0;
        xlats_out[g] <= '0;
      end else begin
        beats_out[g] <= beats_out[g]
                      + ((read_sent  && (read_generation == 1'(g))) ? 7'(read_beats) : 7'd0)
                      - ((beat_taken && (beat_generation == 1'(g))) ? 7'd1 : 7'd0);
        xlats_out[g] <= xlats_out[g]
                      + ((xlat_sent  && (generation == 1'(g))) ? 3'd1 : 3'd0)
                      - ((xlat_taken && (xlat_generation == 1'(g))) ? 3'd1 : 3'd0);
      end
    end
  end

  assign drained = (beats_out[generation] == '0) & (xlats_out[generation] == '0);

endmodule
