module fre_reclaim
  import fre_pkg::*;
#(
  parameter int FLIGHTS = 8
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           slot_open,
  input  logic                           timeout_enable,
  input  logic                           pressure_enable,
  input  logic                           pool_low,
  input  logic                           context_wanted,

  input  logic                           expired_valid,
  input  logic [CTX_W-1:0]               expired_ctx,
  output logic                           expired_taken,
  input  logic                           victim_valid,
  input  logic [CTX_W-1:0]               victim_ctx,

  input  logic [FLIGHTS-1:0]             flight_valid,
  input  logic [FLIGHTS-1:0][CTX_W-1:0]  flight_ctx,
  input  logic                           end_valid,
  input  logic [CTX_W-1:0]               end_ctx,

  output logic                           reclaim_issue,
  output logic [CTX_W-1:0]               reclaim_ctx,
  output cause_t                         reclaim_cause,
  output logic                           busy,
  output logic [CTX_W-1:0]               busy_ctx
);

  // candidates with a fragment in flight or ending now wait
  logic [FLIGHTS-1:0] expired_flight;
  logic [FLIGHTS-1:0] victim_flight;
  logic               expired_ready;
  logic               victim_ready;
  logic               pressure;

  for (genvar j = 0; j < FLIGHTS; j++) begin : g_flight
    assign expired_flight[j] = flight_valid[j] && flight_ctx[j] == expired_ctx;
    assign victim_flight[j] = flight_valid[j] && flight_ctx[j] == victim_ctx;
  end

  assign expired_ready = timeout_enable && expired_valid && expired_flight == '0 && !(end_valid && end_ctx == expired_ctx);
  assign victim_ready = victim_valid && victim_flight == '0 && !(end_valid && end_ctx == victim_ctx);
  assign pressure = pressure_enable && (pool_low || context_wanted);

  // timeouts first, one reclaim outstanding
  assign reclaim_issue = slot_open && !busy && (expired_ready || (pressure && victim_ready));
  assign reclaim_ctx = expired_ready ? expired_ctx : victim_ctx;
  assign reclaim_cause = expired_ready ? CAUSE_TIMEOUT : CAUSE_PRESSURE;
  assign expired_taken = reclaim_issue && expired_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      busy_ctx <= '0;
    end else if (reclaim_issue) begin
      busy <= 1'b1;
      busy_ctx <= reclaim_ctx;
    end else if (end_valid && end_ctx == busy_ctx) begin
      busy <= 1'b0;
    end
  end

endmodule
