module fre_timeout
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                timeout_enable,
  input  logic [STAMP_W-1:0]  timeout_ticks,
  input  logic [23:0]         tick_cycles,

  input  logic                stamp_valid,
  input  logic [CTX_W-1:0]    stamp_ctx,
  input  logic [CONTEXTS-1:0] open_contexts,
  input  logic                end_valid,
  input  logic [CTX_W-1:0]    end_ctx,

  output logic [CTX_W-1:0]    scan_ctx,
  output logic                expired_valid,
  output logic [CTX_W-1:0]    expired_ctx,
  input  logic                expired_taken
);

  // tick counter
  logic [23:0]        tick_count;
  logic               tick;
  logic [STAMP_W-1:0] now;

  assign tick = tick_count[23:1] == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick) begin
      tick_count <= tick_cycles;
      now <= now + 1'b1;
    end else if (tick_count > tick_cycles) begin
      // a shorter TICK takes effect at once rather than after the running tick
      tick_count <= tick_cycles;
    end else begin
      tick_count <= tick_count - 1'b1;
    end
  end

  // scan, one context per cycle
  logic [STAMP_W-1:0] stamp [CONTEXTS];
  logic [STAMP_W-1:0] age;
  logic               scan_open;
  logic               expired;
  logic               clamp;
  logic               clamp_write;
  logic               scan_hold;

  assign age = now - stamp[scan_ctx];
  assign scan_open = open_contexts[scan_ctx];
  assign expired = scan_open && timeout_enable && age >= timeout_ticks;

  // an age of 255 is written back as 254 so that ages saturate instead of wrapping,
  // and the scan waits a cycle when a new datagram takes the stamp port
  assign clamp = scan_open && age == '1;
  assign clamp_write = clamp && !stamp_valid;
  assign scan_hold = clamp && stamp_valid;

  always_ff @(posedge clk) begin
    if (reset)
      scan_ctx <= '0;
    else if (scan_hold)
      scan_ctx <= scan_ctx;
    else if (scan_ctx == CTX_W'(CONTEXTS - 1))
      scan_ctx <= '0;
    else
      scan_ctx <= scan_ctx + 1'b1;
  end

  // time stamps
  logic [STAMP_W-1:0] stamp_data;

  assign stamp_data = stamp_valid ? now : now + STAMP_W'(2);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_stamp
    logic               stamp_clk;
    logic [STAMP_W-1:0] row;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stamp_valid && stamp_ctx == CTX_W'(i)) || (clamp_write && scan_ctx == CTX_W'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      row <= stamp_data;
    end

    assign stamp[i] = row;
  end

  // expired candidate, held until the reclaim takes it or the datagram ends
  always_ff @(posedge clk) begin
    if (reset) begin
      expired_valid <= 1'b0;
      expired_ctx <= '0;
    end else if (expired_valid && (expired_taken || (end_valid && end_ctx == expired_ctx))) begin
      expired_valid <= 1'b0;
    end else if (!expired_valid && expired && !(end_valid && end_ctx == scan_ctx)) begin
      expired_valid <= 1'b1;
      expired_ctx <= scan_ctx;
    end
  end

endmodule
