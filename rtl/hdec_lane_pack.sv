module hdec_lane_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [4:0]   job_conn,
  input  logic [31:0]  job_stream,
  // ops: 0 bytes, 1 solo field begin, 2 field end, 3 job end, 4 error record
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [2:0]   pk_op,
  input  logic [2:0]   pk_count,
  input  logic [31:0]  pk_data,
  input  logic [3:0]   pk_name_end,
  input  logic [3:0]   pk_value_end,
  input  logic [2:0]   pk_flags,
  input  logic [7:0]   pk_code,
  output logic         drained,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [15:0]  out_name_end,
  output logic [15:0]  out_value_end,
  output logic [4:0]   out_conn,
  output logic [31:0]  out_stream,
  output logic [4:0]   out_flags,
  output logic         out_last
);

  // op register in front of the packer, so that its acceptance test sees registered inputs only
  logic         h_valid;
  logic         h_ready;
  logic         h_load;
  logic [2:0]   h_op;
  logic [2:0]   h_count;
  logic [31:0]  h_data;
  logic [3:0]   h_name_end;
  logic [3:0]   h_value_end;
  logic [2:0]   h_flags;
  logic [7:0]   h_code;

  // skid register behind it, so that pk_ready comes from a flop and the
  // packer's stall does not reach back into the emitter in the same cycle
  logic         s_valid;
  logic         s_load;
  logic [2:0]   s_op;
  logic [2:0]   s_count;
  logic [31:0]  s_data;
  logic [3:0]   s_name_end;
  logic [3:0]   s_value_end;
  logic [2:0]   s_flags;
  logic [7:0]   s_code;

  assign pk_ready = !s_valid;
  assign h_load = !h_valid || h_ready;
  assign s_load = pk_valid && !s_valid && !h_load;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      h_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (h_load) begin
        h_valid <= s_valid || pk_valid;
        s_valid <= 1'b0;
      end else if (s_load) begin
        s_valid <= 1'b1;
      end
    end
  end

  logic op_clk;
  logic skid_clk;

  hdec_clock_gate u_op_gate (
    .clk(clk),
    .enable(h_load && (s_valid || pk_valid)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  hdec_clock_gate u_skid_gate (
    .clk(clk),
    .enable(s_load),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    s_op <= pk_op;
    s_count <= pk_count;
    s_data <= pk_data;
    s_name_end <= pk_name_end;
    s_value_end <= pk_value_end;
    s_flags <= pk_flags;
    s_code <= pk_code;
  end

  always_ff @(posedge op_clk) begin
    if (s_valid) begin
      h_op <= s_op;
      h_count <= s_count;
      h_data <= s_data;
      h_name_end <= s_name_end;
      h_value_end <= s_value_end;
      h_flags <= s_flags;
      h_code <= s_code;
    end else begin
      h_op <= pk_op;
      h_count <= pk_count;
      h_data <= pk_data;
      h_name_end <= pk_name_end;
      h_value_end <= pk_value_end;
      h_flags <= pk_flags;
      h_code <= pk_code;
    end
  end

  localparam logic [2:0] OP_BYTES = 3'd0;
  localparam logic [2:0] OP_BEGIN = 3'd1;
  localparam logic [2:0] OP_END = 3'd2;
  localparam logic [2:0] OP_JOB_END = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;

  // beat under assembly
  logic [127:0] cur_data;
  logic [15:0]  cur_name_end;
  logic [15:0]  cur_value_end;
  logic [4:0]   cur_fill;
  logic [2:0]   cur_flags;
  logic         cur_valid;
  logic         cur_closed;
  logic [2:0]   field_flags;
  logic         error_due;
  logic [7:0]   error_code;

  logic out_free;
  assign out_free = !out_valid || out_ready;

  // incoming bytes rotated to the fill position
  logic [4:0]   start;
  logic         fresh;
  logic [5:0]   total;
  logic         spill;
  logic         push_cur;
  logic [127:0] rot_data;
  logic [15:0]  rot_name_end;
  logic [15:0]  rot_value_end;
  logic [15:0]  lane_cur;
  logic [15:0]  lane_spill;

  assign fresh = cur_valid && (cur_closed || cur_fill == 5'd16);
  assign start = fresh ? 5'd0 : cur_fill;
  assign total = {1'b0, start} + {3'b000, h_count};
  assign spill = total > 6'd16;

  always_comb begin
    rot_data = '0;
    rot_name_end = '0;
    rot_value_end = '0;
    lane_cur = '0;
    lane_spill = '0;
    for (int p = 0; p < 16; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (4'(p - k) == start[3:0]) begin
          rot_data[8 * p +: 8] = h_data[8 * k +: 8];
          rot_name_end[p] = h_name_end[k];
          rot_value_end[p] = h_value_end[k];
          if (k < int'(h_count)) begin
            if (p >= int'(start)) begin
              lane_cur[p] = 1'b1;
            end else begin
              lane_spill[p] = 1'b1;
            end
          end
        end
      end
    end
  end

  // op acceptance
  // the byte test ignores the count to keep it off the emitter's paths
  logic do_op;
  logic send;
  logic [15:0]  send_keep;
  logic [15:0]  send_name_end;
  logic [15:0]  send_value_end;
  logic [4:0]   send_flags;
  logic         send_last;

  function automatic logic [15:0] keep_of(input logic [4:0] fill);
    return 16'((17'd1 << fill) - 17'd1);
  endfunction

  always_comb begin
    h_ready = 1'b0;
    push_cur = 1'b0;
    send = 1'b0;
    send_keep = keep_of(cur_fill);
    send_name_end = cur_name_end & keep_of(cur_fill);
    send_value_end = cur_value_end & keep_of(cur_fill);
    send_flags = {2'b00, cur_flags};
    send_last = 1'b0;
    if (error_due) begin
      send = out_free;
      send_keep = 16'h0001;
      send_name_end = '0;
      send_value_end = '0;
      send_flags = 5'b01000;
      send_last = 1'b1;
    end else begin
      case (h_op)
        OP_BYTES: begin
          push_cur = fresh || spill;
          h_ready = out_free || (!fresh && cur_fill <= 5'd12);
        end
        OP_BEGIN: begin
          push_cur = cur_valid;
          h_ready = !push_cur || out_free;
        end
        OP_END: begin
          h_ready = 1'b1;
        end
        OP_JOB_END: begin
          push_cur = 1'b1;
          h_ready = out_free;
          send_last = 1'b1;
          if (!cur_valid) begin
            send_keep = '0;
            send_flags = '0;
          end
        end
        OP_ERROR: begin
          push_cur = cur_valid;
          h_ready = !push_cur || out_free;
        end
        default: begin
          h_ready = 1'b1;
        end
      endcase
      send = h_valid && push_cur && h_ready;
    end
  end

  assign do_op = h_valid && h_ready && !error_due;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cur_valid <= 1'b0;
      cur_closed <= 1'b0;
      cur_fill <= '0;
      cur_flags <= '0;
      field_flags <= '0;
      error_due <= 1'b0;
    end else begin
      if (error_due && out_free) begin
        error_due <= 1'b0;
      end
      if (do_op) begin
        case (h_op)
          OP_BYTES: begin
            if (spill) begin
              cur_fill <= 5'(total - 6'd16);
              cur_flags <= field_flags;
              cur_closed <= 1'b0;
            end else if (fresh) begin
              cur_fill <= {2'b00, h_count};
              cur_flags <= field_flags;
              cur_closed <= 1'b0;
            end else begin
              cur_fill <= total[4:0];
              cur_flags <= field_flags;
            end
            cur_valid <= 1'b1;
          end
          OP_BEGIN: begin
            cur_valid <= 1'b1;
            cur_closed <= 1'b0;
            cur_fill <= '0;
            cur_flags <= h_flags;
            field_flags <= h_flags;
          end
          OP_END: begin
            cur_closed <= 1'b1;
            cur_flags <= h_flags;
            field_flags <= '0;
          end
          OP_JOB_END: begin
            cur_valid <= 1'b0;
            cur_closed <= 1'b0;
            cur_fill <= '0;
          end
          OP_ERROR: begin
            cur_valid <= 1'b0;
            cur_closed <= 1'b0;
            cur_fill <= '0;
            error_due <= 1'b1;
            error_code <= h_code;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // beat contents, one clock gate a byte position
  for (genvar p = 0; p < 16; p++) begin : g_position
    logic       byte_clk;
    logic [7:0] data;
    logic       name_end;
    logic       value_end;

    hdec_clock_gate u_byte_gate (
      .clk(clk),
      .enable(do_op && (h_op == OP_BYTES) && ((lane_cur[p] && !spill) || lane_spill[p])),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      data <= rot_data[8 * p +: 8];
      name_end <= rot_name_end[p];
      value_end <= rot_value_end[p];
    end

    assign cur_data[8 * p +: 8] = data;
    assign cur_name_end[p] = name_end;
    assign cur_value_end[p] = value_end;
  end

  // the spilled beat leaves with the bytes that complete it
  // an error record keeps only its byte 0, the code, since the bytes outside the keep are not defined
  logic         merge;
  logic [127:0] full_data;
  logic [15:0]  full_name_end;
  logic [15:0]  full_value_end;

  assign merge = !error_due && (h_op == OP_BYTES) && spill && !fresh;

  always_comb begin
    full_data = cur_data;
    full_name_end = cur_name_end;
    full_value_end = cur_value_end;
    for (int p = 0; p < 16; p++) begin
      if (merge && lane_cur[p]) begin
        full_data[8 * p +: 8] = rot_data[8 * p +: 8];
        full_name_end[p] = rot_name_end[p];
        full_value_end[p] = rot_value_end[p];
      end
    end
    if (error_due) begin
      full_data[7:0] = error_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (send) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // a beat keeps its job's connection and stream, because the next job can be taken while the last beat waits
  logic out_clk;

  hdec_clock_gate u_out_gate (
    .clk(clk),
    .enable(send),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_conn <= job_conn;
    out_stream <= job_stream;
    out_data <= full_data;
    if (merge) begin
      out_keep <= 16'hffff;
      out_name_end <= full_name_end;
      out_value_end <= full_value_end;
    end else begin
      out_keep <= send_keep;
      out_name_end <= send_name_end;
      out_value_end <= send_value_end;
    end
    out_flags <= send_flags;
    out_last <= send_last;
  end

  assign drained = !error_due && !cur_valid && !h_valid && !s_valid;

endmodule
