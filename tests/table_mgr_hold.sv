// the memories answer with free data, so the proof holds for any contents
module hdec_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);
  (* anyseq *) logic [33:0] free_data;
  assign rdata = free_data;
endmodule

module hdec_rf_32x46 (
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);
  (* anyseq *) logic [45:0] free_data;
  assign rdata = free_data;
endmodule

// a lookup hold that the descriptor port does not already impose falls only in the cycle that loads
// the lane's slot at open, when the slot is not yet active, so the hold never changes a grant
module table_mgr_hold_check
  import hdec_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] lookup_hold,
  input logic             unit_port,
  input logic [LANES-1:0] active
);
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
    if (started && !rst)
      assert ((lookup_hold & active & {LANES{!unit_port}}) == '0);
  end
endmodule

bind hdec_table_mgr table_mgr_hold_check hold_check (.clk, .rst, .lookup_hold, .unit_port, .active);
