// Behavioral model of fakeregfile_32x46

module fakeregfile_32x46 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input          rclk;
  input          wclk;
  input          ren_in;
  input          wen_in;
  input  [4:0]   raddr_in;
  input  [4:0]   waddr_in;
  input  [45:0]  wdata_in;
  input  [45:0]  wmask_in;
  output [45:0]  rdata_out;

  reg    [45:0]  rdata_out;
  reg    [45:0]  mem [0:31];

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word on a same-edge write, hold otherwise
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
