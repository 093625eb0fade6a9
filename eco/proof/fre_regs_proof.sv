module fre_regs_proof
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
  localparam int FRAGMENTS = DROP_COUNTERS;
  localparam int DATAGRAMS = DROP_COUNTERS + 1;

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

  // counters and their events at the ports
  localparam logic [11:0] DROPS_ADDRESS = 12'h020;
  localparam logic [11:0] FRAGMENTS_ADDRESS = 12'h060;
  localparam logic [11:0] DATAGRAMS_ADDRESS = 12'h064;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0] port_event;
  logic [COUNTERS-1:0] port_clear;
  logic [COUNTERS-1:0] design_counting;
  logic [9:0] word;
  logic write_strobe;

  assign word = access_address[11:2];
  assign write_strobe = access_valid & access_write;

  for (genvar i = 0; i < DROP_COUNTERS; i++) begin : g_drop_event
    assign count[i] = dut.g_drop[i].count;
    assign port_event[i] = drop_valid & (drop_cause == cause_t'(i + 1));
    assign port_clear[i] = write_strobe & (word == DROPS_ADDRESS[11:2] + 10'(i));
    assign design_counting[i] = dut.drop_hit[i];
  end

  assign count[FRAGMENTS] = dut.fragment_count;
  assign port_event[FRAGMENTS] = fragment_pulse;
  assign port_clear[FRAGMENTS] = write_strobe & (word == FRAGMENTS_ADDRESS[11:2]);
  assign design_counting[FRAGMENTS] = dut.fragment_hit;

  assign count[DATAGRAMS] = dut.datagram_count;
  assign port_event[DATAGRAMS] = datagram_pulse;
  assign port_clear[DATAGRAMS] = write_strobe & (word == DATAGRAMS_ADDRESS[11:2]);
  assign design_counting[DATAGRAMS] = dut.datagram_hit;

  // history
  // Only this bookkeeping has an initial value. The design starts in any state, and a transition
  // is checked from the second clock edge on, once the events of the cycle before it are known.
  logic events_known = 1'b0;
  logic checked = 1'b0;
  logic [COUNTERS-1:0] counting;
  logic [COUNTERS-1:0] last_counting;
  logic [COUNTERS-1:0] last_clear;
  logic [COUNTERS-1:0][31:0] last_count;
  logic last_reset;

  always_ff @(posedge clk) begin
    events_known <= 1'b1;
    checked <= events_known;
    counting <= reset ? '0 : port_event;
    last_counting <= counting;
    last_clear <= port_clear;
    last_count <= count;
    last_reset <= reset;
  end

  // event stage
  // Both checks are true of every reached state. They are asserted so that induction may assume
  // them, because a free start could hold two drop events, which the shared incrementer would merge.
  logic [DROP_COUNTERS-1:0] drop_counting;

  assign drop_counting = counting[DROP_COUNTERS-1:0];

  always_comb begin
    if (events_known) begin
      event_stage: assert (design_counting == counting);
      one_cause: assert ((drop_counting & (drop_counting - 1'b1)) == '0);
    end
  end

  // one transition for each counter
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_comb begin
      if (checked) begin
        if (last_reset) begin
          reset_zero: assert (count[i] == '0);
        end else if (last_clear[i]) begin
          clear_value: assert (count[i] == {31'd0, last_counting[i]});
        end else if (last_counting[i] && last_count[i] == '1) begin
          saturate: assert (count[i] == '1);
        end else if (last_counting[i]) begin
          increment: assert (count[i] == last_count[i] + 32'd1);
        end else begin
          keep: assert (count[i] == last_count[i]);
        end
      end
    end
  end

endmodule
