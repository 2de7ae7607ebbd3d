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
  input  logic [2:0]        egress_tile_count_next,
  input  logic [11:0]       egress_tile_tag,
  input  logic [31:0]       egress_tile_dest,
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
  localparam int QUEUE_DEPTH = 5;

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
  logic [1:0]            claimed_next;
  logic                  tag_ready_q;
  logic                  tag_ready;
  logic [11:0]           fifo_tag;
  logic [31:0]           fifo_dest;
  logic                  pop;
  logic                  closing;
  logic [5:0]            head_span;
  logic [SLOTS-1:0][15:0] placed;
  logic [SLOTS-1:0][15:0] merged;
  logic [6:0]            padded_fill;
  logic                  tail_merged;
  logic [1:0]            slots_merged;
  logic [6:0]            padded_by    [2];
  logic                  tail_merged_by [2];
  logic [1:0]            slots_merged_by [2];
  logic                  tail_beat_by [2];
  logic [1:0]            offered_by   [2];
  logic                  trailer_due;
  logic                  tail_beat;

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

  // Beat queue, whose oldest entry drives the stream. It holds up to five beats: the beat on the stream
  // and up to four behind it, as many as the packer may send ahead of the sink.
  beat_t                 queue_beat [QUEUE_DEPTH];
  logic [2:0]            queue_write;
  logic [2:0]            queue_write_second;
  logic [2:0]            queue_read;
  logic [2:0]            queue_level;
  logic [2:0]            level_next;
  logic                  queue_open;
  logic                  out_valid;
  logic                  taken;
  beat_t                 out_beat;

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

  // Pick the tile FIFO entry of a starting tile; older tiles stay in the FIFO until their trailers are taken.
  // tag_ready says that the entry is there: the first entry when none is claimed, the second when one is.
  // It is registered from the claims and the FIFO count after the edge, so the pop waits on no logic from
  // tile control.
  assign tag_ready = tag_ready_q;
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
  assign trailer_due = tail & (tail_slots == 2'd0);

  // The fill, the padding and the beats offered, worked out from registers for both outcomes of the pop
  // (p = 1 when the head record is popped), so that the pop only selects them. The end of a tile is padded
  // to a beat boundary. The closing tile's last beat leaves alone, so that its trailer comes next.
  for (genvar p = 0; p < 2; p++) begin : g_outcome
    logic [6:0] merged_fill;
    logic       closes;
    logic [1:0] beats_ready;

    assign merged_fill = fill + ((p != 0) ? 7'(head_span) : 7'd0);
    assign closes = (p != 0) & head_last;
    assign padded_by[p] = closes ? {merged_fill[6:5] + 2'(merged_fill[4:0] != 5'd0), 5'd0} : merged_fill;
    assign tail_merged_by[p] = tail | closes;
    assign slots_merged_by[p] = closes ? padded_by[p][6:5] : tail_slots;
    assign beats_ready = padded_by[p][6:5] - 2'(padded_by[p][6:5] == 2'd3);
    assign tail_beat_by[p] = tail_merged_by[p] & ~trailer_due;
    assign offered_by[p] = trailer_due ? {beats_ready != 2'd0, 1'b1} :
                           {(beats_ready == 2'd2) & ~(tail_beat_by[p] & (slots_merged_by[p] == 2'd1)),
                            beats_ready != 2'd0};
  end

  assign padded_fill = padded_by[pop];
  assign tail_merged = tail_merged_by[pop];
  assign slots_merged = slots_merged_by[pop];
  assign tail_beat = tail_beat_by[pop];
  assign offered = offered_by[pop];

  // Order the beats that can leave: the trailer when it is due, then the accumulator's first beat,
  // or its first two.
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
      sent_first = trailer_beat;
      sent_second = acc_first;
    end else begin
      sent_first = acc_first;
      sent_second = acc_second;
    end
  end

  // Send as many as the queue has room for at the start of the cycle, less the entry of the beat on the
  // stream. A beat that the stream takes in this cycle is not counted, so that m_axis_tready stays off the
  // accumulator. The beat on the stream takes an entry of its own once the queue holds one (a level of 1 to 5),
  // so up to four beats wait behind it.
  assign sent = {offered[1] & (queue_level <= 3'd3), offered[0] & (queue_level <= 3'd4)};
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

  // Beat queue. A sent beat is written at the write pointer, a second one behind it. The entries at the write
  // pointer and behind it are free while the level leaves room for them, so their gates open whenever the
  // packer holds a beat or more, and the write does not wait for the decision to send: an entry that is not
  // sent to keeps no beat, and the stream reads only the oldest entry, which holds a beat while the level is
  // not zero. The enables and the data select therefore come from registers only.
  assign queue_write_second = (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
  assign queue_open = head_valid | (fill != 7'd0) | tail;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic  write_first;
    logic  write_second;
    logic  entry_clk;
    beat_t beat;

    assign write_first = (queue_write == 3'(entry)) & (queue_level <= 3'd4);
    assign write_second = (queue_write_second == 3'(entry)) & (queue_level <= 3'd3);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((write_first | write_second) & queue_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= (queue_write == 3'(entry)) ? sent_first : sent_second;
    end

    assign queue_beat[entry] = beat;
  end

  // Pointers and level. The stream takes the oldest beat at a handshake, which m_axis_tready decides alone.
  // They are cleared one edge ahead of the reset. The valid bit also drops at the edge that samples
  // core_rst_n low, because the sink is reset by the port and must see no beat of a tile that the reset
  // drops; the level and pointers are cleared at the next edge.
  assign taken = out_valid & m_axis_tready;
  assign level_next = queue_level + 3'(sent[0]) + 3'(sent[1]) - 3'(taken);

  always_ff @(posedge clk) begin
    if (core_reset | core_reset_next) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_level <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      case (sent)
        2'b01: queue_write <= queue_write_second;
        2'b11: queue_write <= (queue_write_second == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_second + 3'd1;
        default: queue_write <= queue_write;
      endcase
      if (taken) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_level <= level_next;
      out_valid <= (level_next != 3'd0) & ~core_reset_early;
    end
  end

  // Tile FIFO pop after a trailer's handshake, and the count of beats taken; these registers are never
  // clock gated
  always_ff @(posedge clk) begin
    egress_tile_pop <= ~(core_reset | core_reset_next) & taken & out_beat.last;
    beat_sent <= taken;
  end

  assign out_beat = queue_beat[queue_read];
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_beat.data;
  assign m_axis_tlast = out_valid & out_beat.last;
  assign m_axis_tid = out_beat.tag;
  assign m_axis_tdest = out_beat.dest;

  // Track tile FIFO entries in use
  assign claimed_next = claimed + 2'(pop & head_first) - 2'(egress_tile_pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= 2'd0;
      tag_ready_q <= 1'b0;
      record_popped <= 1'b0;
    end else begin
      claimed <= claimed_next;
      tag_ready_q <= (claimed_next == 2'd0) ? (egress_tile_count_next != 3'd0) :
                     (claimed_next == 2'd1) & (egress_tile_count_next > 3'd1);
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
