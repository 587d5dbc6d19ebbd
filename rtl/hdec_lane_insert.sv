module hdec_lane_insert (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  // ops: 0 entry bytes, 1 commit, 2 size update
  input  logic        iq_valid,
  output logic        iq_ready,
  input  logic [1:0]  iq_op,
  input  logic [2:0]  iq_count,
  input  logic [31:0] iq_data,
  input  logic [10:0] iq_name_len,
  input  logic [10:0] iq_value_len,
  input  logic [11:0] iq_size,
  output logic        pending,
  output logic        failed,
  output logic        ins_valid,
  input  logic        ins_ready,
  output logic [1:0]  ins_op,
  output logic [31:0] ins_data,
  output logic [10:0] ins_name_len,
  output logic [10:0] ins_value_len,
  output logic [11:0] ins_size,
  input  logic        ins_rsp_valid,
  input  logic        ins_rsp_error
);

  localparam logic [1:0] OP_WORD = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_SIZE = 2'd2;

  logic [23:0] part;
  logic [1:0]  part_count;
  logic        commit_due;
  logic [7:0]  outstanding;

  logic        out_free;
  logic [55:0] joined;
  logic [2:0]  total;
  logic        send;
  logic [1:0]  send_op;
  logic [31:0] send_data;

  assign out_free = !ins_valid || ins_ready;
  logic [31:0] masked;

  always_comb begin
    masked = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < iq_count) begin
        masked[8 * k +: 8] = iq_data[8 * k +: 8];
      end
    end
  end

  assign joined = {32'd0, part} | ({24'd0, masked} << (8 * part_count));
  assign total = {1'b0, part_count} + iq_count;

  always_comb begin
    iq_ready = 1'b0;
    send = 1'b0;
    send_op = OP_WORD;
    send_data = joined[31:0];
    if (commit_due) begin
      send = out_free;
      send_op = OP_COMMIT;
    end else begin
      case (iq_op)
        OP_WORD: begin
          iq_ready = out_free;
          send = iq_valid && out_free && (total >= 3'd4);
        end
        OP_COMMIT: begin
          iq_ready = out_free;
          send = iq_valid && out_free;
          send_op = (part_count != 2'd0) ? OP_WORD : OP_COMMIT;
          send_data = {8'd0, part};
        end
        default: begin
          iq_ready = out_free;
          send = iq_valid && out_free;
          send_op = OP_SIZE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      part <= '0;
      part_count <= '0;
      commit_due <= 1'b0;
    end else if (commit_due) begin
      if (out_free) begin
        commit_due <= 1'b0;
      end
    end else if (iq_valid && iq_ready) begin
      if (iq_op == OP_WORD) begin
        if (total >= 3'd4) begin
          part <= joined[55:32];
          part_count <= 2'(total - 3'd4);
        end else begin
          part <= joined[23:0];
          part_count <= 2'(total);
        end
      end else if (iq_op == OP_COMMIT) begin
        part <= '0;
        part_count <= '0;
        commit_due <= part_count != 2'd0;
      end
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= 1'b0;
    end else if (send) begin
      ins_valid <= 1'b1;
    end else if (ins_ready) begin
      ins_valid <= 1'b0;
    end
  end

  // the lengths and the size are taken with the commit or size update, and stay while a word left over
  // from the entry goes ahead of the commit
  logic op_clk;
  logic size_clk;

  hdec_clock_gate u_op_gate (
    .clk(clk),
    .enable(send),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  hdec_clock_gate u_size_gate (
    .clk(clk),
    .enable(iq_valid && iq_ready && (iq_op != OP_WORD)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(size_clk)
  );

  always_ff @(posedge op_clk) begin
    ins_op <= send_op;
    ins_data <= send_data;
  end

  always_ff @(posedge size_clk) begin
    ins_name_len <= iq_name_len;
    ins_value_len <= iq_value_len;
    ins_size <= iq_size;
  end

  // answers, one per commit or size update, counted in the cycle they arrive
  logic asked;
  logic failed_seen;

  assign asked = send && (send_op != OP_WORD);
  assign pending = (outstanding > 8'(ins_rsp_valid)) || commit_due || (ins_valid && ins_op != OP_WORD);
  assign failed = failed_seen || (ins_rsp_valid && ins_rsp_error);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      outstanding <= '0;
      failed_seen <= 1'b0;
    end else begin
      outstanding <= outstanding + 8'(asked) - 8'(ins_rsp_valid);
      if (ins_rsp_valid && ins_rsp_error) begin
        failed_seen <= 1'b1;
      end
    end
  end

endmodule
