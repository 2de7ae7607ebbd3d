// Ingress unpacker

module ingress_unpack #(
  parameter int ALIGN_BEATS = 2,
  parameter int SPARE_BEATS = 6 - ALIGN_BEATS,
  parameter int LAST_RECORDS = 12
) (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                core_reset_early,
  input  logic                scan_en,

  input  logic [511:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  input  logic                beat_format,
  input  logic                beat_permit_idle,
  input  logic                beat_permit_next,
  input  logic                beat_closes_idle,
  input  logic                beat_closes_body,
  input  logic                beat_second_idle,
  input  logic                beat_second_body,
  input  logic                pace_ok,
  output logic                beat_taken,
  output logic                beat_last,
  output logic                beat_entered,

  input  logic [1:0][3:0]     rd_release,

  output logic                rec_valid,
  output logic                rec_half,
  output logic [4:0]          rec_row,
  output logic                rec_keep,
  output logic                rec_format,
  output logic [31:0]         rec_empty,
  output logic                rec_zero,
  output logic [1:0][31:0]    rec_mask,
  output logic [1:0][12:0]    rec_counts,
  output logic [639:0]        rec_data,
  output logic [1:0]          rec_offset,

  output logic                err_tlast_early,
  output logic                err_tlast_late,
  output logic                bound_trim
);

  // The beat registers form a ring, each written straight from the port. From
  // the read slot on, ALIGN_BEATS slots are the window, the next one is the
  // slice whose first halfwords the funnel reads, and one more slot lets a beat
  // land while the lengths of the older beats are still being precomputed.
  // SPARE_BEATS more slots let the ring run ahead of a slow stretch of short
  // records, so that long records behind them find their beats in place.
  // The ring holds eight slots whatever the window, one more than the longest
  // stretch of dense records up to 85% density needs. With nine, a bitmap tile
  // with a late tlast can take the beat that ends its record 31 too early for
  // the latency bound.
  localparam int SLOTS = ALIGN_BEATS + 2 + SPARE_BEATS;
  localparam logic [31:0] GROUP_LAST_ROWS = 32'h8080_8080;

  function automatic logic [SLOTS-1:0] rotate_up(input logic [SLOTS-1:0] value, input int amount);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[(s + amount) % SLOTS] = value[s];
    end
    return result;
  endfunction

  // Beat ring
  logic [511:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_freed;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_format;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [3:0]       step_hot;
  logic [3:0]       step_hot_high_n;
  logic [3:0]       beat_count;
  logic             permit_body_q;
  logic             permit_last_q;
  logic             enter_last_q;
  logic             pending_q;
  logic             second_q;
  logic             permit_body;
  logic [15:0]      landed_zero;

  // Beat 1 of a bitmap tile can end the tile only behind an all-zero beat 0. It is permitted right after
  // beat 0, and its handshake is withdrawn when the landed beat 0 is zero, which only registers decide.
  assign permit_body = permit_body_q & ~(second_q & (&landed_zero));

  // A tlast beat can enter the ring before its handshake, which the guard then paces. The beat is held
  // on the port meanwhile, so the unpacker aligns its records while the tile's end waits.
  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign beat_last = beat_taken & s_axis_tlast;
  assign beat_entered = s_axis_tvalid & (s_axis_tlast ? enter_last_q : permit_body);

  // Halfword and low byte counts of every landed beat
  logic [31:0][4:0] word_count [SLOTS];
  logic [31:0][3:0] byte_count [SLOTS];
  logic [SLOTS-1:0] count_valid;

  // Count the ones of every halfword and of its low byte once, for the beat that landed last. The
  // slots share one counter because a halfword's bits lie in all 16 bit slices, so a counter for
  // every slot would cross the whole block once for each slot. The counter reads a register of its
  // own, loaded from the port whenever a beat may arrive, as the write slot is. In the cycle after a
  // handshake it holds the beat that landed, and only then are the counts and the zero test used.
  logic             landed_clk;
  logic [511:0]     landed;
  logic [31:0][4:0] landed_words;
  logic [31:0][3:0] landed_bytes;

  clock_gate u_landed_gate (
    .clk         (core_clk),
    .enable      (permit_body_q | enter_last_q | beat_second_idle | core_reset),
    .test_enable (scan_en),
    .gated_clk   (landed_clk)
  );

  // The beat's zero test is split at the port into one flag for each bit slice, loaded with the beat: slice s
  // holds bit s of every halfword, so a flag reads the 32 pins of its slice, and the alignment loop reads only
  // the 16 flags. Tested whole after the register, the 512 bits were the loop's longest path.
  always_ff @(posedge landed_clk) begin
    landed <= s_axis_tdata;
    for (int s = 0; s < 16; s++) begin
      logic any;
      any = 1'b0;
      for (int h = 0; h < 32; h++) begin
        any = any | s_axis_tdata[16*h + s];
      end
      landed_zero[s] <= ~any;
    end
  end

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      logic [3:0] low;
      logic [3:0] high;
      low = 4'($countones(landed[16*h +: 8]));
      high = 4'($countones(landed[16*h + 8 +: 8]));
      landed_bytes[h] = low;
      landed_words[h] = 5'(low) + 5'(high);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic             count_clk;
    logic [511:0]     data;
    logic             last;
    logic             format;
    logic [31:0][4:0] words;
    logic [31:0][3:0] bytes;

    // Load the write slot whenever a beat may arrive, so that the port reaches
    // only the data pins. A beat that is not taken leaves the slot invalid.
    clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (((permit_body_q | enter_last_q) & write_slot[s]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= s_axis_tdata;
      last <= s_axis_tlast;
      format <= beat_format;
    end

    assign slot_data[s] = data;
    assign slot_last[s] = last;
    assign slot_format[s] = format;

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (slot_written[s] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      words <= landed_words;
      bytes <= landed_bytes;
    end

    assign word_count[s] = words;
    assign byte_count[s] = bytes;
  end

  // Length table. For a record at every offset of each slot that the read
  // slot can move to in one step (0 to 3 slots on): where the next record
  // starts, whether the record can be taken with the beats held, whether it
  // runs past a tlast beat or ends exactly with it, and whether its last beat
  // carries tlast. The flags see the ring as it was one cycle before they are
  // used, and the loop picks the candidate by its own last step.
  localparam int CANDIDATES = 4;

  function automatic logic [SLOTS-1:0] from_read(input logic [SLOTS-1:0] value, input logic [SLOTS-1:0] read);
    logic [SLOTS-1:0] result;
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        result[j] = result[j] | (read[s] & value[(s + j) % SLOTS]);
      end
    end
    return result;
  endfunction

  logic [SLOTS-1:0] ahead_valid;
  logic [SLOTS-1:0] newest_slot;

  // A tlast beat that waits for its handshake is the newest in the ring, and it is the open tile's
  // own when the ring holds no other tlast beat
  assign newest_slot = rotate_up(write_slot, SLOTS - 1);

  logic tail_held;
  logic other_tail;
  logic hold_final;

  assign tail_held = |(slot_valid & slot_last);
  assign other_tail = |(slot_valid & slot_last & ~({SLOTS{pending_q}} & newest_slot));
  assign hold_final = pending_q & ~other_tail;
  logic [SLOTS-1:0] ahead_counted;
  logic [SLOTS-1:0] ahead_last;
  logic [SLOTS-1:0] ahead_format;
  logic [31:0][4:0] ahead_words [CANDIDATES + 1];

  // Rotate the slot flags and counts so that index 0 is the read slot
  always_comb begin
    ahead_valid = from_read(slot_valid, read_slot);
    ahead_counted = from_read(count_valid, read_slot);
    ahead_last = from_read(slot_last, read_slot);
    ahead_format = from_read(slot_format, read_slot);
    for (int k = 0; k <= CANDIDATES; k++) begin
      ahead_words[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        ahead_words[k] = ahead_words[k] | ({160{read_slot[s]}} & word_count[(s + k) % SLOTS]);
      end
    end
  end

  logic [31:0] table_known [CANDIDATES];
  logic [31:0] table_go [CANDIDATES];
  logic [31:0] table_over [CANDIDATES];
  logic [31:0] table_exact [CANDIDATES];
  logic [31:0] table_zero [CANDIDATES];
  logic [31:0] table_end_last [CANDIDATES];
  logic [31:0] table_round [CANDIDATES];
  logic [1:0]  table_beat [CANDIDATES][32];
  logic [4:0]  table_offset [CANDIDATES][32];

  // A step of two or three slots ends at halfword 0 or 1 (a record ends at
  // halfword 65 at the latest), so those candidates need only the entries
  // that a record and a zero pair starting there read
  function automatic int reach(input int k);
    return (k < 2) ? 32 : 4;
  endfunction

  // Clear the flags in reset, so that no stale entry steps the loop after it
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic counted_1;
      logic held_1;
      logic held_2;
      logic last_here;
      logic last_1;
      logic last_2;
      // A slot that wraps round to the read slot is behind it, not ahead
      counted_1 = ahead_counted[(k + 1) % SLOTS] & ((k + 1) % SLOTS != 0);
      held_1 = ahead_valid[(k + 1) % SLOTS] & ((k + 1) % SLOTS != 0);
      held_2 = held_1 & ahead_valid[(k + 2) % SLOTS] & ((k + 2) % SLOTS != 0);
      last_here = ahead_last[k];
      last_1 = held_1 & ahead_last[(k + 1) % SLOTS];
      last_2 = held_2 & ahead_last[(k + 2) % SLOTS];
      for (int o = 0; o < reach(k); o++) begin
        logic [4:0] lower;
        logic [4:0] upper;
        logic       upper_known;
        logic       known;
        logic [6:0] next;
        logic       end_0;
        logic       end_1;
        logic       end_2;
        logic       over;
        logic       exact;
        logic       fits;
        lower = ahead_words[k][o];
        if (o < 31) begin
          upper = ahead_words[k][o + 1];
          upper_known = 1'b1;
        end else begin
          upper = ahead_words[k + 1][0];
          upper_known = last_here | ahead_format[k] | counted_1;
        end
        known = ahead_counted[k] & upper_known;
        next = ahead_format[k] ? 7'(o + 18) : 7'(o + 2) + 7'(lower) + 7'(upper);
        end_0 = next <= 7'd32;
        end_1 = (next > 7'd32) & (next <= 7'd64);
        end_2 = next > 7'd64;
        over = last_here ? ~end_0 : (last_1 & end_2);
        exact = (next[4:0] == 5'd0) & (last_here ? end_0 : (last_1 & end_1));
        fits = end_0 | (held_1 & end_1) | (held_2 & end_2);
        table_known[k][o] <= known & ~core_reset;
        table_go[k][o] <= known & ~over & fits & ~core_reset;
        table_over[k][o] <= known & over & ~core_reset;
        table_exact[k][o] <= exact;
        table_zero[k][o] <= known & ~ahead_format[k] & (lower == 5'd0) & (upper == 5'd0) & ~core_reset;
        table_end_last[k][o] <= end_0 ? last_here : end_1 ? last_1 : last_2;
        table_round[k][o] <= next[4:0] == 5'd0;
        table_beat[k][o] <= next[6:5];
        table_offset[k][o] <= next[4:0];
      end
    end
  end

  // Alignment loop state
  logic [4:0]       offset;
  logic [31:0]      offset_hot;
  logic [4:0]       record_index;
  logic             tile_half;
  // A row group is the loop's to write once the column reader has released it as often as the loop
  // has issued it. The loop keeps that comparison itself, one bit a group and half, toggled by its
  // own issues and by the reader's releases (rd_release), so that no counter of the reader is on
  // the loop.
  logic [1:0][3:0]  own_groups;
  logic             discard;
  logic             defer_valid;
  logic             defer_half;
  logic [31:0]      defer_rows;

  // Slots relative to the read slot
  logic [SLOTS-1:0] read_slot_1;
  logic [SLOTS-1:0] read_slot_2;
  logic             valid_0;
  logic             last_0;
  logic             tile_format;

  assign read_slot_1 = rotate_up(read_slot, 1);
  assign read_slot_2 = rotate_up(read_slot, 2);
  assign valid_0 = beat_count != 4'd0;
  assign last_0 = |(read_slot & slot_last & slot_valid);
  assign tile_format = |(read_slot & slot_format);

  // Look up the current record and, two halfwords on, the record after a zero
  // record. The read slot's row is selected first, by the last step, and
  // shared by both.
  logic [31:0] row_known;
  logic [31:0] row_go;
  logic [31:0] row_go_end;
  logic [31:0] row_over;
  logic [31:0] row_exact;
  logic [31:0] row_zero;
  logic [31:0] row_end_last;
  logic [31:0] row_round;
  logic [1:0]  row_beat [32];
  logic [4:0]  row_offset [32];

  // The last step selects a row of every table entry. The entries of offsets 16 to 31 read a copy
  // of it, kept inverted so that synthesis does not merge the two registers, which halves the load
  // and the span of each.
  logic [3:0] step_low;
  logic [3:0] step_high;

  assign step_low = step_hot;
  assign step_high = ~step_hot_high_n;

  always_comb begin
    row_known = '0;
    row_go = '0;
    row_go_end = '0;
    row_over = '0;
    row_exact = '0;
    row_zero = '0;
    row_end_last = '0;
    row_round = '0;
    for (int o = 0; o < 32; o++) begin
      row_beat[o] = '0;
      row_offset[o] = '0;
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int o = 0; o < reach(k); o++) begin
        logic step;
        step = (o < 16) ? step_low[k] : step_high[k];
        row_known[o] = row_known[o] | (step & table_known[k][o]);
        row_go[o] = row_go[o] | (step & table_go[k][o]);
        // The end step's go takes the tlast hold before the step selects, not after the lookup
        row_go_end[o] = row_go_end[o] | (step & table_go[k][o] & ~(hold_final & table_end_last[k][o]));
        row_over[o] = row_over[o] | (step & table_over[k][o]);
        row_exact[o] = row_exact[o] | (step & table_exact[k][o]);
        row_zero[o] = row_zero[o] | (step & table_zero[k][o]);
        row_end_last[o] = row_end_last[o] | (step & table_end_last[k][o]);
        row_round[o] = row_round[o] | (step & table_round[k][o]);
        row_beat[o] = row_beat[o] | ({2{step}} & table_beat[k][o]);
        row_offset[o] = row_offset[o] | ({5{step}} & table_offset[k][o]);
      end
    end
  end

  logic       entry_known;
  logic       entry_go;
  logic       entry_go_end;
  logic       entry_over;
  logic       entry_exact;
  logic       entry_zero;
  logic       entry_end_last;
  logic       entry_round;
  logic [1:0] entry_beat;
  logic [4:0] entry_offset;
  logic       pair_go;
  logic       pair_exact;
  logic [1:0] pair_beat;
  logic [4:0] pair_offset;

  always_comb begin
    entry_known = |(offset_hot & row_known);
    entry_go = |(offset_hot & row_go);
    entry_go_end = |(offset_hot & row_go_end);
    entry_over = |(offset_hot & row_over);
    entry_exact = |(offset_hot & row_exact);
    entry_zero = |(offset_hot & row_zero);
    entry_end_last = |(offset_hot & row_end_last);
    entry_round = |(offset_hot & row_round);
    entry_beat = '0;
    entry_offset = '0;
    for (int o = 0; o < 32; o++) begin
      entry_beat = entry_beat | ({2{offset_hot[o]}} & row_beat[o]);
      entry_offset = entry_offset | ({5{offset_hot[o]}} & row_offset[o]);
    end
    pair_go = |(offset_hot[29:0] & row_go[31:2]);
    pair_exact = |(offset_hot[29:0] & row_exact[31:2]);
    pair_beat = '0;
    pair_offset = '0;
    for (int o = 0; o < 30; o++) begin
      pair_beat = pair_beat | ({2{offset_hot[o]}} & row_beat[o + 2]);
      pair_offset = pair_offset | ({5{offset_hot[o]}} & row_offset[o + 2]);
    end
  end

  // Conditions known at the start of the cycle. The record index is also
  // kept one-hot, with the rows after it, to keep it off the loop.
  logic [31:0] record_hot;
  logic [31:0] rows_after;
  logic [3:0]  record_group_hot;
  logic [3:0]  after_group_hot;
  logic [3:0]  own;
  logic [3:0]  own_from;
  logic [4:0]  record_after;
  logic        own_row;
  logic        own_pair;
  logic        own_rest;
  logic        last_record;
  logic        loop_free;
  logic        single_free;
  logic        pair_free;
  logic        close_free;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      record_group_hot[g] = |record_hot[8*g +: 8];
      after_group_hot[g] = (g == 0) ? |record_hot[6:0] : |record_hot[8*g - 1 +: 8];
    end
  end

  assign own = own_groups[tile_half];
  assign own_from[3] = own[3];
  assign own_from[2] = own[2] & own[3];
  assign own_from[1] = own[1] & own[2] & own[3];
  assign own_from[0] = &own;
  assign record_after = record_index + 5'd1;
  assign own_row = |(own & record_group_hot);
  assign own_pair = own_row & |(own & after_group_hot);
  assign own_rest = |(own_from & record_group_hot);
  assign last_record = record_hot[31];
  assign loop_free = ~defer_valid & ~discard;
  assign single_free = loop_free & own_row;
  assign close_free = loop_free & own_rest;
  assign pair_free = loop_free & own_pair & ~(|(record_hot & 32'hc040_4040)) & ~offset_hot[30] & ~offset_hot[31];

  // A tlast beat that waits for its handshake holds the tile's end, close and the drop of that beat
  logic end_free;
  logic close_open;

  assign end_free = single_free & last_record;
  assign close_open = close_free & ~hold_final;

  // Step decision
  logic take_pair;
  logic take_next;
  logic take_end;
  logic close_keep;
  logic take_close;
  logic take_drop;
  logic take_other;
  logic step_valid;

  assign take_pair = pair_free & entry_zero & pair_go & ~pair_exact;
  assign take_next = single_free & entry_go & ~last_record & ~entry_exact;
  assign take_end = end_free & entry_go_end;
  assign close_keep = close_open & entry_go & ~last_record & entry_exact;
  assign take_close = close_keep | (close_open & entry_over);
  assign take_drop = discard & valid_0 & ~(hold_final & last_0);
  assign take_other = take_next | take_end | take_close | take_drop;
  assign step_valid = take_pair | take_next | take_end | take_close | defer_valid;

  // Next loop position; a pair wins over the single record it starts with
  logic [31:0]      entry_hot;
  logic [31:0]      pair_hot;
  logic [1:0]       entry_ceil;
  logic [1:0]       other_advance;
  logic [1:0]       advance;
  logic [31:0]      other_hot;
  logic [4:0]       other_offset;
  logic [31:0]      offset_hot_next;
  logic [4:0]       offset_next;
  logic [SLOTS-1:0] read_slot_next;
  logic [SLOTS-1:0] freed;

  assign entry_hot = 32'd1 << entry_offset;
  assign pair_hot = 32'd1 << pair_offset;
  assign entry_ceil = entry_beat + {1'b0, ~entry_round};

  always_comb begin
    other_advance = ({2{take_next}} & entry_beat) | ({2{take_end}} & entry_ceil) |
                    ({2{take_close}} & (last_0 ? 2'd1 : 2'd2)) | ({2{take_drop}} & 2'd1);
    other_hot = ({32{take_next}} & entry_hot) | ({32{take_end | take_close | take_drop}} & 32'd1) | ({32{~take_other}} & offset_hot);
    other_offset = ({5{take_next}} & entry_offset) | ({5{~take_other}} & offset);
    advance = take_pair ? pair_beat : other_advance;
    offset_hot_next = take_pair ? pair_hot : other_hot;
    offset_next = take_pair ? pair_offset : other_offset;
    read_slot_next = '0;
    freed = '0;
    for (int k = 0; k < 4; k++) begin
      if (advance == 2'(k)) begin
        read_slot_next = rotate_up(read_slot, k);
      end
      if (advance > 2'(k)) begin
        freed = freed | rotate_up(read_slot, k);
      end
    end
  end

  // Rows completed by the step
  logic        step_half;
  logic [4:0]  step_row;
  logic        step_keep;
  logic [31:0] step_empty;
  logic [3:0]  step_groups;

  always_comb begin
    step_half = tile_half;
    step_row = record_index;
    step_keep = ~entry_zero;
    step_empty = '0;
    if (defer_valid) begin
      // Complete the last rows of the groups closed by an early tlast
      step_half = defer_half;
      step_row = 5'd31;
      step_keep = 1'b0;
      step_empty = defer_rows & ~(32'd1 << 31);
    end else if (take_pair) begin
      step_row = record_after;
      step_keep = 1'b1;
      step_empty = record_hot;
    end else if (take_close) begin
      // Defer the last row of every group with other rows closed now
      step_keep = close_keep & ~entry_zero;
      step_empty = rows_after & ~GROUP_LAST_ROWS;
    end
  end

  // A record step completes a group only with row 8g+7 as its first row, the
  // later rows of a group closed by an early tlast being deferred
  logic [3:0] record_group;

  assign record_group = {record_hot[31], record_hot[23], record_hot[15], record_hot[7]};
  assign step_groups = defer_valid ? {defer_rows[31], defer_rows[23], defer_rows[15], defer_rows[7]} :
                       ({4{take_pair | take_next | take_end | take_close}} & record_group);

  logic tile_end;

  assign tile_end = take_end | take_close;

  // Admission. Beats that do not carry tlast are taken whenever the ring has room, apart from the
  // bitmap holds below. A tlast beat enters the ring on the same terms, and its handshake, which ends
  // the tile at the port, waits until the tile can make its first egress beat in time: tile_ctrl must
  // see the back end close enough to done (pace_ok), and the loop must be in that tile with at most
  // LAST_RECORDS records left once it has seen the beat, or hold the tile's last step. A tlast beat
  // that has not entered yet can enter and be taken at once when at most FIRST_RECORDS records are
  // left, as its records are aligned from three cycles on. Every permit is registered, and
  // s_axis_tlast selects between them at the port.
  localparam int LAST_INDEX = 32 - LAST_RECORDS;
  localparam int FIRST_RECORDS = LAST_RECORDS - 3;
  localparam int FIRST_INDEX = 32 - FIRST_RECORDS;
  localparam int HOLD_BEATS = 6;

  logic       entered_1;
  logic       entered_2;
  logic [2:0] near_by;
  logic       first_now;
  logic       data_wait;
  logic       settled;
  logic       seen;
  logic       final_held;
  logic       final_held_q;

  assign s_axis_tready = s_axis_tlast ? permit_last_q : permit_body;

  // The record index after the step is compared for each step in advance, and the step selects
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      near_by[n] = 6'(record_index) + 6'(n) >= 6'(LAST_INDEX);
    end
  end

  // A tlast beat taken at once compares the index before the step, which is off the loop. A tile
  // that ends in this step still holds its own tlast beat, or is late and discards the next one.
  assign first_now = |record_hot[31:FIRST_INDEX];

  // The loop waits for data, and the table has seen every beat held
  assign data_wait = ~defer_valid & ~discard & ~(entry_known & (entry_go | entry_over));
  assign settled = ~entered_1 & ~entered_2;

  // The waiting tlast beat entered at least two cycles ago, so the table has its records by the handshake
  assign seen = ~entered_1;

  // The loop holds the tile's end or close for the handshake
  assign final_held = hold_final & ((close_free & (entry_over | (entry_go & ~last_record & entry_exact))) |
                                    (end_free & entry_go & entry_end_last));

  // Check the beat that entered last for all zeros once it has landed, and keep the
  // result, because the loop can use the beat up before the next one comes
  logic newest_zero;
  logic newest_zero_q;

  assign newest_zero = entered_1 ? (&landed_zero) : newest_zero_q;

  // Bitmap beat 1 behind a zero beat 0 closes the tile only if it is zero as well. While beat 1 can
  // be held for that, the landed register loads it from the port too, and a beat found not zero is
  // let in without the guard.
  logic offered_q;
  logic offered_nonzero;

  assign offered_nonzero = offered_q & ~(&landed_zero);

  // Room for the beat of the next cycle, for both outcomes of this cycle's entry
  logic [3:0] count_idle;
  logic [3:0] count_taken;
  logic [3:0] count_after;
  logic       permit_body_next;
  logic       permit_last_next;
  logic       enter_last_next;
  logic       pending_next;

  // The candidates are kept as nets so that synthesis leaves the handshake
  // and s_axis_tlast at the last multiplexer before the registers, and the
  // loop's step just before it
  (* keep *) logic [3:0] count_idle_kept;
  (* keep *) logic [3:0] count_taken_kept;
  (* keep *) logic [7:0] body_idle_by;
  (* keep *) logic [7:0] body_after_body_by;
  (* keep *) logic [3:0] after_last_by;
  (* keep *) logic [3:0] enter_idle_by;
  (* keep *) logic [3:0] enter_after_body_by;
  (* keep *) logic [7:0] last_idle_by;
  (* keep *) logic [7:0] last_after_body_by;
  (* keep *) logic       body_idle;
  (* keep *) logic       body_after_body;
  (* keep *) logic       after_last;
  (* keep *) logic       enter_idle;
  (* keep *) logic       enter_after_body;
  (* keep *) logic       last_idle;
  (* keep *) logic       last_after_body;

  assign count_idle = beat_count - 4'(advance);
  assign count_taken = count_idle + 4'd1;
  assign count_idle_kept = count_idle;
  assign count_taken_kept = count_taken;
  assign count_after = beat_entered ? count_taken_kept : count_idle_kept;

  // Form the permits for every outcome of the loop's step (its advance a, and n when it leaves the
  // tile near its end) from the state at the start of the cycle, so that the step only selects among them
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic room_idle;
      logic room_taken;
      logic few_held;
      room_idle = beat_count - 4'(a) < 4'(SLOTS);
      room_taken = beat_count - 4'(a) + 4'd1 < 4'(SLOTS);
      few_held = beat_count - 4'(a) < 4'(HOLD_BEATS);

      // After a tlast handshake the next beat starts a tile. A waiting beat is in the ring already.
      after_last_by[a] = (pending_q ? room_idle : room_taken) & beat_permit_next;
      enter_idle_by[a] = room_idle & beat_permit_idle & ~pending_q;
      enter_after_body_by[a] = room_taken;
      for (int n = 0; n < 2; n++) begin
        logic near;
        logic last_ok_idle;
        logic last_ok_body;
        logic last_now;
        logic last_waiting;
        logic bitmap_ok;
        near = n[0];

        // Let in a discarded tail's own tlast beat. A body beat that can close the tile is also
        // taken while the loop waits for data with nothing else to align.
        last_ok_idle = ~tail_held & (discard | (pace_ok & (near | (data_wait & settled))));
        last_ok_body = ~tail_held & (discard | (pace_ok & near));
        last_now = ~tail_held & (discard | (pace_ok & first_now));
        last_waiting = ~other_tail & (discard | (pace_ok & ((near & seen) | final_held_q)));

        // Hold a bitmap beat near the end of the tile while pace_ok is low and the ring holds HOLD_BEATS
        // beats. Any such beat can end record 31 ahead of a late tlast. With that many beats held the
        // unpacker has work for several cycles, so the hold does not slow tiles with a correct tlast.
        bitmap_ok = beat_format | tail_held | ~near | pace_ok | few_held;

        body_idle_by[2*a + n] = room_idle & beat_permit_idle & bitmap_ok &
                                (~(beat_closes_idle | (beat_second_idle & newest_zero & ~offered_nonzero)) |
                                 last_ok_idle);
        body_after_body_by[2*a + n] = room_taken & bitmap_ok &
                                      (~beat_closes_body | last_ok_body);
        last_idle_by[2*a + n] = pending_q ? last_waiting : room_idle & beat_permit_idle & last_now;
        last_after_body_by[2*a + n] = room_taken & last_now;
      end
    end
  end

  // Pick each permit by the step's outcome. Every outcome reads its candidate at its own advance, and
  // near the end by its own record count, so the take decisions select last and the advance and the
  // record index after the step stay off the permits. Apart from a pair, which wins over the record
  // it starts with, the outcomes exclude one another, and a step that ends the tile is never near.
  function automatic logic [4:0] by_outcome(input logic [7:0] permit, input logic [1:0] next_advance,
                                            input logic [1:0] end_advance, input logic [1:0] close_advance,
                                            input logic [1:0] near);
    return {permit[{2'd0, near[0]}], permit[{2'd1, near[0]}], permit[{close_advance, 1'b0}],
            permit[{end_advance, 1'b0}], permit[{next_advance, near[1]}]};
  endfunction

  function automatic logic [4:0] by_advance(input logic [3:0] permit, input logic [1:0] next_advance,
                                            input logic [1:0] end_advance, input logic [1:0] close_advance);
    return {permit[0], permit[1], permit[close_advance], permit[end_advance], permit[next_advance]};
  endfunction

  logic [1:0] close_advance;
  logic [4:0] outcome;

  assign close_advance = last_0 ? 2'd1 : 2'd2;
  assign outcome = {~take_other, take_drop, take_close, take_end, take_next};

  (* keep *) logic [4:0] body_idle_at;
  (* keep *) logic [4:0] body_after_body_at;
  (* keep *) logic [4:0] after_last_at;
  (* keep *) logic [4:0] enter_idle_at;
  (* keep *) logic [4:0] enter_after_body_at;
  (* keep *) logic [4:0] last_idle_at;
  (* keep *) logic [4:0] last_after_body_at;
  (* keep *) logic [6:0] pair_at;

  always_comb begin
    body_idle_at = by_outcome(body_idle_by, entry_beat, entry_ceil, close_advance, near_by[1:0]);
    body_after_body_at = by_outcome(body_after_body_by, entry_beat, entry_ceil, close_advance, near_by[1:0]);
    last_idle_at = by_outcome(last_idle_by, entry_beat, entry_ceil, close_advance, near_by[1:0]);
    last_after_body_at = by_outcome(last_after_body_by, entry_beat, entry_ceil, close_advance, near_by[1:0]);
    after_last_at = by_advance(after_last_by, entry_beat, entry_ceil, close_advance);
    enter_idle_at = by_advance(enter_idle_by, entry_beat, entry_ceil, close_advance);
    enter_after_body_at = by_advance(enter_after_body_by, entry_beat, entry_ceil, close_advance);
    pair_at = {body_idle_by[{pair_beat, near_by[2]}], body_after_body_by[{pair_beat, near_by[2]}],
               last_idle_by[{pair_beat, near_by[2]}], last_after_body_by[{pair_beat, near_by[2]}],
               after_last_by[pair_beat], enter_idle_by[pair_beat], enter_after_body_by[pair_beat]};
  end

  assign body_idle = take_pair ? pair_at[6] : |(outcome & body_idle_at);
  assign body_after_body = take_pair ? pair_at[5] : |(outcome & body_after_body_at);
  assign last_idle = take_pair ? pair_at[4] : |(outcome & last_idle_at);
  assign last_after_body = take_pair ? pair_at[3] : |(outcome & last_after_body_at);
  assign after_last = take_pair ? pair_at[2] : |(outcome & after_last_at);
  assign enter_idle = take_pair ? pair_at[1] : |(outcome & enter_idle_at);
  assign enter_after_body = take_pair ? pair_at[0] : |(outcome & enter_after_body_at);

  // Select by the port last, so that it reaches only a multiplexer. An offered tlast beat stays on the
  // port until it is taken, so no other beat can follow it before. One that enters without its
  // handshake is taken one cycle later at the earliest.
  assign permit_body_next = s_axis_tvalid ? (s_axis_tlast ? permit_last_q & after_last :
                                             (permit_body ? body_after_body : body_idle)) : body_idle;
  assign enter_last_next = s_axis_tvalid ? (s_axis_tlast ? (permit_last_q ? after_last : ~enter_last_q & enter_idle) :
                                            (permit_body ? enter_after_body : enter_idle)) : enter_idle;
  assign permit_last_next = s_axis_tvalid ? (s_axis_tlast ? ~permit_last_q & ~enter_last_q & last_idle :
                                             (permit_body ? last_after_body : last_idle)) : last_idle;
  assign pending_next = (s_axis_tvalid & s_axis_tlast) ? (pending_q | enter_last_q) & ~permit_last_q : pending_q;

  // Ring valid bits, with the slots freed by the loop applied one cycle late. This keeps the loop's
  // result off the valid bits, which every slot's length table reads.
  assign count_valid = slot_held & ~slot_freed;
  assign slot_valid = count_valid | slot_written;

  // Ring registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_held <= '0;
      slot_freed <= '0;
      slot_written <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      step_hot <= 4'd1;
      step_hot_high_n <= ~4'd1;
      beat_count <= '0;
      permit_body_q <= 1'b0;
      permit_last_q <= 1'b0;
      enter_last_q <= 1'b0;
      pending_q <= 1'b0;
      final_held_q <= 1'b0;
      offered_q <= 1'b0;
      entered_1 <= 1'b0;
      entered_2 <= 1'b0;
      newest_zero_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      slot_held <= slot_valid;
      slot_freed <= freed;
      slot_written <= {SLOTS{beat_entered}} & write_slot;
      if (beat_entered) begin
        write_slot <= rotate_up(write_slot, 1);
      end
      read_slot <= read_slot_next;
      step_hot <= 4'd1 << advance;
      step_hot_high_n <= ~(4'd1 << advance);
      beat_count <= count_after;
      permit_body_q <= permit_body_next & ~core_reset_early;
      permit_last_q <= permit_last_next & ~core_reset_early;
      enter_last_q <= enter_last_next & ~core_reset_early;
      pending_q <= pending_next;
      final_held_q <= final_held;
      offered_q <= s_axis_tvalid & ~beat_entered & beat_second_idle;
      entered_1 <= beat_entered;
      entered_2 <= entered_1;
      newest_zero_q <= newest_zero;
      second_q <= beat_entered & beat_second_body & ~s_axis_tlast;
    end
  end

  // Loop registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      offset <= '0;
      offset_hot <= 32'd1;
      record_index <= '0;
      record_hot <= 32'd1;
      rows_after <= 32'hffff_fffe;
      tile_half <= 1'b0;
      own_groups <= '1;
      discard <= 1'b0;
      defer_valid <= 1'b0;
      defer_half <= 1'b0;
      defer_rows <= '0;
    end else begin
      offset <= offset_next;
      offset_hot <= offset_hot_next;
      if (tile_end) begin
        record_index <= 5'd0;
        record_hot <= 32'd1;
        rows_after <= 32'hffff_fffe;
        tile_half <= ~tile_half;
      end else if (take_pair) begin
        record_index <= record_index + 5'd2;
        record_hot <= record_hot << 2;
        rows_after <= rows_after << 2;
      end else if (take_next) begin
        record_index <= record_after;
        record_hot <= record_hot << 1;
        rows_after <= rows_after << 1;
      end
      own_groups <= own_groups ^ rd_release ^ (step_valid ? (8'(step_groups) << {step_half, 2'd0}) : 8'd0);
      if (take_end) begin
        discard <= ~entry_end_last;
      end else if (take_drop) begin
        discard <= ~last_0;
      end
      if (defer_valid) begin
        defer_valid <= 1'b0;
      end else if (take_close & ~last_record) begin
        defer_valid <= 1'b1;
        defer_half <= tile_half;
        defer_rows <= rows_after & GROUP_LAST_ROWS;
      end
    end
  end

  // Funnel the record by whole groups of four halfwords. The last two bits of
  // the offset, and the two halfwords skipped after a zero record, are shifted
  // out in the expansion stage.
  logic [511:0]  beat_0;
  logic [511:0]  beat_1;
  logic [31:0]   head_2;
  logic [1055:0] window;
  logic [1055:0] coarse_4;
  logic [1055:0] coarse_16;
  logic [639:0]  record_next;

  always_comb begin
    beat_0 = '0;
    beat_1 = '0;
    head_2 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      beat_0 = beat_0 | ({512{read_slot[s]}} & slot_data[s]);
      beat_1 = beat_1 | ({512{read_slot_1[s]}} & slot_data[s]);
      head_2 = head_2 | ({32{read_slot_2[s]}} & slot_data[s][31:0]);
    end
  end

  assign window = {head_2, beat_1, beat_0};

  always_comb begin
    case (offset[3:2])
      2'd0: coarse_4 = window;
      2'd1: coarse_4 = {64'd0, window[1055:64]};
      2'd2: coarse_4 = {128'd0, window[1055:128]};
      default: coarse_4 = {192'd0, window[1055:192]};
    endcase
  end

  assign coarse_16 = offset[4] ? {256'd0, coarse_4[1055:256]} : coarse_4;
  assign record_next = coarse_16[639:0];

  // Funnel the mask and its counts
  logic [15:0] mask_window [35];
  logic [4:0]  word_window [33];
  logic [3:0]  byte_window [34];
  logic [31:0] mask_entry;
  logic [31:0] mask_pair;
  logic [12:0] counts_entry;
  logic [12:0] counts_pair;

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      mask_window[h] = beat_0[16*h +: 16];
    end
    for (int h = 0; h < 3; h++) begin
      mask_window[32 + h] = beat_1[16*h +: 16];
    end
    for (int h = 0; h < 33; h++) begin
      word_window[h] = '0;
    end
    for (int h = 0; h < 34; h++) begin
      byte_window[h] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 32; h++) begin
        word_window[h] = word_window[h] | ({5{read_slot[s]}} & word_count[s][h]);
        byte_window[h] = byte_window[h] | ({4{read_slot[s]}} & byte_count[s][h]);
      end
      word_window[32] = word_window[32] | ({5{read_slot_1[s]}} & word_count[s][0]);
      for (int h = 0; h < 2; h++) begin
        byte_window[32 + h] = byte_window[32 + h] | ({4{read_slot_1[s]}} & byte_count[s][h]);
      end
    end
    mask_entry = '0;
    mask_pair = '0;
    counts_entry = '0;
    counts_pair = '0;
    for (int o = 0; o < 32; o++) begin
      mask_entry = mask_entry | ({32{offset_hot[o]}} & {mask_window[o + 1], mask_window[o]});
      counts_entry = counts_entry | ({13{offset_hot[o]}} & {byte_window[o + 1], byte_window[o], word_window[o]});
    end
    for (int o = 0; o < 30; o++) begin
      mask_pair = mask_pair | ({32{offset_hot[o]}} & {mask_window[o + 3], mask_window[o + 2]});
      counts_pair = counts_pair | ({13{offset_hot[o]}} & {byte_window[o + 3], byte_window[o + 2], word_window[o + 2]});
    end
  end

  // Record output
  // The record registers load whenever the ring holds a beat, not only on a step. The step decision
  // is the loop's last result and comes too late for a clock gate, whose clock runs ahead of the
  // registers' own, and the expansion stage reads the record only with rec_valid.
  // Whether the record is a zero record comes from the loop's table lookup and reaches the mask and
  // count registers too late, so both candidates are registered and the expansion stage selects
  // them by rec_zero, and finishes the funnel shift from the offset's last two bits.
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (valid_0 | defer_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= record_next;
    rec_offset <= offset[1:0];
    rec_zero <= entry_zero;
    rec_mask <= {mask_pair, mask_entry};
    rec_counts <= {counts_pair, counts_entry};
    rec_format <= tile_format;
    rec_row <= step_row;
    rec_half <= step_half;
    rec_keep <= step_keep;
    rec_empty <= step_empty;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rec_valid <= 1'b0;
      err_tlast_early <= 1'b0;
      err_tlast_late <= 1'b0;
    end else begin
      rec_valid <= step_valid;
      err_tlast_early <= take_close;
      err_tlast_late <= take_end & ~entry_end_last;
    end
  end

  // Egress bound of a bitmap tile that ends in its tlast beat
  // The egress payload exceeds the ingress halfwords by at most the padding of egress record 0, 30
  // less the column-0 elements. When that padding fits after record 31 in the tlast beat, the tile
  // has one egress beat less than its ingress beats plus two. Zero codes only shorten the egress.
  logic       end_q;
  logic [5:0] end_fill;
  logic [5:0] column_count;
  logic       column_bit;

  assign column_bit = rec_valid & rec_keep & (rec_zero ? rec_mask[1][0] : rec_mask[0][0]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      end_q <= 1'b0;
      column_count <= '0;
      bound_trim <= 1'b0;
    end else begin
      end_q <= take_end & entry_end_last;
      column_count <= (end_q | err_tlast_early | err_tlast_late) ? 6'd0 : column_count + 6'(column_bit);
      bound_trim <= end_q & ~rec_format & (end_fill <= column_count + 6'(column_bit) + 6'd2);
    end
    end_fill <= entry_round ? 6'd32 : 6'(entry_offset);
  end

endmodule
