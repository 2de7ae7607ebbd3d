// Tsunami-SRE top level

module tsunami_sre #(
  parameter int ALIGN_BEATS = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [11:0]  m_axis_tid,
  output logic [31:0]  m_axis_tdest,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic core_reset_next;
  logic core_reset_early;
  logic cfg_reset;
  logic cfg_reset_next;
  logic cfg_reset_early;
  logic core_reset_at_cfg;
  logic cfg_reset_at_core;

  reset_pipe #(.STAGES(3)) u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .reset       (core_reset),
    .reset_next  (core_reset_next),
    .reset_early (core_reset_early)
  );

  reset_pipe #(.STAGES(2)) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .reset       (cfg_reset),
    .reset_next  (cfg_reset_next),
    .reset_early (cfg_reset_early)
  );

  // Registers
  logic        ctrl_enable;
  logic [2:0]  err;
  logic [2:0]  err_clear;
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic        busy;
  logic        push;
  logic [45:0] push_desc;
  logic [5:0]  queue_level;
  logic        queue_full;
  logic        queue_empty;

  csr u_csr (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .cfg_reset_next    (cfg_reset_next),
    .cfg_reset_early   (cfg_reset_early),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .err               (err),
    .tiles_in          (tiles_in),
    .tiles_out         (tiles_out),
    .busy              (busy),
    .core_reset_at_cfg (core_reset_at_cfg),
    .ctrl_enable       (ctrl_enable),
    .err_clear         (err_clear),
    .queue_level       (queue_level),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .push              (push),
    .push_desc         (push_desc)
  );

  // Descriptor queue
  logic        head_valid;
  logic [45:0] head_desc;
  logic        head_pop;

  desc_queue u_desc_queue (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_reset_at_cfg (core_reset_at_cfg),
    .cfg_reset_at_core (cfg_reset_at_core),
    .push              (push),
    .push_desc         (push_desc),
    .level             (queue_level),
    .full              (queue_full),
    .empty             (queue_empty),
    .head_valid        (head_valid),
    .head_desc         (head_desc),
    .head_pop          (head_pop)
  );

  // Tile control
  logic        beat_taken;
  logic        beat_last;
  logic        beat_entered;
  logic        beat_format;
  logic        beat_permit_idle;
  logic        beat_permit_next;
  logic        beat_closes_idle;
  logic        beat_closes_body;
  logic        beat_second_idle;
  logic        beat_second_body;
  logic        pace_ok;
  logic        read_issue;
  logic        record_popped;
  logic [2:0]  egress_tile_count_next;
  logic [11:0] egress_tile_tag;
  logic [31:0] egress_tile_dest;
  logic [11:0] egress_tile_next_tag;
  logic [31:0] egress_tile_next_dest;
  logic        egress_tile_pop;
  logic        egress_beat_sent;
  logic        err_tlast_early;
  logic        err_tlast_late;
  logic        err_pair_order;
  logic        bound_trim;

  tile_ctrl u_tile_ctrl (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .cfg_reset_at_core      (cfg_reset_at_core),
    .scan_en                (scan_en),
    .ctrl_enable            (ctrl_enable),
    .head_valid             (head_valid),
    .head_desc              (head_desc),
    .head_pop               (head_pop),
    .beat_taken             (beat_taken),
    .beat_last              (beat_last),
    .beat_entered           (beat_entered),
    .bound_trim             (bound_trim),
    .beat_format            (beat_format),
    .beat_permit_idle       (beat_permit_idle),
    .beat_permit_next       (beat_permit_next),
    .beat_closes_idle       (beat_closes_idle),
    .beat_closes_body       (beat_closes_body),
    .beat_second_idle       (beat_second_idle),
    .beat_second_body       (beat_second_body),
    .pace_ok                (pace_ok),
    .read_issue             (read_issue),
    .record_popped          (record_popped),
    .egress_beat_sent       (egress_beat_sent),
    .egress_tile_count_next (egress_tile_count_next),
    .egress_tile_tag        (egress_tile_tag),
    .egress_tile_dest       (egress_tile_dest),
    .egress_tile_next_tag   (egress_tile_next_tag),
    .egress_tile_next_dest  (egress_tile_next_dest),
    .egress_tile_pop        (egress_tile_pop),
    .err_tlast_early        (err_tlast_early),
    .err_tlast_late         (err_tlast_late),
    .err_pair_order         (err_pair_order),
    .err_clear              (err_clear),
    .err                    (err),
    .tiles_in               (tiles_in),
    .tiles_out              (tiles_out),
    .busy                   (busy)
  );

  // Ingress unpacker
  logic [1:0][3:0] wr_gen;
  logic [1:0][3:0] rd_release;
  logic            rec_valid;
  logic            rec_half;
  logic [4:0]      rec_row;
  logic            rec_keep;
  logic            rec_format;
  logic [31:0]     rec_empty;
  logic            rec_zero;
  logic [1:0][31:0] rec_mask;
  logic [1:0][12:0] rec_counts;
  logic [639:0]    rec_data;
  logic [1:0]      rec_offset;

  ingress_unpack #(.ALIGN_BEATS(ALIGN_BEATS)) u_ingress_unpack (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .beat_format      (beat_format),
    .beat_permit_idle (beat_permit_idle),
    .beat_permit_next (beat_permit_next),
    .beat_closes_idle (beat_closes_idle),
    .beat_closes_body (beat_closes_body),
    .beat_second_idle (beat_second_idle),
    .beat_second_body (beat_second_body),
    .pace_ok          (pace_ok),
    .beat_taken       (beat_taken),
    .beat_last        (beat_last),
    .beat_entered     (beat_entered),
    .rd_release       (rd_release),
    .rec_valid        (rec_valid),
    .rec_half         (rec_half),
    .rec_row          (rec_row),
    .rec_keep         (rec_keep),
    .rec_format       (rec_format),
    .rec_empty        (rec_empty),
    .rec_mask         (rec_mask),
    .rec_counts       (rec_counts),
    .rec_data         (rec_data),
    .rec_offset       (rec_offset),
    .rec_zero         (rec_zero),
    .err_tlast_early  (err_tlast_early),
    .err_tlast_late   (err_tlast_late),
    .bound_trim       (bound_trim)
  );

  // Expansion network
  logic         row_step;
  logic         row_half;
  logic [4:0]   row_index;
  logic         row_present;
  logic [31:0]  row_empty;
  logic [511:0] row_data;

  expand u_expand (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_half       (rec_half),
    .rec_row        (rec_row),
    .rec_keep       (rec_keep),
    .rec_format     (rec_format),
    .rec_empty      (rec_empty),
    .rec_mask       (rec_mask),
    .rec_counts     (rec_counts),
    .rec_data       (rec_data),
    .rec_offset     (rec_offset),
    .rec_zero       (rec_zero),
    .row_step       (row_step),
    .row_half       (row_half),
    .row_index      (row_index),
    .row_present    (row_present),
    .row_empty      (row_empty),
    .row_data       (row_data),
    .err_pair_order (err_pair_order)
  );

  // Bank write
  logic [7:0]       bank_wen;
  logic [7:0][5:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0]       bank_ren;
  logic [7:0][5:0]  bank_raddr;
  logic [7:0][63:0] bank_rdata;
  logic [1:0][31:0] row_valid;
  logic             wr_fwd_valid;
  logic             wr_fwd_half;
  logic [4:0]       wr_fwd_row;
  logic [511:0]     wr_fwd_row_data;

  stage_write u_stage_write (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .row_step        (row_step),
    .row_half        (row_half),
    .row_index       (row_index),
    .row_present     (row_present),
    .row_empty       (row_empty),
    .row_data        (row_data),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .row_valid       (row_valid),
    .wr_gen          (wr_gen),
    .wr_fwd_valid    (wr_fwd_valid),
    .wr_fwd_half     (wr_fwd_half),
    .wr_fwd_row      (wr_fwd_row),
    .wr_fwd_row_data (wr_fwd_row_data)
  );

  // Staging banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    staging_bank u_bank (
      .clk   (core_clk),
      .wen   (bank_wen[bank]),
      .waddr (bank_waddr[bank]),
      .wdata (bank_wdata[bank]),
      .ren   (bank_ren[bank]),
      .raddr (bank_raddr[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // Column reader
  logic             read_valid;
  logic [1:0]       read_step;
  logic [2:0]       read_group;
  logic [7:0][63:0] read_data;
  logic [7:0][3:0]  read_nonzero;

  column_read u_column_read (
    .clk             (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .wr_gen          (wr_gen),
    .rd_release      (rd_release),
    .row_valid       (row_valid),
    .wr_fwd_valid    (wr_fwd_valid),
    .wr_fwd_half     (wr_fwd_half),
    .wr_fwd_row      (wr_fwd_row),
    .wr_fwd_row_data (wr_fwd_row_data),
    .bank_ren        (bank_ren),
    .bank_raddr      (bank_raddr),
    .bank_rdata      (bank_rdata),
    .record_popped   (record_popped),
    .read_valid      (read_valid),
    .read_step       (read_step),
    .read_group      (read_group),
    .read_data       (read_data),
    .read_nonzero    (read_nonzero)
  );

  // Column reads for the pacing of tlast beats
  assign read_issue = bank_ren[0];

  // Corner turn
  logic              column_valid;
  logic [4:0]        column_index;
  logic [31:0][15:0] column_data;
  logic [31:0]       column_nonzero;
  logic [31:0][4:0]  column_distance;

  corner_turn u_corner_turn (
    .clk            (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_step      (read_step),
    .read_group     (read_group),
    .read_data      (read_data),
    .read_nonzero   (read_nonzero),
    .column_valid   (column_valid),
    .column_index   (column_index),
    .column_data    (column_data),
    .column_nonzero (column_nonzero),
    .column_distance (column_distance)
  );

  // Compaction network
  logic              record_valid;
  logic [4:0]        record_index;
  logic [5:0]        record_length;
  logic [33:0][15:0] record_data;

  compact u_compact (
    .column_valid   (column_valid),
    .column_index   (column_index),
    .column_data    (column_data),
    .column_nonzero (column_nonzero),
    .column_distance (column_distance),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_length  (record_length),
    .record_data    (record_data)
  );

  // Egress packer
  egress_pack u_egress_pack (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .core_reset_next        (core_reset_next),
    .core_reset_early       (core_reset_early),
    .scan_en                (scan_en),
    .record_valid           (record_valid),
    .record_index           (record_index),
    .record_length          (record_length),
    .record_data            (record_data),
    .record_popped          (record_popped),
    .egress_tile_count_next (egress_tile_count_next),
    .egress_tile_tag        (egress_tile_tag),
    .egress_tile_dest       (egress_tile_dest),
    .egress_tile_next_tag   (egress_tile_next_tag),
    .egress_tile_next_dest  (egress_tile_next_dest),
    .egress_tile_pop        (egress_tile_pop),
    .beat_sent              (egress_beat_sent),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tid             (m_axis_tid),
    .m_axis_tdest           (m_axis_tdest),
    .m_axis_tready          (m_axis_tready)
  );

endmodule
