module fre_regs
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // counter events
  input  logic        drop_valid,
  input  cause_t      drop_cause,
  input  logic        fragment_pulse,
  input  logic        datagram_pulse,

  // status
  input  logic [8:0]  unreserved_pages,
  input  logic [7:0]  open_datagrams,

  // configuration
  output logic        timeout_enable,
  output logic        pressure_enable,
  output logic [7:0]  timeout_ticks,
  output logic [23:0] tick_cycles,
  output logic [8:0]  cap_pages,
  output logic [8:0]  watermark_pages,

  // quota registers in the page manager
  output logic [5:0]  quota_select,
  output logic        quota_write,
  output logic [8:0]  quota_write_data,
  input  logic [8:0]  quota_limit_read,
  input  logic [8:0]  quota_used_read
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4501;
  localparam int DROP_COUNTERS = 9;
  localparam logic [9:0] DROPS_WORD = 10'h008;

  logic [9:0] word;
  logic       write_strobe;
  logic       control_write;
  logic       timeout_write;
  logic       tick_write;
  logic       cap_write;
  logic       watermark_write;
  logic       quota_range;
  logic       used_range;
  logic       fragments_clear;
  logic       datagrams_clear;
  logic [DROP_COUNTERS-1:0] drops_clear;

  logic       read_stage;
  logic [8:0] quota_limit_held;
  logic [8:0] quota_used_held;
  logic [31:0] read_value;

  logic [DROP_COUNTERS-1:0] drop_hit;
  logic       fragment_hit;
  logic       datagram_hit;
  logic [DROP_COUNTERS-1:0][31:0] drop_count;
  logic [31:0] drop_selected;
  logic [31:0] drop_sum;
  logic [31:0] fragment_count;
  logic [31:0] datagram_count;

  logic timeout_clk;
  logic tick_clk;
  logic cap_clk;
  logic watermark_clk;
  logic quota_held_clk;
  logic read_data_clk;
  logic fragment_clk;
  logic datagram_clk;
  logic [DROP_COUNTERS-1:0] drop_clk;

  // decode
  assign word = access_address[11:2];
  assign write_strobe = access_valid & access_write;
  assign control_write = write_strobe & (word == 10'h001);
  assign timeout_write = write_strobe & (word == 10'h002);
  assign tick_write = write_strobe & (word == 10'h003);
  assign cap_write = write_strobe & (word == 10'h004);
  assign watermark_write = write_strobe & (word == 10'h005);
  assign fragments_clear = write_strobe & (word == 10'h018);
  assign datagrams_clear = write_strobe & (word == 10'h019);
  assign quota_range = (word[9:6] == 4'b0001);
  assign used_range = (word[9:6] == 4'b0010);

  always_comb begin
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      drops_clear[i] = write_strobe & (word == DROPS_WORD + 10'(i));
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_enable <= 1'b1;
      pressure_enable <= 1'b1;
    end else if (control_write) begin
      timeout_enable <= access_write_data[0];
      pressure_enable <= access_write_data[1];
    end
  end

  fre_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      timeout_ticks <= 8'd100;
    end else begin
      timeout_ticks <= access_write_data[7:0];
    end
  end

  fre_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (reset) begin
      tick_cycles <= 24'd850000;
    end else begin
      tick_cycles <= access_write_data[23:0];
    end
  end

  fre_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (cap_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    if (reset) begin
      cap_pages <= 9'd145;
    end else begin
      cap_pages <= access_write_data[8:0];
    end
  end

  fre_clock_gate u_watermark_gate (
    .clk         (clk),
    .enable      (watermark_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (watermark_clk)
  );

  always_ff @(posedge watermark_clk) begin
    if (reset) begin
      watermark_pages <= 9'd16;
    end else begin
      watermark_pages <= access_write_data[8:0];
    end
  end

  // quota access
  // The bridge holds the access fields until the next access, so they drive the page manager
  // directly.
  assign quota_select = word[5:0];
  assign quota_write_data = access_write_data[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      quota_write <= 1'b0;
    end else begin
      quota_write <= write_strobe & quota_range;
    end
  end

  fre_clock_gate u_quota_held_gate (
    .clk         (clk),
    .enable      (access_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (quota_held_clk)
  );

  always_ff @(posedge quota_held_clk) begin
    quota_limit_held <= quota_limit_read;
    quota_used_held <= quota_used_read;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_hit <= '0;
      fragment_hit <= 1'b0;
      datagram_hit <= 1'b0;
    end else begin
      for (int i = 0; i < DROP_COUNTERS; i++) begin
        drop_hit[i] <= drop_valid & (drop_cause == cause_t'(i + 1));
      end
      fragment_hit <= fragment_pulse;
      datagram_hit <= datagram_pulse;
    end
  end

  // drop counters
  // At most one cause counts in a cycle, so the nine counters share one incrementer.
  always_comb begin
    drop_selected = '0;
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      drop_selected = drop_selected | ({32{drop_hit[i]}} & drop_count[i]);
    end
  end

  assign drop_sum = drop_selected + 32'd1;

  // A clear in the cycle of a count leaves the counter at 1, so that no count is lost.
  for (genvar i = 0; i < DROP_COUNTERS; i++) begin : g_drop
    logic [31:0] count;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (drop_hit[i] | drops_clear[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (drop_clk[i])
    );

    always_ff @(posedge drop_clk[i]) begin
      if (reset) begin
        count <= '0;
      end else if (drops_clear[i]) begin
        count <= {31'd0, drop_hit[i]};
      end else begin
        count <= drop_sum;
      end
    end

    assign drop_count[i] = count;
  end

  // fragment and datagram counters
  fre_clock_gate u_fragment_gate (
    .clk         (clk),
    .enable      (fragment_hit | fragments_clear),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (fragment_clk)
  );

  always_ff @(posedge fragment_clk) begin
    if (reset) begin
      fragment_count <= '0;
    end else if (fragments_clear) begin
      fragment_count <= {31'd0, fragment_hit};
    end else begin
      fragment_count <= fragment_count + 32'd1;
    end
  end

  fre_clock_gate u_datagram_gate (
    .clk         (clk),
    .enable      (datagram_hit | datagrams_clear),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (datagram_clk)
  );

  always_ff @(posedge datagram_clk) begin
    if (reset) begin
      datagram_count <= '0;
    end else if (datagrams_clear) begin
      datagram_count <= {31'd0, datagram_hit};
    end else begin
      datagram_count <= datagram_count + 32'd1;
    end
  end

  // read mux, one cycle after the access
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{word == 10'h000}} & ID_VALUE);
    read_value = read_value | ({32{word == 10'h001}} & {30'd0, pressure_enable, timeout_enable});
    read_value = read_value | ({32{word == 10'h002}} & {24'd0, timeout_ticks});
    read_value = read_value | ({32{word == 10'h003}} & {8'd0, tick_cycles});
    read_value = read_value | ({32{word == 10'h004}} & {23'd0, cap_pages});
    read_value = read_value | ({32{word == 10'h005}} & {23'd0, watermark_pages});
    read_value = read_value | ({32{word == 10'h006}} & {8'd0, open_datagrams, 7'd0, unreserved_pages});
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      read_value = read_value | ({32{word == DROPS_WORD + 10'(i)}} & drop_count[i]);
    end
    read_value = read_value | ({32{word == 10'h018}} & fragment_count);
    read_value = read_value | ({32{word == 10'h019}} & datagram_count);
    read_value = read_value | ({32{quota_range}} & {23'd0, quota_limit_held});
    read_value = read_value | ({32{used_range}} & {23'd0, quota_used_held});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_stage <= access_valid;
      access_done <= read_stage;
    end
  end

  // The read data holds through a core reset, because the bridge may still be copying it
  // into the register port's clock domain.
  fre_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_stage),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    access_read_data <= read_value;
  end

endmodule
