module hdec_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // dispatcher to lane
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [4:0]   job_conn,
  input  logic [31:0]  job_stream,
  input  logic [1:0]   job_kind,
  input  logic [16:0]  job_ric,
  input  logic         job_ric_zero,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_last,
  input  logic [31:0]  conn_closed,
  // lane to dispatcher
  output logic         done,
  output logic         done_error,
  output logic [7:0]   done_code,
  // table manager
  output logic         open_valid,
  input  logic         open_ready,
  output logic [4:0]   open_conn,
  output logic         open_write,
  output logic         open_qpack,
  output logic         close_valid,
  input  logic         close_ready,
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic         lk_absolute,
  output logic [7:0]   lk_index,
  output logic         lk_name_only,
  input  logic         lk_rsp_valid,
  input  logic         lk_rsp_error,
  input  logic [10:0]  lk_rsp_name_len,
  input  logic [10:0]  lk_rsp_value_len,
  output logic         ins_valid,
  input  logic         ins_ready,
  output logic [1:0]   ins_op,
  output logic [31:0]  ins_data,
  output logic [10:0]  ins_name_len,
  output logic [10:0]  ins_value_len,
  output logic [11:0]  ins_size,
  input  logic         ins_rsp_valid,
  input  logic         ins_rsp_error,
  // crossbar return
  input  logic         ret_valid,
  input  logic [31:0]  ret_data,
  input  logic         ret_fatal,
  output logic         ret_hold,
  // static tables
  output logic         st_valid,
  input  logic         st_ready,
  output logic         st_table,
  output logic [6:0]   st_index,
  output logic         st_name_only,
  input  logic         st_rsp_valid,
  input  logic         st_rsp_error,
  input  logic [7:0]   st_rsp_name_len,
  input  logic [7:0]   st_rsp_value_len,
  input  logic         st_data_valid,
  input  logic [127:0] st_data,
  input  logic [4:0]   st_data_count,
  input  logic         st_data_last,
  input  logic         st_row_sent,
  output logic         st_hold,
  // lane to egress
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

  import hdec_pkg::*;

  typedef enum logic [1:0] {
    T_IDLE,
    T_START,
    T_RUN
  } state_t;

  state_t      state;
  logic [4:0]  conn;
  logic [31:0] stream;
  logic [1:0]  kind;
  logic [16:0] ric;
  logic        ric_zero;
  logic        closed;
  logic        opened;
  logic        open_due;
  logic        input_done;
  logic [7:0]  answered;
  logic        clear;
  logic        start;
  logic        retiring;

  // a job is taken while the job before it retires, since its packer is drained and its close goes ahead of
  // the new job's open. Its done pulse follows when its last beat has left
  assign job_ready = state == T_IDLE;
  assign clear = job_valid && job_ready;
  assign start = state == T_START;

  // job
  always_ff @(posedge clk) begin
    if (clear) begin
      conn <= job_conn;
      stream <= job_stream;
      kind <= job_kind;
      ric <= job_ric;
      ric_zero <= job_ric_zero;
      closed <= conn_closed[job_conn];
    end
  end

  // input bytes, parsed in place, with the string bytes read from the same ring by the feed
  logic [7:0]  w_byte;
  logic [4:0]  w_used;
  logic        w_last;
  logic [6:0]  w_next;
  logic        w_room;
  logic [4:0]  w_pop;
  logic        w_one;
  logic        w_ready;
  logic        in_take;
  logic [31:0] s_head;
  logic [5:0]  s_used;
  logic [4:0]  s_push;
  logic [2:0]  s_pop;
  logic        feed_busy;
  logic        stop;
  logic [23:0] sq_head;
  logic [1:0]  sq_used;
  logic        sq_pop;

  assign in_ready = (state == T_START || state == T_RUN) && !input_done && w_room;
  assign in_take = in_valid && in_ready;

  hdec_lane_bytes u_bytes (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(in_take),
    .push_count(in_count),
    .push_data(in_data),
    .room(w_room),
    .parse_pop(w_pop),
    .parse_one(w_one),
    .parse_byte(w_byte),
    .parse_ready(w_ready),
    .parse_left(w_used),
    .parse_last(w_last),
    .parse_next(w_next),
    .feed_jump(sq_pop),
    .feed_start(sq_head[23:17]),
    .feed_pop(s_pop),
    .feed_head(s_head),
    .feed_busy(feed_busy),
    .queued(sq_used != 2'd0),
    .queued_start(sq_head[23:17]),
    .abandon(stop)
  );

  // string bytes passed by the parser and not yet fed
  // the late pop count only reaches the low three bits, and the upper bits pick one of two early values
  logic [5:0] s_sum;
  logic [3:0] s_low;

  assign s_sum = s_used + 6'(s_push);
  assign s_low = {1'b0, s_sum[2:0]} - {1'b0, s_pop};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      s_used <= '0;
    end else begin
      s_used <= {s_low[3] ? s_sum[5:3] - 3'd1 : s_sum[5:3], s_low[2:0]};
    end
  end

  // parser
  logic        parse_done;
  logic        parse_failed;
  logic [7:0]  parse_code;
  logic        huff_stuck;
  logic        sq_push;
  logic        sq_huff;
  logic [15:0] sq_len;
  logic        lq_push;
  logic        lq_static;
  logic [8:0]  lq_index;
  logic [1:0]  lq_mode;
  logic        lq_name_only;
  logic [7:0]  lq_barrier;
  logic [3:0]  lq_command;
  logic [3:0]  popped;
  logic        lq_ready;
  logic        cq_push;
  logic [2:0]  cq_kind_in;
  logic [1:0]  cq_source_in;
  logic        cq_whole_in;
  logic        cq_name_huff_in;
  logic [15:0] cq_name_len_in;
  logic        cq_value_huff_in;
  logic [15:0] cq_value_len_in;
  logic        cq_pending_in;
  logic        cq_never_in;
  logic        cq_insert_in;
  logic        cq_emit_in;
  logic [1:0]  cq_used;

  hdec_lane_parser u_parser (
    .clk(clk),
    .rst(rst),
    .start(start),
    .job_kind(kind),
    .job_closed(closed),
    .job_ric(ric),
    .stop(stop),
    .finished(parse_done),
    .failed(parse_failed),
    .failed_code(parse_code),
    .w_byte(w_byte),
    .w_ready(w_ready),
    .w_used(w_used),
    .w_last(w_last),
    .w_done(input_done),
    .w_pop(w_pop),
    .w_one(w_one),
    .s_push(s_push),
    .sq_push(sq_push),
    .sq_huff(sq_huff),
    .sq_len(sq_len),
    .sq_space(sq_used != 2'd3),
    .lq_push(lq_push),
    .lq_static(lq_static),
    .lq_index(lq_index),
    .lq_mode(lq_mode),
    .lq_name_only(lq_name_only),
    .lq_barrier(lq_barrier),
    .lq_command(lq_command),
    .lq_space(lq_ready),
    .cq_push(cq_push),
    .cq_kind(cq_kind_in),
    .cq_source(cq_source_in),
    .cq_whole(cq_whole_in),
    .cq_name_huff(cq_name_huff_in),
    .cq_name_len(cq_name_len_in),
    .cq_value_huff(cq_value_huff_in),
    .cq_value_len(cq_value_len_in),
    .cq_pending(cq_pending_in),
    .cq_never(cq_never_in),
    .cq_insert(cq_insert_in),
    .cq_emit(cq_emit_in),
    .cq_space(cq_used != 2'd2)
  );

  // string list
  hdec_lane_fifo #(.WIDTH(24), .DEPTH(3)) u_string_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(sq_push),
    .push_data({w_next, sq_huff, sq_len}),
    .pop(sq_pop),
    .head(sq_head),
    .used(sq_used)
  );

  // commands
  logic [43:0] cq_head;
  logic        cq_pop;
  logic [2:0]  cq_kind;
  logic [1:0]  cq_source;
  logic        cq_whole;
  logic        cq_name_huff;
  logic [15:0] cq_name_len;
  logic        cq_value_huff;
  logic [15:0] cq_value_len;
  logic        cq_pending;
  logic        cq_never;
  logic        cq_insert;
  logic        cq_emit;

  hdec_lane_fifo #(.WIDTH(44), .DEPTH(2)) u_commands (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(cq_push),
    .push_data({cq_kind_in, cq_source_in, cq_whole_in, cq_name_huff_in, cq_name_len_in, cq_value_huff_in,
                cq_value_len_in, cq_pending_in, cq_never_in, cq_insert_in, cq_emit_in}),
    .pop(cq_pop),
    .head(cq_head),
    .used(cq_used)
  );

  assign {cq_kind, cq_source, cq_whole, cq_name_huff, cq_name_len, cq_value_huff, cq_value_len,
          cq_pending, cq_never, cq_insert, cq_emit} = cq_head;

  // string feed
  logic        feed_valid;
  logic        feed_ready;
  logic [31:0] feed_data;
  logic [2:0]  feed_count;
  logic        feed_first;
  logic        feed_last;
  logic        raw_valid;
  logic [31:0] raw_data;
  logic [2:0]  raw_count;
  logic        raw_last;
  logic [2:0]  raw_take;

  hdec_lane_feed u_feed (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .sq_valid(sq_used != 2'd0),
    .sq_huff(sq_head[16]),
    .sq_len(sq_head[15:0]),
    .sq_pop(sq_pop),
    .s_head(s_head),
    .s_used(s_used),
    .s_pop(s_pop),
    .busy(feed_busy),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_count(feed_count),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .raw_valid(raw_valid),
    .raw_data(raw_data),
    .raw_count(raw_count),
    .raw_last(raw_last),
    .raw_take(raw_take)
  );

  // Huffman engine
  logic        sym_valid;
  logic [31:0] sym_data;
  logic [2:0]  sym_count;
  logic        sym_end;
  logic        sym_take;
  logic        huff_error;

  hdec_huffman u_huffman (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .flush(clear),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_count(feed_count),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_count(sym_count),
    .sym_end(sym_end),
    .sym_take(sym_take),
    .error(huff_error),
    .stuck(huff_stuck)
  );

  // lookups
  logic         look_busy;
  logic         dr_valid;
  logic         dr_error;
  logic [10:0]  dr_name_len;
  logic [10:0]  dr_value_len;
  logic         dr_pop;
  logic         dw_valid;
  logic [31:0]  dw_data;
  logic         dw_fatal;
  logic         dw_pop;
  logic         sr_valid;
  logic         sr_error;
  logic [7:0]   sr_name_len;
  logic [7:0]   sr_value_len;
  logic         sr_pop;
  logic         sw_valid;
  logic [127:0] sw_data;
  logic         sw_pop;
  logic         overrun;

  hdec_lane_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .opened(opened),
    .qpack_table(kind != KIND_HPACK),
    .ric(ric[7:0]),
    .ric_zero(ric_zero),
    .lq_valid(lq_push),
    .lq_ready(lq_ready),
    .lq_static(lq_static),
    .lq_index(lq_index),
    .lq_mode(lq_mode),
    .lq_name_only(lq_name_only),
    .lq_barrier(lq_barrier),
    .lq_command(lq_command),
    .answered(answered),
    .popped(popped),
    .drain(stop),
    .busy(look_busy),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_absolute(lk_absolute),
    .lk_index(lk_index),
    .lk_name_only(lk_name_only),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_error(lk_rsp_error),
    .lk_rsp_name_len(lk_rsp_name_len),
    .lk_rsp_value_len(lk_rsp_value_len),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_fatal(ret_fatal),
    .ret_hold(ret_hold),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_table(st_table),
    .st_index(st_index),
    .st_name_only(st_name_only),
    .st_rsp_valid(st_rsp_valid),
    .st_rsp_error(st_rsp_error),
    .st_rsp_name_len(st_rsp_name_len),
    .st_rsp_value_len(st_rsp_value_len),
    .st_data_valid(st_data_valid),
    .st_data(st_data),
    .st_data_last(st_data_last),
    .st_row_sent(st_row_sent),
    .st_hold(st_hold),
    .dr_valid(dr_valid),
    .dr_error(dr_error),
    .dr_name_len(dr_name_len),
    .dr_value_len(dr_value_len),
    .dr_pop(dr_pop),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_fatal(dw_fatal),
    .dw_pop(dw_pop),
    .sr_valid(sr_valid),
    .sr_error(sr_error),
    .sr_name_len(sr_name_len),
    .sr_value_len(sr_value_len),
    .sr_pop(sr_pop),
    .sw_valid(sw_valid),
    .sw_data(sw_data),
    .sw_pop(sw_pop),
    .overrun(overrun)
  );

  // emitter
  logic        emit_done;
  logic        emit_error;
  logic [7:0]  emit_code;
  logic        pk_valid;
  logic        pk_ready;
  logic [2:0]  pk_op;
  logic [2:0]  pk_count;
  logic [31:0] pk_data;
  logic [3:0]  pk_name_end;
  logic [3:0]  pk_value_end;
  logic [2:0]  pk_flags;
  logic [7:0]  pk_code;
  logic        iq_valid;
  logic        iq_ready;
  logic [1:0]  iq_op;
  logic [2:0]  iq_count;
  logic [31:0] iq_data;
  logic [10:0] iq_name_len;
  logic [10:0] iq_value_len;
  logic [11:0] iq_size;
  logic        ins_pending;
  logic        ins_failed;

  hdec_lane_emit u_emit (
    .clk(clk),
    .rst(rst),
    .start(start),
    .job_kind(kind),
    .finished(emit_done),
    .fin_error(emit_error),
    .fin_code(emit_code),
    .stop(stop),
    .popped(popped),
    .cq_valid(cq_used != 2'd0),
    .cq_pop(cq_pop),
    .cq_kind(cq_kind),
    .cq_source(cq_source),
    .cq_whole(cq_whole),
    .cq_name_huff(cq_name_huff),
    .cq_name_len(cq_name_len),
    .cq_value_huff(cq_value_huff),
    .cq_value_len(cq_value_len),
    .cq_pending(cq_pending),
    .cq_never(cq_never),
    .cq_insert(cq_insert),
    .cq_emit(cq_emit),
    .raw_valid(raw_valid),
    .raw_data(raw_data),
    .raw_count(raw_count),
    .raw_last(raw_last),
    .raw_take(raw_take),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_count(sym_count),
    .sym_end(sym_end),
    .sym_take(sym_take),
    .huff_error(huff_error),
    .huff_stuck(huff_stuck),
    .strings_empty(s_used == 6'd0),
    .parse_failed(parse_failed),
    .parse_code(parse_code),
    .dr_valid(dr_valid),
    .dr_error(dr_error),
    .dr_name_len(dr_name_len),
    .dr_value_len(dr_value_len),
    .dr_pop(dr_pop),
    .dw_valid(dw_valid),
    .dw_data(dw_data),
    .dw_fatal(dw_fatal),
    .dw_pop(dw_pop),
    .sr_valid(sr_valid),
    .sr_error(sr_error),
    .sr_name_len(sr_name_len),
    .sr_value_len(sr_value_len),
    .sr_pop(sr_pop),
    .sw_valid(sw_valid),
    .sw_data(sw_data),
    .sw_pop(sw_pop),
    .overrun(overrun),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_op(pk_op),
    .pk_count(pk_count),
    .pk_data(pk_data),
    .pk_name_end(pk_name_end),
    .pk_value_end(pk_value_end),
    .pk_flags(pk_flags),
    .pk_code(pk_code),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_op(iq_op),
    .iq_count(iq_count),
    .iq_data(iq_data),
    .iq_name_len(iq_name_len),
    .iq_value_len(iq_value_len),
    .iq_size(iq_size),
    .ins_pending(ins_pending),
    .ins_failed(ins_failed)
  );

  // output packer
  logic pack_drained;

  hdec_lane_pack u_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .job_conn(conn),
    .job_stream(stream),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_op(pk_op),
    .pk_count(pk_count),
    .pk_data(pk_data),
    .pk_name_end(pk_name_end),
    .pk_value_end(pk_value_end),
    .pk_flags(pk_flags),
    .pk_code(pk_code),
    .drained(pack_drained),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_name_end(out_name_end),
    .out_value_end(out_value_end),
    .out_conn(out_conn),
    .out_stream(out_stream),
    .out_flags(out_flags),
    .out_last(out_last)
  );

  // table inserts, held back until the connection state is loaded
  logic ins_valid_int;
  logic ins_ready_int;

  assign ins_valid = ins_valid_int && opened;
  assign ins_ready_int = ins_ready && opened;

  hdec_lane_insert u_insert (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_op(iq_op),
    .iq_count(iq_count),
    .iq_data(iq_data),
    .iq_name_len(iq_name_len),
    .iq_value_len(iq_value_len),
    .iq_size(iq_size),
    .pending(ins_pending),
    .failed(ins_failed),
    .ins_valid(ins_valid_int),
    .ins_ready(ins_ready_int),
    .ins_op(ins_op),
    .ins_data(ins_data),
    .ins_name_len(ins_name_len),
    .ins_value_len(ins_value_len),
    .ins_size(ins_size),
    .ins_rsp_valid(ins_rsp_valid),
    .ins_rsp_error(ins_rsp_error)
  );

  // open, close and done
  logic finish_ok;
  logic parse_done_seen;
  logic retire_open;
  logic retire_closed;
  logic retire_error;
  logic [7:0] retire_code;
  logic tail_out;

  assign tail_out = out_valid && out_last;
  assign open_valid = open_due;
  assign open_conn = conn;
  assign open_write = kind != KIND_QPACK_SECTION;
  assign open_qpack = kind != KIND_HPACK;
  assign close_valid = retiring && retire_open && !retire_closed;
  // an insert word left by a failed entry is still sent, since it would otherwise reach the table of the next job
  assign finish_ok = emit_done && parse_done_seen && pack_drained && !ins_pending && !ins_valid_int && !look_busy
                     && !open_due && !retiring;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= T_IDLE;
      opened <= 1'b0;
      open_due <= 1'b0;
      input_done <= 1'b0;
      parse_done_seen <= 1'b0;
      answered <= '0;
      retiring <= 1'b0;
      retire_open <= 1'b0;
      retire_closed <= 1'b0;
      done <= 1'b0;
      done_error <= 1'b0;
      done_code <= '0;
    end else begin
      done <= 1'b0;
      if (in_take && in_last) begin
        input_done <= 1'b1;
      end
      if (parse_done) begin
        parse_done_seen <= 1'b1;
      end
      if (ins_rsp_valid) begin
        answered <= answered + 8'd1;
      end
      if (open_valid && open_ready) begin
        open_due <= 1'b0;
        opened <= 1'b1;
      end
      if (close_valid && close_ready) begin
        retire_closed <= 1'b1;
      end
      if (retiring && !tail_out && (!retire_open || retire_closed || (close_valid && close_ready))) begin
        retiring <= 1'b0;
        done <= 1'b1;
        done_error <= retire_error;
        done_code <= retire_code;
      end
      case (state)
        T_IDLE: begin
          if (clear) begin
            input_done <= 1'b0;
            parse_done_seen <= 1'b0;
            answered <= '0;
            opened <= 1'b0;
            open_due <= !conn_closed[job_conn];
            state <= T_START;
          end
        end
        T_START: begin
          state <= T_RUN;
        end
        default: begin
          if (finish_ok) begin
            retiring <= 1'b1;
            retire_open <= opened;
            retire_closed <= 1'b0;
            retire_error <= emit_error;
            retire_code <= emit_code;
            opened <= 1'b0;
            state <= T_IDLE;
          end
        end
      endcase
    end
  end

endmodule
