// Tile control

module tile_ctrl #(
  parameter int OWED_WIDTH = 8,
  parameter logic [OWED_WIDTH-1:0] PACE_LIMIT = '1
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  cfg_reset_at_core,
  input  logic                  scan_en,

  input  logic                  ctrl_enable,
  input  logic                  head_valid,
  input  logic [45:0]           head_desc,
  output logic                  head_pop,

  input  logic                  beat_taken,
  input  logic                  beat_last,
  output logic                  beat_format,
  output logic                  beat_permit,

  input  logic [OWED_WIDTH-1:0] egress_owed,
  output logic                  egress_tile_valid,
  output logic [11:0]           egress_tile_tag,
  output logic [31:0]           egress_tile_dest,
  output logic                  egress_tile_next_valid,
  output logic [11:0]           egress_tile_next_tag,
  output logic [31:0]           egress_tile_next_dest,
  input  logic                  egress_tile_pop,

  input  logic                  err_tlast_early,
  input  logic                  err_tlast_late,
  input  logic                  err_pair_order,
  input  logic [2:0]            err_clear,
  output logic [2:0]            err,

  output logic [31:0]           tiles_in,
  output logic [31:0]           tiles_out,
  output logic                  busy
);

  logic       in_tile;
  logic       tile_format;
  logic       tile_start;
  logic       in_tile_next;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;

  // Tile boundaries seen at the ingress handshake
  assign tile_start = beat_taken & ~in_tile;
  assign head_pop = tile_start;
  assign in_tile_next = beat_taken ? ~beat_last : in_tile;
  assign beat_format = in_tile ? tile_format : head_desc[44];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_tile <= 1'b0;
      tile_format <= 1'b0;
    end else begin
      in_tile <= in_tile_next;
      if (tile_start) begin
        tile_format <= head_desc[44];
      end
    end
  end

  // Permit the beat of the next cycle
  logic pace_ok;
  logic start_ok;

  assign fifo_count_next = fifo_count + 3'(tile_start) - 3'(egress_tile_pop);
  assign pace_ok = egress_owed <= PACE_LIMIT;
  assign start_ok = head_valid & ~tile_start & ctrl_enable & ~cfg_reset_at_core & (fifo_count_next < 3'd4);
  assign beat_permit = pace_ok & (in_tile_next | start_ok);

  // Tile FIFO toward the packer
  logic [43:0] fifo_entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((tile_start & (fifo_write == 2'(i))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [43:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= head_desc[43:0];
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      busy <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (tile_start) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (egress_tile_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      busy <= fifo_count_next != 3'd0;
    end
  end

  assign egress_tile_valid = fifo_count != 3'd0;
  assign egress_tile_tag = fifo_entry[fifo_read][43:32];
  assign egress_tile_dest = fifo_entry[fifo_read][31:0];

  // Second entry, so the packer can start the next tile's first beat without a bubble
  logic [1:0] fifo_read_next;

  assign fifo_read_next = fifo_read + 2'd1;
  assign egress_tile_next_valid = fifo_count > 3'd1;
  assign egress_tile_next_tag = fifo_entry[fifo_read_next][43:32];
  assign egress_tile_next_dest = fifo_entry[fifo_read_next][31:0];

  // Tile counters
  logic in_clk;
  logic out_clk;

  clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (beat_last | core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (egress_tile_pop | core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge in_clk) begin
    if (core_reset) begin
      tiles_in <= '0;
    end else begin
      tiles_in <= tiles_in + 32'd1;
    end
  end

  always_ff @(posedge out_clk) begin
    if (core_reset) begin
      tiles_out <= '0;
    end else begin
      tiles_out <= tiles_out + 32'd1;
    end
  end

  // Sticky errors, a set wins over a clear.
  // The clear mask comes from a cfg flop and lasts two core cycles, so only its first cycle clears:
  // an error set in the second cycle must survive.
  logic [2:0] err_clear_seen;
  logic [2:0] err_clear_first;

  assign err_clear_first = err_clear & ~err_clear_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      err <= '0;
      err_clear_seen <= '0;
    end else begin
      err <= (err & ~err_clear_first) | {err_pair_order, err_tlast_late, err_tlast_early};
      err_clear_seen <= err_clear;
    end
  end

endmodule
