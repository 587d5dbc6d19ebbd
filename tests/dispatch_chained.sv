// where the term with one bit of lane_job held at 1 equals chained in every
// reachable state, a design with that bit stuck follows the same states
module dispatch_chained_check
  import hdec_pkg::*;
#(
  parameter int HELD_BIT = 0
) (
  input logic             clk,
  input logic             rst,
  input logic [1:0]       lane_job [LANES],
  input logic [4:0]       lane_conn [LANES][2],
  input logic [LANES-1:0] done,
  input logic [LANES-1:0] chained
);
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  logic [LANES-1:0] held;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] job;
      job = lane_job[l];
      job[HELD_BIT] = 1'b1;
      held[l] = job[0] & job[1] & (lane_conn[l][0] == lane_conn[l][1]) & ~done[l];
    end
  end

  always_comb begin
    if (!started)
      assume (rst);
    if (started)
      assert (held == chained);
  end
endmodule

bind hdec_dispatch dispatch_chained_check #(.HELD_BIT(`HELD_BIT)) chained_check (.clk, .rst, .lane_job, .lane_conn, .done, .chained);
