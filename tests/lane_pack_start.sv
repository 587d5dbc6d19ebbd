// the start of a byte op never exceeds 16, so a position of 3 or more takes
// its byte into the beat under assembly and never into the spilled one
module lane_pack_start_check #(
  parameter int POSITION = 14
) (
  input logic        clk,
  input logic        rst,
  input logic [15:0] lane_spill
);
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
    if (started)
      assert (!lane_spill[POSITION]);
  end
endmodule

bind hdec_lane_pack lane_pack_start_check #(.POSITION(`POSITION)) start_check (.clk, .rst, .lane_spill);
