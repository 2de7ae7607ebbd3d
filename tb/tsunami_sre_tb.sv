// Tsunami-SRE top-level testbench

`timescale 1ns/1ps

// ALIGN_BEATS must equal the block's own value, which the bench leaves at its default. The ALIGN_BEATS 3
// builds of tests/run_bench.sh and tests/run_sweep.sh set both.
module tsunami_sre_tb #(
  parameter int ALIGN_BEATS = 2
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_DESC_DEST = 12'h010;
  localparam logic [11:0] ADDR_DESC_PUSH = 12'h014;
  localparam logic [11:0] ADDR_TILES_IN = 12'h018;
  localparam logic [11:0] ADDR_TILES_OUT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int STATUS_FULL = 8;
  localparam int STATUS_EMPTY = 9;
  localparam int STATUS_CORE_RESET = 16;
  localparam int STATUS_BUSY = 17;

  // Case files
  localparam int VEC_WORDS = 4096;
  localparam int MAX_TILES = 64;
  localparam int MAX_PLAN = 32768;
  localparam int MAX_OUT_BEATS = 40;
  localparam logic [15:0] KIND_TILE = 16'h0001;
  localparam logic [15:0] KIND_IN = 16'h0002;
  localparam logic [15:0] KIND_OUT = 16'h0003;
  localparam logic [15:0] KIND_END = 16'h00FF;
  localparam int KIND_LAST_BIT = 520;
  localparam int CLASS_85PCT = 1;
  localparam int CLASS_DENSE = 2;

  // Limits
  localparam int LATENCY_LIMIT = 20;
  localparam int MAX_CHECK_PRINTS = 40;

  // Sink stalls of the window run
  localparam int STALL_TILES = 8000;
  localparam int STALL_LENGTH_FIRST = 4;
  localparam int STALL_LENGTH_STEP = 4;
  localparam int STALL_LENGTHS = 6;
  localparam int STALL_DELAYS = 32;

  // Stream models
  localparam int IN_ALWAYS = 0;
  localparam int IN_RANDOM = 1;
  localparam int IN_BOUNDARY = 2;
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_TOGGLE = 2;
  localparam int OUT_BOUNDARY = 3;
  localparam int OUT_HOLD = 4;
  localparam int OUT_STALLS = 5;
  localparam int OUT_AIMED = 6;

  // Tiles of the directed case file
  localparam int DIR_DENSE = 0;
  localparam int DIR_ZERO = 1;
  localparam int DIR_ROW0_DENSE = 2;
  localparam int DIR_ROW0_SHORT = 3;
  localparam int DIR_EARLY_LONG = 4;
  localparam int DIR_EARLY_SHORT = 5;
  localparam int DIR_SPLIT = 6;
  localparam int DIR_SPLIT_TOP = 7;
  localparam int DIR_CLUSTERED = 8;
  localparam int DIR_CLUSTERED_24 = 9;
  localparam int DIR_EARLY_SECOND = 10;
  localparam int DIR_ZERO_AT_9 = 11;
  localparam int DIR_ZERO_AT_12 = 12;
  localparam int DIR_CUT_FIRST = 13;
  localparam int DIR_CUT_COUNT = 5;

  // Ingress ring, sized as the block sizes it
  localparam int SPARE_BEATS = 6 - ALIGN_BEATS;
  localparam int RING_SLOTS = ALIGN_BEATS + 2 + SPARE_BEATS;

  // Tiles of the throughput case file, the sparse shapes in several arrangements each
  localparam int THR_VARIANTS = 8;
  localparam int THR_ZERO = 0;
  localparam int THR_ZERO_24 = 1;
  localparam int THR_NONZERO_1 = 2;
  localparam int THR_NONZERO_4 = THR_NONZERO_1 + THR_VARIANTS;
  localparam int THR_NONZERO_32 = THR_NONZERO_4 + THR_VARIANTS;
  localparam int THR_NONZERO_64 = THR_NONZERO_32 + THR_VARIANTS;
  localparam int THR_ONE_A_ROW = THR_NONZERO_64 + THR_VARIANTS;
  localparam int THR_DENSE = THR_ONE_A_ROW + 1;
  localparam int THR_NONZERO_870 = THR_DENSE + 1;
  localparam int THR_COLUMNS_0_870 = THR_NONZERO_870 + 1;
  localparam int THR_COLUMNS_1_807 = THR_COLUMNS_0_870 + 1;
  localparam int THR_COLUMNS_20_864 = THR_COLUMNS_1_807 + 1;
  localparam int THR_COLUMNS_1_870 = THR_COLUMNS_20_864 + 1;
  localparam int THR_ROWS_0_869 = THR_COLUMNS_1_870 + 1;
  localparam int THR_ROWS_1_869 = THR_ROWS_0_869 + 1;
  localparam int THR_ROWS_1_807 = THR_ROWS_1_869 + 1;
  localparam int THR_ROWS_20_807 = THR_ROWS_1_807 + 1;
  localparam int THR_ROWS_12_776 = THR_ROWS_20_807 + 1;
  localparam int THR_RECORD0_33 = THR_ROWS_12_776 + 1;
  localparam int THR_RECORD0_34 = THR_RECORD0_33 + 1;
  localparam int THR_COLUMNS_2_870 = THR_RECORD0_34 + 1;
  localparam int THR_COLUMNS_4_870 = THR_COLUMNS_2_870 + 1;
  localparam int THR_COLUMNS_RAMP_870 = THR_COLUMNS_4_870 + 1;
  localparam int THR_ROWS_16_870 = THR_COLUMNS_RAMP_870 + 1;
  localparam int THR_ROWS_10_870 = THR_ROWS_16_870 + 1;
  localparam int THR_ROWS_12_870 = THR_ROWS_10_870 + 1;
  localparam int THR_SHAPES = 27;
  localparam int THR_TILES = 40;
  localparam int THR_SKIPPED = 6;

  // Tiles of the stalls case file: two 2:4 tiles with payload, then a 2:4 tile of zero values
  localparam int STL_FIRST = 0;
  localparam int STL_PAYLOAD = 1;
  localparam int STL_ZERO = 2;

  // Tiles of the errors case file with an early tlast after short records
  localparam int ERR_EARLY_SHORT_FIRST = 14;
  localparam int ERR_EARLY_SHORT_COUNT = 4;

  // Short and late tiles of the errors case file
  localparam int ERR_CUT_ONE_BEAT = 2;
  localparam int ERR_LATE_ONE = 5;
  localparam int ERR_ZERO_LATE = 6;
  localparam int ERR_ONE_A_ROW = 13;
  localparam int ERR_SHORT_ONE_BEAT = 14;
  localparam int ERR_ZERO_ONE_BEAT = 16;
  localparam int ERR_SHORT_TWO_BEATS = 17;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [511:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [11:0] m_axis_tid;
  logic [31:0] m_axis_tdest;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tsunami_sre dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_path;
  string phase;
  int seed;
  int fails;
  longint cycle;
  longint watchdog_limit;
  bit ready_to_run;

  // Checks, with the printed failures limited in each phase
  string print_phase;
  int phase_prints;

  function automatic void fail(input string message);
    fails++;
    if (phase != print_phase) begin
      print_phase = phase;
      phase_prints = 0;
    end
    phase_prints++;
    if (phase_prints <= MAX_CHECK_PRINTS)
      $display("[%0d] CHECK FAILED (%s): %s", cycle, phase, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, phase, message);
  endfunction

  // Random numbers
  logic [31:0] rng_in;
  logic [31:0] rng_out;
  logic [31:0] rng_axil;
  logic [31:0] rng_test;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_in(input int range);
    rng_in = next_random(rng_in);
    return int'(rng_in % range);
  endfunction

  function automatic int random_out(input int range);
    rng_out = next_random(rng_out);
    return int'(rng_out % range);
  endfunction

  function automatic int random_axil(input int range);
    rng_axil = next_random(rng_axil);
    return int'(rng_axil % range);
  endfunction

  function automatic int random_test(input int range);
    rng_test = next_random(rng_test);
    return int'(rng_test % range);
  endfunction

  function automatic logic [511:0] junk_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      rng_in = next_random(rng_in);
      value[32 * i +: 32] = rng_in;
    end
    return value;
  endfunction

  // Clocks
  real period_ns;
  int half_low_ps;
  int half_high_ps;

  // Rising edges of cfg_clk fall on every other core_clk rising edge, set in the same step
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    half_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    half_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - half_high_ps;
    forever begin
      #(half_low_ps * 1ps);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Reset history
  logic [7:0] core_history;
  logic [7:0] cfg_history;

  always @(posedge core_clk)
    core_history <= {core_history[6:0], core_rst_n};

  always @(posedge cfg_clk)
    cfg_history <= {cfg_history[6:0], cfg_rst_n};

  // The stream peers and the AXI4-Lite master sit in the reset domains of the block. They stay quiet
  // while their reset input is low and until the block's own reset level has risen (core_reset three
  // core_clk edges, cfg_reset two cfg_clk edges after the first low sample), so a pulse shorter than
  // the reset pipeline cannot hand a beat to logic that is about to be reset.
  // With peers_follow_port set they are reset by the port alone instead: they leave their reset at the
  // first edge that samples the port high and may transfer from the next cycle on, while in reset the
  // sink and the master hold their readies high, as AXI allows.
  bit peers_follow_port;

  function automatic bit core_quiet();
    if (peers_follow_port)
      return !core_rst_n;
    return !core_rst_n || (!core_history[0] && core_history[1]) || (!core_history[1] && core_history[2]);
  endfunction

  function automatic bit cfg_quiet();
    if (peers_follow_port)
      return !cfg_rst_n;
    return !cfg_rst_n || (!cfg_history[0] && cfg_history[1]);
  endfunction

  // Reset levels inside the block, as sampled at this edge
  function automatic bit core_reset_level();
    return !core_history[2];
  endfunction

  function automatic bit cfg_reset_level();
    return !cfg_history[1];
  endfunction

  // Case file
  logic [527:0] vec [VEC_WORDS];
  int tile_count;
  int tile_header_word [MAX_TILES];
  int tile_in_first [MAX_TILES];
  int tile_in_count [MAX_TILES];
  int tile_out_first [MAX_TILES];
  int tile_out_count [MAX_TILES];

  function automatic logic [511:0] tile_header(input int tile);
    return vec[tile_header_word[tile]][511:0];
  endfunction

  function automatic logic [1:0] tile_form(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return header[45:44];
  endfunction

  function automatic logic [2:0] tile_errors(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return header[82:80];
  endfunction

  function automatic int tile_close_beat(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return int'(header[95:88]);
  endfunction

  function automatic int tile_class(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return int'(header[103:96]);
  endfunction

  function automatic int tile_tail_records(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return int'(header[151:144]);
  endfunction

  // Latency of the tile sent alone, or 0 where the specification leaves it open
  function automatic int tile_alone_latency(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return int'(header[167:160]);
  endfunction

  function automatic int tile_nonzeros(input int tile);
    logic [511:0] header;
    header = tile_header(tile);
    return int'(header[143:128]);
  endfunction

  task automatic load_case(input string path);
    int word;
    logic [15:0] kind;
    for (int i = 0; i < VEC_WORDS; i++)
      vec[i] = '0;
    $readmemh(path, vec);
    tile_count = 0;
    word = 0;
    while (word < VEC_WORDS) begin
      kind = vec[word][527:512];
      if (kind == KIND_END)
        break;
      if (kind != KIND_TILE || tile_count == MAX_TILES) begin
        fail($sformatf("%s: unexpected word %0d (kind %h)", path, word, kind));
        tile_count = 0;
        return;
      end
      tile_header_word[tile_count] = word;
      word++;
      tile_in_first[tile_count] = word;
      while (word < VEC_WORDS && vec[word][519:512] == KIND_IN[7:0])
        word++;
      tile_in_count[tile_count] = word - tile_in_first[tile_count];
      tile_out_first[tile_count] = word;
      while (word < VEC_WORDS && vec[word][519:512] == KIND_OUT[7:0])
        word++;
      tile_out_count[tile_count] = word - tile_out_first[tile_count];
      tile_count++;
    end
    if (word >= VEC_WORDS || tile_count == 0)
      fail($sformatf("%s: missing, empty or without an end word", path));
    note($sformatf("loaded %s: %0d tiles", path, tile_count));
  endtask

  // Transform of the bench, cross-checked against the model's expected beats
  logic [15:0] ref_rows [32][32];
  logic [15:0] ref_records [32][34];
  int ref_lengths [32];
  int ref_offsets [32];
  logic [511:0] ref_beats [MAX_OUT_BEATS];
  int ref_beat_count;
  logic [2:0] ref_errors;
  int ref_close;

  function automatic logic [15:0] tile_halfword(input int tile, input int index);
    logic [527:0] word;
    word = vec[tile_in_first[tile] + index / 32];
    return word[16 * (index % 32) +: 16];
  endfunction

  function automatic bit tile_beat_last(input int tile, input int beat);
    logic [527:0] word;
    word = vec[tile_in_first[tile] + beat];
    return word[KIND_LAST_BIT];
  endfunction

  // Keep these loops rolled, because unrolled they make up most of the compiled bench
  function automatic void ref_parse(input int tile);
    int available;
    int position;
    int row;
    int length;
    int k;
    logic [31:0] mask;
    logic [1:0] p0;
    logic [1:0] p1;
    bit form24;
    form24 = tile_form(tile) == 2'd1;
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 32; j++) begin
        /* verilator unroll_disable */
        ref_rows[i][j] = 16'h0;
      end
    end
    ref_errors = 3'b000;
    ref_close = -1;
    available = 0;
    position = 0;
    row = 0;
    for (int beat = 0; beat < tile_in_count[tile]; beat++) begin
      available += 32;
      while (row < 32 && position + 2 <= available) begin
        mask = {tile_halfword(tile, position + 1), tile_halfword(tile, position)};
        length = form24 ? 18 : 2 + $countones(mask);
        if (position + length > available)
          break;
        if (form24) begin
          for (int g = 0; g < 8; g++) begin
            /* verilator unroll_disable */
            p0 = mask[4 * g +: 2];
            p1 = mask[4 * g + 2 +: 2];
            if (p0 >= p1) begin
              ref_errors[2] = 1'b1;
            end else begin
              ref_rows[row][4 * g + int'(p0)] = tile_halfword(tile, position + 2 + 2 * g);
              ref_rows[row][4 * g + int'(p1)] = tile_halfword(tile, position + 3 + 2 * g);
            end
          end
        end else begin
          k = 2;
          for (int j = 0; j < 32; j++) begin
            /* verilator unroll_disable */
            if (mask[j]) begin
              ref_rows[row][j] = tile_halfword(tile, position + k);
              k++;
            end
          end
        end
        position += length;
        row++;
      end
      if (row == 32) begin
        ref_close = beat;
        if (!tile_beat_last(tile, beat))
          ref_errors[1] = 1'b1;
        break;
      end
      if (tile_beat_last(tile, beat)) begin
        ref_close = beat;
        ref_errors[0] = 1'b1;
        break;
      end
    end
  endfunction

  function automatic void ref_pack();
    int count;
    int index;
    int end_halfword;
    logic [15:0] element;
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      /* verilator unroll_disable */
      count = 0;
      mask = 32'h0;
      for (int i = 0; i < 32; i++) begin
        /* verilator unroll_disable */
        element = ref_rows[i][j];
        if (element[14:0] != 15'h0) begin
          mask[i] = 1'b1;
          ref_records[j][2 + count] = element;
          count++;
        end
      end
      ref_records[j][0] = mask[15:0];
      ref_records[j][1] = mask[31:16];
      ref_lengths[j] = 2 + count;
    end

    // Record 1 starts on the second payload beat, or right after a record 0 longer than a beat
    ref_offsets[0] = 0;
    ref_offsets[1] = ref_lengths[0] > 32 ? ref_lengths[0] : 32;
    for (int j = 2; j < 32; j++) begin
      /* verilator unroll_disable */
      ref_offsets[j] = ref_offsets[j - 1] + ref_lengths[j - 1];
    end
    end_halfword = ref_offsets[31] + ref_lengths[31];
    ref_beat_count = (end_halfword + 31) / 32;
    for (int b = 0; b < MAX_OUT_BEATS; b++) begin
      /* verilator unroll_disable */
      ref_beats[b] = '0;
    end
    for (int j = 0; j < 32; j++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < ref_lengths[j]; k++) begin
        /* verilator unroll_disable */
        index = ref_offsets[j] + k;
        ref_beats[index / 32][16 * (index % 32) +: 16] = ref_records[j][k];
      end
    end
    for (int j = 0; j < 32; j++) begin
      /* verilator unroll_disable */
      ref_beats[ref_beat_count][16 * j +: 16] = 16'(ref_offsets[j]);
    end
    ref_beat_count++;
  endfunction

  task automatic cross_check_case();
    int agreed;
    logic [527:0] word;
    agreed = 0;
    for (int t = 0; t < tile_count; t++) begin
      ref_parse(t);
      ref_pack();
      if (ref_errors != tile_errors(t) || ref_close != tile_close_beat(t)) begin
        fail($sformatf("case tile %0d: bench transform gives errors %b close beat %0d, model %b and %0d",
                       t, ref_errors, ref_close, tile_errors(t), tile_close_beat(t)));
        continue;
      end
      if (ref_beat_count != tile_out_count[t]) begin
        fail($sformatf("case tile %0d: bench transform gives %0d egress beats, model %0d",
                       t, ref_beat_count, tile_out_count[t]));
        continue;
      end
      for (int b = 0; b < ref_beat_count; b++) begin
        word = vec[tile_out_first[t] + b];
        if (word[511:0] != ref_beats[b] || word[KIND_LAST_BIT] != (b == ref_beat_count - 1)) begin
          fail($sformatf("case tile %0d beat %0d: bench transform and model differ", t, b));
          break;
        end
        if (b == ref_beat_count - 1)
          agreed++;
      end
    end
    note($sformatf("bench transform agrees with the model on %0d of %0d tiles", agreed, tile_count));
  endtask

  // Plan of tiles to send, one descriptor each
  int plan_length;
  int plan_tile [MAX_PLAN];
  logic [11:0] plan_tag [MAX_PLAN];
  logic [31:0] plan_dest [MAX_PLAN];
  bit plan_latency_check [MAX_PLAN];
  longint plan_close_cycle [MAX_PLAN];
  longint plan_close_offer_cycle [MAX_PLAN];
  longint plan_close_ready_low [MAX_PLAN];
  longint plan_ready_low [MAX_PLAN];
  longint plan_first_out_cycle [MAX_PLAN];
  longint plan_trailer_cycle [MAX_PLAN];
  int plan_latency [MAX_PLAN];
  logic [11:0] tag_counter;

  function automatic logic [11:0] fresh_tag();
    tag_counter = tag_counter + 12'h9E3;
    return tag_counter;
  endfunction

  function automatic int plan_add(input int tile, input bit latency_check);
    int p;
    logic [511:0] header;
    p = plan_length;
    if (p >= MAX_PLAN)
      $fatal(1, "plan full: %0d tiles planned, MAX_PLAN is %0d", p, MAX_PLAN);
    plan_tile[p] = tile;
    plan_tag[p] = fresh_tag();
    header = tile_header(tile);
    plan_dest[p] = header[31:0] ^ {20'h0, plan_tag[p]} ^ (32'h1 << (p % 32));
    plan_latency_check[p] = latency_check;
    plan_close_cycle[p] = -1;
    plan_close_offer_cycle[p] = -1;
    plan_close_ready_low[p] = -1;
    plan_ready_low[p] = -1;
    plan_first_out_cycle[p] = -1;
    plan_trailer_cycle[p] = -1;
    plan_latency[p] = -1;
    plan_length++;
    return p;
  endfunction

  // Last edge that sampled m_axis_tready low, up to the edge before the current one
  longint ready_low_cycle = 0;

  always @(posedge core_clk)
    if (!m_axis_tready)
      ready_low_cycle <= cycle;

  function automatic void plan_retag(input int p);
    plan_tag[p] = fresh_tag();
    plan_dest[p] = ~plan_dest[p];
  endfunction

  // Ingress master
  int in_mode;
  int in_valid_percent;
  int in_gap_max;
  int in_ptr;
  int in_beat;
  int started;
  int send_limit;
  bit in_stop_on;
  int in_stop_ptr;
  int in_stop_beat;
  bit in_release_at_reset;
  int in_gap_left;
  int in_gap_mark;
  longint last_start_cycle;
  int count_in;
  int ring_beats;

  always @(posedge core_clk) begin : ingress_master
    int p;
    int b;
    int t;
    int next_started;
    int next_count;
    int mark;
    bit take;
    bit present;
    logic [527:0] word;
    if (!ready_to_run) begin
      s_axis_tvalid <= 1'b0;
    end else if (core_quiet()) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= junk_beat();
      if (in_beat != 0) begin
        in_ptr <= in_ptr + 1;
        in_beat <= 0;
      end
      count_in <= 0;
      ring_beats <= 0;
      if (in_release_at_reset) begin
        in_stop_on = 1'b0;
        in_release_at_reset = 1'b0;
      end
    end else begin
      p = in_ptr;
      b = in_beat;
      next_started = started;
      next_count = count_in;
      take = s_axis_tvalid && s_axis_tready;

      // Note the first edge that sees the tile's last beat offered
      if (s_axis_tvalid && p < plan_length && plan_close_offer_cycle[p] < 0 && b == tile_close_beat(plan_tile[p]))
        plan_close_offer_cycle[p] = cycle;

      // Record the beat taken
      if (take) begin
        t = plan_tile[p];
        if (b == 0) begin
          next_started = started + 1;
          last_start_cycle = cycle;
        end
        if (b == tile_close_beat(t)) begin
          plan_close_cycle[p] = cycle;
          plan_close_ready_low[p] = ready_low_cycle;
        end
        if (tile_beat_last(t, b))
          next_count = next_count + 1;
        if (b == tile_in_count[t] - 1) begin
          p = p + 1;
          b = 0;
        end else begin
          b = b + 1;
        end
      end
      in_ptr <= p;
      in_beat <= b;
      started <= next_started;
      count_in <= next_count;
      if (take)
        ring_beats <= ring_beats + 1;

      // Hold a beat not yet taken, else pick the next one
      if (s_axis_tvalid && !take) begin
        present = 1'b1;
      end else if (p < send_limit && p < plan_length && !(in_stop_on && p == in_stop_ptr && b == in_stop_beat)) begin
        present = 1'b1;
        case (in_mode)
          IN_RANDOM:
            present = random_in(100) < in_valid_percent;
          IN_BOUNDARY: begin
            mark = p * 256 + b;
            if ((b == 0 || b == tile_in_count[plan_tile[p]] - 1) && in_gap_mark != mark) begin
              in_gap_mark = mark;
              in_gap_left = 1 + random_in(in_gap_max);
            end
            if (in_gap_left > 0) begin
              in_gap_left = in_gap_left - 1;
              present = 1'b0;
            end
          end
          default:
            present = 1'b1;
        endcase
      end else begin
        present = 1'b0;
      end
      if (present && !(s_axis_tvalid && !take)) begin
        word = vec[tile_in_first[plan_tile[p]] + b];
        s_axis_tdata <= word[511:0];
        s_axis_tlast <= word[KIND_LAST_BIT];
        s_axis_tvalid <= 1'b1;
      end else if (!present) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= random_in(2) == 1;
        s_axis_tdata <= junk_beat();
      end
    end
  end

  // Egress slave and scoreboard
  int out_mode;
  int out_ready_percent;
  int out_stall;
  int out_stall_left;
  int out_stall_mark;
  int out_hold_ptr;
  int out_hold_beat;
  int out_low_min;
  int out_low_span;
  int out_high_max;
  int out_trailer_percent;
  int out_trailer_mark;
  int out_low_left;
  int out_high_left;
  int out_stalls;
  longint out_stall_cycles;
  int out_high_min;
  int out_high_run;
  bit out_background;
  bit out_aim_random;
  int out_aim_percent;
  int out_aim_lead;
  int out_aim_lead_span;
  int out_aim_low_min;
  int out_aim_low_span;
  int out_aim_mark;
  int out_aim_ptr;
  int out_aim_beat;
  int out_aim_delay;
  int out_aim_wait;
  bit out_aim_armed;
  int out_aim_stalls;
  longint out_aim_cycle;
  int exp_ptr;
  int out_beat;
  int count_out;
  bit out_pending;
  logic [511:0] out_held_data;
  logic out_held_last;
  logic [11:0] out_held_id;
  logic [31:0] out_held_dest;
  bit latency_report;
  bit latency_window;

  // With latency_window set, the bound is asserted on a tile whose tlast is not late (error bit 1) and whose
  // sink held m_axis_tready high at every edge from W - 4 to the first egress beat, W being the edge of the
  // last beat's handshake
  function automatic bit latency_in_window(input int p);
    logic [2:0] errors;
    errors = tile_errors(plan_tile[p]);
    return !errors[1] && plan_ready_low[p] < plan_close_cycle[p] - 4;
  endfunction

  // Edge named from W, the handshake edge of a tile's last beat
  function automatic string edge_from(input longint edge_cycle, input longint close);
    if (edge_cycle == close)
      return "W";
    if (edge_cycle < close)
      return $sformatf("W-%0d", close - edge_cycle);
    return $sformatf("W+%0d", edge_cycle - close);
  endfunction

  function automatic string window_remark(input int p);
    return $sformatf(", last beat offered at edge %s, m_axis_tready last low at edge %s",
                     edge_from(plan_close_offer_cycle[p], plan_close_cycle[p]),
                     edge_from(plan_ready_low[p], plan_close_cycle[p]));
  endfunction

  function automatic string latency_remark(input int p);
    logic [2:0] errors;
    if (plan_latency_check[p])
      return "";
    if (!latency_window)
      return " (backpressure)";
    errors = tile_errors(plan_tile[p]);
    if (errors[1])
      return " (late tlast)";
    return $sformatf(" (m_axis_tready low at edge %s)", edge_from(plan_ready_low[p], plan_close_cycle[p]));
  endfunction

  function automatic int first_difference(input logic [511:0] got, input logic [511:0] expected);
    for (int h = 0; h < 32; h++)
      if (got[16 * h +: 16] != expected[16 * h +: 16])
        return h;
    return -1;
  endfunction

  always @(posedge core_clk) begin : egress_slave
    int p;
    int b;
    int t;
    int h;
    int latency;
    int mark;
    bit ready;
    bit take;
    logic [527:0] word;
    logic [511:0] expected;
    if (!ready_to_run) begin
      m_axis_tready <= 1'b0;
      out_pending <= 1'b0;
    end else if (core_quiet()) begin
      m_axis_tready <= peers_follow_port;
      exp_ptr <= started;
      out_beat <= 0;
      count_out <= 0;
      out_pending <= 1'b0;
    end else begin
      p = exp_ptr;
      b = out_beat;
      take = m_axis_tvalid && m_axis_tready;

      // Hold an offered beat until it is taken
      if (out_pending) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata != out_held_data || m_axis_tlast != out_held_last || m_axis_tid != out_held_id ||
                 m_axis_tdest != out_held_dest)
          fail("m_axis beat changed while waiting for m_axis_tready");
      end
      out_pending <= m_axis_tvalid && !m_axis_tready;
      out_held_data <= m_axis_tdata;
      out_held_last <= m_axis_tlast;
      out_held_id <= m_axis_tid;
      out_held_dest <= m_axis_tdest;

      if (m_axis_tvalid && p >= started)
        fail($sformatf("m_axis_tvalid with no tile started (expecting plan entry %0d)", p));

      // Compare the beat taken
      if (take && p < started) begin
        t = plan_tile[p];
        word = vec[tile_out_first[t] + b];
        expected = word[511:0];
        if (m_axis_tdata != expected) begin
          h = first_difference(m_axis_tdata, expected);
          fail($sformatf("tile %0d (case tile %0d) beat %0d: tdata differs from halfword %0d (got %h, expected %h)",
                         p, t, b, h, m_axis_tdata[16 * h +: 16], expected[16 * h +: 16]));
        end
        if (m_axis_tlast != word[KIND_LAST_BIT])
          fail($sformatf("tile %0d beat %0d: tlast %b, expected %b", p, b, m_axis_tlast, word[KIND_LAST_BIT]));
        if (m_axis_tid != plan_tag[p] || m_axis_tdest != plan_dest[p])
          fail($sformatf("tile %0d beat %0d: tid %h tdest %h, expected %h and %h", p, b, m_axis_tid, m_axis_tdest,
                         plan_tag[p], plan_dest[p]));
        if (b == 0) begin
          plan_first_out_cycle[p] = cycle;
          plan_ready_low[p] = ready_low_cycle;
          if (plan_close_cycle[p] < 0) begin
            fail($sformatf("tile %0d: first egress beat before its last ingress beat", p));
          end else begin
            latency = int'(cycle - plan_close_cycle[p]);
            plan_latency[p] = latency;
            if (latency_window)
              plan_latency_check[p] = latency_in_window(p);
            if (latency_report)
              $display("[%0d] %s: tile %0d (case tile %0d, %0d records in the last beat) latency %0d cycles%s",
                       cycle, phase, p, t, tile_tail_records(t), latency, latency_remark(p));
            if (plan_latency_check[p] && latency > LATENCY_LIMIT)
              fail($sformatf("tile %0d (case tile %0d): latency %0d cycles over %0d%s", p, t, latency, LATENCY_LIMIT,
                             latency_window ? window_remark(p) : ""));
          end
        end
        if (word[KIND_LAST_BIT] || b == tile_out_count[t] - 1) begin
          plan_trailer_cycle[p] = cycle;
          count_out <= count_out + 1;
          p = p + 1;
          b = 0;
        end else begin
          b = b + 1;
        end
      end else if (take) begin
        fail("egress beat taken with no tile expected");
      end
      exp_ptr <= p;
      out_beat <= b;

      // Pick m_axis_tready for the next cycle
      case (out_mode)
        OUT_RANDOM:
          ready = random_out(100) < out_ready_percent;
        OUT_TOGGLE:
          ready = !m_axis_tready;
        OUT_HOLD: begin
          if (p == out_hold_ptr && b == out_hold_beat && out_stall_mark != p) begin
            out_stall_mark = p;
            out_stall_left = out_stall;
          end
          ready = out_stall_left == 0;
          if (out_stall_left > 0)
            out_stall_left = out_stall_left - 1;
        end
        OUT_BOUNDARY: begin
          ready = 1'b1;
          if (p < plan_length) begin
            mark = p * 256 + b;
            if ((b == 0 || b == tile_out_count[plan_tile[p]] - 1) && out_stall_mark != mark) begin
              out_stall_mark = mark;
              out_stall_left = out_stall;
            end
            if (out_stall_mark == mark && out_stall_left > 0) begin
              ready = 1'b0;
              if (m_axis_tvalid && !take)
                out_stall_left = out_stall_left - 1;
            end
          end
        end
        OUT_STALLS: begin
          // Stall ahead of a trailer, or when the release runs out
          if (out_low_left == 0 && p < plan_length && b == tile_out_count[plan_tile[p]] - 1 &&
              out_trailer_mark != p) begin
            out_trailer_mark = p;
            if (random_out(100) < out_trailer_percent)
              out_high_left = 0;
          end
          if (out_low_left == 0 && out_high_left == 0) begin
            out_low_left = out_low_min + random_out(out_low_span);
            out_high_left = 1 + random_out(out_high_max);
            out_stalls++;
          end
          ready = out_low_left == 0;
          if (out_low_left > 0) begin
            out_low_left = out_low_left - 1;
            out_stall_cycles++;
          end else begin
            out_high_left = out_high_left - 1;
          end
        end
        OUT_AIMED: begin
          // Draw for each tile whether and at which beat before its last one a stall starts
          if (out_aim_random && in_ptr < plan_length && out_aim_mark != in_ptr) begin
            out_aim_mark = in_ptr;
            out_aim_ptr = random_out(100) < out_aim_percent ? in_ptr : -1;
            out_aim_beat = tile_close_beat(plan_tile[in_ptr]) - out_aim_lead - random_out(out_aim_lead_span);
            if (out_aim_beat < in_beat)
              out_aim_beat = in_beat;
          end

          // Stall out_aim_delay cycles after the handshake of the aimed beat, after at least out_high_min
          // cycles of ready
          if (!out_aim_armed && out_low_left == 0 && s_axis_tvalid && s_axis_tready && in_ptr == out_aim_ptr &&
              in_beat == out_aim_beat) begin
            out_aim_armed = 1'b1;
            out_aim_wait = out_aim_delay;
          end
          if (out_aim_armed && out_aim_wait > 0) begin
            out_aim_wait--;
          end else if (out_aim_armed) begin
            out_aim_armed = 1'b0;
            if (out_low_left == 0 && out_high_run >= out_high_min) begin
              out_aim_cycle = cycle;
              out_low_left = out_aim_low_min + random_out(out_aim_low_span);
              out_high_left = out_high_min + random_out(out_high_max - out_high_min + 1);
              out_stalls++;
              out_aim_stalls++;
            end
          end
          if (out_background && out_low_left == 0 && out_high_left == 0) begin
            out_low_left = out_low_min + random_out(out_low_span);
            out_high_left = out_high_min + random_out(out_high_max - out_high_min + 1);
            out_stalls++;
          end
          ready = out_low_left == 0;
          if (out_low_left > 0) begin
            out_low_left = out_low_left - 1;
            out_stall_cycles++;
            out_high_run = 0;
          end else begin
            if (out_high_left > 0)
              out_high_left = out_high_left - 1;
            out_high_run++;
          end
        end
        default:
          ready = 1'b1;
      endcase
      m_axis_tready <= ready;
    end
  end

  // Reset windows of the control outputs
  // Edges since the first low sample of the latest reset pulse
  int core_reset_age;
  int cfg_reset_age;

  always @(posedge core_clk)
    core_reset_age <= (!core_rst_n && core_history[0]) ? 1 : core_reset_age + 1;

  always @(posedge cfg_clk)
    cfg_reset_age <= (!cfg_rst_n && cfg_history[0]) ? 1 : cfg_reset_age + 1;

  // This edge counted from the latest edge that sampled the port low after a high sample
  function automatic int core_edge_offset();
    return (!core_rst_n && core_history[0]) ? 0 : core_reset_age;
  endfunction

  function automatic int cfg_edge_offset();
    return (!cfg_rst_n && cfg_history[0]) ? 0 : cfg_reset_age;
  endfunction

  always @(posedge core_clk) begin : core_reset_outputs
    if (ready_to_run && core_reset_level()) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high while core_reset is high (edge %0d of the reset, core_rst_n history %b)",
                       core_reset_age, core_history[3:0]));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high while core_reset is high (edge %0d of the reset, core_rst_n history %b)",
                       core_reset_age, core_history[3:0]));
    end
  end

  always @(posedge cfg_clk) begin : cfg_reset_outputs
    if (ready_to_run && cfg_reset_level()) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail($sformatf("AXI4-Lite ready high while cfg_reset is high (aw %b w %b ar %b, cfg edge %0d of the reset)",
                       s_axil_awready, s_axil_wready, s_axil_arready, cfg_reset_age));
      if (s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite response valid while cfg_reset is high (b %b r %b, cfg edge %0d of the reset)",
                       s_axil_bvalid, s_axil_rvalid, cfg_reset_age));
    end
  end

  // Transfers and outputs around short resets. A peer reset by the port alone leaves its reset at the
  // first edge that samples the port high, while the block's own reset level acts up to two edges
  // later, so the ready and valid outputs must already be low in the cycle after the edge that samples
  // the port low. These checks cover the cycles before the reset level rises, the checks above the rest.
  bit port_reset_checks;

  always @(posedge core_clk) begin : core_port_reset_checks
    if (ready_to_run && port_reset_checks) begin
      if (core_rst_n && !(core_history[0] && core_history[1])) begin
        if (s_axis_tvalid && s_axis_tready)
          fail($sformatf("ingress beat taken at edge k+%0d of a core reset, before the reset acts (core_rst_n history %b)",
                         core_edge_offset(), core_history[3:0]));
        if (m_axis_tvalid && m_axis_tready)
          fail($sformatf("egress beat taken at edge k+%0d of a core reset, before the reset acts (core_rst_n history %b)",
                         core_edge_offset(), core_history[3:0]));
      end
      if (!(core_history[0] && core_history[1]) && core_history[2]) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high in the cycle after edge k+%0d of a core reset (core_rst_n history %b)",
                         core_edge_offset() - 1, core_history[3:0]));
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high in the cycle after edge k+%0d of a core reset (core_rst_n history %b)",
                         core_edge_offset() - 1, core_history[3:0]));
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_port_reset_checks
    if (ready_to_run && port_reset_checks) begin
      if (!(cfg_rst_n && cfg_history[0] && cfg_history[1])) begin
        if (s_axil_rvalid && s_axil_rready)
          fail($sformatf("R handshake at cfg edge e+%0d of a cfg reset (cfg_rst_n history %b)", cfg_edge_offset(),
                         {cfg_history[2:0], cfg_rst_n}));
        if (s_axil_bvalid && s_axil_bready)
          fail($sformatf("B handshake at cfg edge e+%0d of a cfg reset (cfg_rst_n history %b)", cfg_edge_offset(),
                         {cfg_history[2:0], cfg_rst_n}));
      end
      if (!cfg_history[0] && cfg_history[1]) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail($sformatf("AXI4-Lite ready high in the cfg cycle after edge e+%0d of a cfg reset (aw %b w %b ar %b)",
                         cfg_edge_offset() - 1, s_axil_awready, s_axil_wready, s_axil_arready));
        if (s_axil_bvalid || s_axil_rvalid)
          fail($sformatf("AXI4-Lite response valid in the cfg cycle after edge e+%0d of a cfg reset (b %b r %b)",
                         cfg_edge_offset() - 1, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // Edge traces of the reset ports and the ready and valid outputs. Entry i holds the port as sampled
  // at edge i and the outputs in the cycle after edge i.
  localparam int TRACE_EDGES = 256;
  localparam int TRACE_S_READY = 0;
  localparam int TRACE_M_VALID = 1;
  localparam int TRACE_AW_READY = 0;
  localparam int TRACE_W_READY = 1;
  localparam int TRACE_AR_READY = 2;
  localparam int TRACE_B_VALID = 3;
  localparam int TRACE_R_VALID = 4;
  bit trace_on;
  int core_trace_count;
  int cfg_trace_count;
  bit core_trace_port [TRACE_EDGES];
  logic [1:0] core_trace_out [TRACE_EDGES];
  bit cfg_trace_port [TRACE_EDGES];
  logic [4:0] cfg_trace_out [TRACE_EDGES];

  always @(posedge core_clk) begin : core_trace
    if (trace_on && core_trace_count < TRACE_EDGES) begin
      core_trace_port[core_trace_count] = core_rst_n;
      if (core_trace_count > 0)
        core_trace_out[core_trace_count - 1] = {m_axis_tvalid, s_axis_tready};
      core_trace_count++;
    end
  end

  always @(posedge cfg_clk) begin : cfg_trace
    if (trace_on && cfg_trace_count < TRACE_EDGES) begin
      cfg_trace_port[cfg_trace_count] = cfg_rst_n;
      if (cfg_trace_count > 0)
        cfg_trace_out[cfg_trace_count - 1] = {s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready,
                                              s_axil_awready};
      cfg_trace_count++;
    end
  end

  task automatic trace_start();
    core_trace_count = 0;
    cfg_trace_count = 0;
    trace_on = 1'b1;
  endtask

  // Where one traced output goes low for the rest of the reset and where it comes back, counted from
  // the edges k and h that sample the port first low and then high again. The reset level ends two
  // core edges or one cfg edge after h.
  function automatic string trace_edges(input bit core, input int signal, input string name);
    int count;
    int low;
    int high;
    int last_low;
    int settle;
    int rise;
    bit port;
    bit value;
    count = core ? core_trace_count - 1 : cfg_trace_count - 1;
    low = -1;
    high = -1;
    for (int i = 0; i < count; i++) begin
      port = core ? core_trace_port[i] : cfg_trace_port[i];
      if (low < 0 && !port)
        low = i;
      else if (low >= 0 && high < 0 && port)
        high = i;
    end
    last_low = core ? high + 1 : high;
    if (low < 1 || high < 0 || last_low >= count)
      return {name, " not traced around a reset"};
    settle = last_low + 1;
    for (int i = last_low; i >= low; i--) begin
      value = core ? core_trace_out[i][signal] : cfg_trace_out[i][signal];
      if (value)
        break;
      settle = i;
    end
    rise = -1;
    for (int i = last_low + 1; i < count && rise < 0; i++) begin
      value = core ? core_trace_out[i][signal] : cfg_trace_out[i][signal];
      if (value)
        rise = i;
    end
    if (settle > last_low)
      return $sformatf("%s high at the end of the reset", name);
    if (rise < 0)
      return $sformatf("%s low from the cycle after edge k+%0d, still low after edge h+%0d", name, settle - low,
                       count - 1 - high);
    return $sformatf("%s low from the cycle after edge k+%0d, high again after edge h+%0d", name, settle - low,
                     rise - high);
  endfunction

  // AXI4-Lite protocol
  bit aw_held;
  bit w_held;
  bit read_held;
  int idle_cycles;
  bit b_pending;
  logic [1:0] b_held_resp;
  bit r_pending;
  logic [31:0] r_held_data;

  always @(posedge cfg_clk) begin : axil_monitor
    if (!ready_to_run || cfg_quiet() || cfg_reset_level()) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      read_held <= 1'b0;
      idle_cycles <= 0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (aw_held && s_axil_awready)
        fail("awready high before the B handshake of the previous write");
      if (w_held && s_axil_wready)
        fail("wready high before the B handshake of the previous write");
      if (read_held && s_axil_arready)
        fail("arready high while a read is outstanding");
      if (s_axil_bvalid && !(aw_held && w_held))
        fail("bvalid without a write address and data taken");
      if (s_axil_rvalid && !read_held)
        fail("rvalid without a read outstanding");
      if (b_pending && (!s_axil_bvalid || s_axil_bresp != b_held_resp))
        fail("B response dropped or changed before bready");
      if (r_pending && (!s_axil_rvalid || s_axil_rdata != r_held_data))
        fail("R response dropped or changed before rready");
      if (s_axil_rvalid && s_axil_rresp != RESP_OKAY)
        fail($sformatf("rresp %b, expected OKAY", s_axil_rresp));
      if (idle_cycles >= 2 && !(s_axil_awready && s_axil_wready && s_axil_arready))
        fail($sformatf("AXI4-Lite idle but ready low (aw %b w %b ar %b)", s_axil_awready, s_axil_wready,
                       s_axil_arready));
      b_pending <= s_axil_bvalid && !s_axil_bready;
      b_held_resp <= s_axil_bresp;
      r_pending <= s_axil_rvalid && !s_axil_rready;
      r_held_data <= s_axil_rdata;
      if (s_axil_bvalid && s_axil_bready) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (s_axil_awvalid && s_axil_awready)
          aw_held <= 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          w_held <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready)
        read_held <= 1'b0;
      else if (s_axil_arvalid && s_axil_arready)
        read_held <= 1'b1;
      if (aw_held || w_held || read_held || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid ||
          s_axil_bvalid || s_axil_rvalid)
        idle_cycles <= 0;
      else
        idle_cycles <= idle_cycles + 1;
    end
  end

  // Check that s_axil_rdata changes only with a read response or to 0 in a cfg reset. A read dropped by
  // the reset must leave no value on the R channel.
  logic [31:0] rdata_before;
  logic rvalid_before;

  always @(posedge cfg_clk) begin : rdata_monitor
    if (ready_to_run && s_axil_rdata != rdata_before && !(s_axil_rvalid && !rvalid_before) && s_axil_rdata != 32'h0)
      fail($sformatf("s_axil_rdata changed from %h to %h with no read answered", rdata_before, s_axil_rdata));
    rdata_before <= s_axil_rdata;
    rvalid_before <= s_axil_rvalid;
  end

  // AXI4-Lite master. The channels are driven by clocked processes, because a task resumed by a
  // clock edge may see the flops of that edge already updated. Tasks post a request and wait for it.
  bit axil_random_timing;
  bit axil_hold_response;
  bit write_lock;
  bit read_lock;

  bit write_request;
  bit write_done;
  bit write_active;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_send_address;
  bit write_send_data;
  logic [1:0] write_response;
  bit write_aborted;
  bit write_address_done;
  bit write_data_done;
  int write_address_delay;
  int write_data_delay;
  int write_response_delay;
  int write_guard;

  always @(posedge cfg_clk) begin : axil_write_engine
    if (!ready_to_run) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      write_active = 1'b0;
    end else if (cfg_quiet()) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= peers_follow_port;
      if (write_active) begin
        write_active = 1'b0;
        write_aborted = 1'b1;
        write_done = 1'b1;
      end
    end else begin
      if (!write_active && write_request && !write_done) begin
        write_active = 1'b1;
        write_aborted = 1'b0;
        write_response = 2'bxx;
        write_address_done = !write_send_address;
        write_data_done = !write_send_data;
        write_address_delay = axil_random_timing ? random_axil(4) : 0;
        write_data_delay = axil_random_timing ? random_axil(4) : 0;
        write_response_delay = axil_random_timing ? random_axil(3) : 0;
        write_guard = 0;
      end else if (write_active) begin
        if (s_axil_awvalid && s_axil_awready)
          write_address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          write_data_done = 1'b1;
        if (s_axil_bvalid && s_axil_bready) begin
          write_response = s_axil_bresp;
          write_active = 1'b0;
          write_done = 1'b1;
        end else if (write_address_done && write_data_done && !(write_send_address && write_send_data)) begin
          write_active = 1'b0;
          write_done = 1'b1;
        end
        write_guard++;
        if (write_active && write_guard > 200) begin
          fail($sformatf("AXI4-Lite write to %h timed out", write_address));
          write_active = 1'b0;
          write_aborted = 1'b1;
          write_done = 1'b1;
        end
      end
      if (write_active && !write_address_done && write_address_delay == 0) begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= write_address;
      end else begin
        s_axil_awvalid <= 1'b0;
        if (write_active && write_address_delay > 0)
          write_address_delay--;
      end
      if (write_active && !write_data_done && write_data_delay == 0) begin
        s_axil_wvalid <= 1'b1;
        s_axil_wdata <= write_data;
        s_axil_wstrb <= write_strobe;
      end else begin
        s_axil_wvalid <= 1'b0;
        if (write_active && write_data_delay > 0)
          write_data_delay--;
      end
      if (write_active && write_address_done && write_data_done && write_response_delay == 0 &&
          !axil_hold_response) begin
        s_axil_bready <= 1'b1;
      end else begin
        s_axil_bready <= peers_follow_port && !(write_active && axil_hold_response);
        if (write_active && write_address_done && write_data_done && write_response_delay > 0)
          write_response_delay--;
      end
    end
  end

  bit read_request;
  bit read_done;
  bit read_active;
  logic [11:0] read_address;
  bit read_address_only;
  logic [31:0] read_data;
  bit read_aborted;
  bit read_address_done;
  int read_response_delay;
  int read_guard;

  always @(posedge cfg_clk) begin : axil_read_engine
    if (!ready_to_run) begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      read_active = 1'b0;
    end else if (cfg_quiet()) begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= peers_follow_port;
      if (read_active) begin
        read_active = 1'b0;
        read_aborted = 1'b1;
        read_done = 1'b1;
      end
    end else begin
      if (!read_active && read_request && !read_done) begin
        read_active = 1'b1;
        read_aborted = 1'b0;
        read_data = 32'hx;
        read_address_done = 1'b0;
        read_response_delay = axil_random_timing ? random_axil(3) : 0;
        read_guard = 0;
      end else if (read_active) begin
        if (s_axil_arvalid && s_axil_arready)
          read_address_done = 1'b1;
        if (s_axil_rvalid && s_axil_rready) begin
          read_data = s_axil_rdata;
          read_active = 1'b0;
          read_done = 1'b1;
        end else if (read_address_done && read_address_only) begin
          read_active = 1'b0;
          read_done = 1'b1;
        end
        read_guard++;
        if (read_active && read_guard > 200) begin
          fail($sformatf("AXI4-Lite read of %h timed out", read_address));
          read_active = 1'b0;
          read_aborted = 1'b1;
          read_done = 1'b1;
        end
      end
      s_axil_arvalid <= read_active && !read_address_done;
      s_axil_araddr <= read_address;
      if (read_active && read_address_done && !read_address_only && read_response_delay == 0 &&
          !axil_hold_response) begin
        s_axil_rready <= 1'b1;
      end else begin
        s_axil_rready <= peers_follow_port && !(read_active && axil_hold_response);
        if (read_active && read_address_done && read_response_delay > 0)
          read_response_delay--;
      end
    end
  end

  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit send_address, input bit send_data, output logic [1:0] response,
                                output bit aborted);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_send_address = send_address;
    write_send_data = send_data;
    write_done = 1'b0;
    write_request = 1'b1;
    wait (write_done);
    write_request = 1'b0;
    write_done = 1'b0;
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            output bit aborted);
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1'b1;
    axil_write_raw(address, data, 4'hF, 1'b1, 1'b1, response, aborted);
    write_lock = 1'b0;
  endtask

  task automatic axil_read_raw(input logic [11:0] address, input bit address_only, output logic [31:0] data,
                               output bit aborted);
    while (read_lock)
      @(posedge cfg_clk);
    read_lock = 1'b1;
    read_address = address;
    read_address_only = address_only;
    read_done = 1'b0;
    read_request = 1'b1;
    wait (read_done);
    read_request = 1'b0;
    read_done = 1'b0;
    data = read_data;
    aborted = read_aborted;
    read_lock = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit aborted);
    axil_read_raw(address, 1'b0, data, aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axil_write(address, data, response, aborted);
    if (aborted)
      fail($sformatf("write of %h to %h cut by reset", data, address));
    else if (response != RESP_OKAY)
      fail($sformatf("write of %h to %h: bresp %b, expected OKAY", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    axil_read(address, data, aborted);
    if (aborted)
      fail($sformatf("read of %h cut by reset", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_level(input int level, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[5:0] != 6'(level) || status[STATUS_FULL] != (level == 32) || status[STATUS_EMPTY] != (level == 0))
      fail($sformatf("%s: STATUS %h, expected LEVEL %0d", what, status, level));
  endtask

  function automatic logic [31:0] push_word(input logic [1:0] form, input logic [11:0] tag, input bit junk);
    logic [31:0] word;
    word = {4'h0, tag, 14'h0, form};
    if (junk) begin
      word[15:2] = 14'h2A55;
      word[31:28] = 4'hB;
    end
    return word;
  endfunction

  task automatic push_descriptor(input logic [1:0] form, input logic [11:0] tag, input logic [31:0] dest,
                                 output logic [1:0] response, output bit aborted);
    logic [1:0] dest_response;
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1'b1;
    axil_write_raw(ADDR_DESC_DEST, dest, 4'hF, 1'b1, 1'b1, dest_response, aborted);
    if (!aborted && dest_response != RESP_OKAY)
      fail($sformatf("DESC_DEST write: bresp %b", dest_response));
    if (!aborted)
      axil_write_raw(ADDR_DESC_PUSH, push_word(form, tag, random_axil(2) == 1), 4'hF, 1'b1, 1'b1, response, aborted);
    write_lock = 1'b0;
  endtask

  task automatic push_plan(input int p, output logic [1:0] response, output bit aborted);
    push_descriptor(tile_form(plan_tile[p]), plan_tag[p], plan_dest[p], response, aborted);
  endtask

  // Descriptor pusher
  bit pusher_on;
  bit pusher_busy;
  int push_ptr;
  int push_limit;
  logic [31:0] last_dest;

  initial begin : pusher
    logic [1:0] response;
    bit aborted;
    pusher_on = 1'b0;
    pusher_busy = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (pusher_on && !cfg_quiet() && push_ptr < push_limit && push_ptr < plan_length && push_ptr - started < 32) begin
        pusher_busy = 1'b1;
        push_plan(push_ptr, response, aborted);
        if (!aborted) begin
          last_dest = plan_dest[push_ptr];
          if (response != RESP_OKAY)
            fail($sformatf("descriptor push of plan entry %0d: bresp %b", push_ptr, response));
          else
            push_ptr++;
        end
        pusher_busy = 1'b0;
      end
    end
  end

  task automatic pusher_pause();
    pusher_on = 1'b0;
    while (pusher_busy)
      @(posedge cfg_clk);
  endtask

  // Background register reads
  bit reader_on;
  int reader_reads;

  initial begin : reader
    logic [31:0] data;
    bit aborted;
    reader_on = 1'b0;
    reader_reads = 0;
    forever begin
      @(posedge cfg_clk);
      if (reader_on && !cfg_quiet()) begin
        axil_read(ADDR_ID, data, aborted);
        if (!aborted && data != ID_VALUE)
          fail($sformatf("ID reads %h during traffic", data));
        axil_read(ADDR_STATUS, data, aborted);
        if (!aborted) begin
          reader_reads++;
          if (data[5:0] > 6'd32 || data[STATUS_FULL] != (data[5:0] == 6'd32) ||
              data[STATUS_EMPTY] != (data[5:0] == 6'd0))
            fail($sformatf("STATUS %h is not consistent", data));
        end
      end
    end
  end

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_tiles_out(input int target, input int limit);
    int waited;
    waited = 0;
    while (exp_ptr < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for tile %0d on egress (at %0d, %0d started, %0d pushed)", target - 1,
                       exp_ptr, started, push_ptr));
        break;
      end
    end
  endtask

  task automatic wait_ingress_done(input int target, input int limit);
    int waited;
    waited = 0;
    while (in_ptr < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for the ingress of tile %0d (at %0d beat %0d)", target - 1, in_ptr,
                       in_beat));
        break;
      end
    end
  endtask

  task automatic wait_in_position(input int p, input int b, input int limit);
    int waited;
    waited = 0;
    while (in_ptr < p || (in_ptr == p && in_beat < b)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for tile %0d beat %0d on ingress", p, b));
        break;
      end
    end
  endtask

  // Send plan entries up to the limit and wait for them
  task automatic run_plan(input int upto, input int limit);
    push_limit = upto;
    pusher_on = 1'b1;
    send_limit = upto;
    wait_tiles_out(upto, limit);
    wait_ingress_done(upto, limit);
  endtask

  // Send one plan entry to an idle engine, its descriptor pushed and prefetched before the first beat
  task automatic send_alone(input int p);
    push_limit = p + 1;
    pusher_on = 1'b1;
    while (push_ptr < p + 1)
      @(posedge cfg_clk);
    pusher_pause();
    wait_core(20);
    send_limit = p + 1;
    wait_tiles_out(p + 1, 400);
    wait_ingress_done(p + 1, 100);
    wait_core(30);
  endtask

  // Check that nothing is in flight and the counters match
  task automatic check_idle(input logic [2:0] errors, input string what);
    logic [31:0] status;
    wait_core(30);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_CORE_RESET])
      fail($sformatf("%s: STATUS %h shows BUSY or CORE_RESET when idle", what, status));
    if (status[5:0] != 6'(push_ptr - started))
      fail($sformatf("%s: STATUS LEVEL %0d, expected %0d", what, status[5:0], push_ptr - started));
    expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'(count_in), {what, ", TILES_IN"});
    expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'(count_out), {what, ", TILES_OUT"});
    expect_reg(ADDR_ERROR, 32'h7, {29'h0, errors}, {what, ", ERROR"});
    note($sformatf("idle: %0d tiles in, %0d out, STATUS %h", count_in, count_out, status));
  endtask

  // Registers after a reset of both domains
  task automatic check_reset_values(input string what);
    logic [31:0] status;
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", ID"});
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ", CTRL"});
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, {what, ", DESC_DEST"});
    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR"});
    expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h0, {what, ", TILES_IN"});
    expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'h0, {what, ", TILES_OUT"});
    expect_reg(ADDR_DESC_PUSH, 32'hFFFF_FFFF, 32'h0, {what, ", DESC_PUSH"});
    reg_read(ADDR_STATUS, status);
    if (status != 32'h0000_0200)
      fail($sformatf("%s: STATUS %h, expected 00000200", what, status));
  endtask

  // Reset driver. Both reset inputs change only at core_clk edges between cfg_clk edges, or at
  // any core_clk edge for a core pulse alone, so every domain samples them one edge later.
  bit reset_go;
  bit reset_release;
  int reset_align;
  int reset_core_cycles;
  int reset_core_delay;
  int reset_cfg_cycles;
  int reset_cfg_delay;
  int reset_step;
  longint reset_start_cycle;

  always @(posedge core_clk) begin : reset_driver
    int span;
    if (reset_release) begin
      if (cfg_clk == 1'b0) begin
        core_rst_n <= 1'b1;
        cfg_rst_n <= 1'b1;
        reset_release = 1'b0;
      end
    end else if (reset_go) begin
      if (reset_step < 0 && (reset_align < 0 || cfg_clk == reset_align[0])) begin
        reset_step = 0;
        reset_start_cycle = cycle;
      end
      if (reset_step >= 0) begin
        core_rst_n <= !(reset_core_cycles > 0 && reset_step >= reset_core_delay &&
                        reset_step < reset_core_delay + reset_core_cycles);
        cfg_rst_n <= !(reset_cfg_cycles > 0 && reset_step >= reset_cfg_delay &&
                       reset_step < reset_cfg_delay + 2 * reset_cfg_cycles);
        span = reset_core_delay + reset_core_cycles;
        if (reset_cfg_delay + 2 * reset_cfg_cycles > span)
          span = reset_cfg_delay + 2 * reset_cfg_cycles;
        if (reset_step >= span)
          reset_go = 1'b0;
        else
          reset_step++;
      end
    end
  end

  // Pulse the resets: core cycles and cfg cycles low, each after a delay in core cycles from the start.
  // With align 0 the first low sample falls on a cfg_clk edge, with 1 between cfg_clk edges.
  task automatic pulse_resets(input int core_cycles, input int core_delay, input int cfg_cycles, input int cfg_delay,
                              input int align);
    reset_core_cycles = core_cycles;
    reset_core_delay = core_delay;
    reset_cfg_cycles = cfg_cycles;
    reset_cfg_delay = cfg_delay;
    reset_align = cfg_cycles > 0 ? 0 : align;
    reset_step = -1;
    reset_go = 1'b1;
    wait (!reset_go);
  endtask

  task automatic wait_core_out_of_reset(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_CORE_RESET] && polls < 20);
    if (status[STATUS_CORE_RESET])
      fail($sformatf("%s: STATUS.CORE_RESET still set", what));
  endtask

  // Start-up: both resets, then the registers at their reset values
  task automatic start_up();
    phase = "start-up";
    repeat (12) @(posedge core_clk);
    ready_to_run = 1'b1;
    reset_release = 1'b1;
    wait (!reset_release);
    wait_core(10);
    check_reset_values("after start-up reset");
  endtask

  task automatic print_latency_summary();
    int worst;
    int count;
    longint total;
    worst = 0;
    count = 0;
    total = 0;
    for (int p = 0; p < plan_length; p++)
      if (plan_latency[p] >= 0 && plan_latency_check[p]) begin
        count++;
        total += longint'(plan_latency[p]);
        if (plan_latency[p] > worst)
          worst = plan_latency[p];
      end
    if (count > 0)
      note($sformatf("latency without m_axis backpressure: %0d tiles, mean %0.2f, worst %0d cycles (limit %0d)",
                     count, real'(total) / count, worst, LATENCY_LIMIT));
  endtask

  // Mean cycles between the trailer handshakes of plan entries first to last
  function automatic real tile_period(input int first, input int last);
    if (last <= first || plan_trailer_cycle[first] < 0 || plan_trailer_cycle[last] < 0)
      return 1.0e6;
    return real'(plan_trailer_cycle[last] - plan_trailer_cycle[first]) / (last - first);
  endfunction

  function automatic int worst_latency(input int first, input int last);
    int worst;
    worst = -1;
    for (int p = first; p <= last; p++)
      if (plan_latency[p] > worst)
        worst = plan_latency[p];
    return worst;
  endfunction

  // Phases that report their own count of failed checks
  int phase_first_fail;

  task automatic phase_begin(input string name);
    phase = name;
    phase_first_fail = fails;
  endtask

  task automatic phase_end();
    note($sformatf("%0d checks failed", fails - phase_first_fail));
  endtask

  // Tests

  task automatic test_workload();
    int p;
    int first_p [3];
    int last_p [3];
    int tiles [3];
    real mean;
    start_up();
    phase = "workload";
    for (int c = 0; c < 3; c++) begin
      first_p[c] = -1;
      last_p[c] = -1;
      tiles[c] = 0;
    end
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);

    // Queue 32 descriptors before enabling, so the ingress never waits for one
    push_limit = 32;
    pusher_on = 1'b1;
    while (push_ptr < 32)
      @(posedge cfg_clk);
    expect_level(32, "32 descriptors queued");
    send_limit = plan_length;
    reg_write(ADDR_CTRL, 32'h1);
    note($sformatf("%0d tiles back to back, ingress always valid, m_axis_tready high", plan_length));
    run_plan(plan_length, 6000);

    // Mean cycles per tile between trailer handshakes of one class
    for (p = 0; p < plan_length; p++) begin
      int c;
      c = tile_class(plan_tile[p]);
      if (c >= 1 && c <= 2 && plan_trailer_cycle[p] >= 0) begin
        if (first_p[c] < 0)
          first_p[c] = p;
        last_p[c] = p;
        tiles[c]++;
      end
    end
    for (int c = 1; c <= 2; c++) begin
      if (tiles[c] < 2) begin
        fail($sformatf("workload class %0d has %0d tiles out", c, tiles[c]));
        continue;
      end
      mean = real'(plan_trailer_cycle[last_p[c]] - plan_trailer_cycle[first_p[c]]) / (last_p[c] - first_p[c]);
      if (c == CLASS_85PCT)
        $display("FIGURE tile_cycles_85pct %0.2f", mean);
      else
        $display("FIGURE tile_cycles_dense %0.2f", mean);
      if ((c == CLASS_85PCT && mean > 32.0) || (c == CLASS_DENSE && mean > 35.0))
        fail($sformatf("class %0d takes %0.2f cycles a tile, over its bound of %0d", c, mean,
                       c == CLASS_85PCT ? 32 : 35));
    end
    print_latency_summary();
    check_idle(3'b000, "after the workload");
  endtask

  // Runs of back-to-back tiles of one shape, or of two shapes alternating. A shape of several
  // variants uses them in turn.
  function automatic void throughput_shape(input int shape, output string name, output int first_tile,
                                           output int first_variants, output int second_tile);
    first_variants = 1;
    second_tile = -1;
    case (shape)
      0: begin name = "zero"; first_tile = THR_ZERO; end
      1: begin name = "zero_bitmap_and_24"; first_tile = THR_ZERO; second_tile = THR_ZERO_24; end
      2: begin name = "nonzero_1"; first_tile = THR_NONZERO_1; first_variants = THR_VARIANTS; end
      3: begin name = "nonzero_4"; first_tile = THR_NONZERO_4; first_variants = THR_VARIANTS; end
      4: begin name = "nonzero_32"; first_tile = THR_NONZERO_32; first_variants = THR_VARIANTS; end
      5: begin name = "nonzero_64"; first_tile = THR_NONZERO_64; first_variants = THR_VARIANTS; end
      6: begin name = "one_a_row"; first_tile = THR_ONE_A_ROW; end
      7: begin name = "nonzero_870"; first_tile = THR_NONZERO_870; end
      8: begin name = "dense_and_zero"; first_tile = THR_DENSE; second_tile = THR_ZERO; end
      9: begin name = "870_and_zero"; first_tile = THR_NONZERO_870; second_tile = THR_ZERO; end
      10: begin name = "short_columns_0_870"; first_tile = THR_COLUMNS_0_870; end
      11: begin name = "short_columns_1_807"; first_tile = THR_COLUMNS_1_807; end
      12: begin name = "short_columns_20_864"; first_tile = THR_COLUMNS_20_864; end
      13: begin name = "short_columns_1_870"; first_tile = THR_COLUMNS_1_870; end
      14: begin name = "short_rows_0_869"; first_tile = THR_ROWS_0_869; end
      15: begin name = "short_rows_1_869"; first_tile = THR_ROWS_1_869; end
      16: begin name = "short_rows_1_807"; first_tile = THR_ROWS_1_807; end
      17: begin name = "short_rows_20_807"; first_tile = THR_ROWS_20_807; end
      18: begin name = "short_rows_12_776"; first_tile = THR_ROWS_12_776; end
      19: begin name = "record0_33"; first_tile = THR_RECORD0_33; end
      20: begin name = "record0_34"; first_tile = THR_RECORD0_34; end
      21: begin name = "short_columns_2_870"; first_tile = THR_COLUMNS_2_870; end
      22: begin name = "short_columns_4_870"; first_tile = THR_COLUMNS_4_870; end
      23: begin name = "short_columns_ramp_870"; first_tile = THR_COLUMNS_RAMP_870; end
      24: begin name = "short_rows_16_870"; first_tile = THR_ROWS_16_870; end
      25: begin name = "short_rows_10_870"; first_tile = THR_ROWS_10_870; end
      default: begin name = "short_rows_12_870"; first_tile = THR_ROWS_12_870; end
    endcase
  endfunction

  // Cycles a tile may take: 32 up to 870 nonzeros (85%), 35 above
  function automatic real tile_bound(input int tile);
    return tile_nonzeros(tile) <= 870 ? 32.0 : 35.0;
  endfunction

  // Run 40 back-to-back tiles of one shape and check their mean cycles a tile against their bounds
  task automatic throughput_run(input string name, input int first_tile, input int first_variants,
                                input int second_tile);
    int p;
    int first;
    real mean;
    real bound;
    phase_begin($sformatf("throughput %s", name));

    // Queue 32 descriptors before enabling, so the ingress never waits for one
    reg_write(ADDR_CTRL, 32'h0);
    first = plan_length;
    for (int i = 0; i < THR_TILES; i++)
      p = plan_add(second_tile >= 0 && i % 2 == 1 ? second_tile : first_tile + i % first_variants, 1'b1);
    push_limit = first + 32;
    pusher_on = 1'b1;
    while (push_ptr < first + 32)
      @(posedge cfg_clk);
    send_limit = plan_length;
    reg_write(ADDR_CTRL, 32'h1);
    run_plan(plan_length, 100 * THR_TILES);
    pusher_pause();

    // Mean over the tiles after the first few, each against its own bound
    bound = 0.0;
    for (int i = first + THR_SKIPPED; i <= p; i++)
      bound += tile_bound(plan_tile[i]);
    bound = bound / (p - first - THR_SKIPPED + 1);
    mean = tile_period(first + THR_SKIPPED - 1, p);
    $display("FIGURE tile_cycles_%s %0.2f", name, mean);
    if (mean > bound)
      fail($sformatf("tiles of shape %s back to back take %0.2f cycles each, over %0.2f", name, mean, bound));
    note($sformatf("%0.2f cycles a tile (bound %0.2f), worst latency %0d cycles", mean, bound,
                   worst_latency(first, p)));
    phase_end();
  endtask

  task automatic throughput_shapes();
    int first_tile;
    int first_variants;
    int second_tile;
    string name;
    for (int shape = 0; shape < THR_SHAPES; shape++) begin
      throughput_shape(shape, name, first_tile, first_variants, second_tile);
      throughput_run(name, first_tile, first_variants, second_tile);
      wait_core(30);
    end
  endtask

  task automatic test_latency();
    int p;
    start_up();
    phase = "latency back to back";
    reg_write(ADDR_CTRL, 32'h1);
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 4000);
    check_idle(3'b000, "after back-to-back tiles");

    // Each tile alone
    phase = "latency one tile at a time";
    for (int t = 0; t < 12; t++) begin
      p = plan_add(t, 1'b1);
      run_plan(plan_length, 400);
      wait_core(30);
    end

    // Ingress gaps, m_axis_tready high
    phase = "latency with ingress gaps";
    in_mode = IN_RANDOM;
    in_valid_percent = 60;
    for (int t = 0; t < tile_count; t += 2)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 4000);
    in_mode = IN_ALWAYS;
    print_latency_summary();
    check_idle(3'b000, "after the latency cases");
  endtask

  task automatic test_window();
    int p;
    int first;
    int stall_tiles;
    int asserted;
    int worst;
    logic [2:0] errors;
    start_up();
    phase = "window back to back";
    reg_write(ADDR_CTRL, 32'h1);
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 4000);

    // Same tiles with the window filled at other times
    phase = "window with ingress gaps";
    in_mode = IN_RANDOM;
    in_valid_percent = 50;
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 6000);
    in_mode = IN_ALWAYS;
    print_latency_summary();
    check_idle(3'b000, "after the window cases");

    // Tiles right after sink stalls, from their own case file
    load_case("tests/cases/stalls.hex");
    cross_check_case();

    // Take a longer random phase from +stall_tiles, for runs outside the sign-off bench
    stall_tiles = STALL_TILES;
    void'($value$plusargs("stall_tiles=%d", stall_tiles));
    watchdog_limit = cycle + 100 * stall_tiles + 100000;
    first = plan_length;
    latency_window = 1'b1;
    stall_directed();
    stall_random(stall_tiles);
    latency_window = 1'b0;
    out_mode = OUT_ALWAYS;

    // Report the tiles asserted over both stall phases
    phase = "window after sink stalls";
    asserted = 0;
    worst = -1;
    errors = '0;
    for (p = first; p < plan_length; p++) begin
      errors |= tile_errors(plan_tile[p]);
      if (plan_latency_check[p] && plan_latency[p] >= 0) begin
        asserted++;
        if (plan_latency[p] > worst)
          worst = plan_latency[p];
      end
    end
    $display("FIGURE window_stall_tiles %0d", asserted);
    $display("FIGURE window_stall_latency_worst %0d", worst);
    check_idle(errors, "after the sink stalls");
  endtask

  // Counts of a stall phase: tiles within the bound's window, the others, and held last beats taken shortly
  // after a stall. A phase with no tile in the window has checked nothing, so it fails.
  task automatic stall_summary(input int first);
    int asserted;
    int outside;
    int late;
    int over;
    int worst;
    int worst_outside;
    int held;
    int held_near;
    int held_near_asserted;
    int near_worst;
    longint gap;
    logic [2:0] errors;
    asserted = 0;
    outside = 0;
    late = 0;
    over = 0;
    worst = -1;
    worst_outside = -1;
    held = 0;
    held_near = 0;
    held_near_asserted = 0;
    near_worst = -1;
    for (int p = first; p < plan_length; p++) begin
      if (plan_latency[p] < 0)
        continue;
      errors = tile_errors(plan_tile[p]);
      if (plan_latency_check[p]) begin
        asserted++;
        if (plan_latency[p] > LATENCY_LIMIT)
          over++;
        if (plan_latency[p] > worst)
          worst = plan_latency[p];
      end else if (errors[1]) begin
        late++;
      end else begin
        outside++;
        if (plan_latency[p] > worst_outside)
          worst_outside = plan_latency[p];
      end

      // Held last beats taken with m_axis_tready last low 5 to 7 edges before the handshake
      if (plan_close_offer_cycle[p] < plan_close_cycle[p]) begin
        held++;
        gap = plan_close_cycle[p] - plan_close_ready_low[p];
        if (gap >= 5 && gap <= 7) begin
          held_near++;
          if (plan_latency_check[p]) begin
            held_near_asserted++;
            if (plan_latency[p] > near_worst)
              near_worst = plan_latency[p];
          end
        end
      end
    end
    note($sformatf("%0d tiles, %0d sink stalls, %0d of them aimed at a last beat", plan_length - first, out_stalls,
                   out_aim_stalls));
    note($sformatf("%0d tiles in the window of the bound, worst %0d cycles, %0d over %0d", asserted, worst, over,
                   LATENCY_LIMIT));
    note($sformatf("not asserted: %0d tiles with m_axis_tready low in the window, worst %0d cycles, %0d with a late tlast",
                   outside, worst_outside, late));
    note($sformatf("%0d last beats held, %0d taken with m_axis_tready last low 5 to 7 edges before, %0d of them in %s",
                   held, held_near, held_near_asserted, $sformatf("the window, worst %0d cycles", near_worst)));
    if (asserted == 0)
      fail("no tile had m_axis_tready high over the window of the latency bound");
  endtask

  // Tiles A, B and C of the stalls case file back to back with their descriptors queued, and the sink stalled
  // for 4 to 24 cycles from 0 to 31 cycles after the handshake of C's first beat
  task automatic stall_directed();
    int first;
    int a;
    int c;
    int p;
    int length;
    longint close;
    phase_begin("2:4 tiles after a sink stall while the last tile's last beat waits");
    first = plan_length;
    out_stalls = 0;
    out_aim_stalls = 0;
    out_mode = OUT_AIMED;
    out_aim_random = 1'b0;
    out_background = 1'b0;
    out_aim_beat = 0;
    out_high_min = 0;
    out_high_max = 0;
    out_high_left = 0;
    for (int l = 0; l < STALL_LENGTHS; l++) begin
      length = STALL_LENGTH_FIRST + l * STALL_LENGTH_STEP;
      out_aim_low_min = length;
      out_aim_low_span = 1;
      for (int delay = 0; delay < STALL_DELAYS; delay++) begin
        a = plan_add(STL_FIRST, 1'b0);
        p = plan_add(STL_PAYLOAD, 1'b0);
        c = plan_add(STL_ZERO, 1'b0);
        out_aim_ptr = c;
        out_aim_delay = delay;
        out_aim_cycle = -1;
        push_limit = plan_length;
        pusher_on = 1'b1;
        while (push_ptr < plan_length)
          @(posedge cfg_clk);
        run_plan(plan_length, 1000);
        wait_core(30);
        close = plan_close_cycle[c];
        if (out_aim_cycle < 0)
          fail($sformatf("no stall after the first beat of tile %0d", c));
        else
          note($sformatf("stall %0d cycles after the first beat of tile %0d: m_axis_tready low at edges %s to %s, %s",
                         delay, c, edge_from(out_aim_cycle + 1, close), edge_from(out_aim_cycle + longint'(length), close),
                         $sformatf("latency %0d, %0d and %0d cycles", plan_latency[a], plan_latency[p], plan_latency[c])));
      end
    end
    out_aim_delay = 0;
    stall_summary(first);
    phase_end();
  endtask

  // Tiles of the stalls case file in random order against a sink that stalls for 2 to 24 cycles after 10 to 80
  // cycles of ready. Half the tiles also draw a stall of 12 to 24 cycles from the handshake of the fourth or
  // fifth beat before their last one, because stalls at random times seldom end just before a held last beat
  // is taken.
  task automatic stall_random(input int tiles);
    int first;
    int p;
    phase_begin("tiles of both formats between sink stalls");
    first = plan_length;
    out_stalls = 0;
    out_aim_stalls = 0;
    out_mode = OUT_AIMED;
    out_aim_random = 1'b1;
    out_aim_percent = 50;
    out_aim_lead = 4;
    out_aim_lead_span = 2;
    out_aim_low_min = 12;
    out_aim_low_span = 13;
    out_aim_mark = -1;
    out_background = 1'b1;
    out_low_min = 2;
    out_low_span = 23;
    out_high_min = 10;
    out_high_max = 80;
    out_high_left = 10;
    for (int i = 0; i < tiles; i++)
      p = plan_add(random_test(tile_count), 1'b0);
    run_plan(plan_length, 100 * tiles);
    out_mode = OUT_ALWAYS;
    out_aim_random = 1'b0;
    stall_summary(first);
    phase_end();
  endtask

  task automatic test_errors();
    int p;
    logic [2:0] sticky;
    logic [2:0] all_errors;
    logic [31:0] data;
    start_up();
    reg_write(ADDR_CTRL, 32'h1);

    // One tile at a time, ERROR read after each
    phase = "errors one tile at a time";
    sticky = 3'b000;
    all_errors = 3'b000;
    for (int t = 0; t < tile_count; t++) begin
      p = plan_add(t, 1'b1);
      run_plan(plan_length, 1000);
      wait_core(12);
      sticky = sticky | tile_errors(t);
      all_errors = all_errors | tile_errors(t);
      note($sformatf("case tile %0d sets %b, ERROR expected %b", t, tile_errors(t), sticky));
      expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, {29'h0, sticky}, $sformatf("ERROR after case tile %0d", t));

      // Clear in several ways, sometimes after the next tile
      if (sticky != 3'b000 && t % 3 != 1) begin
        reg_write(ADDR_ERROR, 32'h0);
        expect_reg(ADDR_ERROR, 32'h7, {29'h0, sticky}, "ERROR after writing 0");
        for (int bit_index = 0; bit_index < 3; bit_index++)
          if (sticky[bit_index]) begin
            reg_write(ADDR_ERROR, 32'h1 << bit_index);
            sticky[bit_index] = 1'b0;
            expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, {29'h0, sticky}, $sformatf("ERROR after clearing bit %0d", bit_index));
          end
      end
    end
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, 32'h7, 32'h0, "ERROR after writing all ones");

    // Back to back, every error tile followed at once by the next tile
    phase = "errors back to back";
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 3000);
    wait_core(12);
    expect_reg(ADDR_ERROR, 32'h7, {29'h0, all_errors}, "ERROR after the back-to-back error tiles");
    reg_write(ADDR_ERROR, 32'h7);

    // Early tlast on a beat that ends many short records, each tile alone with its descriptor queued
    phase_begin("early tlast after short records, each tile alone");
    for (int t = ERR_EARLY_SHORT_FIRST; t < ERR_EARLY_SHORT_FIRST + ERR_EARLY_SHORT_COUNT; t++) begin
      p = plan_add(t, 1'b1);
      send_alone(p);
      note($sformatf("case tile %0d, tlast on beat %0d, %0d records in it: latency %0d cycles (limit %0d)", t,
                     tile_close_beat(t), tile_tail_records(t), plan_latency[p], LATENCY_LIMIT));
    end
    expect_reg(ADDR_ERROR, 32'h7, 32'h1, "ERROR after the early tlast tiles");
    reg_write(ADDR_ERROR, 32'h7);
    phase_end();

    phase = "errors";
    print_latency_summary();
    check_idle(3'b000, "after the error cases");
  endtask

  task automatic test_registers();
    int p;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    start_up();
    phase = "register map";
    axil_random_timing = 1'b1;

    // Read-only and unmapped registers
    expect_reg(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(ADDR_TILES_IN, 32'h1234_5678);
    reg_write(ADDR_TILES_OUT, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN after a write");
    expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT after a write");
    expect_level(0, "STATUS after a write");
    expect_reg(ADDR_DESC_PUSH, 32'hFFFF_FFFF, 32'h0, "DESC_PUSH read");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h020 : i == 1 ? 12'h03C : i == 2 ? 12'h100 : i == 3 ? 12'h800 : 12'hFFF;
      reg_write(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address %h", address));
    end
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, "DESC_DEST after unmapped writes");

    // Read-write registers, with both orders of address and data
    for (int i = 0; i < 6; i++) begin
      data = 32'hA5A5_5A5A ^ (32'h1111_1111 * i);
      reg_write(ADDR_DESC_DEST | 12'(i % 4), data);
      expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, data, "DESC_DEST read back");
    end
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1'b1;
    axil_write_raw(ADDR_CTRL, 32'h1, 4'h0, 1'b1, 1'b1, response, aborted);
    write_lock = 1'b0;
    if (aborted || response != RESP_OKAY)
      fail("CTRL write with no strobes did not complete with OKAY");
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written with wstrb 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL written with bit 0 clear");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written with all ones");
    reg_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL cleared");

    // Reserved formats are refused
    phase = "descriptor queue";
    for (int form = 2; form < 4; form++) begin
      push_descriptor(2'(form), 12'h5A5, 32'hCAFE_0000, response, aborted);
      if (aborted || response != RESP_SLVERR)
        fail($sformatf("push of format %0d: bresp %b, expected SLVERR", form, response));
    end
    expect_level(0, "after pushes of reserved formats");

    // Fill the queue, then one more
    for (int t = 0; t < 33; t++)
      p = plan_add(t, 1'b1);
    for (int i = 0; i < 32; i++) begin
      push_plan(i, response, aborted);
      if (aborted || response != RESP_OKAY)
        fail($sformatf("push %0d: bresp %b, expected OKAY", i + 1, response));
      if (i == 0 || i == 15 || i == 30 || i == 31)
        expect_level(i + 1, $sformatf("after push %0d", i + 1));
    end
    push_ptr = 32;
    push_plan(32, response, aborted);
    if (aborted || response != RESP_SLVERR)
      fail($sformatf("push to a full queue: bresp %b, expected SLVERR", response));
    expect_level(32, "after a push to the full queue");
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h0, "BUSY with CTRL.ENABLE clear");

    // Nothing starts while CTRL.ENABLE is clear
    send_limit = 1;
    wait_core(40);
    if (started != 0)
      fail("a tile started with CTRL.ENABLE clear");

    // Drain the queue, BUSY seen in a paused tile
    phase = "queue drain";
    in_stop_on = 1'b1;
    in_stop_ptr = 1;
    in_stop_beat = 1;
    send_limit = 32;
    reg_write(ADDR_CTRL, 32'h1);
    wait_in_position(1, 1, 400);
    wait_core(10);
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "BUSY in a paused tile");
    in_stop_on = 1'b0;
    reader_on = 1'b1;
    push_limit = 32;
    wait_tiles_out(32, 3000);
    wait_ingress_done(32, 100);
    reader_on = 1'b0;
    check_idle(3'b000, "after draining the queue");

    // The refused descriptor is pushed again
    phase = "queue refill";
    run_plan(plan_length, 500);
    for (int t = 33; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 1000);
    print_latency_summary();
    check_idle(3'b000, "after the queue run");
  endtask

  task automatic test_backpressure();
    int p;
    start_up();
    axil_random_timing = 1'b1;
    reader_on = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);

    // Random valid and ready
    phase = $sformatf("random backpressure, seed %0d", seed);
    in_mode = IN_RANDOM;
    in_valid_percent = 55 + random_test(30);
    out_mode = OUT_RANDOM;
    out_ready_percent = 45 + random_test(40);
    note($sformatf("s_axis_tvalid %0d%%, m_axis_tready %0d%%", in_valid_percent, out_ready_percent));
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b0);
    run_plan(plan_length, 12000);

    // m_axis_tready toggling every cycle
    phase = "m_axis_tready toggling";
    in_mode = IN_ALWAYS;
    out_mode = OUT_TOGGLE;
    for (int t = 0; t < 10; t++)
      p = plan_add(t, 1'b0);
    run_plan(plan_length, 3000);

    // Slow consumer and a fast one
    phase = "m_axis_tready mostly low";
    out_mode = OUT_RANDOM;
    out_ready_percent = 15;
    for (int t = 10; t < 14; t++)
      p = plan_add(t, 1'b0);
    run_plan(plan_length, 4000);
    out_mode = OUT_ALWAYS;
    reader_on = 1'b0;
    check_idle(3'b000, "after the backpressure runs");
  endtask

  task automatic test_boundaries();
    int p;
    start_up();
    reg_write(ADDR_CTRL, 32'h1);

    // m_axis_tready low when the first payload beat and the trailer are offered
    for (int stall = 1; stall <= 6; stall += 5) begin
      phase = $sformatf("m_axis_tready low %0d cycles at tile boundaries", stall);
      out_mode = OUT_BOUNDARY;
      out_stall = stall;
      out_stall_mark = -1;
      for (int t = 0; t < tile_count; t++)
        p = plan_add(t, 1'b0);
      run_plan(plan_length, 3000);
    end

    // s_axis_tvalid gaps before the first and the last beat, m_axis_tready high
    phase = "s_axis_tvalid gaps at tile boundaries";
    out_mode = OUT_ALWAYS;
    in_mode = IN_BOUNDARY;
    in_gap_max = 5;
    in_gap_mark = -1;
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 3000);

    // Both at once
    phase = "gaps and stalls at tile boundaries";
    out_mode = OUT_BOUNDARY;
    out_stall = 2;
    in_gap_max = 2;
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b0);
    run_plan(plan_length, 3000);
    in_mode = IN_ALWAYS;
    out_mode = OUT_ALWAYS;
    print_latency_summary();
    check_idle(3'b000, "after the boundary cases");
  endtask

  // Resync the descriptor pusher after the queue was emptied by a reset
  task automatic pusher_resync();
    wait_core(2);
    push_ptr = started;
  endtask

  task automatic test_core_reset();
    int p;
    int fresh;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    start_up();
    reader_on = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);

    // Core reset after beat 12 of tile 3, AXI4-Lite reads running on
    phase = "core reset in mid-tile";
    push_limit = plan_length;
    pusher_on = 1'b1;
    send_limit = plan_length;
    wait_in_position(3, 12, 600);
    pusher_pause();
    note($sformatf("core reset with %0d tiles started, %0d out, egress at beat %0d", started, exp_ptr, out_beat));
    fork
      pulse_resets(80, 0, 0, 0, -1);
      begin
        wait_cfg(5);
        expect_reg(ADDR_STATUS, (32'h1 << STATUS_CORE_RESET) | 32'h3F, 32'h1 << STATUS_CORE_RESET,
                   "STATUS during core reset");
        expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN during core reset");
        push_descriptor(2'd0, 12'h777, 32'h7777_7777, response, aborted);
        if (aborted || response != RESP_SLVERR)
          fail($sformatf("push during core reset: bresp %b, expected SLVERR", response));
        last_dest = 32'h7777_7777;
        expect_reg(ADDR_STATUS, 32'h3F, 32'h0, "LEVEL after a push during core reset");
      end
    join
    wait_core_out_of_reset("after the mid-tile core reset");
    expect_reg(ADDR_CTRL, 32'h1, 32'h1, "CTRL kept through core reset");
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, last_dest, "DESC_DEST kept through core reset");
    expect_reg(ADDR_ERROR, 32'h7, 32'h0, "ERROR after core reset");
    expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN after core reset");
    expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT after core reset");
    expect_level(0, "queue after core reset");
    pusher_resync();
    note($sformatf("resuming at plan entry %0d", push_ptr));
    pusher_on = 1'b1;
    wait_tiles_out(push_ptr + 4, 800);

    // Core reset while egress is in mid-tile, then a push and a beat in the first cycle after it
    phase = "core reset in mid-egress";
    while (out_beat < 5)
      @(posedge core_clk);
    pusher_pause();
    pulse_resets(6, 0, 0, 0, -1);
    fresh = started;
    send_limit = fresh + 3;
    push_limit = fresh + 3;
    fork
      begin
        push_plan(fresh, response, aborted);
        note($sformatf("push in the first cycle after core reset: bresp %b", response));
        push_ptr = (!aborted && response == RESP_OKAY) ? fresh + 1 : fresh;
        if (aborted || (response != RESP_OKAY && response != RESP_SLVERR))
          fail($sformatf("push right after core reset: bresp %b", response));
      end
      begin
        axil_read(ADDR_STATUS, data, aborted);
        if (aborted)
          fail("STATUS read right after core reset cut");
      end
    join
    wait_core_out_of_reset("after the mid-egress core reset");
    pusher_on = 1'b1;
    wait_tiles_out(fresh + 3, 800);
    check_idle(3'b000, "after the mid-egress core reset");
    send_limit = plan_length;

    // One-cycle core resets on both cfg_clk phases, with descriptors queued
    for (int cfg_phase = 0; cfg_phase < 2; cfg_phase++) begin
      phase = $sformatf("one-cycle core reset, cfg phase %0d", cfg_phase);
      pusher_pause();
      wait_tiles_out(push_ptr, 1500);
      reg_write(ADDR_CTRL, 32'h0);
      push_limit = push_ptr + 3;
      pusher_on = 1'b1;
      while (push_ptr < push_limit)
        @(posedge cfg_clk);
      pusher_pause();
      wait_core(10);
      expect_level(3, "three descriptors queued");
      pulse_resets(1, 0, 0, 0, cfg_phase);
      wait_core(12);
      wait_core_out_of_reset("after a one-cycle core reset");
      expect_level(0, "queue after a one-cycle core reset");
      expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN after a one-cycle core reset");
      expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT after a one-cycle core reset");
      fresh = started;
      for (int i = fresh; i < fresh + 3; i++)
        plan_retag(i);
      push_ptr = fresh;
      push_limit = plan_length;
      pusher_on = 1'b1;
      reg_write(ADDR_CTRL, 32'h1);
      wait_tiles_out(fresh + 3, 800);
    end

    // One-cycle core reset in mid-traffic, in a bitmap tile and in a 2:4 tile
    for (int form = 0; form < 2; form++) begin
      phase = $sformatf("one-cycle core reset in mid-traffic, format %0d", form);
      fresh = started;
      while (tile_form(plan_tile[fresh]) != 2'(form))
        fresh++;
      wait_in_position(fresh, 5, 1500);
      pusher_pause();
      note($sformatf("one-cycle core reset at beat %0d of tile %0d", in_beat, in_ptr));
      pulse_resets(1, 0, 0, 0, -1);
      wait_core(6);
      wait_core_out_of_reset("after a one-cycle core reset in traffic");
      expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a one-cycle core reset in traffic");
      pusher_resync();
      pusher_on = 1'b1;
      wait_tiles_out(push_ptr + 2, 800);
    end

    // The rest of the tiles
    phase = "core reset, remaining tiles";
    run_plan(plan_length, 8000);
    reader_on = 1'b0;

    // Short core resets with an empty queue and both pointers at 5. A wrong LEVEL can last a single cfg
    // cycle, so the pulse is moved over four cfg cycles against STATUS reads running back to back.
    for (int width = 1; width <= 2; width++) begin
      for (int cfg_phase = 0; cfg_phase < 2; cfg_phase++) begin
        phase_begin($sformatf("%0d-cycle core reset after 5 descriptors, cfg phase %0d", width, cfg_phase));
        for (int offset = 0; offset < 4; offset++) begin
          // Clear the pointers, then push and use five descriptors
          pusher_pause();
          wait_tiles_out(push_ptr, 1500);
          pulse_resets(8, 0, 0, 0, -1);
          wait_core(6);
          wait_core_out_of_reset(phase);
          pusher_resync();
          fresh = started;
          for (int i = 0; i < 8; i++)
            p = plan_add((fresh + i) % tile_count, 1'b1);
          push_limit = fresh + 5;
          send_limit = fresh + 5;
          pusher_on = 1'b1;
          wait_tiles_out(fresh + 5, 1500);
          wait_ingress_done(fresh + 5, 100);
          pusher_pause();
          wait_core(20);
          expect_level(0, "five descriptors pushed and used");

          // Offer the next tile with nothing queued, then pulse the reset
          send_limit = fresh + 8;
          wait_core(20);
          fork
            pulse_resets(width, 2 * offset + 4, 0, 0, cfg_phase);
            for (int poll = 0; poll < 8; poll++) begin
              reg_read(ADDR_STATUS, data);
              if (data[5:0] != 6'd0 || !data[STATUS_EMPTY])
                fail($sformatf("STATUS %h in read %0d around the reset (offset %0d), expected LEVEL 0", data, poll,
                               offset));
            end
          join
          wait_core_out_of_reset(phase);
          wait_core(40);
          expect_level(0, "queue after the reset");
          if (started != fresh + 5)
            fail($sformatf("%0d tiles started after the reset with no descriptor pushed", started - fresh - 5));

          // Fresh descriptors carry the next tiles
          pusher_resync();
          push_limit = fresh + 8;
          pusher_on = 1'b1;
          wait_tiles_out(fresh + 8, 1500);
          wait_ingress_done(fresh + 8, 100);
        end
        phase_end();
      end
    end

    // Short resets with the stream peers reset by the port alone, then tiles after them
    short_core_resets();
    phase = "core reset, tiles after the short resets";
    for (int t = 10; t < 14; t++)
      p = plan_add(t, 1'b1);
    run_plan(plan_length, 1500);
    print_latency_summary();
    check_idle(3'b000, "after the core reset run");
  endtask

  task automatic wait_out_position(input int p, input int b, input int limit);
    int waited;
    waited = 0;
    while (exp_ptr < p || (exp_ptr == p && out_beat < b)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for tile %0d beat %0d on egress", p, b));
        break;
      end
    end
  endtask

  // Return every peer and the block to a tile boundary with a long core reset, so that a case that
  // failed leaves no cut tile for the next one
  task automatic recover_from_reset();
    bit follow;
    bit checks;
    follow = peers_follow_port;
    checks = port_reset_checks;
    pusher_pause();
    peers_follow_port = 1'b0;
    port_reset_checks = 1'b0;
    in_stop_on = 1'b0;
    in_release_at_reset = 1'b0;
    pulse_resets(8, 0, 0, 0, -1);
    wait_core(6);
    wait_core_out_of_reset("after a recovery reset");
    peers_follow_port = follow;
    port_reset_checks = checks;

    // Drop the plan entries that were not started
    plan_length = started;
    send_limit = started;
    pusher_resync();
    wait_core(10);
  endtask

  // Short core resets with peers that leave their reset at the first edge that samples the port high
  task automatic short_core_resets();
    int p;
    int q;
    int waited;
    peers_follow_port = 1'b1;
    port_reset_checks = 1'b1;

    // Source idle at a tile boundary with a descriptor prefetched, then offering beat 0 of a new tile
    // in the first cycle after its own one-cycle reset
    for (int cfg_phase = 0; cfg_phase < 2; cfg_phase++) begin
      phase_begin($sformatf("one-cycle core reset, source starting a tile right after it, cfg phase %0d", cfg_phase));
      q = plan_add(0, 1'b1);
      in_stop_ptr = q;
      in_stop_beat = 0;
      in_stop_on = 1'b1;
      send_limit = q + 1;
      push_limit = q + 1;
      pusher_on = 1'b1;
      while (push_ptr < q + 1)
        @(posedge cfg_clk);
      pusher_pause();
      wait_core(20);
      expect_level(1, "descriptor prefetched before the reset");
      in_release_at_reset = 1'b1;
      pulse_resets(1, 0, 0, 0, cfg_phase);
      wait_core_out_of_reset(phase);
      expect_level(0, "queue after the reset");

      // The first descriptor pushed after the reset carries the tile
      plan_retag(q);
      push_ptr = q;
      pusher_on = 1'b1;
      wait_tiles_out(q + 1, 600);
      wait_ingress_done(q + 1, 100);
      pusher_pause();
      if (plan_first_out_cycle[q] < 0 || plan_trailer_cycle[q] < 0)
        fail("the tile offered right after the reset did not come out whole");
      phase_end();
      recover_from_reset();
    end

    // Dense tile in mid-egress, sink reset with the port and holding m_axis_tready high
    for (int width = 1; width <= 2; width++) begin
      phase_begin($sformatf("%0d-cycle core reset in mid-egress", width));
      q = plan_add(1, 1'b1);
      send_limit = q + 1;
      push_limit = q + 1;
      pusher_on = 1'b1;
      wait_out_position(q, 8, 600);
      pusher_pause();
      pulse_resets(width, 0, 0, 0, -1);
      wait_core(20);
      wait_core_out_of_reset(phase);

      // The next tile is the first one the sink sees
      p = plan_add(2, 1'b1);
      pusher_resync();
      send_limit = p + 1;
      push_limit = p + 1;
      pusher_on = 1'b1;
      wait_tiles_out(p + 1, 600);
      wait_ingress_done(p + 1, 100);
      pusher_pause();
      phase_end();
      recover_from_reset();
    end

    // Core resets of 1 to 3 cycles in back-to-back traffic, with the edges at which the stream
    // outputs fall and rise again
    for (int width = 1; width <= 3; width++) begin
      phase_begin($sformatf("traffic ahead of a %0d-cycle core reset", width));
      q = plan_length;
      for (int t = 4; t < 10; t++)
        p = plan_add(t, 1'b1);
      push_limit = plan_length;
      send_limit = plan_length;
      pusher_on = 1'b1;
      wait_out_position(q + 1, 3, 1500);
      waited = 0;
      while (!(s_axis_tready && m_axis_tvalid) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      pusher_pause();
      phase_end();

      phase_begin($sformatf("%0d-cycle core reset in traffic", width));
      trace_start();
      pulse_resets(width, 0, 0, 0, -1);
      wait_core_out_of_reset(phase);
      pusher_resync();
      pusher_on = 1'b1;
      wait_tiles_out(started + 1, 800);
      trace_on = 1'b0;
      note($sformatf("%0d-cycle core reset: %s; %s (the queue is empty after the reset, so s_axis_tready waits for a push)",
                     width, trace_edges(1'b1, TRACE_S_READY, "s_axis_tready"), trace_edges(1'b1, TRACE_M_VALID,
                     "m_axis_tvalid")));
      pusher_pause();
      phase_end();
      recover_from_reset();
    end
    port_reset_checks = 1'b0;
    peers_follow_port = 1'b0;
  endtask

  // Short cfg resets with a master that leaves its reset at the first edge that samples the port high
  task automatic short_cfg_resets();
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    peers_follow_port = 1'b1;
    port_reset_checks = 1'b1;

    // Read response held by rready low, then a one-cycle cfg reset while the master, reset with it,
    // holds rready high. The response must not be taken.
    phase_begin("one-cycle cfg reset with a read response held");
    axil_hold_response = 1'b1;
    fork
      axil_read_raw(ADDR_ID, 1'b0, data, aborted);
      begin
        waited = 0;
        while (!s_axil_rvalid && waited < 40) begin
          @(posedge cfg_clk);
          waited++;
        end
        wait_cfg(2);
        pulse_resets(0, 0, 1, 0, 0);
      end
    join
    axil_hold_response = 1'b0;
    wait_cfg(10);
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read after the cfg reset");
    phase_end();

    // The same with a write response held by bready low
    phase_begin("one-cycle cfg reset with a write response held");
    axil_hold_response = 1'b1;
    fork
      begin
        while (write_lock)
          @(posedge cfg_clk);
        write_lock = 1'b1;
        axil_write_raw(ADDR_DESC_DEST, 32'hC0DE_0001, 4'hF, 1'b1, 1'b1, response, aborted);
        write_lock = 1'b0;
      end
      begin
        waited = 0;
        while (!s_axil_bvalid && waited < 40) begin
          @(posedge cfg_clk);
          waited++;
        end
        wait_cfg(2);
        pulse_resets(0, 0, 1, 0, 0);
      end
    join
    axil_hold_response = 1'b0;
    wait_cfg(10);
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, "DESC_DEST after the cfg reset");
    reg_write(ADDR_DESC_DEST, 32'h0BAD_F00D);
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0BAD_F00D, "DESC_DEST written after the cfg reset");
    phase_end();

    // cfg resets of 1 to 3 cycles, first with the port idle, then with both responses held, and the
    // edges at which each ready and valid output falls and rises again
    for (int width = 1; width <= 3; width++) begin
      phase_begin($sformatf("%0d-cycle cfg reset, AXI4-Lite idle", width));
      wait_cfg(4);
      trace_start();
      pulse_resets(0, 0, width, 0, 0);
      wait_cfg(12);
      trace_on = 1'b0;
      note($sformatf("%0d-cycle cfg reset: %s; %s; %s", width, trace_edges(1'b0, TRACE_AW_READY, "awready"),
                     trace_edges(1'b0, TRACE_W_READY, "wready"), trace_edges(1'b0, TRACE_AR_READY, "arready")));
      if (cfg_trace_out[cfg_trace_count - 2][TRACE_AR_READY:TRACE_AW_READY] !== 3'b111)
        fail($sformatf("AXI4-Lite readies (ar, w, aw) %b about 12 cfg cycles after the reset",
                       cfg_trace_out[cfg_trace_count - 2][TRACE_AR_READY:TRACE_AW_READY]));
      phase_end();

      phase_begin($sformatf("%0d-cycle cfg reset, read and write responses held", width));
      axil_hold_response = 1'b1;
      fork
        axil_read_raw(ADDR_STATUS, 1'b0, data, aborted);
        begin
          while (write_lock)
            @(posedge cfg_clk);
          write_lock = 1'b1;
          axil_write_raw(ADDR_DESC_DEST, 32'hC0DE_0002, 4'hF, 1'b1, 1'b1, response, aborted);
          write_lock = 1'b0;
        end
        begin
          waited = 0;
          while (!(s_axil_rvalid && s_axil_bvalid) && waited < 40) begin
            @(posedge cfg_clk);
            waited++;
          end
          trace_start();
          wait_cfg(2);
          pulse_resets(0, 0, width, 0, 0);
          wait_cfg(12);
          trace_on = 1'b0;
        end
      join
      axil_hold_response = 1'b0;
      note($sformatf("%0d-cycle cfg reset: %s; %s", width, trace_edges(1'b0, TRACE_B_VALID, "bvalid"),
                     trace_edges(1'b0, TRACE_R_VALID, "rvalid")));
      expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read after the cfg reset");
      reg_write(ADDR_CTRL, 32'h1);
      phase_end();
    end
    port_reset_checks = 1'b0;
    peers_follow_port = 1'b0;
  endtask

  task automatic test_cfg_reset();
    int p;
    int first;
    longint reset_cycle;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    start_up();
    reg_write(ADDR_CTRL, 32'h1);

    // Tile 0 paused at beat 6, tile 1's descriptor prefetched
    phase = "cfg reset with a prefetched descriptor";
    p = plan_add(0, 1'b1);
    p = plan_add(1, 1'b1);
    push_limit = 1;
    pusher_on = 1'b1;
    in_stop_on = 1'b1;
    in_stop_ptr = 0;
    in_stop_beat = 6;
    send_limit = 2;
    wait_in_position(0, 6, 400);
    push_limit = 2;
    while (push_ptr < 2)
      @(posedge cfg_clk);
    pusher_pause();
    wait_core(16);
    reg_read(ADDR_STATUS, data);
    if (data[5:0] != 6'd1 || !data[STATUS_BUSY])
      fail($sformatf("STATUS %h before cfg reset, expected LEVEL 1 and BUSY", data));

    // Tile 0 resumes during the reset and ends with its own descriptor
    fork
      pulse_resets(0, 0, 5, 0, 0);
      begin
        wait_cfg(2);
        in_stop_on = 1'b0;
        in_stop_ptr = 1;
        in_stop_beat = 0;
        in_stop_on = 1'b1;
      end
    join
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after cfg reset");
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, "DESC_DEST after cfg reset");
    expect_level(0, "queue after cfg reset");
    wait_tiles_out(1, 400);
    expect_reg(ADDR_TILES_IN, 32'hFFFF_FFFF, 32'h1, "TILES_IN kept through cfg reset");
    expect_reg(ADDR_TILES_OUT, 32'hFFFF_FFFF, 32'h1, "TILES_OUT kept through cfg reset");

    // Tile 1 offered with no descriptor and CTRL.ENABLE clear
    in_stop_on = 1'b0;
    wait_core(40);
    if (started != 1)
      fail("a tile started after cfg reset without a descriptor");
    plan_retag(1);
    push_ptr = 1;
    push_limit = 2;
    pusher_on = 1'b1;
    while (push_ptr < 2)
      @(posedge cfg_clk);
    wait_core(40);
    if (started != 1)
      fail("a tile started after cfg reset with CTRL.ENABLE clear");
    expect_level(1, "new descriptor queued");
    reg_write(ADDR_CTRL, 32'h1);
    wait_tiles_out(2, 400);
    check_idle(3'b000, "after the prefetch case");

    // An access in the first cycle after cfg reset
    phase = "access right after cfg reset";
    pulse_resets(0, 0, 4, 0, 0);
    fork
      begin
        axil_read(ADDR_ID, data, aborted);
        if (aborted || data != ID_VALUE)
          fail($sformatf("ID read right after cfg reset: %h", data));
      end
      begin
        axil_write(ADDR_CTRL, 32'h1, response, aborted);
        if (aborted || response != RESP_OKAY)
          fail($sformatf("CTRL write right after cfg reset: bresp %b", response));
      end
    join
    expect_reg(ADDR_CTRL, 32'h1, 32'h1, "CTRL written right after cfg reset");

    // Half-done accesses are dropped by cfg reset
    phase = "half-done accesses and cfg reset";
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1'b1;
    axil_write_raw(ADDR_DESC_DEST, 32'hDEAD_0001, 4'hF, 1'b1, 1'b0, response, aborted);
    write_lock = 1'b0;
    pulse_resets(0, 0, 2, 0, 0);
    reg_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, "DESC_DEST after an address-only write and cfg reset");
    expect_reg(ADDR_CTRL, 32'h1, 32'h1, "CTRL written after an address-only write and cfg reset");
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1'b1;
    axil_write_raw(ADDR_CTRL, 32'hDEAD_0003, 4'hF, 1'b0, 1'b1, response, aborted);
    write_lock = 1'b0;
    pulse_resets(0, 0, 2, 0, 0);
    reg_write(ADDR_DESC_DEST, 32'h0BAD_F00D);
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0BAD_F00D, "DESC_DEST after a data-only write and cfg reset");
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a data-only write and cfg reset");
    axil_read_raw(ADDR_ID, 1'b1, data, aborted);
    pulse_resets(0, 0, 2, 0, 0);
    wait_cfg(12);
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a read cut by cfg reset");

    // Read address taken at each edge around the first cfg_clk edge that samples cfg_rst_n low
    for (int delay = 0; delay < 6; delay++) begin
      fork
        axil_read_raw(ADDR_ID, 1'b1, data, aborted);
        begin
          wait_core(delay);
          pulse_resets(0, 0, 2, 0, 0);
        end
      join

      // Drop the response of a read taken after the reset
      wait_cfg(4);
      if (s_axil_rvalid)
        pulse_resets(0, 0, 2, 0, 0);
      wait_cfg(8);
    end
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reads dropped by cfg reset");

    // One-cycle cfg reset with descriptors queued and CTRL.ENABLE set
    phase = "one-cycle cfg reset";
    for (int t = 2; t < 5; t++)
      p = plan_add(t, 1'b1);
    push_limit = 5;
    pusher_on = 1'b1;
    while (push_ptr < 5)
      @(posedge cfg_clk);
    pusher_pause();
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_DESC_DEST, 32'h55AA_55AA);
    wait_core(10);
    expect_level(3, "three descriptors queued");
    pulse_resets(0, 0, 1, 0, 0);
    wait_cfg(4);
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a one-cycle cfg reset");
    expect_reg(ADDR_DESC_DEST, 32'hFFFF_FFFF, 32'h0, "DESC_DEST after a one-cycle cfg reset");
    expect_level(0, "queue after a one-cycle cfg reset");
    for (int i = 2; i < 5; i++)
      plan_retag(i);
    push_ptr = 2;
    pusher_on = 1'b1;
    while (push_ptr < 5)
      @(posedge cfg_clk);
    reg_write(ADDR_CTRL, 32'h1);
    send_limit = 5;
    wait_tiles_out(5, 600);

    // cfg reset in back-to-back traffic: started tiles finish, the rest wait for new descriptors
    phase = "cfg reset in traffic";
    for (int t = 5; t < 20; t++)
      p = plan_add(t, 1'b1);
    push_limit = plan_length;
    send_limit = plan_length;
    wait_in_position(8, 3, 1200);
    pusher_pause();
    pulse_resets(0, 0, 3, 0, 0);
    reset_cycle = reset_start_cycle;
    wait_cfg(30);
    first = started;
    note($sformatf("%0d tiles started before cfg reset took effect", first));
    if (last_start_cycle > reset_cycle + 8)
      fail($sformatf("a tile started %0d cycles after cfg_rst_n fell", last_start_cycle - reset_cycle));
    wait_tiles_out(first, 1500);
    wait_core(40);
    if (started != first)
      fail("a tile started after cfg reset with no descriptor");
    for (int i = first; i < plan_length; i++)
      plan_retag(i);
    push_ptr = first;
    pusher_on = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    run_plan(plan_length, 3000);

    // Short resets with the AXI4-Lite master reset by the port alone
    short_cfg_resets();
    phase = "cfg reset, after the short resets";
    print_latency_summary();
    check_idle(3'b000, "after the cfg reset run");
  endtask

  task automatic test_both_resets();
    int p;
    int fresh;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    start_up();
    reader_on = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    for (int t = 0; t < tile_count; t++)
      p = plan_add(t, 1'b1);
    push_limit = plan_length;
    pusher_on = 1'b1;
    send_limit = plan_length;

    for (int round = 0; round < 4; round++) begin
      case (round)
        0: phase = "both resets together";
        1: phase = "both resets for one cycle";
        2: phase = "cfg reset inside core reset";
        default: phase = "core reset inside cfg reset";
      endcase
      wait_in_position(started + 1, 4, 1500);
      pusher_pause();

      case (round)
        0: pulse_resets(8, 0, 4, 0, 0);
        1: pulse_resets(1, 0, 1, 0, 0);
        2: pulse_resets(12, 0, 2, 4, 0);
        default: pulse_resets(4, 4, 6, 0, 0);
      endcase

      // Accesses in the first cycle after the resets end
      fresh = started;
      fork
        begin
          axil_read(ADDR_ID, data, aborted);
          if (aborted || data != ID_VALUE)
            fail($sformatf("ID read right after the resets: %h", data));
        end
        begin
          axil_write(ADDR_DESC_DEST, 32'h0, response, aborted);
          if (aborted || response != RESP_OKAY)
            fail($sformatf("DESC_DEST write right after the resets: bresp %b", response));
        end
      join
      wait_core(8);
      wait_core_out_of_reset(phase);
      check_reset_values({"after ", phase});
      pusher_resync();
      reg_write(ADDR_CTRL, 32'h1);
      pusher_on = 1'b1;
      wait_tiles_out(fresh + 2, 1000);
    end

    phase = "both resets, remaining tiles";
    run_plan(plan_length, 8000);
    reader_on = 1'b0;
    print_latency_summary();
    check_idle(3'b000, "after the reset runs");
  endtask

  // Ring slot of the tlast beat of a tile planned next, counted from the core reset one slot a beat
  function automatic int next_tlast_slot(input int tile);
    int beats;
    beats = ring_beats - in_beat + tile_in_count[tile] - 1;
    for (int q = in_ptr; q < plan_length; q++)
      beats += tile_in_count[plan_tile[q]];
    return beats % RING_SLOTS;
  endfunction

  // Plan one-beat tiles until the tlast beat of the tile planned next falls in a ring slot not yet seen
  function automatic int plan_ring_fill(input int tile, input bit [RING_SLOTS-1:0] seen);
    while (seen[next_tlast_slot(tile)])
      void'(plan_add(DIR_EARLY_SHORT, 1'b0));
    return next_tlast_slot(tile);
  endfunction

  task automatic test_directed();
    int p;
    int first;
    int fails_before;
    int reuse [5];
    int holds [2];
    bit [RING_SLOTS-1:0] seen;
    real mean;
    start_up();
    watchdog_limit = 120000;
    reg_write(ADDR_CTRL, 32'h1);

    // The dense tile's last column groups are held by m_axis_tready while a tile with data in row 0
    // only waits for the same half. Its empty rows must not clear rows that the dense tile still reads.
    reuse = '{DIR_ROW0_DENSE, DIR_ROW0_SHORT, DIR_EARLY_LONG, DIR_EARLY_SHORT, DIR_EARLY_SECOND};
    holds = '{8, 40};
    out_mode = OUT_HOLD;
    for (int c = 0; c < 5; c++) begin
      phase_begin($sformatf("half reuse behind a held dense tile, case tile %0d", reuse[c]));
      for (int beat = 16; beat < 35; beat++) begin
        for (int h = 0; h < 2; h++) begin
          fails_before = fails;

          // Keep the dense tile in half 0
          if (plan_length % 2 == 1)
            p = plan_add(DIR_ZERO, 1'b0);
          out_hold_ptr = plan_add(DIR_DENSE, 1'b0);
          out_hold_beat = beat;
          out_stall = holds[h];
          p = plan_add(DIR_ZERO, 1'b0);
          p = plan_add(reuse[c], 1'b0);
          run_plan(plan_length, 1500);
          if (fails > fails_before)
            note($sformatf("m_axis_tready low for %0d cycles from dense beat %0d (plan entry %0d): %0d checks failed",
                           holds[h], beat, out_hold_ptr, fails - fails_before));
        end
      end
      phase_end();
    end
    out_mode = OUT_ALWAYS;
    out_hold_ptr = -1;

    // A last beat of 16 zero records right behind a tile of 31 egress beats
    phase_begin("tile of 16 zero rows after a 29-beat tile");
    for (int run = 0; run < 2; run++) begin
      first = plan_length;
      for (int i = 0; i < 1 + 2 * run; i++)
        p = plan_add(DIR_SPLIT, 1'b1);
      p = plan_add(DIR_SPLIT_TOP, 1'b1);
      run_plan(plan_length, 1000);
      note($sformatf("16-beat tile after %0d tiles of 29 beats: latency %0d cycles (limit %0d)", 1 + 2 * run,
                     plan_latency[p], LATENCY_LIMIT));
      wait_core(30);
    end
    phase_end();

    phase_begin("29-beat tiles back to back");
    first = plan_length;
    for (int i = 0; i < 16; i++)
      p = plan_add(DIR_SPLIT, 1'b1);
    run_plan(plan_length, 2000);
    mean = tile_period(first, p);
    $display("FIGURE tile_cycles_split_rows %0.2f", mean);
    if (mean > 32.0)
      fail($sformatf("tiles of 29 ingress and 31 egress beats take %0.2f cycles each, over 32", mean));
    note($sformatf("worst latency %0d cycles", worst_latency(first, p)));
    phase_end();
    wait_core(30);

    // Clustered dense rows just under 85%, and the nearest 2:4 tile
    for (int form = 0; form < 2; form++) begin
      phase_begin(form == 0 ? "clustered 84.9% tiles back to back" : "clustered 2:4 tiles back to back");
      first = plan_length;
      for (int i = 0; i < 12; i++)
        p = plan_add(form == 0 ? DIR_CLUSTERED : DIR_CLUSTERED_24, 1'b1);
      run_plan(plan_length, 2000);
      mean = tile_period(first, p);
      if (form == 0)
        $display("FIGURE tile_cycles_clustered %0.2f", mean);
      else
        $display("FIGURE tile_cycles_clustered_24 %0.2f", mean);
      if (mean > 32.0)
        fail($sformatf("%0.2f cycles a tile, over 32", mean));
      phase_end();
      wait_core(30);
    end

    // Two-beat tiles straight after another short tile and after a dense one
    phase_begin("all-zero tiles back to back");
    p = plan_add(DIR_ZERO, 1'b1);
    p = plan_add(DIR_ZERO, 1'b1);
    run_plan(plan_length, 600);
    note($sformatf("latency %0d and %0d cycles", plan_latency[p - 1], plan_latency[p]));
    phase_end();
    wait_core(30);
    phase_begin("all-zero tile after a dense tile");
    p = plan_add(DIR_DENSE, 1'b1);
    p = plan_add(DIR_ZERO, 1'b1);
    run_plan(plan_length, 600);
    note($sformatf("latency %0d and %0d cycles", plan_latency[p - 1], plan_latency[p]));
    phase_end();

    // An empty row that starts a pair late in the last beat, with the last beat once in every ingress ring
    // slot. The tiles of 22 and 24 beats share a factor with the ring, so one-beat tiles sent ahead move
    // the ring to the slots that repeats alone would miss. Each tile runs alone, so its latency must not
    // depend on where its beats land in the ring.
    for (int c = 0; c < 2; c++) begin
      int tile;
      int latency;
      tile = c == 0 ? DIR_ZERO_AT_9 : DIR_ZERO_AT_12;
      phase_begin($sformatf("empty row paired at halfword %0d of the last beat, every ring slot", c == 0 ? 9 : 12));
      latency = -1;
      seen = '0;
      for (int run = 0; run < RING_SLOTS; run++) begin
        seen[plan_ring_fill(tile, seen)] = 1'b1;
        run_plan(plan_length, 600);
        wait_core(30);
        p = plan_add(tile, 1'b1);
        run_plan(plan_length, 600);
        if (latency < 0)
          latency = plan_latency[p];
        else if (plan_latency[p] != latency)
          fail($sformatf("tile %0d (case tile %0d) alone: latency %0d cycles, %0d for the same tile before", p, tile,
                         plan_latency[p], latency));

        // Check the exact figure where the model gives one
        if (tile_alone_latency(tile) > 0 && plan_latency[p] != tile_alone_latency(tile))
          fail($sformatf("tile %0d (case tile %0d) alone: latency %0d cycles, expected exactly %0d", p, tile,
                         plan_latency[p], tile_alone_latency(tile)));
      end
      note($sformatf("latency %0d cycles in each of the %0d ring slots", latency, RING_SLOTS));
      phase_end();
    end

    // Tlast on beat 0 or 1 cutting row 1, short tiles back to back so the cut lands in every ring slot. The
    // two-beat tile needs a one-beat tile among its repeats to reach the odd slots.
    phase_begin("early tlast cutting a record, every ring slot");
    for (int c = 0; c < DIR_CUT_COUNT; c++) begin
      seen = '0;
      for (int run = 0; run < RING_SLOTS; run++) begin
        seen[plan_ring_fill(DIR_CUT_FIRST + c, seen)] = 1'b1;
        p = plan_add(DIR_CUT_FIRST + c, 1'b1);
      end
    end
    run_plan(plan_length, 3000);
    phase_end();

    // Back-to-back runs of the throughput shapes, from their own case file
    load_case("tests/cases/throughput.hex");
    cross_check_case();
    throughput_shapes();

    phase = "directed";
    print_latency_summary();
    check_idle(3'b001, "after the directed cases");
  endtask

  // Tiles in flight toward the packer, counted at the ports as first beats taken less trailers taken.
  // A tile of one beat can start before its handshake, when the beat enters the ring, so this count can
  // trail the tile FIFO but never run ahead of it. At 4 the FIFO is full and no first beat may be taken.
  localparam int FIFO_ENTRIES = 4;
  bit flight_watch;
  int flight_starts;
  int flight_trailers;
  int flight_peak;
  longint flight_full_cycles;
  longint flight_held_cycles;
  int flight_held_tiles;
  int flight_held_mark;

  always @(posedge core_clk) begin : flight_monitor
    int flight;
    if (flight_watch && !core_quiet()) begin
      flight = flight_starts - flight_trailers;
      if (flight == FIFO_ENTRIES) begin
        flight_full_cycles++;
        if (s_axis_tvalid && in_beat == 0) begin
          flight_held_cycles++;
          if (flight_held_mark != in_ptr) begin
            flight_held_mark = in_ptr;
            flight_held_tiles++;
          end
          if (s_axis_tready)
            fail($sformatf("s_axis_tready high for the first beat of plan entry %0d with %0d tiles in flight",
                           in_ptr, flight));
        end
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
        flight_trailers++;
      if (s_axis_tvalid && s_axis_tready && in_beat == 0) begin
        flight_starts++;
        if (flight_starts - flight_trailers > FIFO_ENTRIES)
          fail($sformatf("first beat of plan entry %0d taken with %0d tiles in flight, more than the tile FIFO's %0d",
                         in_ptr, flight_starts - flight_trailers, FIFO_ENTRIES));
      end
      flight = flight_starts - flight_trailers;
      if (flight > flight_peak)
        flight_peak = flight;
    end
  end

  // Short tiles of the errors case file, and with late_percent a tile whose tlast comes a beat late
  function automatic int fifo_short_tile(input int late_percent);
    int pick;
    if (random_test(100) < late_percent)
      return ERR_LATE_ONE;
    pick = random_test(20);
    if (pick < 6)
      return ERR_ZERO_ONE_BEAT;
    if (pick < 9)
      return ERR_SHORT_ONE_BEAT;
    if (pick < 11)
      return ERR_CUT_ONE_BEAT;
    if (pick < 14)
      return ERR_SHORT_TWO_BEATS;
    if (pick < 17)
      return ERR_ONE_A_ROW;
    return ERR_ZERO_LATE;
  endfunction

  // Short tiles back to back against a sink that stalls for low_min to low_min + low_span - 1 cycles and
  // then takes beats for 1 to high_max cycles. With trailer_percent a stall also starts ahead of a trailer.
  task automatic fifo_phase(input string name, input int tiles, input int low_min, input int low_span,
                            input int high_max, input int trailer_percent, input int late_percent);
    int p;
    longint full_before;
    longint held_before;
    int held_tiles_before;
    int stalls_before;
    phase_begin(name);
    full_before = flight_full_cycles;
    held_before = flight_held_cycles;
    held_tiles_before = flight_held_tiles;
    stalls_before = out_stalls;
    out_low_min = low_min;
    out_low_span = low_span;
    out_high_max = high_max;
    out_trailer_percent = trailer_percent;
    out_low_left = 0;
    out_high_left = 0;
    out_mode = OUT_STALLS;
    for (int i = 0; i < tiles; i++)
      p = plan_add(fifo_short_tile(late_percent), 1'b0);
    push_limit = plan_length;
    pusher_on = 1'b1;
    run_plan(plan_length, 300 * tiles);
    out_mode = OUT_ALWAYS;
    note($sformatf("%0d tiles, %0d sink stalls, %0d cycles with %0d tiles in flight", tiles, out_stalls - stalls_before,
                   flight_full_cycles - full_before, FIFO_ENTRIES));
    note($sformatf("%0d of those cycles held the first beat of %0d tiles", flight_held_cycles - held_before,
                   flight_held_tiles - held_tiles_before));
    phase_end();
  endtask

  task automatic test_fifo_full();
    logic [2:0] errors;
    int first;
    start_up();
    watchdog_limit = 60000;
    reg_write(ADDR_CTRL, 32'h1);
    flight_watch = 1'b1;
    first = plan_length;

    // Short tiles alone fill the FIFO, but the pacing guard then holds the fourth tile's tlast beat until the
    // oldest trailer is taken. A bitmap tile whose tlast comes late ends without the guard, so with late tiles
    // among the short ones the next tile's first beat reaches the port while four tiles are in flight.
    fifo_phase("tile FIFO full, long sink stalls at trailers", 64, 16, 96, 8, 100, 0);
    fifo_phase("tile FIFO full, late tiles among short ones", 64, 16, 96, 8, 100, 25);
    fifo_phase("tile FIFO full, sink released one cycle at a time", 32, 4, 24, 1, 100, 25);
    in_mode = IN_RANDOM;
    in_valid_percent = 60;
    fifo_phase("tile FIFO full, ingress gaps", 32, 8, 64, 4, 100, 25);
    in_mode = IN_ALWAYS;
    flight_watch = 1'b0;

    // The run must have reached the full FIFO with a first beat waiting
    phase = "tile FIFO full";
    $display("FIGURE fifo_full_cycles %0d", flight_full_cycles);
    $display("FIGURE fifo_full_held_cycles %0d", flight_held_cycles);
    $display("FIGURE fifo_full_held_tiles %0d", flight_held_tiles);
    $display("FIGURE fifo_full_tiles %0d", plan_length - first);
    $display("FIGURE fifo_full_stalls %0d", out_stalls);
    note($sformatf("%0d tiles, %0d sink stalls over %0d cycles, at most %0d tiles in flight", plan_length - first,
                   out_stalls, out_stall_cycles, flight_peak));
    if (flight_full_cycles == 0)
      fail($sformatf("no cycle with %0d tiles in flight, so the tile FIFO was never seen full", FIFO_ENTRIES));
    if (flight_held_cycles == 0)
      fail($sformatf("no first beat offered with %0d tiles in flight", FIFO_ENTRIES));
    if (flight_starts != plan_length - first || flight_trailers != plan_length - first)
      fail($sformatf("%0d first beats and %0d trailers taken for %0d tiles", flight_starts, flight_trailers,
                     plan_length - first));
    errors = '0;
    for (int p = first; p < plan_length; p++)
      errors |= tile_errors(plan_tile[p]);
    check_idle(errors, "after the tile FIFO cases");
  endtask

  // File name of a case path without its folder and extension
  function automatic string case_title(input string path);
    int first;
    int last;
    first = 0;
    last = path.len();
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        first = i + 1;
    if (last - first > 4 && path.substr(last - 4, last - 1) == ".hex")
      last -= 4;
    return path.substr(first, last - 1);
  endfunction

  // The tiles of a case file given by +case_path in turn, as one throughput shape named after the file
  task automatic test_shape();
    logic [2:0] errors;
    start_up();
    if (tile_count == 0)
      return;
    throughput_run(case_title(case_path), 0, tile_count, -1);
    errors = '0;
    for (int t = 0; t < tile_count && t < THR_TILES; t++)
      errors |= tile_errors(t);
    check_idle(errors, "after the shape");
  endtask

  // Watchdog
  initial begin : watchdog
    watchdog_limit = 40000;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_limit) begin
        $display("BENCH FAIL watchdog: %0d cycles in %s, %0d tiles started, %0d out", cycle, phase, started, exp_ptr);
        $fatal(1, "watchdog");
      end
    end
  end

  // Run each test in a process of its own. Verilator inlines every task into the process that calls
  // it, and one process holding all tests compiles far more slowly than several smaller ones.
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_latency
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin : run_window
    wait (test_go);
    if (test_name == "window") begin
      test_window();
      test_done = 1'b1;
    end
  end

  initial begin : run_errors
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin : run_boundaries
    wait (test_go);
    if (test_name == "boundaries") begin
      test_boundaries();
      test_done = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_cfg_reset
    wait (test_go);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (test_go);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_done = 1'b1;
    end
  end

  initial begin : run_directed
    wait (test_go);
    if (test_name == "directed") begin
      test_directed();
      test_done = 1'b1;
    end
  end

  initial begin : run_fifo_full
    wait (test_go);
    if (test_name == "fifo_full") begin
      test_fifo_full();
      test_done = 1'b1;
    end
  end

  initial begin : run_shape
    wait (test_go);
    if (test_name == "shape") begin
      test_shape();
      test_done = 1'b1;
    end
  end

  // Main sequence
  initial begin : main
    fails = 0;
    print_phase = "";
    phase_prints = 0;
    cycle = 0;
    ready_to_run = 1'b0;
    phase = "set-up";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rng_in = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    rng_out = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    rng_axil = 32'h0BAD_CAFE ^ (32'(seed) * 32'hC2B2_AE35);
    rng_test = 32'h5EED_0001 ^ (32'(seed) * 32'h27D4_EB2F);
    core_history = 8'hFF;
    cfg_history = 8'hFF;
    core_reset_age = 0;
    cfg_reset_age = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_count = 0;
    plan_length = 0;
    tag_counter = 12'(seed * 7);
    in_mode = IN_ALWAYS;
    in_valid_percent = 100;
    in_gap_max = 1;
    in_ptr = 0;
    in_beat = 0;
    started = 0;
    send_limit = 0;
    in_stop_on = 1'b0;
    in_stop_ptr = 0;
    in_stop_beat = 0;
    in_release_at_reset = 1'b0;
    in_gap_left = 0;
    in_gap_mark = -1;
    last_start_cycle = 0;
    count_in = 0;
    ring_beats = 0;
    out_mode = OUT_ALWAYS;
    out_ready_percent = 100;
    out_stall = 0;
    out_stall_left = 0;
    out_stall_mark = -1;
    out_hold_ptr = -1;
    out_hold_beat = 0;
    out_low_min = 0;
    out_low_span = 1;
    out_high_max = 1;
    out_trailer_percent = 0;
    out_trailer_mark = -1;
    out_low_left = 0;
    out_high_left = 0;
    out_stalls = 0;
    out_stall_cycles = 0;
    out_high_min = 1;
    out_high_run = 0;
    out_background = 1'b0;
    out_aim_random = 1'b0;
    out_aim_percent = 0;
    out_aim_lead = 0;
    out_aim_lead_span = 1;
    out_aim_low_min = 1;
    out_aim_low_span = 1;
    out_aim_mark = -1;
    out_aim_ptr = -1;
    out_aim_beat = 0;
    out_aim_delay = 0;
    out_aim_wait = 0;
    out_aim_armed = 1'b0;
    out_aim_stalls = 0;
    out_aim_cycle = -1;
    exp_ptr = 0;
    out_beat = 0;
    count_out = 0;
    out_pending = 1'b0;
    latency_report = 1'b1;
    latency_window = 1'b0;
    axil_random_timing = 1'b0;
    axil_hold_response = 1'b0;
    peers_follow_port = 1'b0;
    port_reset_checks = 1'b0;
    trace_on = 1'b0;
    flight_watch = 1'b0;
    flight_starts = 0;
    flight_trailers = 0;
    flight_peak = 0;
    flight_full_cycles = 0;
    flight_held_cycles = 0;
    flight_held_tiles = 0;
    flight_held_mark = -1;
    core_trace_count = 0;
    cfg_trace_count = 0;
    write_lock = 1'b0;
    read_lock = 1'b0;
    write_request = 1'b0;
    write_done = 1'b0;
    write_active = 1'b0;
    read_request = 1'b0;
    read_done = 1'b0;
    read_active = 1'b0;
    push_ptr = 0;
    push_limit = 0;
    reset_go = 1'b0;
    reset_release = 1'b0;
    reset_step = -1;
    reset_start_cycle = 0;
    last_dest = 32'h0;
    $display("[0] bench: test %s, seed %0d, ALIGN_BEATS %0d, core_clk period %0.3f ns", test_name, seed, ALIGN_BEATS,
             period_ns);

    case_path = "";
    case (test_name)
      "workload", "latency", "window", "errors", "directed": case_path = {"tests/cases/", test_name, ".hex"};
      "fifo_full": case_path = "tests/cases/errors.hex";
      "registers": case_path = "tests/cases/queue.hex";
      "backpressure": case_path = seed % 2 == 0 ? "tests/cases/random_2.hex" : "tests/cases/random_1.hex";
      "boundaries": case_path = "tests/cases/worst.hex";
      "shape": void'($value$plusargs("case_path=%s", case_path));
      default: case_path = "tests/cases/resets.hex";
    endcase
    if (case_path == "")
      fail("test shape needs a case file, given as +case_path=<file>");
    else
      load_case(case_path);
    cross_check_case();

    case (test_name)
      "workload", "latency", "window", "errors", "registers", "backpressure", "boundaries", "core_reset",
      "cfg_reset", "both_resets", "directed", "fifo_full", "shape": begin
        test_go = 1'b1;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    phase = "end";
    if (fails == 0) begin
      $display("[%0d] bench: %s done, %0d tiles checked", cycle, test_name, plan_length);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, fails);
      $fatal(1, "bench failed");
    end
  end

endmodule
