module hdec_lane_feed (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  // string list and string bytes from the parser
  input  logic        sq_valid,
  input  logic        sq_huff,
  input  logic [15:0] sq_len,
  output logic        sq_pop,
  input  logic [31:0] s_head,
  input  logic [5:0]  s_used,
  output logic [2:0]  s_pop,
  output logic        busy,
  // Huffman engine
  output logic        feed_valid,
  input  logic        feed_ready,
  output logic [31:0] feed_data,
  output logic [2:0]  feed_count,
  output logic        feed_first,
  output logic        feed_last,
  // raw bytes to the emitter
  output logic        raw_valid,
  output logic [31:0] raw_data,
  output logic [2:0]  raw_count,
  output logic        raw_last,
  input  logic [2:0]  raw_take
);

  logic        active;
  logic [15:0] rem_next;
  logic        rem_short;
  logic        rem_short_next;
  logic        huff;
  logic        first;
  logic [15:0] rem;
  logic [2:0]  avail;
  logic        popping;
  logic        ends_here;

  // the late pop count only reaches the low three bits
  logic [3:0]  rem_low;
  logic [12:0] rem_high_less;

  assign rem_high_less = rem[15:3] - 13'd1;
  assign rem_low = {1'b0, rem[2:0]} - {1'b0, s_pop};
  assign rem_next = {rem_low[3] ? rem_high_less : rem[15:3], rem_low[2:0]};
  assign rem_short_next = rem_low[3] ? (rem[15:3] == 13'd1) : rem_short;

  // the smaller of the two limits, taken as thermometer codes
  logic [3:0] fill;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill[k] = active && (!rem_short || (rem[2:0] > 3'(k))) && (s_used > 6'(k));
    end
    avail = {fill[3], fill[1] && !fill[3], (fill[0] && !fill[1]) || (fill[2] && !fill[3])};
  end

  assign busy = active;
  assign feed_valid = active && huff && (avail != 3'd0);
  assign feed_data = s_head;
  assign feed_count = avail;
  assign feed_first = first;
  assign feed_last = ends_here;

  // raw bytes wait in a two-entry queue, so that the emitter's late take never reaches the string bytes
  logic        raw_push;
  logic [1:0]  raw_used;
  logic        raw_rd;
  logic        raw_wr;
  logic [31:0] raw_q_data [2];
  logic [2:0]  raw_q_count [2];
  logic        raw_q_last [2];

  assign raw_push = active && !huff && (avail != 3'd0) && (raw_used != 2'd2);
  assign raw_valid = raw_used != 2'd0;
  assign raw_data = raw_q_data[raw_rd];
  assign raw_count = raw_q_count[raw_rd];
  assign raw_last = raw_q_last[raw_rd];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      raw_used <= '0;
      raw_rd <= 1'b0;
      raw_wr <= 1'b0;
    end else begin
      raw_used <= raw_used + 2'(raw_push) - 2'(raw_take != 3'd0);
      if (raw_push) begin
        raw_wr <= !raw_wr;
      end
      if (raw_take != 3'd0) begin
        raw_rd <= !raw_rd;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_raw
    logic        gclk;
    logic [31:0] data;
    logic [2:0]  count;
    logic        last;

    hdec_clock_gate u_gate (
      .clk(clk),
      .enable(raw_push && (raw_wr == 1'(e))),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      data <= s_head;
      count <= avail;
      last <= ends_here;
    end

    assign raw_q_data[e] = data;
    assign raw_q_count[e] = count;
    assign raw_q_last[e] = last;
  end

  assign s_pop = (feed_valid && feed_ready) ? avail : (raw_push ? avail : 3'd0);
  logic finishing;

  // every pop takes the whole available count, so the string end is known before the pop is
  assign popping = (feed_valid && feed_ready) || raw_push;
  assign ends_here = rem_short && (avail == rem[2:0]);
  assign finishing = active && popping && ends_here;
  assign sq_pop = sq_valid && (!active || finishing);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      active <= 1'b0;
      first <= 1'b0;
      huff <= 1'b0;
      rem <= '0;
      rem_short <= 1'b1;
    end else if (sq_pop) begin
      rem_short <= sq_len[15:3] == '0;
      active <= 1'b1;
      first <= 1'b1;
      huff <= sq_huff;
      rem <= sq_len;
    end else if (popping) begin
      first <= 1'b0;
      rem <= rem_next;
      rem_short <= rem_short_next;
      if (finishing) begin
        active <= 1'b0;
      end
    end
  end

endmodule
