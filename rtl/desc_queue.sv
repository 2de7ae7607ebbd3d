// Descriptor queue

module desc_queue (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  output logic        core_reset_at_cfg,
  output logic        cfg_reset_at_core,

  input  logic        push,
  input  logic [45:0] push_desc,
  output logic [5:0]  level,
  output logic        full,
  output logic        empty,

  output logic        head_valid,
  output logic [45:0] head_desc,
  input  logic        head_pop
);

  logic [2:0]  core_reset_delay;
  logic        core_reset_seen;
  logic        cfg_clear;
  logic        core_clear;

  logic [5:0]  wptr;
  logic [5:0]  rptr_at_cfg;
  logic        write;

  logic [5:0]  rptr;
  logic [5:0]  wptr_at_core;
  logic        fetch;
  logic        pop;

  // Cross each reset as a registered level
  // Widen core reset to two core cycles on the way, so that a one-cycle core reset between two
  // cfg edges still reaches the cfg domain.
  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[1:0], core_reset};
  end

  assign core_reset_seen = core_reset | core_reset_delay[0];

  always_ff @(posedge cfg_clk) begin
    core_reset_at_cfg <= core_reset_seen;
  end

  always_ff @(posedge core_clk) begin
    cfg_reset_at_core <= cfg_reset;
  end

  // Clear both sides on either reset
  // The core clears rptr at once, so the cfg side clears wptr and its copy of rptr at the same cfg edge
  // that first sees the core reset. Clearing wptr a cfg cycle later would let LEVEL count the dropped
  // entries against the cleared copy. The core side stays clear for three cycles after core reset,
  // until its copy of wptr has taken the cleared value.
  assign cfg_clear  = cfg_reset | core_reset_at_cfg | core_reset_seen;
  assign core_clear = core_reset | cfg_reset_at_core | (|core_reset_delay);

  // Write side
  assign write = push & ~cfg_clear;

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      wptr        <= '0;
      rptr_at_cfg <= '0;
    end else begin
      wptr        <= wptr + {5'd0, write};
      rptr_at_cfg <= rptr;
    end
  end

  assign level = wptr - rptr_at_cfg;
  assign full  = level == 6'd32;
  assign empty = level == 6'd0;

  // Read side
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      wptr_at_core <= '0;
    end else begin
      wptr_at_core <= wptr;
    end
  end

  // Prefetch the head entry while the head register is empty
  assign fetch = ~head_valid & (wptr_at_core != rptr) & ~core_clear;
  assign pop   = head_pop & head_valid;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rptr       <= '0;
      head_valid <= 1'b0;
    end else if (pop) begin
      rptr       <= rptr + 6'd1;
      head_valid <= 1'b0;
    end else if (fetch) begin
      head_valid <= 1'b1;
    end
  end

  desc_ram u_desc_ram (
    .wclk  (cfg_clk),
    .wen   (write),
    .waddr (wptr[4:0]),
    .wdata (push_desc),
    .rclk  (core_clk),
    .ren   (fetch),
    .raddr (rptr[4:0]),
    .rdata (head_desc)
  );

endmodule
