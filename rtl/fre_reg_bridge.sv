module fre_reg_bridge (
  // register port
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic        blocked;
  logic        start;
  logic        accept;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        request_seen;
  logic        busy;
  logic        core_start;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        capture_clk;
  logic        read_data_clk;
  logic        sample_clk;

  // handshake, register side
  assign start = reg_req & ~request & ~reg_ack & ~blocked;
  assign accept = request & acknowledge_seen & ~core_in_reset;

  // A request still open when the reset arrives stays blocked until the master drops reg_req,
  // so that an abandoned write is not carried out a second time.
  always_ff @(posedge reg_clk) begin
    blocked <= reg_req & (blocked | (reg_reset & (request | reg_ack)));
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (accept) begin
        request <= 1'b0;
      end

      if (accept) begin
        reg_ack <= 1'b1;
      end else if (~reg_req & ~acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The copy keeps its value through a register-side reset, because the core may still be
  // sampling it for up to three clk cycles after the request falls.
  fre_clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // read data
  fre_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (accept),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= access_read_data;
  end

  // Both synchronizers sample at the same reg_clk edge. An acknowledge counts only if that edge
  // also saw the core out of reset, so reg_ack never rises on a sample taken during a core reset.
  fre_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  fre_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // handshake, core side
  fre_sync u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign core_start = request_seen & ~busy & ~acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= core_start;

      if (core_start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // access sample
  fre_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (core_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_data;
  end

endmodule
