module fre_regs_read_proof
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic        drop_valid,
  input  cause_t      drop_cause,
  input  logic        fragment_pulse,
  input  logic        datagram_pulse,
  input  logic [8:0]  unreserved_pages,
  input  logic [7:0]  open_datagrams,
  input  logic [8:0]  quota_limit_read,
  input  logic [8:0]  quota_used_read
);

  localparam int DROP_COUNTERS = 9;
  localparam int COUNTERS = DROP_COUNTERS + 2;
  localparam logic [31:0] ID_VALUE = 32'h4652_4502;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h006;

  logic access_done;
  logic [31:0] access_read_data;
  logic timeout_enable;
  logic pressure_enable;
  logic [7:0] timeout_ticks;
  logic [23:0] tick_cycles;
  logic [8:0] cap_pages;
  logic [8:0] watermark_pages;
  logic [5:0] quota_select;
  logic quota_write;
  logic [8:0] quota_write_data;

  // functional mode only
  fre_regs dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .drop_valid        (drop_valid),
    .drop_cause        (drop_cause),
    .fragment_pulse    (fragment_pulse),
    .datagram_pulse    (datagram_pulse),
    .unreserved_pages  (unreserved_pages),
    .open_datagrams    (open_datagrams),
    .timeout_enable    (timeout_enable),
    .pressure_enable   (pressure_enable),
    .timeout_ticks     (timeout_ticks),
    .tick_cycles       (tick_cycles),
    .cap_pages         (cap_pages),
    .watermark_pages   (watermark_pages),
    .quota_select      (quota_select),
    .quota_write       (quota_write),
    .quota_write_data  (quota_write_data),
    .quota_limit_read  (quota_limit_read),
    .quota_used_read   (quota_used_read)
  );

  // counters and their events
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0] full;
  logic any_full;
  logic any_count;
  logic any_event;
  logic [9:0] word;

  for (genvar i = 0; i < DROP_COUNTERS; i++) begin : g_drop_count
    assign count[i] = dut.g_drop[i].count;
  end

  assign count[DROP_COUNTERS] = dut.fragment_count;
  assign count[DROP_COUNTERS + 1] = dut.datagram_count;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_full
    assign full[i] = (count[i] == '1);
  end

  assign any_full = |full;
  assign any_count = (count != '0);
  assign any_event = |dut.drop_hit | dut.fragment_hit | dut.datagram_hit;
  assign word = access_address[11:2];

  // history
  // A read is sampled in the cycle after the access, when the read multiplexer decodes the address
  // and sees the counters. The harness keeps that stage from the ports and records what the design
  // sees in that cycle. Only the edge count has an initial value. It stops at 3 rather than shifting
  // in ones, because induction could otherwise start from a pattern with a gap.
  logic [1:0] edges = '0;
  logic reading;
  logic first_reading;
  logic last_reset;
  logic sampled;
  logic sampled_first;
  logic [9:0] sampled_word;
  logic sampled_full;
  logic [7:0] sampled_open;
  logic [8:0] sampled_unreserved;
  logic [31:0] last_read_data;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    reading <= reset ? 1'b0 : access_valid;
    first_reading <= last_reset & ~reset & access_valid;
    last_reset <= reset;
    sampled <= reading;
    sampled_first <= first_reading;
    sampled_word <= word;
    sampled_full <= any_full;
    sampled_open <= open_datagrams;
    sampled_unreserved <= unreserved_pages;
    last_read_data <= access_read_data;
  end

  // read stage and reset
  // These hold in every reached state. They are asserted so that induction may assume them, since a
  // free start could otherwise hold a full counter in the cycle of a read that follows a reset.
  always_comb begin
    if (edges >= 2'd1) begin
      read_stage: assert (reading == dut.read_stage);
      if (last_reset) begin
        reset_counters: assert (!any_count);
        reset_events: assert (!any_event);
      end
    end
    if (edges >= 2'd2 && first_reading) begin
      first_read_clear: assert (!any_full);
    end
  end

  // read data
  always_comb begin
    if (edges >= 2'd2) begin
      if (!sampled) begin
        read_hold: assert (access_read_data == last_read_data);
      end else if (sampled_word == ID_WORD) begin
        id_read: assert (access_read_data == ID_VALUE);
      end else if (sampled_word == STATUS_WORD) begin
        status_full: assert (access_read_data[24] == sampled_full);
        status_fields: assert ({access_read_data[31:25], access_read_data[23:0]}
                               == {7'd0, sampled_open, 7'd0, sampled_unreserved});
      end
    end
  end

  // STATUS read from an access in the first cycle after a reset
  always_comb begin
    if (edges == 2'd3 && sampled && sampled_first && sampled_word == STATUS_WORD) begin
      status_after_reset: assert (!access_read_data[24]);
    end
  end

  // reads that the checks above must meet
  always_comb begin
    if (edges == 2'd3 && sampled) begin
      id_reached: cover (sampled_word == ID_WORD);
      full_reached: cover (sampled_word == STATUS_WORD && sampled_full);
      after_reset_reached: cover (sampled_word == STATUS_WORD && sampled_first);
    end
  end

endmodule
