// Reset pipeline

module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_next,
  output logic reset_early
);

  logic [STAGES-1:0] stage;

  // Register the port and shift toward the fanout tree
  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset = stage[STAGES-1];

  // Value of reset after the next edge, for outputs that must drop with it
  assign reset_next = stage[STAGES-2];

  // High from the edge that samples the port low until reset falls, for the port handshakes.
  // The peers are reset by the port itself, so a handshake must stop at the sampling edge.
  assign reset_early = ~rst_n | (|stage);

endmodule
