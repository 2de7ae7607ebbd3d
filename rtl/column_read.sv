// Column read schedule

module column_read #(
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [1:0][3:0]  wr_gen,
  output logic [1:0][3:0]  rd_release,
  input  logic [1:0][31:0] row_valid,
  input  logic             wr_fwd_valid,
  input  logic             wr_fwd_half,
  input  logic [4:0]       wr_fwd_row,
  input  logic [511:0]     wr_fwd_row_data,
  output logic [7:0]       bank_ren,
  output logic [7:0][5:0]  bank_raddr,
  input  logic [7:0][63:0] bank_rdata,
  input  logic             record_popped,
  output logic             read_valid,
  output logic [1:0]       read_step,
  output logic [2:0]       read_group,
  output logic [7:0][63:0] read_data,
  output logic [7:0][3:0]  read_nonzero
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 2);

  logic                   half;
  logic [2:0]             group;
  logic [1:0]             step;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_sum;
  logic [3:0]             written;
  logic                   forward_ready;
  logic                   forward_use;
  logic                   rows_ready;
  logic                   credit_ready;
  logic                   issue;
  logic [31:0]            half_valid;
  logic [7:0]             rows_live;
  logic [1:0][3:0]        rd_gen;

  logic                   issued;
  logic [1:0]             issued_step;
  logic [2:0]             issued_group;
  logic                   issued_forward;
  logic [7:0]             issued_rows;
  logic                   forward_clk;
  logic [63:0]            forward_chunk;
  logic [7:0][63:0]       rotated;
  logic [7:0][63:0]       masked;
  logic                   read_clk;

  // Find written row groups of the half being read
  assign written = half ? (wr_gen[1] ^ rd_gen[1]) : (wr_gen[0] ^ rd_gen[0]);

  // Row 31 on the forwarding port replaces its bank word, so group 0 can finish at the edge that writes it.
  // The writer must not show row 31 before rows 24 to 30 have been written at earlier edges.
  assign forward_ready = wr_fwd_valid & (wr_fwd_half == half) & (wr_fwd_row == 5'd31) & (group == 3'd0);
  assign forward_use = (step == 2'd3) & forward_ready & ~written[3];

  // Reserve room for four records with the read that completes a group
  assign rows_ready = written[step] | forward_use;
  assign credit_sum = credit + CREDIT_BITS'(record_popped);
  assign credit_ready = (step != 2'd3) | (credit_sum >= CREDIT_BITS'(4));
  assign issue = rows_ready & credit_ready;

  // Address banks along the diagonal
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_ren[bank] = issue;
      bank_raddr[bank] = {half, step, 3'(bank - int'(group))};
    end
  end

  // Step through groups and halves
  always_ff @(posedge clk) begin
    if (core_reset) begin
      half <= 1'b0;
      group <= 3'd0;
      step <= 2'd0;
    end else if (issue) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        group <= group + 3'd1;
      end
      if (step == 2'd3 && group == 3'd7) begin
        half <= ~half;
      end
    end
  end

  // Release row groups after group 7. rd_release shows the release in the cycle of the read, for
  // the unpacker's own copy of the comparison of its issues with these releases.
  assign rd_release = (issue && group == 3'd7) ? (8'd1 << {half, step}) : 8'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rd_gen <= '0;
    end else begin
      rd_gen <= rd_gen ^ rd_release;
    end
  end

  // Count record credit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else if (issue && step == 2'd3) begin
      credit <= credit_sum - CREDIT_BITS'(4);
    end else begin
      credit <= credit_sum;
    end
  end

  // Capture row valid bits at issue
  assign half_valid = half ? row_valid[1] : row_valid[0];
  assign rows_live = half_valid[8*step +: 8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued <= 1'b0;
      issued_step <= 2'd0;
      issued_group <= 3'd0;
      issued_forward <= 1'b0;
      issued_rows <= 8'd0;
    end else begin
      issued <= issue;
      issued_step <= step;
      issued_group <= group;
      issued_forward <= forward_use;
      issued_rows <= rows_live | {forward_use, 7'd0};
    end
  end

  // Hold forwarded chunk of row 31
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_use | core_reset),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_chunk <= wr_fwd_row_data[63:0];
  end

  // Undo bank skew and mask empty rows
  assign rotated = 512'({bank_rdata, bank_rdata} >> {issued_group, 6'd0});

  for (genvar lane = 0; lane < 8; lane++) begin : g_mask
    if (lane == 7) begin : g_forward
      assign masked[lane] = issued_rows[lane] ? (issued_forward ? forward_chunk : rotated[lane]) : 64'd0;
    end else begin : g_bank
      assign masked[lane] = issued_rows[lane] ? rotated[lane] : 64'd0;
    end
  end

  // Register read data
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issued | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Test every element of the read for nonzero (bits 14 to 0) at its bank, where the 15 bits lie
  // together, and rotate and mask the tests with the data, so that the corner turn need not gather
  // them from across the data
  logic [7:0][3:0] bank_nonzero;
  logic [7:0][3:0] rotated_nonzero;
  logic [7:0][3:0] masked_nonzero;
  logic [3:0]      forward_nonzero;

  for (genvar column = 0; column < 4; column++) begin : g_nonzero
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign bank_nonzero[bank][column] = |bank_rdata[bank][16*column +: 15];
    end
    assign forward_nonzero[column] = |forward_chunk[16*column +: 15];
  end

  assign rotated_nonzero = 32'({bank_nonzero, bank_nonzero} >> {issued_group, 2'd0});

  for (genvar lane = 0; lane < 8; lane++) begin : g_mask_nonzero
    if (lane == 7) begin : g_forward
      assign masked_nonzero[lane] = issued_rows[lane] ? (issued_forward ? forward_nonzero : rotated_nonzero[lane]) : 4'd0;
    end else begin : g_bank
      assign masked_nonzero[lane] = issued_rows[lane] ? rotated_nonzero[lane] : 4'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= masked;
    read_nonzero <= masked_nonzero;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_step <= 2'd0;
      read_group <= 3'd0;
    end else begin
      read_valid <= issued;
      read_step <= issued_step;
      read_group <= issued_group;
    end
  end

endmodule
