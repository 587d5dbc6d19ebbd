`timescale 1ns/1ps

// a close of a table-modifying job may wait for the table unit only while the unit stores the lane's
// row or looks for its newest descriptor, where an early close changes no state, and an insert word
// never waits at the port while a lookup of its lane is queued
module order_probe
  import hdec_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] close_request,
  input logic [LANES-1:0] write_job,
  input logic [LANES-1:0] unit_lane,
  input logic [3:0]       unit_state,
  input logic [LANES-1:0] ins_valid,
  input logic [2*LANES-1:0] ins_op,
  input logic [1:0]       queue_lane_0,
  input logic [1:0]       queue_lane_1,
  input logic [1:0]       queue_lane_2
);
  localparam logic [3:0] NEWEST_WAIT = 4'd7;
  localparam logic [3:0] NEWEST_FINISH = 4'd8;
  localparam logic [3:0] STORE = 4'd9;

  longint closes_waiting [16];
  longint words_behind = 0;
  logic [1:0] queued [LANES];

  assign queued[0] = queue_lane_0;
  assign queued[1] = queue_lane_1;
  assign queued[2] = queue_lane_2;

  initial
    for (int s = 0; s < 16; s++)
      closes_waiting[s] = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (close_request[lane] && write_job[lane] && unit_lane[lane] && unit_state != 4'd0) begin
          closes_waiting[unit_state]++;
          if (unit_state != STORE && unit_state != NEWEST_WAIT && unit_state != NEWEST_FINISH)
            $error("order probe: lane %0d close waits for the table unit in state %0d", lane, unit_state);
        end
        if (ins_valid[lane] && ins_op[2*lane +: 2] == 2'd0 && queued[lane] != 2'd0) begin
          words_behind++;
          $error("order probe: lane %0d insert word behind a queued lookup", lane);
        end
      end
    end
  end

  final begin
    $display("PROBE closes waiting for the table unit: store %0d, newest descriptor %0d, other %0d",
             closes_waiting[STORE], closes_waiting[NEWEST_WAIT] + closes_waiting[NEWEST_FINISH],
             closes_waiting[1] + closes_waiting[2] + closes_waiting[3] + closes_waiting[4]
             + closes_waiting[5] + closes_waiting[6]);
    $display("PROBE insert words behind a queued lookup: %0d", words_behind);
  end
endmodule

bind hdec_table_mgr order_probe probe (
  .clk, .rst, .close_request, .write_job, .unit_lane, .unit_state(unit_state), .ins_valid, .ins_op,
  .queue_lane_0(queue_count[0]), .queue_lane_1(queue_count[1]), .queue_lane_2(queue_count[2])
);
