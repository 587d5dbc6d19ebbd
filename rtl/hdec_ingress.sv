module hdec_ingress
  import hdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_decode_enable,
  input  logic                   sweep_done,

  input  logic [127:0]           s_axis_tdata,
  input  logic [15:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [TUSER_IN_W-1:0]  s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic                   hd_valid,
  input  logic                   hd_ready,
  output logic [127:0]           hd_data,
  output logic [4:0]             hd_count,
  output logic                   hd_last,
  output logic [TUSER_IN_W-1:0]  hd_tuser,

  input  logic                   rt_valid,
  input  logic [2:0]             rt_lane,
  output logic                   rt_busy,
  output logic [2:0]             rt_busy_lane,
  output logic [QUEUE_W*LANES-1:0] lane_level,

  input  logic                   rp_valid,
  output logic                   rp_ready,
  input  logic [2:0]             rp_lane,
  input  logic [127:0]           rp_data,
  input  logic [4:0]             rp_count,
  input  logic                   rp_last,

  output logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0]       in_ready,
  output logic [128*LANES-1:0]   in_data,
  output logic [5*LANES-1:0]     in_count,
  output logic [LANES-1:0]       in_last
);

  localparam int BEAT_W = TUSER_IN_W + 1 + 5 + 128;

  // replayed beats carry at most seven bytes
  localparam int REPLAY_W = 56;

  // byte count from the keep run
  logic [4:0] keep_count;

  always_comb begin
    keep_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (s_axis_tkeep[k]) begin
        keep_count = 5'(k + 1);
      end
    end
  end

  // head and skid registers
  logic              ready;
  logic              accept;
  logic              pop;
  logic              head_load;
  logic              head_valid;
  logic              skid_valid;
  logic              skid_next;
  logic [BEAT_W-1:0] port_beat;
  logic [BEAT_W-1:0] head_beat;
  logic [BEAT_W-1:0] skid_beat;

  assign port_beat = {s_axis_tuser, s_axis_tlast, keep_count, s_axis_tdata};
  assign accept = s_axis_tvalid & ready;
  assign head_load = pop | ~head_valid;
  assign skid_next = head_load ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready <= sweep_done & cfg_decode_enable & ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (accept & (skid_valid | ~head_load)) begin
      skid_beat <= port_beat;
    end
  end

  assign s_axis_tready = ready;

  // head job towards the dispatcher
  logic             streaming;
  logic [2:0]       stream_lane;
  logic [LANES-1:0] bus_ready;
  logic [7:0]       lane_ready;
  logic             stream_take;

  assign hd_valid = head_valid & ~streaming;
  assign hd_data = head_beat[127:0];
  assign hd_count = head_beat[132:128];
  assign hd_last = head_beat[133];
  assign hd_tuser = head_beat[BEAT_W-1:134];

  assign lane_ready = 8'(bus_ready);
  assign stream_take = streaming & head_valid & lane_ready[stream_lane];
  assign pop = (hd_valid & hd_ready) | stream_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      stream_lane <= '0;
    end else if (rt_valid) begin
      streaming <= 1'b1;
      stream_lane <= rt_lane;
    end else if (stream_take & hd_last) begin
      streaming <= 1'b0;
    end
  end

  assign rt_busy = streaming;
  assign rt_busy_lane = stream_lane;

  // lane bus, shared by the routed job and the replay
  // a routed job keeps the bus until its last beat, and bytes past the count
  // are not looked at, so the upper bytes need no select
  logic [127:0] bus_data;
  logic [4:0]   bus_count;
  logic         bus_last;

  assign rp_ready = ~streaming & lane_ready[rp_lane];

  assign bus_data[127:REPLAY_W] = head_beat[127:REPLAY_W];
  assign bus_data[REPLAY_W-1:0] = streaming ? head_beat[REPLAY_W-1:0] : rp_data[REPLAY_W-1:0];
  assign bus_count = streaming ? hd_count : rp_count;
  assign bus_last = streaming ? hd_last : rp_last;

  // input queue a lane
  // a job's beats enter the queue at the ingress rate, so the next job can be routed while the lane
  // still decodes this one, and the lane writes the head beat straight into its byte slots. The pointers
  // are one-hot, so that the head is one AND-OR level over the entries.
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic                   bus_valid;
    logic                   push;
    logic                   pop;
    logic [INPUT_DEPTH-1:0] write_hot;
    logic [INPUT_DEPTH-1:0] read_hot;
    logic [QUEUE_W-1:0]     used;
    logic [133:0]           entry [INPUT_DEPTH];
    logic [133:0]           head;

    assign bus_valid = streaming ? (head_valid & (stream_lane == 3'(l))) : (rp_valid & (rp_lane == 3'(l)));
    assign bus_ready[l] = used != QUEUE_W'(INPUT_DEPTH);
    assign push = bus_valid & bus_ready[l];
    assign pop = in_valid[l] & in_ready[l];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_hot <= INPUT_DEPTH'(1);
        read_hot <= INPUT_DEPTH'(1);
        used <= '0;
      end else begin
        if (push) begin
          write_hot <= {write_hot[INPUT_DEPTH-2:0], write_hot[INPUT_DEPTH-1]};
        end
        if (pop) begin
          read_hot <= {read_hot[INPUT_DEPTH-2:0], read_hot[INPUT_DEPTH-1]};
        end
        used <= used + QUEUE_W'(push) - QUEUE_W'(pop);
      end
    end

    for (genvar e = 0; e < INPUT_DEPTH; e++) begin : g_entry
      logic         gclk;
      logic [133:0] beat;

      hdec_clock_gate u_gate (
        .clk(clk),
        .enable(push & write_hot[e]),
        .rst(rst),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        beat <= {bus_last, bus_count, bus_data};
      end

      assign entry[e] = beat;
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < INPUT_DEPTH; e++) begin
        head = head | ({134{read_hot[e]}} & entry[e]);
      end
    end

    assign lane_level[QUEUE_W*l +: QUEUE_W] = used;
    assign in_valid[l] = used != '0;
    assign in_data[128*l +: 128] = head[127:0];
    assign in_count[5*l +: 5] = head[132:128];
    assign in_last[l] = head[133];
  end

endmodule
