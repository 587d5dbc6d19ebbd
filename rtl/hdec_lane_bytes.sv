module hdec_lane_bytes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  // input beats, packed by byte count
  input  logic         push,
  input  logic [4:0]   push_count,
  input  logic [127:0] push_data,
  output logic         room,
  // parser, one byte at the parse position
  input  logic [4:0]   parse_pop,
  input  logic         parse_one,
  output logic [7:0]   parse_byte,
  output logic         parse_ready,
  output logic [4:0]   parse_left,
  output logic         parse_last,
  output logic [6:0]   parse_next,
  // string feed, four bytes at the feed position
  input  logic         feed_jump,
  input  logic [6:0]   feed_start,
  input  logic [2:0]   feed_pop,
  output logic [31:0]  feed_head,
  // oldest byte still needed
  input  logic         feed_busy,
  input  logic         queued,
  input  logic [6:0]   queued_start,
  input  logic         abandon
);

  // three slots of 16 bytes, with each beat written directly after the one before it, so that the bytes in
  // view do not depend on how a job is cut into beats
  // a position is a byte address below 48 with a lap bit, so that a full ring differs from an empty one
  localparam int BYTES = 48;

  function automatic logic [6:0] advance(input logic [6:0] position, input logic [4:0] step);
    logic [5:0] sum;
    logic       wrap;
    sum = position[5:0] + 6'(step);
    wrap = sum[5] && sum[4];
    return {position[6] ^ wrap, wrap ? {2'b00, sum[3:0]} : sum};
  endfunction

  function automatic logic [5:0] distance(input logic [6:0] ahead, input logic [6:0] behind);
    logic [6:0] span;
    span = {1'b0, ahead[5:0]} - {1'b0, behind[5:0]} + ((ahead[6] ^ behind[6]) ? 7'd48 : 7'd0);
    return span[5:0];
  endfunction

  logic [7:0] ring [BYTES];
  logic [6:0] wr;
  logic [6:0] pp;
  logic [6:0] fp;
  logic [6:0] tail;

  // beat turned to the write offset, and the bytes it covers in the write slot and in the slot after it
  logic [127:0] turned;
  logic [4:0]   reach;
  logic [15:0]  here;
  logic [15:0]  beyond;
  logic [1:0]   write_slot;
  logic [1:0]   next_slot;

  always_comb begin
    turned = push_data;
    for (int k = 0; k < 4; k++) begin
      if (wr[k]) begin
        turned = (turned << (8 << k)) | (turned >> (128 - (8 << k)));
      end
    end
  end

  assign reach = {1'b0, wr[3:0]} + push_count;
  assign write_slot = wr[5:4];
  assign next_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      here[k] = (4'(k) >= wr[3:0]) && (5'(k) < reach);
      beyond[k] = 5'(k + 16) < reach;
    end
  end

  // each byte has its own clock gate, opened by the beat that writes it
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar k = 0; k < 16; k++) begin : g_byte
      logic       gclk;
      logic [7:0] data;

      hdec_clock_gate u_gate (
        .clk(clk),
        .enable(push && (((write_slot == 2'(slot)) && here[k]) || ((next_slot == 2'(slot)) && beyond[k]))),
        .rst(rst),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        data <= turned[8 * k +: 8];
      end

      assign ring[16 * slot + k] = data;
    end
  end

  // parse position
  // the bytes in view at the parse position are a register of their own, because the parser decides on
  // them early in its cycle
  logic [5:0] visible;
  logic [5:0] visible_in;
  logic [5:0] visible_next;

  assign visible_in = visible + (push ? 6'(push_count) : 6'd0);
  assign visible_next = visible_in - 6'(parse_pop);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      visible <= '0;
      parse_left <= '0;
    end else begin
      visible <= visible_next;
      parse_left <= (visible_next > 6'd16) ? 5'd16 : visible_next[4:0];
    end
  end

  assign parse_last = visible <= 6'd16;
  assign parse_next = (rst || clear) ? 7'd0 : advance(pp, parse_pop);

  // the parse byte is a register loaded from the next ring contents, because the parser's decode of the
  // byte is long, and after a pop of more than one byte it is loaded a cycle late
  // a byte written in this cycle is read again in the next one
  logic [6:0] pp_one;
  logic [6:0] pick;
  logic       pick_unwritten;

  assign pp_one = advance(pp, 5'd1);
  assign pick = parse_one ? pp_one : pp;
  assign pick_unwritten = parse_one ? (pp_one == wr) : (pp == wr);

  always_ff @(posedge clk) begin
    parse_byte <= ring[pick[5:0]];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      parse_ready <= 1'b1;
    end else begin
      parse_ready <= (parse_one || (parse_pop == 5'd0)) && !(push && pick_unwritten);
    end
  end

  // feed position, four bytes from the word at it and the word after
  logic [31:0] words [BYTES / 4];
  logic [3:0]  word_at;
  logic [3:0]  word_after;

  for (genvar w = 0; w < BYTES / 4; w++) begin : g_word
    assign words[w] = {ring[4 * w + 3], ring[4 * w + 2], ring[4 * w + 1], ring[4 * w]};
  end

  assign word_at = fp[5:2];
  assign word_after = (word_at == 4'(BYTES / 4 - 1)) ? 4'd0 : word_at + 4'd1;
  assign feed_head = 32'({words[word_after], words[word_at]} >> (8 * fp[1:0]));

  // the bytes behind the feed belong to strings already taken, and once the job has stopped the strings
  // are given up so that the rest of the input can drain
  always_comb begin
    if (feed_busy && !abandon) begin
      tail = fp;
    end else if (queued && !abandon) begin
      tail = queued_start;
    end else begin
      tail = pp;
    end
  end

  // a beat is taken while 32 bytes are free, and while 16 are once the parser has no byte in view
  logic [5:0] held;

  assign held = distance(wr, tail);
  assign room = (held <= 6'd16) || ((held <= 6'd32) && (visible == 6'd0));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr <= '0;
      pp <= '0;
      fp <= '0;
    end else begin
      if (push) begin
        wr <= advance(wr, push_count);
      end
      pp <= parse_next;
      if (feed_jump) begin
        fp <= feed_start;
      end else begin
        fp <= advance(fp, {2'b00, feed_pop});
      end
    end
  end

endmodule
