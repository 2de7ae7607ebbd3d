// Tile control

module tile_ctrl #(
  parameter int READ_LIMIT = 11,
  parameter int EGRESS_LIMIT = 19,
  parameter int RECORD_LIMIT = 18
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
  input  logic                  beat_entered,
  input  logic                  bound_trim,
  output logic                  beat_format,
  output logic                  beat_permit_idle,
  output logic                  beat_permit_next,
  output logic                  beat_closes_idle,
  output logic                  beat_closes_body,
  output logic                  beat_second_idle,
  output logic                  beat_second_body,
  output logic                  pace_ok,

  input  logic                  read_issue,
  input  logic                  record_popped,
  input  logic                  egress_beat_sent,
  output logic [2:0]            egress_tile_count_next,
  output logic [11:0]           egress_tile_tag,
  output logic [31:0]           egress_tile_dest,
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

  // A tile starts when its first beat enters the ring and ends with the handshake of its tlast beat.
  // Only a tlast beat enters ahead of its handshake, so a tile of one beat starts before the beat is taken.
  assign tile_start = beat_entered & ~in_tile;
  assign head_pop = tile_start;
  assign in_tile_next = beat_last ? 1'b0 : (beat_entered | in_tile);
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

  // Permit the beat of the next cycle, once for no beat taken in this cycle
  // and once for a tlast beat taken in an open tile. After any other beat the
  // tile is open and the next beat needs no descriptor.
  logic [2:0] fifo_count_kept;
  logic       start_ready;

  assign fifo_count_kept = fifo_count - 3'(egress_tile_pop);
  assign fifo_count_next = tile_start ? fifo_count_kept + 3'd1 : fifo_count_kept;
  assign start_ready = head_valid & ctrl_enable & ~cfg_reset_at_core & (fifo_count_kept < 3'd4);
  assign beat_permit_idle = in_tile | start_ready;
  assign beat_permit_next = in_tile & start_ready;

  // Tile FIFO toward the packer
  logic [43:0] fifo_entry [4];

  // The entry at the write pointer follows the head descriptor while no tile is open and the FIFO
  // has room, so a starting tile finds its descriptor there and the enable comes from registers
  // only, not from tile_start and the stream ports. A start needs that room (start_ready in the
  // cycle before), and no entry but a free one is ever loaded. The entries are not gated, since a
  // clock gate is clocked ahead of its registers.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_load;
    logic [43:0] entry;

    assign entry_load = (~in_tile & (fifo_count != 3'd4) & (fifo_write == 2'(i))) | core_reset;

    always_ff @(posedge core_clk) begin
      if (entry_load) begin
        entry <= head_desc[43:0];
      end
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
      busy <= tile_start | (fifo_count_kept != 3'd0);
    end
  end

  // The packer registers whether the entries that it needs are there after the edge
  assign egress_tile_count_next = fifo_count_next;
  assign egress_tile_tag = fifo_entry[fifo_read][43:32];
  assign egress_tile_dest = fifo_entry[fifo_read][31:0];

  // Second entry, so the packer can start the next tile's first beat without a bubble
  logic [1:0] fifo_read_next;

  assign fifo_read_next = fifo_read + 2'd1;
  assign egress_tile_next_tag = fifo_entry[fifo_read_next][43:32];
  assign egress_tile_next_dest = fifo_entry[fifo_read_next][31:0];

  // Pacing of tlast beats. A tile's first egress beat waits for the column
  // reads, the records and the egress beats of every tile before it. Reads are
  // owed 32 for every tile whose tlast beat was taken, less the reads issued,
  // and may go below zero while the open tile's first column group is read.
  // Records are owed the same 32, less the records that the packer takes, one
  // a cycle at most. After a stall of the sink the packer's buffer is full and
  // the reads wait for its room, so only the records owed show how late the
  // tile's first beat can come. Egress beats
  // are bounded by the tile's ingress beats plus two (record 0 alone in the
  // first payload beat, and the trailer), one less when the unpacker finds
  // that a bitmap tile's record 0 padding fits in its tlast beat (bound_trim),
  // kept with the tile's FIFO entry and dropped when its trailer is taken.
  // The sums are one cycle late, which only makes them larger.
  logic [1:0]      open_entry;
  logic [1:0]      close_entry;
  logic [1:0]      last_entry;
  logic [5:0]      open_beats;
  logic [5:0]      beats_after;
  logic [6:0]      tile_bound;
  logic [6:0]      bound [4];
  logic [3:0]      closed;
  logic [3:0]      out;
  logic [1:0]      pace_read;
  logic [6:0]      head_sent;
  logic            issue_seen;
  logic            pop_seen;
  logic signed [8:0] reads_owed;
  logic signed [8:0] reads_left;
  logic signed [8:0] records_owed;
  logic signed [8:0] records_left;
  logic            records_ok;
  logic [8:0]      bound_sum;
  logic [8:0]      egress_due;

  assign close_entry = in_tile ? open_entry : fifo_write;
  assign beats_after = ~in_tile ? 6'd1 : (open_beats == 6'h3f) ? open_beats : open_beats + 6'd1;
  assign reads_left = reads_owed - (issue_seen ? 9'sd1 : 9'sd0);
  assign records_left = records_owed - (record_popped ? 9'sd1 : 9'sd0);
  assign tile_bound = in_tile ? 7'(open_beats) + 7'd3 : 7'd3;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      open_entry <= '0;
      last_entry <= '0;
      open_beats <= '0;
      closed <= '0;
      out <= '0;
      pace_read <= '0;
      head_sent <= '0;
      issue_seen <= 1'b0;
      pop_seen <= 1'b0;
      reads_owed <= '0;
      records_owed <= '0;
      records_ok <= 1'b1;
    end else begin
      issue_seen <= read_issue;
      pop_seen <= egress_tile_pop;

      // Count the beats of the open tile
      if (tile_start) begin
        open_entry <= fifo_write;
      end
      if (beat_last) begin
        open_beats <= '0;
      end else if (beat_taken) begin
        open_beats <= beats_after;
      end

      // Retire the head tile's bound once its trailer is taken. A beat sent in that cycle follows the
      // trailer, so it is the next tile's first and starts the new count.
      if (pop_seen) begin
        out[pace_read] <= 1'b1;
        pace_read <= pace_read + 2'd1;
        head_sent <= 7'(egress_beat_sent);
      end else if (egress_beat_sent & (head_sent != 7'h7f)) begin
        head_sent <= head_sent + 7'd1;
      end

      // Open an entry at the first beat, close it at the tlast beat. A late tile can leave
      // before its tlast beat, so its entry is marked out and never counted.
      if (tile_start) begin
        closed[fifo_write] <= 1'b0;
        out[fifo_write] <= 1'b0;
      end
      if (bound_trim) begin
        bound[last_entry] <= bound[last_entry] - 7'd1;
      end
      if (beat_last) begin
        closed[close_entry] <= 1'b1;
        bound[close_entry] <= tile_bound;
        last_entry <= close_entry;
      end

      reads_owed <= beat_last ? reads_left + 9'sd32 : reads_left;
      records_owed <= beat_last ? records_left + 9'sd32 : records_left;
      records_ok <= beat_last ? (records_left + 9'sd32 <= $signed(9'(RECORD_LIMIT))) :
                                (records_left <= $signed(9'(RECORD_LIMIT)));
    end
  end

  // Sum the bounds that count after the edge for each outcome of tile_start and beat_last. Both come
  // from the ports and only select the registered sum, which keeps the four-entry sum off the path
  // into the ingress permits.
  logic [3:0][8:0] sum_by;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] closed_next;
      logic [3:0] out_next;
      logic [6:0] bound_next [4];
      closed_next = closed;
      out_next = out;
      for (int i = 0; i < 4; i++) begin
        bound_next[i] = bound[i];
      end
      if (pop_seen) begin
        out_next[pace_read] = 1'b1;
      end
      if (c[0]) begin
        closed_next[fifo_write] = 1'b0;
        out_next[fifo_write] = 1'b0;
      end
      if (c[1]) begin
        closed_next[close_entry] = 1'b1;
        bound_next[close_entry] = tile_bound;
      end
      sum_by[c] = '0;
      for (int i = 0; i < 4; i++) begin
        if (closed_next[i] & ~out_next[i]) begin
          sum_by[c] = sum_by[c] + 9'(bound_next[i]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bound_sum <= '0;
    end else begin
      bound_sum <= sum_by[{beat_last, tile_start}];
    end
  end

  // Every 2:4 record is 18 halfwords, so record 31 of a 2:4 tile ends exactly
  // with its 18th beat (index 17). That beat is paced like a tlast beat, which
  // also covers a 2:4 tile whose tlast comes late.
  localparam logic [5:0] PAIRS_LAST_BEAT = 6'd17;

  assign beat_closes_idle = in_tile & tile_format & (open_beats == PAIRS_LAST_BEAT);
  assign beat_closes_body = in_tile ? tile_format & (open_beats + 6'd1 == PAIRS_LAST_BEAT) : 1'b0;

  // A bitmap tile can end in its second beat only when every record is empty,
  // so the first beat is all zero. The unpacker tests the first beat once it
  // has landed, and a second beat right behind it waits only if it was zero.
  assign beat_second_idle = in_tile & ~tile_format & (open_beats == 6'd1);
  assign beat_second_body = ~in_tile & ~head_desc[44];

  assign egress_due = (closed[pace_read] & ~out[pace_read]) ? bound_sum - 9'(head_sent) : bound_sum;
  assign pace_ok = records_ok & (reads_owed <= $signed(9'(READ_LIMIT))) & (egress_due <= 9'(EGRESS_LIMIT));

  // Tile counters
  // The input count is not gated: its enable, beat_last, comes from s_axis_tvalid and s_axis_tlast in
  // the same cycle, and a clock gate is clocked ahead of its registers.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (egress_tile_pop | core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The increment is written as gates, each bit toggling when every bit below it is set,
  // and is kept as a net of its own: synthesis turns "load ? count + 1 : count" into
  // "count + load", which puts beat_last at the head of the 32-bit carry chain (-305 ps on
  // the placement of run r26, and the same with the load written as AND-OR gates or the
  // increment as gates alone).
  (* keep *) logic [31:0] tiles_in_inc;
  logic [31:0] tiles_in_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tiles_in_inc[i] = tiles_in[i] ^ (&(tiles_in | ~((32'd1 << i) - 32'd1)));
    end
  end

  assign tiles_in_next = beat_last ? tiles_in_inc : tiles_in;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tiles_in <= '0;
    end else begin
      tiles_in <= tiles_in_next;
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
