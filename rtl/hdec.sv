module hdec
  import hdec_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [TUSER_IN_W-1:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [TUSER_OUT_W-1:0] m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  hdec_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  hdec_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // register ring and registers
  logic ring_req;
  logic ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_data;
  logic ring_ack;
  logic [1:0] ring_ack_status;
  logic [31:0] ring_ack_data;

  logic cfg_decode_enable;
  logic [CONNS-1:0] cfg_qpack;
  logic [12*CONNS-1:0] cfg_capacity;
  logic [5*CONNS-1:0] cfg_blocked_limit;

  logic inj_data_arm;
  logic inj_blocked_arm;
  logic inj_double;
  logic [5:0] inj_bit_a;
  logic [5:0] inj_bit_b;
  logic inj_blocked_done;
  logic inc_corrected_blocked;
  logic inc_fatal_blocked;
  logic inc_resubmit;

  logic [CONNS-1:0] conn_closed;
  logic [CONNS-1:0] conn_purge;
  logic sweep_done;
  logic reopen_valid;
  logic [4:0] reopen_conn;

  logic ld_valid;
  logic ld_table;
  logic [7:0] ld_row;
  logic [127:0] ld_data;

  logic [BANKS-1:0] bank_inj_done;
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_fatal;

  hdec_ring u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_rst(core_rst),
    .ring_req(ring_req),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(ring_req_data),
    .ring_ack(ring_ack),
    .ring_ack_status(ring_ack_status),
    .ring_ack_data(ring_ack_data)
  );

  hdec_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .ring_req(ring_req),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(ring_req_data),
    .ring_ack(ring_ack),
    .ring_ack_status(ring_ack_status),
    .ring_ack_data(ring_ack_data),
    .cfg_decode_enable(cfg_decode_enable),
    .cfg_qpack(cfg_qpack),
    .cfg_capacity(cfg_capacity),
    .cfg_blocked_limit(cfg_blocked_limit),
    .inj_data_arm(inj_data_arm),
    .inj_blocked_arm(inj_blocked_arm),
    .inj_double(inj_double),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_data_done(|bank_inj_done),
    .inj_blocked_done(inj_blocked_done),
    .inc_corrected_data(bank_corrected),
    .inc_fatal_data(bank_fatal),
    .inc_corrected_blocked(inc_corrected_blocked),
    .inc_fatal_blocked(inc_fatal_blocked),
    .inc_resubmit(inc_resubmit),
    .conn_closed(conn_closed),
    .conn_purge(conn_purge),
    .sweep_done(sweep_done),
    .reopen_valid(reopen_valid),
    .reopen_conn(reopen_conn),
    .ld_valid(ld_valid),
    .ld_table(ld_table),
    .ld_row(ld_row),
    .ld_data(ld_data)
  );

  // ingress
  logic hd_valid;
  logic hd_ready;
  logic [127:0] hd_data;
  logic [4:0] hd_count;
  logic hd_last;
  logic [TUSER_IN_W-1:0] hd_tuser;
  logic rt_valid;
  logic [2:0] rt_lane;
  logic rt_busy;
  logic [2:0] rt_busy_lane;
  logic [QUEUE_W*LANES-1:0] lane_level;
  logic rp_valid;
  logic rp_ready;
  logic [2:0] rp_lane;
  logic [127:0] rp_data;
  logic [4:0] rp_count;
  logic rp_last;

  logic [LANES-1:0] in_valid;
  logic [LANES-1:0] in_ready;
  logic [128*LANES-1:0] in_data;
  logic [5*LANES-1:0] in_count;
  logic [LANES-1:0] in_last;

  hdec_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_decode_enable(cfg_decode_enable),
    .sweep_done(sweep_done),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .hd_count(hd_count),
    .hd_last(hd_last),
    .hd_tuser(hd_tuser),
    .rt_valid(rt_valid),
    .rt_lane(rt_lane),
    .rt_busy(rt_busy),
    .rt_busy_lane(rt_busy_lane),
    .lane_level(lane_level),
    .rp_valid(rp_valid),
    .rp_ready(rp_ready),
    .rp_lane(rp_lane),
    .rp_data(rp_data),
    .rp_count(rp_count),
    .rp_last(rp_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_count(in_count),
    .in_last(in_last)
  );

  // dispatcher and blocked store
  logic [LANES-1:0] job_valid;
  logic [LANES-1:0] job_ready;
  logic [5*LANES-1:0] job_conn;
  logic [32*LANES-1:0] job_stream;
  logic [2*LANES-1:0] job_kind;
  logic [17*LANES-1:0] job_ric;
  logic [LANES-1:0] job_ric_zero;
  logic [LANES-1:0] done;
  logic [LANES-1:0] done_error;

  logic init_valid;
  logic init_ready;
  logic [4:0] init_conn;
  logic q_valid;
  logic q_ready;
  logic [4:0] q_conn;
  logic q_rsp_valid;
  logic [16:0] q_rsp_count;
  logic [6:0] q_rsp_count_mod;
  logic ic_valid;
  logic [4:0] ic_conn;
  logic [7:0] ic_count;
  logic ic_many;

  logic pk_valid;
  logic pk_ready;
  logic [3:0] pk_slot;
  logic [127:0] pk_data;
  logic [4:0] pk_count;
  logic pk_last;
  logic pk_done;
  logic pk_fail;
  logic op_valid;
  logic op_ready;
  logic [1:0] op_kind;
  logic [3:0] op_slot;
  logic op_done;
  logic op_fatal;
  logic rb_valid;
  logic rb_ready;
  logic [55:0] rb_data;
  logic [2:0] rb_count;
  logic rb_last;

  logic rec_valid;
  logic rec_ready;
  logic [127:0] rec_data;
  logic [15:0] rec_keep;
  logic [15:0] rec_name_end;
  logic [15:0] rec_value_end;
  logic [4:0] rec_conn;
  logic [31:0] rec_stream;
  logic [4:0] rec_flags;
  logic rec_last;

  hdec_dispatch u_dispatch (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_capacity(cfg_capacity),
    .cfg_blocked_limit(cfg_blocked_limit),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .hd_count(hd_count),
    .hd_last(hd_last),
    .hd_tuser(hd_tuser),
    .rt_valid(rt_valid),
    .rt_lane(rt_lane),
    .rt_busy(rt_busy),
    .rt_busy_lane(rt_busy_lane),
    .lane_level(lane_level),
    .rp_valid(rp_valid),
    .rp_ready(rp_ready),
    .rp_lane(rp_lane),
    .rp_data(rp_data),
    .rp_count(rp_count),
    .rp_last(rp_last),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_conn(job_conn),
    .job_stream(job_stream),
    .job_kind(job_kind),
    .job_ric(job_ric),
    .job_ric_zero(job_ric_zero),
    .done(done),
    .done_error(done_error),
    .conn_closed(conn_closed),
    .conn_purge(conn_purge),
    .init_valid(init_valid),
    .init_ready(init_ready),
    .init_conn(init_conn),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_conn(q_conn),
    .q_rsp_valid(q_rsp_valid),
    .q_rsp_count(q_rsp_count),
    .q_rsp_count_mod(q_rsp_count_mod),
    .ic_valid(ic_valid),
    .ic_conn(ic_conn),
    .ic_count(ic_count),
    .ic_many(ic_many),
    .reopen_valid(reopen_valid),
    .reopen_conn(reopen_conn),
    .inc_resubmit(inc_resubmit),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_slot(pk_slot),
    .pk_data(pk_data),
    .pk_count(pk_count),
    .pk_last(pk_last),
    .pk_done(pk_done),
    .pk_fail(pk_fail),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_slot(op_slot),
    .op_done(op_done),
    .op_fatal(op_fatal),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .rb_count(rb_count),
    .rb_last(rb_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_keep(rec_keep),
    .rec_name_end(rec_name_end),
    .rec_value_end(rec_value_end),
    .rec_conn(rec_conn),
    .rec_stream(rec_stream),
    .rec_flags(rec_flags),
    .rec_last(rec_last)
  );

  hdec_blocked u_blocked (
    .clk(core_clk),
    .rst(core_rst),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_slot(pk_slot),
    .pk_data(pk_data),
    .pk_count(pk_count),
    .pk_last(pk_last),
    .pk_done(pk_done),
    .pk_fail(pk_fail),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_slot(op_slot),
    .op_done(op_done),
    .op_fatal(op_fatal),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .rb_count(rb_count),
    .rb_last(rb_last),
    .inj_arm_blocked(inj_blocked_arm),
    .inj_double(inj_double),
    .inj_bit_a(inj_bit_a),
    .inj_bit_b(inj_bit_b),
    .inj_done_blocked(inj_blocked_done),
    .corrected_blocked(inc_corrected_blocked),
    .fatal_blocked(inc_fatal_blocked)
  );

  // lanes
  logic [LANES-1:0] open_valid;
  logic [LANES-1:0] open_ready;
  logic [5*LANES-1:0] open_conn;
  logic [LANES-1:0] open_write;
  logic [LANES-1:0] open_qpack;
  logic [LANES-1:0] close_valid;
  logic [LANES-1:0] close_ready;
  logic [LANES-1:0] lk_valid;
  logic [LANES-1:0] lk_ready;
  logic [LANES-1:0] lk_absolute;
  logic [8*LANES-1:0] lk_index;
  logic [LANES-1:0] lk_name_only;
  logic [LANES-1:0] lk_rsp_valid;
  logic [LANES-1:0] lk_rsp_error;
  logic [11*LANES-1:0] lk_rsp_name_len;
  logic [11*LANES-1:0] lk_rsp_value_len;
  logic [LANES-1:0] ins_valid;
  logic [LANES-1:0] ins_ready;
  logic [2*LANES-1:0] ins_op;
  logic [32*LANES-1:0] ins_data;
  logic [11*LANES-1:0] ins_name_len;
  logic [11*LANES-1:0] ins_value_len;
  logic [12*LANES-1:0] ins_size;
  logic [LANES-1:0] ins_rsp_valid;
  logic [LANES-1:0] ins_rsp_error;

  logic [LANES-1:0] ret_valid;
  logic [32*LANES-1:0] ret_data;
  logic [LANES-1:0] ret_fatal;
  logic [LANES-1:0] ret_hold;

  logic [LANES-1:0] st_valid;
  logic [LANES-1:0] st_ready;
  logic [LANES-1:0] st_table;
  logic [7*LANES-1:0] st_index;
  logic [LANES-1:0] st_name_only;
  logic [LANES-1:0] st_rsp_valid;
  logic [LANES-1:0] st_rsp_error;
  logic [8*LANES-1:0] st_rsp_name_len;
  logic [8*LANES-1:0] st_rsp_value_len;
  logic [LANES-1:0] st_data_valid;
  logic [128*LANES-1:0] st_data;
  logic [5*LANES-1:0] st_data_count;
  logic [LANES-1:0] st_data_last;
  logic [LANES-1:0] st_row_sent;
  logic [LANES-1:0] st_hold;

  logic [LANES-1:0] out_valid;
  logic [LANES-1:0] out_ready;
  logic [128*LANES-1:0] out_data;
  logic [16*LANES-1:0] out_keep;
  logic [16*LANES-1:0] out_name_end;
  logic [16*LANES-1:0] out_value_end;
  logic [5*LANES-1:0] out_conn;
  logic [32*LANES-1:0] out_stream;
  logic [5*LANES-1:0] out_flags;
  logic [LANES-1:0] out_last;

  // lanes and the table manager gate their registers by enable, one gate deep
  // below the root, so that the clock tree balances gated and free registers
  // in one pass
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hdec_lane u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .job_valid(job_valid[l]),
      .job_ready(job_ready[l]),
      .job_conn(job_conn[5*l +: 5]),
      .job_stream(job_stream[32*l +: 32]),
      .job_kind(job_kind[2*l +: 2]),
      .job_ric(job_ric[17*l +: 17]),
      .job_ric_zero(job_ric_zero[l]),
      .in_valid(in_valid[l]),
      .in_ready(in_ready[l]),
      .in_data(in_data[128*l +: 128]),
      .in_count(in_count[5*l +: 5]),
      .in_last(in_last[l]),
      .conn_closed(conn_closed),
      .done(done[l]),
      .done_error(done_error[l]),
      .done_code(),
      .open_valid(open_valid[l]),
      .open_ready(open_ready[l]),
      .open_conn(open_conn[5*l +: 5]),
      .open_write(open_write[l]),
      .open_qpack(open_qpack[l]),
      .close_valid(close_valid[l]),
      .close_ready(close_ready[l]),
      .lk_valid(lk_valid[l]),
      .lk_ready(lk_ready[l]),
      .lk_absolute(lk_absolute[l]),
      .lk_index(lk_index[8*l +: 8]),
      .lk_name_only(lk_name_only[l]),
      .lk_rsp_valid(lk_rsp_valid[l]),
      .lk_rsp_error(lk_rsp_error[l]),
      .lk_rsp_name_len(lk_rsp_name_len[11*l +: 11]),
      .lk_rsp_value_len(lk_rsp_value_len[11*l +: 11]),
      .ins_valid(ins_valid[l]),
      .ins_ready(ins_ready[l]),
      .ins_op(ins_op[2*l +: 2]),
      .ins_data(ins_data[32*l +: 32]),
      .ins_name_len(ins_name_len[11*l +: 11]),
      .ins_value_len(ins_value_len[11*l +: 11]),
      .ins_size(ins_size[12*l +: 12]),
      .ins_rsp_valid(ins_rsp_valid[l]),
      .ins_rsp_error(ins_rsp_error[l]),
      .ret_valid(ret_valid[l]),
      .ret_data(ret_data[32*l +: 32]),
      .ret_fatal(ret_fatal[l]),
      .ret_hold(ret_hold[l]),
      .st_valid(st_valid[l]),
      .st_ready(st_ready[l]),
      .st_table(st_table[l]),
      .st_index(st_index[7*l +: 7]),
      .st_name_only(st_name_only[l]),
      .st_rsp_valid(st_rsp_valid[l]),
      .st_rsp_error(st_rsp_error[l]),
      .st_rsp_name_len(st_rsp_name_len[8*l +: 8]),
      .st_rsp_value_len(st_rsp_value_len[8*l +: 8]),
      .st_data_valid(st_data_valid[l]),
      .st_data(st_data[128*l +: 128]),
      .st_data_count(st_data_count[5*l +: 5]),
      .st_data_last(st_data_last[l]),
      .st_row_sent(st_row_sent[l]),
      .st_hold(st_hold[l]),
      .out_valid(out_valid[l]),
      .out_ready(out_ready[l]),
      .out_data(out_data[128*l +: 128]),
      .out_keep(out_keep[16*l +: 16]),
      .out_name_end(out_name_end[16*l +: 16]),
      .out_value_end(out_value_end[16*l +: 16]),
      .out_conn(out_conn[5*l +: 5]),
      .out_stream(out_stream[32*l +: 32]),
      .out_flags(out_flags[5*l +: 5]),
      .out_last(out_last[l])
    );
  end

  // table manager
  logic [LANES-1:0] rq_valid;
  logic [LANES-1:0] rq_ready;
  logic [LANES-1:0] rq_write;
  logic [3*LANES-1:0] rq_bank;
  logic [11*LANES-1:0] rq_row;
  logic [32*LANES-1:0] rq_data;
  logic [LANES-1:0] rq_idle;

  hdec_table_mgr u_table_mgr (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_capacity(cfg_capacity),
    .cfg_qpack(cfg_qpack),
    .open_valid(open_valid),
    .open_ready(open_ready),
    .open_conn(open_conn),
    .open_write(open_write),
    .open_qpack(open_qpack),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_absolute(lk_absolute),
    .lk_index(lk_index),
    .lk_name_only(lk_name_only),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_error(lk_rsp_error),
    .lk_rsp_name_len(lk_rsp_name_len),
    .lk_rsp_value_len(lk_rsp_value_len),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_op(ins_op),
    .ins_data(ins_data),
    .ins_name_len(ins_name_len),
    .ins_value_len(ins_value_len),
    .ins_size(ins_size),
    .ins_rsp_valid(ins_rsp_valid),
    .ins_rsp_error(ins_rsp_error),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_write(rq_write),
    .rq_bank(rq_bank),
    .rq_row(rq_row),
    .rq_data(rq_data),
    .rq_idle(rq_idle),
    .ret_hold(ret_hold),
    .init_valid(init_valid),
    .init_ready(init_ready),
    .init_conn(init_conn),
    .ic_valid(ic_valid),
    .ic_conn(ic_conn),
    .ic_count(ic_count),
    .ic_many(ic_many),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_conn(q_conn),
    .q_rsp_valid(q_rsp_valid),
    .q_rsp_count(q_rsp_count),
    .q_rsp_count_mod(q_rsp_count_mod),
    .sweep_done(sweep_done)
  );

  // crossbar and data banks
  logic [BANKS-1:0] bk_valid;
  logic [BANKS-1:0] bk_write;
  logic [11*BANKS-1:0] bk_row;
  logic [32*BANKS-1:0] bk_data;
  logic [3*BANKS-1:0] bk_lane;
  logic [BANKS-1:0] bk_ret_valid;
  logic [3*BANKS-1:0] bk_ret_lane;
  logic [32*BANKS-1:0] bk_ret_data;
  logic [BANKS-1:0] bk_ret_fatal;
  logic [BANKS-1:0] inj_grant;

  hdec_xbar u_xbar (
    .clk(core_clk),
    .rst(core_rst),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_write(rq_write),
    .rq_bank(rq_bank),
    .rq_row(rq_row),
    .rq_data(rq_data),
    .rq_idle(rq_idle),
    .bk_valid(bk_valid),
    .bk_write(bk_write),
    .bk_row(bk_row),
    .bk_data(bk_data),
    .bk_lane(bk_lane),
    .bk_ret_valid(bk_ret_valid),
    .bk_ret_lane(bk_ret_lane),
    .bk_ret_data(bk_ret_data),
    .bk_ret_fatal(bk_ret_fatal),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_fatal(ret_fatal),
    .inj_arm(inj_data_arm),
    .inj_grant(inj_grant)
  );

  // a memory's clock runs only for its accesses, since it changes its output
  // only when selected; the bank registers gate themselves by enable
  logic [BANKS-1:0] bank_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hdec_clock_gate u_gate (
      .clk(core_clk),
      .enable(bk_valid[b]),
      .rst(core_rst),
      .scan_en(scan_en),
      .gclk(bank_clk[b])
    );

    hdec_bank u_bank (
      .clk(core_clk),
      .mem_clk(bank_clk[b]),
      .rst(core_rst),
      .bk_valid(bk_valid[b]),
      .bk_write(bk_write[b]),
      .bk_row(bk_row[11*b +: 11]),
      .bk_data(bk_data[32*b +: 32]),
      .bk_lane(bk_lane[3*b +: 3]),
      .bk_ret_valid(bk_ret_valid[b]),
      .bk_ret_lane(bk_ret_lane[3*b +: 3]),
      .bk_ret_data(bk_ret_data[32*b +: 32]),
      .bk_ret_fatal(bk_ret_fatal[b]),
      .inj_arm(inj_data_arm),
      .inj_double(inj_double),
      .inj_bit_a(inj_bit_a),
      .inj_bit_b(inj_bit_b),
      .inj_grant(inj_grant[b]),
      .inj_done(bank_inj_done[b]),
      .corrected(bank_corrected[b]),
      .fatal(bank_fatal[b])
    );
  end

  // static tables
  hdec_static u_static (
    .clk(core_clk),
    .rst(core_rst),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_table(st_table),
    .st_index(st_index),
    .st_name_only(st_name_only),
    .st_hold(st_hold),
    .st_rsp_valid(st_rsp_valid),
    .st_rsp_error(st_rsp_error),
    .st_rsp_name_len(st_rsp_name_len),
    .st_rsp_value_len(st_rsp_value_len),
    .st_data_valid(st_data_valid),
    .st_data(st_data),
    .st_data_count(st_data_count),
    .st_data_last(st_data_last),
    .st_row_sent(st_row_sent),
    .ld_valid(ld_valid),
    .ld_table(ld_table),
    .ld_row(ld_row),
    .ld_data(ld_data)
  );

  // egress
  hdec_egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_name_end(out_name_end),
    .out_value_end(out_value_end),
    .out_conn(out_conn),
    .out_stream(out_stream),
    .out_flags(out_flags),
    .out_last(out_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_keep(rec_keep),
    .rec_name_end(rec_name_end),
    .rec_value_end(rec_value_end),
    .rec_conn(rec_conn),
    .rec_stream(rec_stream),
    .rec_flags(rec_flags),
    .rec_last(rec_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // scan insertion rewires the chain outputs
  assign scan_out = '0;

endmodule
