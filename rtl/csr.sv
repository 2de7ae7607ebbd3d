// Control and status registers

module csr (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_next,
  input  logic        cfg_reset_early,
  input  logic        scan_en,

  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:2] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [2:0]  err,
  input  logic [31:0] tiles_in,
  input  logic [31:0] tiles_out,
  input  logic        busy,
  input  logic        core_reset_at_cfg,
  output logic        ctrl_enable,
  output logic [2:0]  err_clear,

  input  logic [5:0]  queue_level,
  input  logic        queue_full,
  input  logic        queue_empty,
  output logic        push,
  output logic [45:0] push_desc
);

  localparam logic [31:0] ID_VALUE = 32'h5352_0100;

  localparam logic [9:0] REG_ID        = 10'd0;
  localparam logic [9:0] REG_CTRL      = 10'd1;
  localparam logic [9:0] REG_STATUS    = 10'd2;
  localparam logic [9:0] REG_ERROR     = 10'd3;
  localparam logic [9:0] REG_DESC_DEST = 10'd4;
  localparam logic [9:0] REG_DESC_PUSH = 10'd5;
  localparam logic [9:0] REG_TILES_IN  = 10'd6;
  localparam logic [9:0] REG_TILES_OUT = 10'd7;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        ar_take;
  logic        r_done;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_data_clk;

  logic        write_go;
  logic        push_hit;
  logic        push_refused;
  logic        bresp_error;

  logic        dest_write;
  logic [31:0] desc_dest;
  logic        desc_dest_clk;

  logic        ar_held;
  logic [9:0]  ar_word;
  logic        read_go;
  logic [31:0] read_value;
  logic [31:0] status;
  logic        rdata_clk;

  // Handshakes
  // Drop the held accesses one edge ahead of the reset, so no access is taken by logic in reset. From the edge
  // that samples cfg_rst_n low nothing is performed or answered, because the master is reset by the port itself.
  logic port_reset;

  assign port_reset = cfg_reset | cfg_reset_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take  = s_axil_wvalid & s_axil_wready;
  assign b_done  = s_axil_bvalid & s_axil_bready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_done  = s_axil_rvalid & s_axil_rready;

  // Hold the write address until the response is taken
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      aw_held        <= 1'b0;
      s_axil_awready <= 1'b0;
    end else if (aw_take) begin
      aw_held        <= 1'b1;
      s_axil_awready <= 1'b0;
    end else if (b_done) begin
      aw_held        <= 1'b0;
      s_axil_awready <= 1'b1;
    end else begin
      s_axil_awready <= ~aw_held;
    end
    if (cfg_reset_early) begin
      s_axil_awready <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr;
    end
  end

  // Hold the write data until the response is taken
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      w_held        <= 1'b0;
      s_axil_wready <= 1'b0;
    end else if (w_take) begin
      w_held        <= 1'b1;
      s_axil_wready <= 1'b0;
    end else if (b_done) begin
      w_held        <= 1'b0;
      s_axil_wready <= 1'b1;
    end else begin
      s_axil_wready <= ~w_held;
    end
    if (cfg_reset_early) begin
      s_axil_wready <= 1'b0;
    end
  end

  clock_gate u_w_data_gate (
    .clk         (cfg_clk),
    .enable      (w_take | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    if (cfg_reset) begin
      w_data <= '0;
    end else begin
      w_data <= s_axil_wdata;
    end
  end

  // Perform the write once address and data are both held
  assign write_go = aw_held & w_held & ~s_axil_bvalid & ~cfg_reset_early;

  // Push a descriptor unless its format, the queue or the core refuses it
  assign push_hit     = write_go & (aw_word == REG_DESC_PUSH);
  assign push_refused = w_data[1] | queue_full | core_reset_at_cfg;
  assign push         = push_hit & ~push_refused;
  assign push_desc    = {w_data[1:0], w_data[27:16], desc_dest};

  // Write response
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_early) begin
      s_axil_bvalid <= 1'b0;
      bresp_error   <= 1'b0;
    end else if (write_go) begin
      s_axil_bvalid <= 1'b1;
      bresp_error   <= push_hit & push_refused;
    end else if (b_done) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = {bresp_error, 1'b0};

  // Control register
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ctrl_enable <= 1'b0;
    end else if (write_go && aw_word == REG_CTRL) begin
      ctrl_enable <= w_data[0];
    end
  end

  // Pulse the error clear mask for one cycle
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      err_clear <= '0;
    end else if (write_go && aw_word == REG_ERROR) begin
      err_clear <= w_data[2:0];
    end else begin
      err_clear <= '0;
    end
  end

  // Descriptor destination
  assign dest_write = write_go & (aw_word == REG_DESC_DEST);

  clock_gate u_desc_dest_gate (
    .clk         (cfg_clk),
    .enable      (dest_write | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (desc_dest_clk)
  );

  always_ff @(posedge desc_dest_clk) begin
    if (cfg_reset) begin
      desc_dest <= '0;
    end else begin
      desc_dest <= w_data;
    end
  end

  // Hold the read address until the data is taken
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      ar_held        <= 1'b0;
      s_axil_arready <= 1'b0;
    end else if (ar_take) begin
      ar_held        <= 1'b1;
      s_axil_arready <= 1'b0;
    end else if (r_done) begin
      ar_held        <= 1'b0;
      s_axil_arready <= 1'b1;
    end else begin
      s_axil_arready <= ~ar_held;
    end
    if (cfg_reset_early) begin
      s_axil_arready <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_word <= s_axil_araddr;
    end
  end

  // Select the read value
  always_comb begin
    status      = '0;
    status[5:0] = queue_level;
    status[8]   = queue_full;
    status[9]   = queue_empty;
    status[16]  = core_reset_at_cfg;
    status[17]  = busy;
  end

  always_comb begin
    case (ar_word)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = {31'd0, ctrl_enable};
      REG_STATUS:    read_value = status;
      REG_ERROR:     read_value = {29'd0, err};
      REG_DESC_DEST: read_value = desc_dest;
      REG_TILES_IN:  read_value = tiles_in;
      REG_TILES_OUT: read_value = tiles_out;
      default:       read_value = '0;
    endcase
  end

  // Read data and response
  assign read_go = ar_held & ~s_axil_rvalid & ~cfg_reset_early;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_early) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_go) begin
      s_axil_rvalid <= 1'b1;
    end else if (r_done) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read_go | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
