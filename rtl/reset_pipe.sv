// Reset pipeline

module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_next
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

endmodule
