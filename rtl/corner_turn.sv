// Corner turn

module corner_turn (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              read_valid,
  input  logic [1:0]        read_step,
  input  logic [2:0]        read_group,
  input  logic [7:0][63:0]  read_data,
  input  logic [7:0][3:0]   read_nonzero,
  output logic              column_valid,
  output logic [4:0]        column_index,
  output logic [31:0][15:0] column_data,
  output logic [31:0]       column_nonzero,
  output logic [31:0][4:0]  column_distance
);

  logic [3:0][7:0][15:0] arrive_value;
  logic [3:0][7:0]       arrive_nonzero;
  logic [3:0][3:0]       arrive_zeros;
  logic [3:0][4:0]       arrive_base;
  logic [3:0][4:0]       running_base;
  logic [3:0][3:0]       running_zeros;

  logic [127:0]          cell_value   [4][4];
  logic [7:0]            cell_nonzero [4][4];
  logic [4:0]            cell_base    [4][4];
  logic                  fill_turn;

  logic                  start;
  logic                  drain_active;
  logic                  drain_turn;
  logic [1:0]            drain_column;
  logic [2:0]            drain_group;
  logic                  out_active;
  logic [1:0]            out_column;
  logic [3:0][7:0][15:0] pick_value;
  logic [3:0][7:0]       pick_nonzero;
  logic [3:0][4:0]       pick_base;
  logic [31:0][4:0]      pick_distance;
  logic                  column_clk;

  // Count in a balanced tree rather than a chain
  function automatic logic [3:0] count_zeros(input logic [7:0] nonzero);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = (nonzero[2*i] ? 2'd0 : 2'd1) + (nonzero[2*i + 1] ? 2'd0 : 2'd1);
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i + 1]);
    end
    count_zeros = 4'(quad[0]) + 4'(quad[1]);
  endfunction

  // Split the read into columns and test for zero
  for (genvar column = 0; column < 4; column++) begin : g_arrive
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign arrive_value[column][lane] = read_data[lane][16*column +: 16];
      assign arrive_nonzero[column][lane] = read_nonzero[lane][column];
    end

    // Count zeros of the column above and inside the arriving block. The zeros of the blocks before
    // are kept as the base and the count of the last block, and added when the next block arrives,
    // so that the read data reach only the count.
    assign arrive_zeros[column] = count_zeros(arrive_nonzero[column]);
    assign arrive_base[column] = (read_step == 2'd0) ? 5'd0 : running_base[column] + 5'(running_zeros[column]);
  end

  // Keep zero counts of earlier blocks; the sum after block 3 is never used, so five bits suffice
  always_ff @(posedge clk) begin
    if (read_valid) begin
      running_base <= arrive_base;
      running_zeros <= arrive_zeros;
    end
  end

  // Store blocks in place, alternating the orientation every group.
  // Group g writes block k of column i to cell [k][i] and group g+1 to cell [i][k], so each read of
  // the next group lands in cells whose column has just been sent.
  for (genvar a = 0; a < 4; a++) begin : g_cell_row
    for (genvar b = 0; b < 4; b++) begin : g_cell_column
      logic         write;
      logic         cell_clk;
      logic [127:0] value;
      logic [7:0]   nonzero;
      logic [4:0]   base;

      assign write = read_valid & (fill_turn ? (read_step == 2'(b)) : (read_step == 2'(a)));

      clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (write | core_reset),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        if (fill_turn) begin
          value <= arrive_value[a];
          nonzero <= arrive_nonzero[a];
          base <= arrive_base[a];
        end else begin
          value <= arrive_value[b];
          nonzero <= arrive_nonzero[b];
          base <= arrive_base[b];
        end
      end

      assign cell_value[a][b] = value;
      assign cell_nonzero[a][b] = nonzero;
      assign cell_base[a][b] = base;
    end
  end

  // Send column 0 as block 3 arrives, then columns 1 to 3
  assign start = read_valid & (read_step == 2'd3);
  assign out_active = start | drain_active;
  assign out_column = start ? 2'd0 : drain_column;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_turn <= 1'b0;
      drain_active <= 1'b0;
      drain_turn <= 1'b0;
      drain_column <= 2'd0;
      drain_group <= 3'd0;
    end else if (start) begin
      fill_turn <= ~fill_turn;
      drain_active <= 1'b1;
      drain_turn <= fill_turn;
      drain_column <= 2'd1;
      drain_group <= read_group;
    end else if (drain_active) begin
      drain_column <= drain_column + 2'd1;
      if (drain_column == 2'd3) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Gather the four blocks of the column, bypassing block 3 at the start.
  // Both the start and the drain selections are formed ahead, so the late start only picks between them.
  for (genvar block = 0; block < 4; block++) begin : g_pick
    logic [127:0] start_value;
    logic [7:0]   start_nonzero;
    logic [4:0]   start_base;
    logic [127:0] drain_value;
    logic [7:0]   drain_nonzero;
    logic [4:0]   drain_base;

    if (block == 3) begin : g_bypass
      assign start_value = arrive_value[0];
      assign start_nonzero = arrive_nonzero[0];
      assign start_base = arrive_base[0];
    end else begin : g_stored
      assign start_value = fill_turn ? cell_value[0][block] : cell_value[block][0];
      assign start_nonzero = fill_turn ? cell_nonzero[0][block] : cell_nonzero[block][0];
      assign start_base = fill_turn ? cell_base[0][block] : cell_base[block][0];
    end

    assign drain_value = drain_turn ? cell_value[drain_column][block] : cell_value[block][drain_column];
    assign drain_nonzero = drain_turn ? cell_nonzero[drain_column][block] : cell_nonzero[block][drain_column];
    assign drain_base = drain_turn ? cell_base[drain_column][block] : cell_base[block][drain_column];

    assign pick_value[block] = start ? start_value : drain_value;
    assign pick_nonzero[block] = start ? start_nonzero : drain_nonzero;
    assign pick_base[block] = start ? start_base : drain_base;

    // Count zeros above each element inside its block, and add the zeros of the blocks above
    for (genvar lane = 0; lane < 8; lane++) begin : g_prefix
      logic [2:0] prefix;
      assign prefix = 3'(count_zeros(pick_nonzero[block] | (8'hff << lane)));
      if (block == 0) begin : g_first
        assign pick_distance[8*block + lane] = 5'(prefix);
      end else begin : g_later
        assign pick_distance[8*block + lane] = pick_base[block] + 5'(prefix);
      end
    end
  end

  // Register the transposed row
  always_ff @(posedge clk) begin
    if (core_reset) begin
      column_valid <= 1'b0;
      column_index <= 5'd0;
    end else begin
      column_valid <= out_active;
      column_index <= {(start ? read_group : drain_group), out_column};
    end
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (out_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= pick_value;
    column_nonzero <= pick_nonzero;
    column_distance <= pick_distance;
  end

endmodule
