module hdec_huffman (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        feed_valid,
  output logic        feed_ready,
  input  logic [31:0] feed_data,
  input  logic [2:0]  feed_count,
  input  logic        feed_first,
  input  logic        feed_last,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic [2:0]  sym_count,
  output logic        sym_end,
  input  logic        sym_take,
  output logic        error,
  output logic        stuck
);

  // canonical code of RFC 7541, Appendix B, grouped by code length
  localparam int NLEN = 21;
  localparam int LENS [NLEN] = '{5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 30};
  localparam int COUNTS [NLEN] = '{10, 26, 32, 6, 5, 3, 2, 6, 2, 3, 3, 8, 13, 26, 29, 12, 4, 15, 19, 29, 4};

  // symbols in canonical order, EOS last
  localparam logic [7:0] SYMBOLS [257] = '{
    8'd48, 8'd49, 8'd50, 8'd97, 8'd99, 8'd101, 8'd105, 8'd111, 8'd115, 8'd116,
    8'd32, 8'd37, 8'd45, 8'd46, 8'd47, 8'd51, 8'd52, 8'd53, 8'd54, 8'd55,
    8'd56, 8'd57, 8'd61, 8'd65, 8'd95, 8'd98, 8'd100, 8'd102, 8'd103, 8'd104,
    8'd108, 8'd109, 8'd110, 8'd112, 8'd114, 8'd117,
    8'd58, 8'd66, 8'd67, 8'd68, 8'd69, 8'd70, 8'd71, 8'd72, 8'd73, 8'd74,
    8'd75, 8'd76, 8'd77, 8'd78, 8'd79, 8'd80, 8'd81, 8'd82, 8'd83, 8'd84,
    8'd85, 8'd86, 8'd87, 8'd89, 8'd106, 8'd107, 8'd113, 8'd118, 8'd119, 8'd120,
    8'd121, 8'd122,
    8'd38, 8'd42, 8'd44, 8'd59, 8'd88, 8'd90,
    8'd33, 8'd34, 8'd40, 8'd41, 8'd63,
    8'd39, 8'd43, 8'd124,
    8'd35, 8'd62,
    8'd0, 8'd36, 8'd64, 8'd91, 8'd93, 8'd126,
    8'd94, 8'd125,
    8'd60, 8'd96, 8'd123,
    8'd92, 8'd195, 8'd208,
    8'd128, 8'd130, 8'd131, 8'd162, 8'd184, 8'd194, 8'd224, 8'd226,
    8'd153, 8'd161, 8'd167, 8'd172, 8'd176, 8'd177, 8'd179, 8'd209, 8'd216, 8'd217,
    8'd227, 8'd229, 8'd230,
    8'd129, 8'd132, 8'd133, 8'd134, 8'd136, 8'd146, 8'd154, 8'd156, 8'd160, 8'd163,
    8'd164, 8'd169, 8'd170, 8'd173, 8'd178, 8'd181, 8'd185, 8'd186, 8'd187, 8'd189,
    8'd190, 8'd196, 8'd198, 8'd228, 8'd232, 8'd233,
    8'd1, 8'd135, 8'd137, 8'd138, 8'd139, 8'd140, 8'd141, 8'd143, 8'd147, 8'd149,
    8'd150, 8'd151, 8'd152, 8'd155, 8'd157, 8'd158, 8'd165, 8'd166, 8'd168, 8'd174,
    8'd175, 8'd180, 8'd182, 8'd183, 8'd188, 8'd191, 8'd197, 8'd231, 8'd239,
    8'd9, 8'd142, 8'd144, 8'd145, 8'd148, 8'd159, 8'd171, 8'd206, 8'd215, 8'd225,
    8'd236, 8'd237,
    8'd199, 8'd207, 8'd234, 8'd235,
    8'd192, 8'd193, 8'd200, 8'd201, 8'd202, 8'd205, 8'd210, 8'd213, 8'd218, 8'd219,
    8'd238, 8'd240, 8'd242, 8'd243, 8'd255,
    8'd203, 8'd204, 8'd211, 8'd212, 8'd214, 8'd221, 8'd222, 8'd223, 8'd241, 8'd244,
    8'd245, 8'd246, 8'd247, 8'd248, 8'd250, 8'd251, 8'd252, 8'd253, 8'd254,
    8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7, 8'd8, 8'd11, 8'd12, 8'd14,
    8'd15, 8'd16, 8'd17, 8'd18, 8'd19, 8'd20, 8'd21, 8'd23, 8'd24, 8'd25,
    8'd26, 8'd27, 8'd28, 8'd29, 8'd30, 8'd31, 8'd127, 8'd220, 8'd249,
    8'd10, 8'd13, 8'd22, 8'd255
  };

  function automatic int first_code(input int n);
    int code;
    code = 0;
    for (int i = 0; i < n; i++) begin
      code = code + COUNTS[i];
      code = code << (LENS[i + 1] - LENS[i]);
    end
    return code;
  endfunction

  function automatic int first_index(input int n);
    int index;
    index = 0;
    for (int i = 0; i < n; i++) begin
      index = index + COUNTS[i];
    end
    return index;
  endfunction

  // upper limit of each length, left aligned to 30 bits
  function automatic logic [30:0] limit(input int n);
    return 31'((first_code(n) + COUNTS[n]) << (30 - LENS[n]));
  endfunction

  // feed register
  logic [31:0] fbuf;
  logic [2:0]  fcount;
  logic        ffirst;
  logic        flast;
  logic        fval;

  // window of the current string, next bit at the top and zeros past the valid bits
  // it holds 96 bits, so that a refill of 32 bits keeps 32 decodable bits at the start of every cycle
  localparam int W = 96;

  logic [W-1:0] win;
  logic [6:0]   vbits;
  logic         smore;
  logic         sval;
  logic         failed;

  // output queue
  logic [7:0]  o_first [2];
  logic [20:0] o_short [2];
  logic [2:0]  o_count [2];
  logic        o_end [2];
  logic        o_rd;
  logic        o_wr;
  logic [1:0]  o_used;

  // refill
  // a first beat waits for an empty window, or for the end of the string in the window, which is only
  // known late and so frees the feed register without taking a new beat in that cycle
  logic         refill;
  logic         load;
  logic         ended;
  logic [W-1:0] falign;
  logic [W-1:0] ext;
  logic [6:0]   rbits;

  assign refill = fval && !ffirst && sval && smore && (vbits <= 7'(W - 32));
  assign load = fval && ffirst && (!sval || ended);
  assign feed_ready = !fval || refill || (ffirst && !sval);
  assign rbits = {1'b0, fcount, 3'b000};

  always_comb begin
    falign = '0;
    for (int k = 0; k < 4; k++) begin
      if (fcount > 3'(k)) begin
        falign[W - 1 - 8 * k -: 8] = fbuf[8 * k +: 8];
      end
    end
  end

  assign ext = win | ({W{refill}} & (falign >> vbits));

  // first code length, long codes included
  logic [29:0]     top;
  logic [NLEN-1:0] below;
  logic [NLEN-1:0] len1_hot;
  logic [NLEN-1:0] fits1;
  logic [4:0]      len1;

  assign top = win[W-1 -: 30];

  always_comb begin
    for (int i = 0; i < NLEN; i++) begin
      below[i] = {1'b0, top} < limit(i);
      fits1[i] = vbits >= 7'(LENS[i]);
    end
    len1_hot[0] = below[0];
    for (int i = 1; i < NLEN; i++) begin
      len1_hot[i] = below[i] && !below[i - 1];
    end
    len1 = '0;
    for (int i = 0; i < NLEN; i++) begin
      len1 = len1 | ({5{len1_hot[i]}} & 5'(LENS[i]));
    end
  end

  // string end after c bits: at most seven bits left, all ones
  localparam int REACH = 32;

  logic [REACH:0] ends_at;
  logic [REACH:0] fits;

  always_comb begin
    for (int c = 0; c <= REACH; c++) begin
      logic ones;
      ones = 1'b1;
      for (int j = 0; j < 7; j++) begin
        ones = ones && (win[W - 1 - c - j] || (vbits <= 7'(c + j)));
      end
      ends_at[c] = !smore && (vbits >= 7'(c)) && (vbits < 7'(c + 8)) && ones;
      fits[c] = vbits >= 7'(c);
    end
  end

  // codes of at most 8 bits at every bit position that a symbol of this cycle can start at
  function automatic logic [3:0] short_len(input logic [7:0] bits);
    logic [3:0] hot;
    hot[0] = bits[7:3] < 5'd10;
    hot[1] = bits[7:2] < 6'd46;
    hot[2] = bits[7:1] < 7'd124;
    hot[3] = bits < 8'd254;
    return {hot[3] && !hot[2], hot[2] && !hot[1], hot[1] && !hot[0], hot[0]};
  endfunction

  function automatic logic [6:0] short_index(input logic [7:0] bits, input logic [3:0] hot);
    logic [6:0] index;
    index = '0;
    for (int j = 0; j < 4; j++) begin
      if (hot[j]) begin
        index = index | 7'(int'({24'd0, bits} >> (3 - j)) - first_code(j) + first_index(j));
      end
    end
    return index;
  endfunction

  localparam int LAST_START = 24;

  logic [3:0] len_at [LAST_START+1];
  logic [3:0] next_at [LAST_START+1];
  logic [6:0] index_at [LAST_START+1];

  // a further symbol is taken at bit p when the string goes on there and its code is short and whole
  always_comb begin
    for (int p = 0; p <= LAST_START; p++) begin
      len_at[p] = short_len(win[W - 1 - p -: 8]);
      index_at[p] = short_index(win[W - 1 - p -: 8], len_at[p]);
      for (int j = 0; j < 4; j++) begin
        next_at[p][j] = len_at[p][j] && !ends_at[p] && fits[p + j + 5];
      end
    end
  end

  // bit positions after one to four symbols, one-hot, each symbol after the first taken only while the
  // one before it left a short code behind
  logic [REACH:0] reach [4];
  logic [REACH:0] rest;
  logic [REACH:0] stop_at;
  logic           fit1;
  logic           long_first;
  logic           eos;
  logic           step;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      reach[m] = '0;
    end
    long_first = !(|len_at[0]);
    for (int j = 0; j < 4; j++) begin
      reach[0][j + 5] = len_at[0][j] && fits[j + 5];
    end
    for (int m = 1; m < 4; m++) begin
      for (int p = 5 * m; p <= 8 * m; p++) begin
        for (int j = 0; j < 4; j++) begin
          if (reach[m - 1][p] && next_at[p][j]) begin
            reach[m][p + j + 5] = 1'b1;
          end
        end
      end
    end
    for (int p = 0; p <= REACH; p++) begin
      rest[p] = (p <= LAST_START) ? (|next_at[p]) : 1'b0;
    end
    stop_at = ((reach[0] | reach[1] | reach[2]) & ~rest) | reach[3];
    if (long_first) begin
      stop_at = '0;
      for (int i = 0; i < NLEN; i++) begin
        if (len1_hot[i]) begin
          stop_at[LENS[i]] = 1'b1;
        end
      end
    end
    fit1 = |(len1_hot & fits1);
    eos = len1_hot[NLEN - 1] && (&top);
  end

  assign step = sval && (o_used != 2'd2) && !failed && fit1 && !eos;
  assign ended = step && (|(stop_at & ends_at));

  // window update
  // the bit count left is picked from early differences by the stop position, to keep the adder off the
  // decode path
  logic [5:0]   used_bits;
  logic [W-1:0] shifted;
  logic [6:0]   vbase;
  logic [6:0]   vleft;

  assign vbase = vbits + (refill ? rbits : 7'd0);

  always_comb begin
    used_bits = '0;
    vleft = '0;
    for (int p = 5; p <= REACH; p++) begin
      if (stop_at[p]) begin
        used_bits = used_bits | 6'(p);
        vleft = vleft | (vbase - 7'(p));
      end
    end
    shifted = ext << used_bits;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      win <= '0;
      vbits <= '0;
      smore <= 1'b0;
      sval <= 1'b0;
      fval <= 1'b0;
      failed <= 1'b0;
    end else begin
      // the window and bit count of an ended string are never read again, since only a load makes them
      // valid
      if (!sval || ended) begin
        win <= falign;
      end else begin
        win <= step ? shifted : ext;
      end
      if (load) begin
        vbits <= rbits;
      end else begin
        vbits <= step ? vleft : vbase;
      end
      if (load) begin
        smore <= !flast;
        sval <= 1'b1;
      end else if (ended) begin
        sval <= 1'b0;
      end else if (refill) begin
        smore <= !flast;
      end
      if (feed_valid && feed_ready) begin
        fval <= 1'b1;
      end else if (refill || load) begin
        fval <= 1'b0;
      end
      if (sval && (o_used != 2'd2) && ((!fit1 && !smore) || (fit1 && eos))) begin
        failed <= 1'b1;
      end
    end
  end

  logic feed_clk;

  hdec_clock_gate u_feed_gate (
    .clk(clk),
    .enable(feed_valid && feed_ready),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    fbuf <= feed_data;
    fcount <= feed_count;
    ffirst <= feed_first;
    flast <= feed_last;
  end

  // symbol indices from the canonical offsets, queued, and turned into symbols at the queue output with
  // one table for each symbol slot
  logic [8:0]  index1;
  logic [20:0] index_more;
  logic [2:0]  taken;

  always_comb begin
    index1 = '0;
    for (int i = 0; i < NLEN; i++) begin
      if (len1_hot[i]) begin
        index1 = index1 | 9'((top >> (30 - LENS[i])) - 30'(first_code(i)) + 30'(first_index(i)));
      end
    end
    index_more = '0;
    for (int m = 0; m < 3; m++) begin
      for (int p = 5 * (m + 1); p <= 8 * (m + 1); p++) begin
        if (reach[m][p]) begin
          index_more[7 * m +: 7] = index_more[7 * m +: 7] | index_at[p];
        end
      end
    end
    taken = 3'd1;
    if (!long_first) begin
      for (int m = 1; m < 4; m++) begin
        if (|reach[m]) begin
          taken = 3'(m + 1);
        end
      end
    end
  end

  // output queue
  logic [7:0]  head_first;
  logic [20:0] head_short;

  assign sym_valid = o_used != 2'd0;
  assign head_first = o_first[o_rd];
  assign head_short = o_short[o_rd];
  assign sym_data = {SYMBOLS[{2'b00, head_short[20:14]}], SYMBOLS[{2'b00, head_short[13:7]}],
                     SYMBOLS[{2'b00, head_short[6:0]}], SYMBOLS[{1'b0, head_first}]};
  assign sym_count = o_count[o_rd];
  assign sym_end = o_end[o_rd];
  assign error = failed && !sym_valid;

  // registered, because it only ends a truncated job and must stay off the consumer's paths
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stuck <= 1'b0;
    end else begin
      stuck <= !fval && !sym_valid && !step && !feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      o_rd <= 1'b0;
      o_wr <= 1'b0;
      o_used <= '0;
    end else begin
      if (step) begin
        o_wr <= !o_wr;
      end
      if (sym_take) begin
        o_rd <= !o_rd;
      end
      o_used <= o_used + {1'b0, step} - {1'b0, sym_take};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      o_first[o_wr] <= index1[7:0];
      o_short[o_wr] <= index_more;
      o_count[o_wr] <= taken;
      o_end[o_wr] <= ended;
    end
  end

endmodule
