module hdec_lane_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         opened,
  input  logic         qpack_table,
  input  logic [7:0]   ric,
  input  logic         ric_zero,
  // requests from the parser
  input  logic         lq_valid,
  output logic         lq_ready,
  input  logic         lq_static,
  input  logic [8:0]   lq_index,
  input  logic [1:0]   lq_mode,
  input  logic         lq_name_only,
  input  logic [7:0]   lq_barrier,
  input  logic [3:0]   lq_command,
  input  logic [7:0]   answered,
  input  logic [3:0]   popped,
  input  logic         drain,
  output logic         busy,
  // table manager
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic         lk_absolute,
  output logic [7:0]   lk_index,
  output logic         lk_name_only,
  input  logic         lk_rsp_valid,
  input  logic         lk_rsp_error,
  input  logic [10:0]  lk_rsp_name_len,
  input  logic [10:0]  lk_rsp_value_len,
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
  input  logic         st_data_last,
  input  logic         st_row_sent,
  output logic         st_hold,
  // answers to the emitter, in request order per table
  output logic         dr_valid,
  output logic         dr_error,
  output logic [10:0]  dr_name_len,
  output logic [10:0]  dr_value_len,
  input  logic         dr_pop,
  output logic         dw_valid,
  output logic [31:0]  dw_data,
  output logic         dw_fatal,
  input  logic         dw_pop,
  output logic         sr_valid,
  output logic         sr_error,
  output logic [7:0]   sr_name_len,
  output logic [7:0]   sr_value_len,
  input  logic         sr_pop,
  output logic         sw_valid,
  output logic [127:0] sw_data,
  input  logic         sw_pop,
  output logic         overrun
);

  localparam int WORDS = 16;
  localparam int ROWS = 3;
  localparam int ANSWERS = 3;
  localparam int WW = $clog2(WORDS + 1);
  localparam int RW = $clog2(ROWS + 1);

  // request queues, one a table, since the answers of the two tables come back on their own ports
  logic        dq_empty;
  logic [23:0] dq_head;
  logic [1:0]  dq_used;
  logic        dq_pop;
  logic        tq_empty;
  logic [7:0]  tq_head;
  logic [1:0]  tq_used;
  logic        tq_pop;
  logic [8:0]  h_index;
  logic [1:0]  h_mode;
  logic        h_name_only;
  logic [7:0]  h_barrier;
  logic [3:0]  h_command;
  logic [6:0]  t_index;
  logic        t_name_only;

  // a stopped job sends no more requests, and the clear of the next job empties its queues
  assign lq_ready = (dq_used != 2'd3) && (tq_used != 2'd3);
  assign dq_empty = (dq_used == 2'd0) || drain;
  assign tq_empty = (tq_used == 2'd0) || drain;
  assign {h_index, h_mode, h_name_only, h_barrier, h_command} = dq_head;
  assign {t_index, t_name_only} = tq_head;

  hdec_lane_fifo #(.WIDTH(24), .DEPTH(3)) u_dyn_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(lq_valid && lq_ready && !lq_static),
    .push_data({lq_index, lq_mode, lq_name_only, lq_barrier, lq_command}),
    .pop(dq_pop),
    .head(dq_head),
    .used(dq_used)
  );

  hdec_lane_fifo #(.WIDTH(8), .DEPTH(3)) u_static_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(lq_valid && lq_ready && lq_static),
    .push_data({lq_index[6:0], lq_name_only}),
    .pop(tq_pop),
    .head(tq_head),
    .used(tq_used)
  );

  // table index
  // a QPACK reference comes as its distance from the newest entry below the Required Insert Count, with
  // bit 8 set when it is out of range, and the absolute index is kept modulo 256, which holds because a
  // table has at most 64 entries
  localparam logic [1:0] LQ_RELATIVE = 2'd0;
  localparam logic [1:0] LQ_HPACK = 2'd1;

  logic [8:0] hpack_rel;
  logic [7:0] abs_index;
  logic       h_absolute;
  logic [7:0] h_table_index;
  logic       h_bad;

  assign hpack_rel = h_index - 9'd62;
  assign abs_index = ric - 8'd1 - {2'b00, h_index[5:0]};

  always_comb begin
    h_absolute = 1'b0;
    h_bad = 1'b0;
    case (h_mode)
      LQ_RELATIVE: begin
        h_table_index = h_index[8] ? 8'hff : h_index[7:0];
      end
      LQ_HPACK: begin
        h_table_index = hpack_rel[8] ? 8'hff : hpack_rel[7:0];
      end
      default: begin
        h_absolute = 1'b1;
        h_table_index = abs_index;
        h_bad = ric_zero || h_index[8];
      end
    endcase
  end

  // dynamic lookups in flight
  logic [2:0]  dyn_asked;
  logic [9:0]  words_due;
  logic [1:0]  only_flags;
  logic [1:0]  only_count;
  logic        dr_full;
  logic [1:0]  dr_used;
  logic [WW-1:0] dw_used;
  logic        dyn_go;

  // a dynamic lookup waits for the inserts parsed before it, and goes out at most three commands ahead of
  // the emitter, so that the word buffer holds the words the emitter takes next
  logic [3:0] ahead;
  assign ahead = h_command + 4'd1 - popped;
  logic dyn_ok;
  logic local_error;
  logic words_room;

  // the room test for returned words is a cycle old, which the slack in the word queue covers
  always_ff @(posedge clk) begin
    if (rst) begin
      words_room <= 1'b1;
    end else begin
      words_room <= 10'(dw_used) + words_due <= 10'd8;
    end
  end

  assign dyn_ok = opened && !dq_empty && (h_barrier == answered) && (!lk_valid || lk_ready)
                  && (dyn_asked < 3'd2) && ({3'b000, dr_used} + {2'b00, dyn_asked} < 5'd3)
                  && words_room && (ahead <= 4'd3);
  assign dyn_go = dyn_ok && !h_bad;

  // a reference outside the window is answered here, in order behind the lookups already asked
  assign local_error = dyn_ok && h_bad && !lk_valid && (dyn_asked == 3'd0);

  // static lookups in flight
  // every asked lookup has its place in the answer queue, and the row hold keeps the rows within the row
  // buffer
  logic [1:0]  st_asked;
  logic [6:0]  rows_due;
  logic [6:0]  rows_owed;
  logic [1:0]  sr_used;
  logic [RW-1:0] sw_used;
  logic        st_go;

  assign st_go = !tq_empty && !st_valid && (st_asked + sr_used < 2'(ANSWERS));
  assign dq_pop = dyn_go || local_error;
  assign tq_pop = st_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      if (dyn_go) begin
        lk_valid <= 1'b1;
      end else if (lk_ready) begin
        lk_valid <= 1'b0;
      end
      if (st_go) begin
        st_valid <= 1'b1;
      end else if (st_ready) begin
        st_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dyn_go) begin
      lk_absolute <= h_absolute;
      lk_index <= h_table_index;
      lk_name_only <= h_name_only;
    end
    if (st_go) begin
      st_table <= qpack_table;
      st_index <= t_index;
      st_name_only <= t_name_only;
    end
  end

  // word count of each answer
  // the name-only flags of asked lookups wait in a two-entry shift register
  logic        rsp_only;
  logic [11:0] rsp_bytes;
  logic [9:0]  rsp_words;

  assign rsp_only = only_flags[0];
  assign rsp_bytes = {1'b0, lk_rsp_name_len} + (rsp_only ? 12'd0 : {1'b0, lk_rsp_value_len});
  assign rsp_words = lk_rsp_error ? 10'd0 : 10'((rsp_bytes + 12'd3) >> 2);

  // name-only flags of asked static lookups
  logic [ANSWERS-1:0] st_only;
  // an entry of two 255-byte strings takes 32 rows
  logic [9:0] st_bytes;
  logic [5:0] st_rows;
  assign st_bytes = {2'b00, st_rsp_name_len} + (st_only[0] ? 10'd0 : {2'b00, st_rsp_value_len});
  assign st_rows = st_rsp_error ? 6'd0 : 6'((st_bytes + 10'd15) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      dyn_asked <= '0;
      words_due <= '0;
      only_count <= '0;
      only_flags <= '0;
      st_asked <= '0;
      st_only <= '0;
      rows_due <= '0;
    end else begin
      dyn_asked <= dyn_asked + 3'(dyn_go) - 3'(lk_rsp_valid);
      words_due <= words_due + (lk_rsp_valid ? rsp_words : 10'd0) - 10'(ret_valid);
      if (lk_rsp_valid) begin
        only_flags <= {1'b0, only_flags[1]};
      end
      if (dyn_go) begin
        only_flags[1'(only_count - 2'(lk_rsp_valid))] <= h_name_only;
      end
      only_count <= only_count + 2'(dyn_go) - 2'(lk_rsp_valid);
      st_asked <= st_asked + 2'(st_go) - 2'(st_rsp_valid);
      if (st_rsp_valid) begin
        st_only <= {1'b0, st_only[ANSWERS-1:1]};
      end
      if (st_go) begin
        st_only[st_asked - 2'(st_rsp_valid)] <= t_name_only;
      end
      rows_due <= rows_owed - 7'(st_data_valid);
    end
  end

  // return holds
  // the word hold leaves room for the words already requested. The row hold is a register, so that the
  // static port sees no path through the lane, and it counts the rows read for the lane and not yet
  // delivered, and one more in every unheld cycle
  assign ret_hold = dw_used >= WW'(WORDS - 8);
  assign rows_owed = rows_due + (st_rsp_valid ? 7'(st_rows) : 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      st_hold <= 1'b0;
    end else begin
      st_hold <= (3'(sw_used) + 3'(st_row_sent) + 3'(st_data_valid) + 3'(!st_hold)) >= 3'(ROWS);
    end
  end

  assign busy = (dyn_asked != 3'd0) || (words_due != 10'd0) || (st_asked != 2'd0) || (rows_due != 7'd0) || lk_valid || st_valid;

  // answer queues
  // a stopped job discards every answer still due, so that its words leave the crossbar and the lane can retire
  logic dr_take;
  logic dw_take;
  logic sr_take;
  logic sw_take;

  assign dr_take = dr_pop || (drain && dr_valid);
  assign dw_take = dw_pop || (drain && dw_valid);
  assign sr_take = sr_pop || (drain && sr_valid);
  assign sw_take = sw_pop || (drain && sw_valid);

  logic dw_full;
  logic sw_full;
  logic sr_full;

  assign dr_full = dr_used == 2'd3;
  assign dw_full = dw_used == WW'(WORDS);
  assign sr_full = sr_used == 2'(ANSWERS);
  assign sw_full = sw_used == RW'(ROWS);

  hdec_lane_fifo #(.WIDTH(23), .DEPTH(3)) u_dyn_rsp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push((lk_rsp_valid || local_error) && !dr_full),
    .push_data({lk_rsp_error || !lk_rsp_valid, lk_rsp_name_len, lk_rsp_value_len}),
    .pop(dr_take),
    .head({dr_error, dr_name_len, dr_value_len}),
    .used(dr_used)
  );

  hdec_lane_fifo #(.WIDTH(33), .DEPTH(WORDS)) u_dyn_words (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(ret_valid && !dw_full),
    .push_data({ret_fatal, ret_data}),
    .pop(dw_take),
    .head({dw_fatal, dw_data}),
    .used(dw_used)
  );

  hdec_lane_fifo #(.WIDTH(17), .DEPTH(ANSWERS)) u_st_rsp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(st_rsp_valid && !sr_full),
    .push_data({st_rsp_error, st_rsp_name_len, st_rsp_value_len}),
    .pop(sr_take),
    .head({sr_error, sr_name_len, sr_value_len}),
    .used(sr_used)
  );

  hdec_lane_fifo #(.WIDTH(128), .DEPTH(ROWS)) u_st_rows (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .push(st_data_valid && !sw_full),
    .push_data(st_data),
    .pop(sw_take),
    .head(sw_data),
    .used(sw_used)
  );

  assign dr_valid = dr_used != '0;
  assign dw_valid = dw_used != '0;
  assign sr_valid = sr_used != '0;
  assign sw_valid = sw_used != '0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      overrun <= 1'b0;
    end else if ((ret_valid && dw_full) || (st_data_valid && sw_full) || (lk_rsp_valid && dr_full)) begin
      overrun <= 1'b1;
    end
  end

endmodule
