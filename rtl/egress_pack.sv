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
  logic [SLOTS-1:0][15:0] merged_shifted;
  logic [6:0]            merged_fill;
  logic [6:0]            padded_fill;
  logic                  tail_merged;
  logic [1:0]            slots_merged;
  logic                  beat_ready;
  logic                  trailer_due;
  logic                  tail_beat;

  // Accumulator, fill pointer and output registers, selected by m_axis_tready
  logic [SLOTS-1:0][15:0] acc;
  logic [6:0]            fill;
  logic                  tail;
  logic [1:0]            tail_slots;
  logic                  out_valid;
  beat_t                 out_beat;
  logic                  queue_valid;
  beat_t                 queue_beat;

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

  // Offered beats
  beat_t                 acc_offer;
  beat_t                 trailer_offer;
  logic                  offer_first_valid;
  beat_t                 offer_first;
  logic                  offer_second_valid;
  beat_t                 offer_second;

  // Precomputed next states
  logic                  go_shift;
  logic                  go_trailer_sent;
  logic                  go_out_valid;
  beat_t                 go_out_beat;
  logic                  go_queue_valid;
  beat_t                 go_queue_beat;
  logic                  stop_shift;
  logic                  stop_trailer_sent;
  logic                  stop_out_valid;
  beat_t                 stop_out_beat;
  logic                  stop_queue_valid;
  beat_t                 stop_queue_beat;
  logic [SLOTS-1:0][15:0] go_acc;
  logic [SLOTS-1:0][15:0] stop_acc;
  logic [6:0]            go_fill;
  logic [6:0]            stop_fill;
  logic                  go_tail;
  logic                  stop_tail;
  logic [1:0]            go_slots;
  logic [1:0]            stop_slots;
  logic                  go_tile_pop;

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

  // Decide the pop from registered state only.
  // The accumulator holds three beats, so that the long records of a tile can build a backlog that
  // covers the short records at the start of the next one.
  assign pop = head_valid & (fill <= head_room) & ~(head_last & tail) & (~head_first | tag_ready);
  assign closing = pop & head_last;

  // Place the head record at the fill pointer
  assign placed = (SLOTS*16)'(head_data) << {fill, 4'd0};
  assign merged = pop ? (acc | placed) : acc;
  assign merged_shifted = {512'd0, merged[SLOTS-1:32]};
  assign merged_fill = fill + (pop ? 7'(head_span) : 7'd0);

  // Pad the end of a tile to a beat boundary
  assign padded_fill = closing ? {merged_fill[6:5] + 2'(merged_fill[4:0] != 5'd0), 5'd0} : merged_fill;
  assign tail_merged = tail | closing;
  assign slots_merged = closing ? padded_fill[6:5] : tail_slots;
  assign beat_ready = (merged_fill >= 7'd32) | closing;
  assign trailer_due = tail & (tail_slots == 2'd0);
  assign tail_beat = tail_merged & ~trailer_due;

  // Build the offered beats in stream order
  for (genvar slot = 0; slot < 32; slot++) begin : g_trailer
    assign trailer_data[slot] = {5'd0, trailer[slot]};
  end

  always_comb begin
    acc_offer.data = merged[31:0];
    acc_offer.last = 1'b0;
    if (tail_beat) begin
      acc_offer.tag = tail ? old_tag : cur_tag;
      acc_offer.dest = tail ? old_dest : cur_dest;
    end else begin
      acc_offer.tag = (pop & head_first) ? fifo_tag : cur_tag;
      acc_offer.dest = (pop & head_first) ? fifo_dest : cur_dest;
    end
    trailer_offer.data = trailer_data;
    trailer_offer.last = 1'b1;
    trailer_offer.tag = old_tag;
    trailer_offer.dest = old_dest;
    offer_first_valid = trailer_due | beat_ready;
    offer_first = trailer_due ? trailer_offer : acc_offer;
    offer_second_valid = trailer_due & beat_ready;
    offer_second = acc_offer;
  end

  // Next state when the output beat is taken or none is held
  always_comb begin
    go_out_valid = queue_valid | offer_first_valid;
    go_out_beat = queue_valid ? queue_beat : offer_first;
    go_queue_valid = queue_valid ? offer_first_valid : offer_second_valid;
    go_queue_beat = queue_valid ? offer_first : offer_second;
    go_shift = beat_ready & ~(trailer_due & queue_valid);
    go_trailer_sent = trailer_due;
    go_tile_pop = out_valid & out_beat.last;
    go_acc = go_shift ? merged_shifted : merged;
    go_fill = go_shift ? padded_fill - 7'd32 : padded_fill;
    go_tail = tail_merged & ~go_trailer_sent;
    go_slots = slots_merged - 2'(go_shift & tail_beat);
    if (core_reset | core_reset_next) begin
      go_out_valid = 1'b0;
      go_out_beat = '0;
      go_queue_valid = 1'b0;
      go_queue_beat = '0;
      go_tile_pop = 1'b0;
      go_acc = '0;
      go_fill = 7'd0;
      go_tail = 1'b0;
      go_slots = 2'd0;
    end
    if (core_reset_early) begin
      go_out_valid = 1'b0;
    end
  end

  // Next state when the output beat is held
  always_comb begin
    if (!out_valid) begin
      stop_out_valid = offer_first_valid;
      stop_out_beat = offer_first;
      stop_queue_valid = offer_second_valid;
      stop_queue_beat = offer_second;
      stop_shift = beat_ready;
      stop_trailer_sent = trailer_due;
    end else if (!queue_valid) begin
      stop_out_valid = 1'b1;
      stop_out_beat = out_beat;
      stop_queue_valid = offer_first_valid;
      stop_queue_beat = offer_first;
      stop_shift = beat_ready & ~trailer_due;
      stop_trailer_sent = trailer_due;
    end else begin
      stop_out_valid = 1'b1;
      stop_out_beat = out_beat;
      stop_queue_valid = 1'b1;
      stop_queue_beat = queue_beat;
      stop_shift = 1'b0;
      stop_trailer_sent = 1'b0;
    end
    stop_acc = stop_shift ? merged_shifted : merged;
    stop_fill = stop_shift ? padded_fill - 7'd32 : padded_fill;
    stop_tail = tail_merged & ~stop_trailer_sent;
    stop_slots = slots_merged - 2'(stop_shift & tail_beat);
    if (core_reset | core_reset_next) begin
      stop_out_valid = 1'b0;
      stop_out_beat = '0;
      stop_queue_valid = 1'b0;
      stop_queue_beat = '0;
      stop_acc = '0;
      stop_fill = 7'd0;
      stop_tail = 1'b0;
      stop_slots = 2'd0;
    end
    if (core_reset_early) begin
      stop_out_valid = 1'b0;
    end
  end

  // Select with m_axis_tready and nothing else; these registers are never clock gated.
  // Both next states are cleared one edge ahead of the reset. The valid bit also drops at the edge that samples
  // core_rst_n low, because the sink is reset by the port and must see no beat of a tile that the reset drops.
  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      acc <= go_acc;
      fill <= go_fill;
      tail <= go_tail;
      tail_slots <= go_slots;
      out_valid <= go_out_valid;
      out_beat <= go_out_beat;
      queue_valid <= go_queue_valid;
      queue_beat <= go_queue_beat;
      egress_tile_pop <= go_tile_pop;
      beat_sent <= out_valid;
    end else begin
      acc <= stop_acc;
      fill <= stop_fill;
      tail <= stop_tail;
      tail_slots <= stop_slots;
      out_valid <= stop_out_valid;
      out_beat <= stop_out_beat;
      queue_valid <= stop_queue_valid;
      queue_beat <= stop_queue_beat;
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
