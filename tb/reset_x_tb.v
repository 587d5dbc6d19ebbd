`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real RING_HALF_PERIOD = 2.0;
  localparam integer RESET_RING_CYCLES = 16;
  localparam integer RESET_CORE_CYCLES = 64;
  localparam integer RUN_RING_CYCLES = 16;
  localparam integer SETTLE_CORE_CYCLES = 256;
  localparam integer GRACE_CYCLES = 4;
  localparam integer CONTROLS = 3;
  localparam integer PHASES = 4;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg core_running = 1'b1;
  reg [8*16-1:0] scenario = "joint";

  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [73:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [15:0] scan_out;

  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer phase = 0;
  integer phase_count = 2;
  reg core_judged = 1'b1;
  reg ring_judged = 1'b1;
  integer core_from = 0;
  integer ring_from = 0;
  integer samples [0:PHASES*CONTROLS-1];
  integer unknown [0:PHASES*CONTROLS-1];
  integer high [0:PHASES*CONTROLS-1];
  integer slot;
  integer failures = 0;
  integer flop_count;
  integer flop_unknown;
  integer unknown_list;

  hdec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tkeep(16'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(39'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_PERIOD) if (core_running) core_clk = ~core_clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge ring_clk) ring_cycles <= ring_cycles + 1;

  // control outputs
  // a domain's outputs are sampled on every falling edge of its clock from a few edges after
  // its reset input first falls, so that the synchronized reset has reached the output registers,
  // and must stay known and low while the block is idle
  initial begin
    for (slot = 0; slot < PHASES * CONTROLS; slot = slot + 1) begin
      samples[slot] = 0;
      unknown[slot] = 0;
      high[slot] = 0;
    end
  end

  task sample;
    input integer control;
    input value;
    integer index;
    begin
      index = PHASES * control + phase;
      samples[index] = samples[index] + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown[index] = unknown[index] + 1;
      end else if (value === 1'b1) begin
        high[index] = high[index] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_judged && core_cycles >= core_from + GRACE_CYCLES) begin
      sample(0, s_axis_tready);
      sample(1, m_axis_tvalid);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged && ring_cycles >= ring_from + GRACE_CYCLES) begin
      sample(2, ring_out_valid);
    end
  end

  function [8*16-1:0] phase_name;
    input integer number;
    begin
      if (scenario == "core_alone") begin
        phase_name = number == 0 ? "ring_reset" : number == 1 ? "ring_running" :
                     number == 2 ? "core_reset" : "after_reset";
      end else if (scenario == "ring_alone") begin
        phase_name = number == 0 ? "power_up" : number == 1 ? "ring_reset" : "after_reset";
      end else begin
        phase_name = number == 0 ? "in_reset" : "after_reset";
      end
    end
  endfunction

  task report_control;
    input [8*16-1:0] name;
    input integer control;
    integer number;
    integer index;
    begin
      for (number = 0; number < phase_count; number = number + 1) begin
        index = PHASES * control + number;
        $display("control %0s %0s samples %0d unknown %0d high %0d", name, phase_name(number),
                 samples[index], unknown[index], high[index]);
        if (unknown[index] != 0 || high[index] != 0) begin
          failures = failures + 1;
        end
      end
    end
  endtask

  // excluded outputs
  function integer unknown_bits;
    input [127:0] value;
    input integer width;
    integer position;
    begin
      unknown_bits = 0;
      for (position = 0; position < width; position = position + 1) begin
        if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  task report_excluded;
    input [8*16-1:0] name;
    input integer count;
    input integer width;
    begin
      $display("excluded %0s unknown %0d of %0d", name, count, width);
    end
  endtask

  // reset sequences
  task joint_reset;
    begin
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      phase = phase + 1;
      repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    end
  endtask

  // the core clock is held still until the ring reset has ended, so that no core flop
  // can take its value from the ring reset. The core domain stays unknown until its own reset.
  task core_alone;
    begin
      phase_count = 4;
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      phase = 1;
      repeat (RUN_RING_CYCLES) @(posedge ring_clk);

      @(negedge ring_clk);
      core_rst_n = 1'b0;
      phase = 2;
      core_from = core_cycles;
      core_judged = 1'b1;
      core_running = 1'b1;
      repeat (RESET_CORE_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      phase = 3;
      repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    end
  endtask

  task ring_alone;
    begin
      phase_count = 3;
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);

      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      phase = 1;
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      phase = 2;
      repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    end
  endtask

  initial begin
    if ($value$plusargs("scenario=%s", scenario)) begin
      if (scenario != "joint" && scenario != "core_alone" && scenario != "ring_alone") begin
        $display("reset_x_tb: fail, unknown scenario %0s", scenario);
        $finish;
      end
    end
    if (scenario == "core_alone") begin
      core_rst_n = 1'b1;
      core_running = 1'b0;
      core_judged = 1'b0;
      core_alone;
    end else if (scenario == "ring_alone") begin
      ring_alone;
    end else begin
      joint_reset;
    end
    #(CORE_HALF_PERIOD / 2);

    report_control("s_axis_tready", 0);
    report_control("m_axis_tvalid", 1);
    report_control("ring_out_valid", 2);

    report_excluded("m_axis_tdata", unknown_bits(m_axis_tdata, 128), 128);
    report_excluded("m_axis_tkeep", unknown_bits(m_axis_tkeep, 16), 16);
    report_excluded("m_axis_tlast", unknown_bits(m_axis_tlast, 1), 1);
    report_excluded("m_axis_tuser", unknown_bits(m_axis_tuser[73:64], 10) + unknown_bits(m_axis_tuser[63:0], 64), 74);
    report_excluded("ring_out_data", unknown_bits(ring_out_data, 16), 16);
    report_excluded("scan_out", unknown_bits(scan_out, 16), 16);

    // flops still unknown
    flop_count = 0;
    flop_unknown = 0;
    unknown_list = $fopen("unknown_flops.txt", "w");
    `include "flop_probes.vh"
    $fclose(unknown_list);
    $display("flops %0d unknown %0d", flop_count, flop_unknown);

    $display("reset_x_tb: %0s, scenario %0s, %0d control checks failing", failures == 0 ? "pass" : "fail",
             scenario, failures);
    $finish;
  end

endmodule
