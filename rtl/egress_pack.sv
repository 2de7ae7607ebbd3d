// Egress packer

module egress_pack #(
  parameter int RECORD_DEPTH = 8
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              core_reset_next,
  input  logic              core_reset_early,
  input  logic              scan_en,
  input  logic              record_valid,
  input  logic [4:0]        record_index,
  input  logic [5:0]        record_length,
  input  logic [33:0][15:0] record_data,
  output logic              record_popped,
  input  logic              egress_tile_valid,
  input  logic [11:0]       egress_tile_tag,
  input  logic [31:0]       egress_tile_dest,
  input  logic              egress_tile_next_valid,
  input  logic [11:0]       egress_tile_next_tag,
  input  logic [31:0]       egress_tile_next_dest,
  output logic              egress_tile_pop,
  output logic              beat_sent,
  output logic [511:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  output logic [11:0]       m_axis_tid,
  output logic [31:0]       m_axis_tdest,
  input  logic              m_axis_tready
);

  localparam int SPARES = RECORD_DEPTH - 1;
  localparam int SPARE_BITS = (SPARES > 1) ? $clog2(SPARES) : 1;
  localparam int COUNT_BITS = $clog2(SPARES + 1);
  localparam int SLOTS = 96;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [31:0][15:0] data;
    logic              last;
    logic [11:0]       tag;
    logic [31:0]       dest;
  } beat_t;

  // Record buffer
  logic                  head_valid;
  logic [4:0]            head_index;
  logic [5:0]            head_length;
  logic [6:0]            head_room;
  logic [4:0]            load_index;
  logic [5:0]            load_length;
  logic [33:0][15:0]     head_data;
  logic                  head_clk;
  logic [33:0][15:0]     spare_data   [SPARES];
  logic [4:0]            spare_index  [SPARES];
  logic [5:0]            spare_length [SPARES];
  logic [SPARE_BITS-1:0] spare_write;
  logic [SPARE_BITS-1:0] spare_read;
  logic [COUNT_BITS-1:0] spare_count;
  logic                  spare_empty;
  logic                  head_free;
  logic                  head_load;
  logic                  to_spare;
  logic                  from_spare;

  // Placement
  logic                  head_first;
  logic                  head_last;
  logic [1:0]            claimed;
  logic                  tag_ready;
  logic [11:0]           fifo_tag;
  logic [31:0]           fifo_dest;
  logic                  pop;
  logic                  closing;
  logic [5:0]            head_span;
  logic [SLOTS-1:0][15:0] placed;
  logic [SLOTS-1:0][15:0] merged;
  logic [6:0]            merged_fill;
  logic [6:0]            padded_fill;
  logic                  tail_merged;
  logic [1:0]            slots_merged;
  logic                  trailer_due;
  logic                  tail_beat;
  logic [1:0]            beats_ready;

  // Accumulator and fill pointer
  logic [SLOTS-1:0][15:0] acc;
  logic                  acc_clk;
  logic [6:0]            fill;
  logic                  tail;
  logic [1:0]            tail_slots;

  // Tile bookkeeping
  logic [11:0]           cur_tag;
  logic [31:0]           cur_dest;
  logic [11:0]           old_tag;
  logic [31:0]           old_dest;
  logic                  cur_clk;
  logic                  old_clk;
  logic [10:0]           next_offset;
  logic [10:0]           this_offset;
  logic [30:0][10:0]     offsets;
  logic [31:0][10:0]     trailer;
  logic [31:0][15:0]     trailer_data;
  logic                  offsets_clk;
  logic                  trailer_clk;

  // Beats leaving the accumulator, at most two a cycle
  beat_t                 acc_first;
  beat_t                 acc_second;
  beat_t                 trailer_beat;
  beat_t                 sent_first;
  beat_t                 sent_second;
  logic [1:0]            offered;
  logic [1:0]            sent;
  logic [1:0]            acc_sent;
  logic                  trailer_sent;

  // Beat queue and output register
  beat_t                 queue_beat [QUEUE_DEPTH];
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic [2:0]            queue_level;
  logic [2:0]            queue_room;
  logic [2:0]            level_added;
  logic                  load_any;
  logic                  load_empty;
  beat_t                 load_beat;
  logic                  out_valid;
  beat_t                 out_beat;

  // Next states of the output side, selected by m_axis_tready
  logic                  go_out_valid;
  beat_t                 go_out_beat;
  logic [1:0]            go_read;
  logic [2:0]            go_level;
  logic                  go_tile_pop;
  logic                  stop_out_valid;
  beat_t                 stop_out_beat;
  logic [1:0]            stop_read;
  logic [2:0]            stop_level;

  // Keep arrivals in the head register when it frees up, else in the spare entries
  assign spare_empty = (spare_count == '0);
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (record_valid | ~spare_empty);
  assign to_spare = record_valid & ~(head_free & spare_empty);
  assign from_spare = head_free & ~spare_empty;

  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    logic              write;
    logic              entry_clk;
    logic [33:0][15:0] data;
    logic [4:0]        index;
    logic [5:0]        length;

    assign write = to_spare & (spare_write == SPARE_BITS'(entry));

    clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (write | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= record_data;
      index <= record_index;
      length <= record_length;
    end

    assign spare_data[entry] = data;
    assign spare_index[entry] = index;
    assign spare_length[entry] = length;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      spare_write <= '0;
      spare_read <= '0;
      spare_count <= '0;
    end else begin
      if (to_spare) begin
        spare_write <= (spare_write == SPARE_BITS'(SPARES - 1)) ? '0 : spare_write + 1'b1;
      end
      if (from_spare) begin
        spare_read <= (spare_read == SPARE_BITS'(SPARES - 1)) ? '0 : spare_read + 1'b1;
      end
      spare_count <= spare_count + COUNT_BITS'(to_spare) - COUNT_BITS'(from_spare);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign load_index = spare_empty ? record_index : spare_index[spare_read];
  assign load_length = spare_empty ? record_length : spare_length[spare_read];

  // Keep the room the head record needs in the accumulator, so the pop compares two registers
  always_ff @(posedge head_clk) begin
    head_data <= spare_empty ? record_data : spare_data[spare_read];
    head_index <= load_index;
    head_length <= load_length;
    head_room <= 7'(SLOTS) - ((load_index == 5'd0 && load_length < 6'd32) ? 7'd32 : 7'(load_length));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | head_load;
    end
  end

  // Pick the tile FIFO entry of a starting tile; older tiles stay in the FIFO until their trailers are taken
  assign tag_ready = (claimed == 2'd0) ? egress_tile_valid : (claimed == 2'd1) & egress_tile_next_valid;
  assign fifo_tag = (claimed == 2'd0) ? egress_tile_tag : egress_tile_next_tag;
  assign fifo_dest = (claimed == 2'd0) ? egress_tile_dest : egress_tile_next_dest;

  // Record 0 spans a whole beat, so record 1 starts at halfword 32 or right after a longer record 0
  assign head_first = (head_index == 5'd0);
  assign head_last = (head_index == 5'd31);
  assign head_span = (head_first && head_length < 6'd32) ? 6'd32 : head_length;

  // Decide the pop from registered state only
  assign pop = head_valid & (fill <= head_room) & ~(head_last & tail) & (~head_first | tag_ready);
  assign closing = pop & head_last;

  // Place the head record at the fill pointer
  assign placed = (SLOTS*16)'(head_data) << {fill, 4'd0};
  assign merged = pop ? (acc | placed) : acc;
  assign merged_fill = fill + (pop ? 7'(head_span) : 7'd0);

  // Pad the end of a tile to a beat boundary
  assign padded_fill = closing ? {merged_fill[6:5] + 2'(merged_fill[4:0] != 5'd0), 5'd0} : merged_fill;
  assign tail_merged = tail | closing;
  assign slots_merged = closing ? padded_fill[6:5] : tail_slots;
  assign beats_ready = padded_fill[6:5] - 2'(padded_fill[6:5] == 2'd3);
  assign trailer_due = tail & (tail_slots == 2'd0);
  assign tail_beat = tail_merged & ~trailer_due;

  // Order the beats that can leave: the trailer when it is due, then the accumulator's first beat,
  // or its first two. The closing tile's last beat leaves alone, so that its trailer comes next.
  for (genvar slot = 0; slot < 32; slot++) begin : g_trailer
    assign trailer_data[slot] = {5'd0, trailer[slot]};
  end

  always_comb begin
    acc_first.data = merged[31:0];
    acc_first.last = 1'b0;
    if (tail_beat) begin
      acc_first.tag = tail ? old_tag : cur_tag;
      acc_first.dest = tail ? old_dest : cur_dest;
    end else begin
      acc_first.tag = (pop & head_first) ? fifo_tag : cur_tag;
      acc_first.dest = (pop & head_first) ? fifo_dest : cur_dest;
    end
    acc_second = acc_first;
    acc_second.data = merged[63:32];
    trailer_beat.data = trailer_data;
    trailer_beat.last = 1'b1;
    trailer_beat.tag = old_tag;
    trailer_beat.dest = old_dest;
    if (trailer_due) begin
      offered = {beats_ready != 2'd0, 1'b1};
      sent_first = trailer_beat;
      sent_second = acc_first;
    end else begin
      offered = {(beats_ready == 2'd2) & ~(tail_beat & (slots_merged == 2'd1)), beats_ready != 2'd0};
      sent_first = acc_first;
      sent_second = acc_second;
    end
  end

  // Send as many as the queue has room for at the start of the cycle. A beat that the stream takes in
  // this cycle is not counted, so that m_axis_tready stays off the accumulator.
  assign queue_room = 3'(QUEUE_DEPTH) - queue_level;
  assign sent = {offered[1] & (queue_room >= 3'd2), offered[0] & (queue_room != 3'd0)};
  assign trailer_sent = trailer_due & sent[0];
  assign acc_sent = trailer_due ? {1'b0, sent[1]} : {sent[1], sent[0] & ~sent[1]};

  // Accumulator and fill pointer, gated while the packer holds nothing
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (head_valid | (fill != 7'd0) | tail | core_reset | core_reset_next),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (core_reset | core_reset_next) begin
      acc <= '0;
      fill <= 7'd0;
      tail <= 1'b0;
      tail_slots <= 2'd0;
    end else begin
      case (acc_sent)
        2'd2: acc <= {1024'd0, merged[SLOTS-1:64]};
        2'd1: acc <= {512'd0, merged[SLOTS-1:32]};
        default: acc <= merged;
      endcase
      fill <= padded_fill - {acc_sent, 5'd0};
      tail <= tail_merged & ~trailer_sent;
      tail_slots <= slots_merged - (tail_beat ? acc_sent : 2'd0);
    end
  end

  // Beat queue. Every beat sent is written here, also one that goes on to the output register in
  // the same cycle, which the read pointer then passes at once.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic  write_first;
    logic  write_second;
    logic  entry_clk;
    beat_t beat;

    assign write_first = sent[0] & (queue_write == 2'(entry));
    assign write_second = sent[1] & (queue_write + 2'd1 == 2'(entry));

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= write_first ? sent_first : sent_second;
    end

    assign queue_beat[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (core_reset | core_reset_next) begin
      queue_write <= 2'd0;
    end else begin
      queue_write <= queue_write + 2'(sent[0]) + 2'(sent[1]);
    end
  end

  // Load the output register from the queue, or with the first beat sent when the queue is empty
  assign load_any = (queue_level != 3'd0) | sent[0];
  assign load_beat = (queue_level != 3'd0) ? queue_beat[queue_read] : sent_first;
  assign load_empty = load_any & ~out_valid;
  assign level_added = queue_level + 3'(sent[0]) + 3'(sent[1]);

  // Next state when the output beat is taken or none is held, and when it is held. Both are cleared
  // one edge ahead of the reset. The valid bit also drops at the edge that samples core_rst_n low, because
  // the sink is reset by the port and must see no beat of a tile that the reset drops.
  always_comb begin
    go_out_valid = load_any;
    go_out_beat = load_any ? load_beat : out_beat;
    go_read = queue_read + 2'(load_any);
    go_level = level_added - 3'(load_any);
    go_tile_pop = out_valid & out_beat.last;
    stop_out_valid = out_valid | load_any;
    stop_out_beat = out_valid ? out_beat : load_beat;
    stop_read = queue_read + 2'(load_empty);
    stop_level = level_added - 3'(load_empty);
    if (core_reset | core_reset_next) begin
      go_out_valid = 1'b0;
      go_out_beat = '0;
      go_read = 2'd0;
      go_level = 3'd0;
      go_tile_pop = 1'b0;
      stop_out_valid = 1'b0;
      stop_out_beat = '0;
      stop_read = 2'd0;
      stop_level = 3'd0;
    end
    if (core_reset_early) begin
      go_out_valid = 1'b0;
      stop_out_valid = 1'b0;
    end
  end

  // Select with m_axis_tready and nothing else; these registers are never clock gated
  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      out_valid <= go_out_valid;
      out_beat <= go_out_beat;
      queue_read <= go_read;
      queue_level <= go_level;
      egress_tile_pop <= go_tile_pop;
      beat_sent <= out_valid;
    end else begin
      out_valid <= stop_out_valid;
      out_beat <= stop_out_beat;
      queue_read <= stop_read;
      queue_level <= stop_level;
      egress_tile_pop <= 1'b0;
      beat_sent <= 1'b0;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_beat.data;
  assign m_axis_tlast = out_beat.last;
  assign m_axis_tid = out_beat.tag;
  assign m_axis_tdest = out_beat.dest;

  // Track tile FIFO entries in use
  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= 2'd0;
      record_popped <= 1'b0;
    end else begin
      claimed <= claimed + 2'(pop & head_first) - 2'(egress_tile_pop);
      record_popped <= pop;
    end
  end

  // Hold tags of the newest tile and of the tile being closed
  clock_gate u_cur_gate (
    .clk         (clk),
    .enable      ((pop & head_first) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_tag <= fifo_tag;
    cur_dest <= fifo_dest;
  end

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (closing | core_reset),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_tag <= cur_tag;
    old_dest <= cur_dest;
  end

  // Collect record offsets; the trailer copy lets the next tile start before this trailer leaves
  assign this_offset = head_first ? 11'd0 : next_offset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_offset <= 11'd0;
    end else if (pop) begin
      next_offset <= this_offset + 11'(head_span);
    end
  end

  clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (pop | core_reset),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    offsets <= {this_offset, offsets[30:1]};
  end

  clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (closing | core_reset),
    .test_enable (scan_en),
    .gated_clk   (trailer_clk)
  );

  always_ff @(posedge trailer_clk) begin
    trailer <= {this_offset, offsets};
  end

endmodule
