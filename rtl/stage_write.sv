// Staging write port

module stage_write (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              row_step,
  input  logic              row_half,
  input  logic [4:0]        row_index,
  input  logic              row_present,
  input  logic [31:0]       row_empty,
  input  logic [511:0]      row_data,

  output logic [7:0]        bank_wen,
  output logic [7:0][5:0]   bank_waddr,
  output logic [7:0][63:0]  bank_wdata,

  output logic [1:0][31:0]  row_valid,
  output logic [1:0][3:0]   wr_gen,

  output logic              wr_fwd_valid,
  output logic              wr_fwd_half,
  output logic [4:0]        wr_fwd_row,
  output logic [511:0]      wr_fwd_row_data
);

  localparam logic [31:0] GROUP_LAST_ROWS = 32'h8080_8080;

  // Rotate row r by r chunks so that its chunk c lands in bank (c + r) mod 8
  logic [2:0] skew;

  assign skew = row_index[2:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] chunk;
      chunk = 3'(b) - skew;
      bank_wen[b] = row_step & row_present;
      bank_waddr[b] = {row_half, row_index};
      bank_wdata[b] = row_data[64*chunk +: 64];
    end
  end

  // Rows completed by this step
  logic [31:0] rows_done;
  logic [3:0]  groups_done;
  logic [31:0] row_bit;

  assign row_bit = 32'd1 << row_index;
  assign rows_done = row_bit | row_empty;
  assign groups_done = {rows_done[31], rows_done[23], rows_done[15], rows_done[7]};

  // Row valid bits, one gated group per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;
    logic half_step;

    assign half_step = row_step & (row_half == 1'(h));

    clock_gate u_half_gate (
      .clk         (core_clk),
      .enable      (half_step | core_reset),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    logic [31:0] valid;

    always_ff @(posedge half_clk) begin
      if (core_reset) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~rows_done) | (row_present ? row_bit : 32'd0);
      end
    end

    assign row_valid[h] = valid;
  end

  // Hand a row group to the reader when its last row is done
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wr_gen <= '0;
    end else if (row_step) begin
      wr_gen[row_half] <= wr_gen[row_half] ^ groups_done;
    end
  end

  // Forward the row written now, or the last row of a group completed now
  logic [31:0] last_rows_done;

  assign last_rows_done = rows_done & GROUP_LAST_ROWS;

  always_comb begin
    wr_fwd_valid = row_step;
    wr_fwd_half = row_half;
    if (last_rows_done[31]) begin
      wr_fwd_row = 5'd31;
    end else if (last_rows_done[23]) begin
      wr_fwd_row = 5'd23;
    end else if (last_rows_done[15]) begin
      wr_fwd_row = 5'd15;
    end else if (last_rows_done[7]) begin
      wr_fwd_row = 5'd7;
    end else begin
      wr_fwd_row = row_index;
    end
    wr_fwd_row_data = (row_present && wr_fwd_row == row_index) ? row_data : 512'd0;
  end

endmodule
