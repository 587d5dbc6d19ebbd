module hdec_dispatch
  import hdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [12*CONNS-1:0]    cfg_capacity,
  input  logic [5*CONNS-1:0]     cfg_blocked_limit,

  input  logic                   hd_valid,
  output logic                   hd_ready,
  input  logic [127:0]           hd_data,
  input  logic [4:0]             hd_count,
  input  logic                   hd_last,
  input  logic [TUSER_IN_W-1:0]  hd_tuser,

  output logic                   rt_valid,
  output logic [2:0]             rt_lane,
  input  logic                   rt_busy,
  input  logic [2:0]             rt_busy_lane,
  input  logic [QUEUE_W*LANES-1:0] lane_level,

  output logic                   rp_valid,
  input  logic                   rp_ready,
  output logic [2:0]             rp_lane,
  output logic [127:0]           rp_data,
  output logic [4:0]             rp_count,
  output logic                   rp_last,

  output logic [LANES-1:0]       job_valid,
  input  logic [LANES-1:0]       job_ready,
  output logic [5*LANES-1:0]     job_conn,
  output logic [32*LANES-1:0]    job_stream,
  output logic [2*LANES-1:0]     job_kind,
  output logic [17*LANES-1:0]    job_ric,
  output logic [LANES-1:0]       job_ric_zero,

  input  logic [LANES-1:0]       done,
  input  logic [LANES-1:0]       done_error,

  output logic [CONNS-1:0]       conn_closed,
  output logic [CONNS-1:0]       conn_purge,

  output logic                   init_valid,
  input  logic                   init_ready,
  output logic [4:0]             init_conn,

  output logic                   q_valid,
  input  logic                   q_ready,
  output logic [4:0]             q_conn,
  input  logic                   q_rsp_valid,
  input  logic [16:0]            q_rsp_count,
  input  logic [6:0]             q_rsp_count_mod,

  input  logic                   ic_valid,
  input  logic [4:0]             ic_conn,
  input  logic [7:0]             ic_count,
  input  logic                   ic_many,

  input  logic                   reopen_valid,
  input  logic [4:0]             reopen_conn,
  output logic                   inc_resubmit,

  output logic                   pk_valid,
  input  logic                   pk_ready,
  output logic [3:0]             pk_slot,
  output logic [127:0]           pk_data,
  output logic [4:0]             pk_count,
  output logic                   pk_last,
  input  logic                   pk_done,
  input  logic                   pk_fail,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic [1:0]             op_kind,
  output logic [3:0]             op_slot,
  input  logic                   op_done,
  input  logic                   op_fatal,

  input  logic                   rb_valid,
  output logic                   rb_ready,
  input  logic [55:0]            rb_data,
  input  logic [2:0]             rb_count,
  input  logic                   rb_last,

  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [127:0]           rec_data,
  output logic [15:0]            rec_keep,
  output logic [15:0]            rec_name_end,
  output logic [15:0]            rec_value_end,
  output logic [4:0]             rec_conn,
  output logic [31:0]            rec_stream,
  output logic [4:0]             rec_flags,
  output logic                   rec_last
);

  localparam int SLOTS = 16;

  localparam logic [1:0] OP_CHECK = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_DROP = 2'd2;

  localparam logic [1:0] RECORD_EMPTY = 2'd0;
  localparam logic [1:0] RECORD_ERROR = 2'd1;
  localparam logic [1:0] RECORD_RESUBMIT = 2'd2;

  typedef enum logic [4:0] {
    IDLE,
    HEAD_LOOK,
    HEAD_EVAL,
    HEAD_DECIDE,
    STREAM_SCAN,
    QUERY,
    QUERY_WAIT,
    RIC_OFFSET,
    RIC_DELTA,
    RIC_CHECK,
    SECTION_DECIDE,
    DRAIN,
    PARK,
    PARK_WAIT,
    RECORD,
    PURGE_FIND,
    PURGE_DROP,
    PURGE_WAIT,
    INIT,
    PICK,
    REPLAY_LOOK,
    REPLAY_CHECK,
    REPLAY_CHECK_WAIT,
    REPLAY_DROP,
    REPLAY_DROP_WAIT,
    REPLAY_START,
    REPLAY_STREAM
  } state_t;

  typedef enum logic [1:0] {
    AFTER_IDLE,
    AFTER_PURGE,
    AFTER_INIT_DONE,
    AFTER_RECORD
  } after_t;

  state_t state;

  function automatic logic [7:0] fold(input logic [31:0] stream);
    return stream[7:0] ^ stream[15:8] ^ stream[23:16] ^ stream[31:24];
  endfunction

  // connection state
  logic [CONNS-1:0] closed;
  logic [CONNS-1:0] purge_pending;
  logic [CONNS-1:0] resubmit;
  logic [CONNS-1:0] reopen_pending;
  logic [CONNS-1:0] close_set;
  logic [CONNS-1:0] open_by_fsm;
  logic             fsm_close;
  logic [4:0]       fsm_close_conn;

  // a lane may take its next job in the cycle of its done, so a close is
  // shown to the lanes in that same cycle
  assign conn_closed = closed | close_set;
  assign conn_purge = purge_pending;

  // lane job records, entry 0 is the running job
  // a record keeps a folded stream handle, so two streams can look alike and
  // a section then only waits behind an unrelated one
  logic [1:0]       lane_job [LANES];
  logic [LANES-1:0] descriptor_valid;
  logic [LANES-1:0] chained;
  logic [4:0]       lane_conn [LANES][2];
  logic [7:0]       lane_fold [LANES][2];
  logic             lane_table [LANES][2];

  logic             assign_valid;
  logic [2:0]       assign_lane;
  logic [4:0]       assign_conn;
  logic [31:0]      assign_stream;
  logic [1:0]       assign_kind;
  logic [16:0]      assign_ric;
  logic             assign_ric_zero;

  for (genvar l = 0; l < LANES; l++) begin : records
    logic [1:0] kept;
    logic [4:0] kept_conn;
    logic [7:0] kept_fold;
    logic       kept_table;
    logic       push;

    assign push = assign_valid & (assign_lane == 3'(l));

    always_comb begin
      if (done[l]) begin
        kept = {1'b0, lane_job[l][1]};
        kept_conn = lane_conn[l][1];
        kept_fold = lane_fold[l][1];
        kept_table = lane_table[l][1];
      end else begin
        kept = lane_job[l];
        kept_conn = lane_conn[l][0];
        kept_fold = lane_fold[l][0];
        kept_table = lane_table[l][0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_job[l] <= '0;
      end else begin
        lane_job[l] <= kept;
        if (push) begin
          if (kept[0]) begin
            lane_job[l][1] <= 1'b1;
          end else begin
            lane_job[l][0] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_conn[l][0] <= kept_conn;
      lane_fold[l][0] <= kept_fold;
      lane_table[l][0] <= kept_table;
      if (push & kept[0]) begin
        lane_conn[l][1] <= assign_conn;
        lane_fold[l][1] <= fold(assign_stream);
        lane_table[l][1] <= (assign_kind != KIND_QPACK_SECTION);
      end else if (push) begin
        lane_conn[l][0] <= assign_conn;
        lane_fold[l][0] <= fold(assign_stream);
        lane_table[l][0] <= (assign_kind != KIND_QPACK_SECTION);
      end
    end

    // descriptor register towards the lane
    always_ff @(posedge clk) begin
      if (rst) begin
        descriptor_valid[l] <= 1'b0;
      end else if (push) begin
        descriptor_valid[l] <= 1'b1;
      end else if (job_valid[l] & job_ready[l]) begin
        descriptor_valid[l] <= 1'b0;
      end
    end

    // a lane samples conn_closed when it takes a job, and it may take the next
    // job before the done of the previous one, so a job queued behind one of its
    // own connection is offered from that done on, when a close is known
    assign chained[l] = lane_job[l][0] & lane_job[l][1] & (lane_conn[l][0] == lane_conn[l][1]) & ~done[l];
    assign job_valid[l] = descriptor_valid[l] & ~chained[l];

    always_ff @(posedge clk) begin
      if (push) begin
        job_conn[5*l +: 5] <= assign_conn;
        job_stream[32*l +: 32] <= assign_stream;
        job_kind[2*l +: 2] <= assign_kind;
        job_ric[17*l +: 17] <= assign_ric;
        job_ric_zero[l] <= assign_ric_zero;
      end
    end
  end

  // a failed job closes its connection
  always_comb begin
    close_set = '0;
    if (fsm_close) begin
      close_set[fsm_close_conn] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (done[l] & done_error[l] & lane_job[l][0]) begin
        close_set[lane_conn[l][0]] = 1'b1;
      end
    end
  end

  // busy connections, found by comparing a connection with the lane records
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_idle;
  logic             table_any;

  function automatic logic [1:0] lane_busy(input logic [4:0] conn);
    logic [1:0] busy;
    busy = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 2; e++) begin
        if (lane_job[l][e] & (lane_conn[l][e] == conn)) begin
          busy[lane_table[l][e]] = 1'b1;
        end
      end
    end
    return busy;
  endfunction

  always_comb begin
    table_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 2; e++) begin
        table_any = table_any | (lane_job[l][e] & lane_table[l][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_room <= '0;
      lane_idle <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_room[l] <= ~lane_job[l][1] & ~descriptor_valid[l] & ~(assign_valid & (assign_lane == 3'(l)));
        lane_idle[l] <= ~lane_job[l][0] & ~descriptor_valid[l] & ~(assign_valid & (assign_lane == 3'(l)));
      end
    end
  end

  // parked sections
  // a slot waits behind an earlier one of its stream (behind, ahead) until that
  // one leaves, and the age list holds the slots in arrival order
  logic [SLOTS-1:0] parked;
  logic [SLOTS-1:0] parked_ready;
  logic [SLOTS-1:0] behind;
  logic [3:0]       ahead [SLOTS];
  logic [4:0]       parked_conn [SLOTS];
  logic [31:0]      parked_stream [SLOTS];
  logic [16:0]      parked_ric [SLOTS];
  logic [SLOTS-1:0] parked_zero;
  logic [3:0]       age [SLOTS];
  logic [4:0]       age_count;

  logic             park_add;
  logic             park_add_ready;
  logic             park_remove;
  logic [3:0]       target_slot;
  logic [3:0]       target_position;

  logic             insert_valid;
  logic [4:0]       insert_conn;
  logic [7:0]       insert_count;
  logic             insert_many;

  logic [4:0]       head_conn;
  logic [31:0]      head_stream;
  logic [1:0]       head_kind;
  logic [16:0]      section_ric;
  logic             section_zero;
  logic             stream_parked;
  logic [3:0]       stream_last;
  logic [3:0]       slot_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= ic_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_conn <= ic_conn;
    insert_count <= ic_count;
    insert_many <= ic_many;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= '0;
      parked_ready <= '0;
      behind <= '0;
    end else begin
      // a section parks at most 64 inserts ahead of the count, so a count at most 191 past its Required Insert
      // Count releases it, and so does a job of 64 inserts or more, whose count can be any distance past it
      for (int i = 0; i < SLOTS; i++) begin
        logic [7:0] lead;
        lead = insert_count - parked_ric[i][7:0];
        if (insert_valid & (parked_conn[i] == insert_conn) & ((lead < 8'd192) | insert_many)) begin
          parked_ready[i] <= 1'b1;
        end
        if (park_remove & (ahead[i] == target_slot)) begin
          behind[i] <= 1'b0;
        end
      end
      if (park_add) begin
        parked[slot_first] <= 1'b1;
        parked_ready[slot_first] <= park_add_ready;
        behind[slot_first] <= stream_parked;
      end
      if (park_remove) begin
        parked[target_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_add) begin
      parked_conn[slot_first] <= head_conn;
      parked_stream[slot_first] <= head_stream;
      parked_ric[slot_first] <= section_ric;
      parked_zero[slot_first] <= section_zero;
      ahead[slot_first] <= stream_last;
    end
  end

  // age list, the oldest slot first
  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= '0;
    end else if (park_add) begin
      age_count <= age_count + 1'b1;
    end else if (park_remove) begin
      age_count <= age_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (park_add & (age_count == 5'(k))) begin
        age[k] <= slot_first;
      end
      if (park_remove & (4'(k) >= target_position) & (k < SLOTS - 1)) begin
        age[k] <= age[k+1];
      end
    end
  end

  // slot read port at target_slot, which a scan steps over the age list
  // a scan spends its first cycle loading the oldest slot
  logic        scanning;
  logic        scan_primed;
  logic        scan_step;
  logic [4:0]  scan_position;
  logic        scan_end;
  logic [3:0]  port_slot;
  logic [4:0]  port_conn;
  logic [31:0] port_stream;
  logic [16:0] port_ric;
  logic        port_zero;
  logic        port_ready;
  logic        port_behind;

  assign scan_end = scan_primed & (scan_position == age_count);
  assign port_slot = target_slot;
  assign port_conn = parked_conn[port_slot];
  assign port_stream = parked_stream[port_slot];
  assign port_ric = parked_ric[port_slot];
  assign port_zero = parked_zero[port_slot];
  assign port_ready = parked_ready[port_slot];
  assign port_behind = behind[port_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_primed <= 1'b0;
    end else begin
      scan_primed <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning & ~scan_primed) begin
      scan_position <= '0;
      target_slot <= age[0];
    end else if (scan_step) begin
      scan_position <= scan_position + 1'b1;
      target_slot <= age[4'(scan_position + 1'b1)];
    end
  end

  logic [SLOTS-1:0] release_heads;

  assign release_heads = parked & parked_ready & ~behind;

  // purge and reopen picks
  // the first connection that waits for a purge or a reopen is taken once no job of it is in a lane
  // a pick is registered with its summary, and the idle state takes it only while its
  // connection still waits, because a purge or reopen that has just ended leaves the
  // registered pick a cycle behind
  logic [4:0]       purge_first;
  logic [4:0]       purge_pick;
  logic             purge_free;
  logic [CONNS-1:0] reopen_wait;
  logic             reopen_any;
  logic [4:0]       reopen_first;
  logic [4:0]       reopen_pick;

  always_comb begin
    reopen_wait = reopen_pending & ~purge_pending;
    purge_first = '0;
    reopen_first = '0;
    for (int c = CONNS - 1; c >= 0; c--) begin
      if (purge_pending[c]) begin
        purge_first = 5'(c);
      end
      if (reopen_wait[c]) begin
        reopen_first = 5'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      purge_pick <= '0;
      purge_free <= 1'b0;
      reopen_any <= 1'b0;
      reopen_pick <= '0;
    end else begin
      purge_pick <= purge_first;
      purge_free <= lane_busy(purge_first) == 2'b00;
      reopen_any <= (|reopen_wait) & (lane_busy(reopen_first) == 2'b00);
      reopen_pick <= reopen_first;
    end
  end

  // head job
  logic        long_malformed;
  logic        base_malformed;
  logic        settled;
  logic [3:0]  settle;
  logic [1:0]  quiet;
  logic        pick_blocked;

  logic [LANES-1:0] lane_stream_match;
  logic [LANES-1:0] lane_table_match;
  logic [SLOTS-1:0] slot_conn_match;
  logic             head_closed;
  logic             head_purging;
  logic             head_resubmit;
  logic             head_table_busy;
  logic             head_section_busy;
  logic             head_unsettled;
  logic [6:0]       head_entries;
  logic [4:0]       head_limit;

  // evaluated
  logic             pred_valid;
  logic [2:0]       pred_lane;
  logic             pred_room;
  logic             free_valid;
  logic [2:0]       free_lane;
  logic [4:0]       blocked_streams;
  logic             slot_free;

  // matches for the head job or the replay pick
  logic [4:0]  look_conn;
  logic [7:0]  look_fold;
  logic        look_table;
  logic        look_replay;
  logic [4:0]  replay_conn;
  logic [7:0]  replay_fold;

  always_comb begin
    look_conn = head_conn;
    look_fold = fold(head_stream);
    look_table = (head_kind != KIND_QPACK_SECTION);
    if (look_replay) begin
      look_conn = replay_conn;
      look_fold = replay_fold;
      look_table = 1'b0;
    end
  end

  logic [LANES-1:0] lane_table_match_now;
  logic [LANES-1:0] lane_section_now;
  logic [LANES-1:0] lane_stream_now;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] conn_hit;
      logic [1:0] table_entry;
      table_entry = {lane_table[l][1], lane_table[l][0]};
      for (int e = 0; e < 2; e++) begin
        conn_hit[e] = lane_job[l][e] & (lane_conn[l][e] == look_conn);
      end
      lane_table_match_now[l] = |(conn_hit & table_entry);
      lane_section_now[l] = |(conn_hit & ~table_entry);
      lane_stream_now[l] = (conn_hit[0] & ~table_entry[0] & (lane_fold[l][0] == look_fold))
                         | (conn_hit[1] & ~table_entry[1] & (lane_fold[l][1] == look_fold));
    end
  end

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] conn_now;
    logic [4:0]       blocking;
    lane_table_match <= lane_table_match_now;
    lane_stream_match <= lane_stream_now;
    blocking = '0;
    for (int i = 0; i < SLOTS; i++) begin
      conn_now[i] = parked[i] & (parked_conn[i] == look_conn);
      blocking = blocking + 5'({conn_now[i] & ~parked_ready[i] & ~behind[i]});
    end
    slot_conn_match <= conn_now;
    blocked_streams <= blocking;
    head_closed <= closed[look_conn];
    head_purging <= purge_pending[look_conn];
    head_resubmit <= resubmit[look_conn];
    head_table_busy <= |lane_table_match_now;
    head_section_busy <= |lane_section_now;
    head_unsettled <= |(conn_now & release_heads) | ((|lane_table_match_now) & (|conn_now));
    head_entries <= cfg_capacity[12*look_conn+5 +: 7];
    head_limit <= cfg_blocked_limit[5*look_conn +: 5];
  end

  // a job for a busy lane goes to the one with the fewest input beats queued, the lowest on a tie
  // the search runs down from the top lane and takes equal levels, because with a strict compare a queue
  // full at 2**QUEUE_W - 1 beats matches no lane and lane 0 is picked without room
  logic [LANES-1:0] usable;
  logic [2:0]       least;

  always_comb begin
    logic [QUEUE_W-1:0] level;
    usable = lane_room;
    if (rt_busy) begin
      usable = usable & ~(LANES'(1) << rt_busy_lane);
    end
    least = '0;
    level = '1;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (usable[l] & (lane_level[QUEUE_W*l +: QUEUE_W] <= level)) begin
        least = 3'(l);
        level = lane_level[QUEUE_W*l +: QUEUE_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [LANES-1:0] target;
    target = look_table ? lane_table_match : lane_stream_match;
    pred_valid <= |target;
    pred_lane <= '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (target[l]) begin
        pred_lane <= 3'(l);
      end
    end
    pred_room <= |(target & lane_room);
    free_valid <= |usable;
    free_lane <= least;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (usable[l] & lane_idle[l]) begin
        free_lane <= 3'(l);
      end
    end
    slot_free <= ~&parked;
    slot_first <= '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (~parked[i]) begin
        slot_first <= 4'(i);
      end
    end
  end

  // parking decisions wait until every release in flight has been replayed and
  // every table job has ended while sections are parked, so the store holds
  // exactly the sections that arrival order leaves blocked
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
    end else begin
      settled <= ~|release_heads & ~(table_any & (|parked)) & ~|purge_pending & ~assign_valid;
    end
  end

  // prefix integers of a section, at most three continuation bytes and 0xffff
  // the first beat stays at the ingress head until the section is decided
  logic [7:0] head_byte;
  logic [4:0] head_avail;

  assign head_byte = hd_data[7:0];
  assign head_avail = hd_last ? hd_count : 5'd16;

  always_ff @(posedge clk) begin
    logic [7:0]  b1;
    logic [7:0]  b2;
    logic [7:0]  b3;
    logic [7:0]  b4;
    logic [21:0] long_value;
    logic [21:0] base_value;
    b1 = hd_data[15:8];
    b2 = hd_data[23:16];
    b3 = hd_data[31:24];
    b4 = hd_data[39:32];
    long_value = 22'd255 + 22'(b1[6:0]) + 22'({b2[6:0], 7'd0}) + {1'b0, b3[6:0], 14'd0};
    base_value = 22'd127 + 22'(b2[6:0]) + 22'({b3[6:0], 7'd0}) + {1'b0, b4[6:0], 14'd0};
    long_malformed <= (head_avail < 5'd2)
                    | (b1[7] & (head_avail < 5'd3))
                    | (b1[7] & b2[7] & (head_avail < 5'd4))
                    | (b1[7] & b2[7] & b3[7])
                    | (b1[7] & b2[7] & ~b3[7] & (long_value > 22'hffff));
    if (b1[6:0] != 7'h7f) begin
      base_malformed <= (head_avail < 5'd2);
    end else begin
      base_malformed <= (head_avail < 5'd3)
                      | (b2[7] & (head_avail < 5'd4))
                      | (b2[7] & b3[7] & (head_avail < 5'd5))
                      | (b2[7] & b3[7] & b4[7])
                      | (b2[7] & b3[7] & ~b4[7] & (base_value > 22'hffff));
    end
  end

  // required insert count
  logic [16:0]       table_count;
  logic [6:0]        table_count_mod;
  logic signed [9:0] ric_offset;
  logic signed [9:0] ric_delta;
  logic              ric_error;
  logic [7:0]        ric_code;
  logic              ric_blocked;
  logic [7:0]        full_range;

  assign full_range = {head_entries, 1'b0};

  // records
  logic [1:0]  record_type;
  logic [7:0]  record_code;
  logic [4:0]  record_conn;
  logic [31:0] record_stream;
  logic        record_hold;
  logic [1:0]  final_type;
  logic [7:0]  final_code;
  after_t      after_record;
  after_t      after_drain;
  logic        purge_with_records;
  logic        purge_stream_only;
  logic        purge_returns;
  logic [4:0]  purge_conn;
  logic        init_command;
  logic [4:0]  init_target;
  logic        query_next;
  logic [2:0]  replay_lane;

  assign init_conn = init_target;
  assign q_conn = head_conn;

  // scan hits
  logic stream_hit;
  logic purge_hit;
  logic pick_hit;

  assign stream_hit = (port_conn == head_conn) & (port_stream == head_stream);
  assign purge_hit = (port_conn == purge_conn) & (~purge_stream_only | (port_stream == head_stream));
  logic [1:0] port_busy;

  assign port_busy = lane_busy(port_conn);
  assign pick_hit = port_ready & ~port_behind & ~port_busy[1] & ~closed[port_conn] & ~purge_pending[port_conn];
  assign scanning = (state == STREAM_SCAN) | (state == PURGE_FIND) | (state == PICK);
  assign scan_step = scan_primed & ~scan_end & ((state == STREAM_SCAN) | ((state == PURGE_FIND) & ~purge_hit)
                   | ((state == PICK) & ~pick_hit));

  // fsm outputs
  always_comb begin
    hd_ready = 1'b0;
    rt_valid = 1'b0;
    rt_lane = assign_lane;
    pk_valid = 1'b0;
    op_valid = 1'b0;
    op_kind = OP_CHECK;
    op_slot = target_slot;
    rb_ready = 1'b0;
    rp_valid = 1'b0;
    q_valid = 1'b0;
    init_valid = 1'b0;
    rec_valid = 1'b0;
    case (state)
      QUERY: q_valid = 1'b1;
      DRAIN: hd_ready = 1'b1;
      PARK: begin
        pk_valid = hd_valid;
        hd_ready = pk_ready;
      end
      RECORD: rec_valid = ~(record_hold & pred_valid);
      PURGE_DROP: begin
        op_valid = 1'b1;
        op_kind = OP_DROP;
      end
      INIT: init_valid = 1'b1;
      REPLAY_CHECK: op_valid = 1'b1;
      REPLAY_DROP: begin
        op_valid = 1'b1;
        op_kind = OP_DROP;
      end
      REPLAY_START: begin
        op_valid = 1'b1;
        op_kind = OP_REPLAY;
      end
      REPLAY_STREAM: begin
        rp_valid = rb_valid;
        rb_ready = rp_ready;
      end
      default: ;
    endcase
    if (assign_valid & (state == HEAD_DECIDE | state == SECTION_DECIDE)) begin
      rt_valid = 1'b1;
    end
  end

  assign pk_slot = slot_first;
  assign pk_data = hd_data;
  assign pk_count = hd_count;
  assign pk_last = hd_last;

  assign rp_lane = replay_lane;
  assign rp_data = {72'd0, rb_data};
  assign rp_count = {2'b00, rb_count};
  assign rp_last = rb_last;

  assign rec_data = {120'd0, (record_type == RECORD_ERROR) ? record_code : 8'd0};
  assign rec_keep = {15'd0, record_type == RECORD_ERROR};
  assign rec_name_end = '0;
  assign rec_value_end = '0;
  assign rec_conn = record_conn;
  assign rec_stream = record_stream;
  assign rec_flags = {record_type == RECORD_RESUBMIT, record_type == RECORD_ERROR, 3'b000};
  assign rec_last = 1'b1;
  assign inc_resubmit = rec_valid & rec_ready & (record_type == RECORD_RESUBMIT);

  // lane assignment
  always_comb begin
    assign_valid = 1'b0;
    assign_lane = pred_valid ? pred_lane : free_lane;
    assign_conn = head_conn;
    assign_stream = head_stream;
    assign_kind = head_kind;
    assign_ric = section_ric;
    assign_ric_zero = section_zero;
    case (state)
      HEAD_DECIDE: begin
        if (head_closed & ~head_purging & (head_kind != KIND_COMMAND)) begin
          assign_valid = pred_valid & pred_room;
        end else if (~head_closed & (head_kind != KIND_QPACK_SECTION) & (head_kind != KIND_COMMAND)
                     & ~head_section_busy & ~head_unsettled) begin
          assign_valid = pred_valid ? pred_room : free_valid;
        end
      end
      SECTION_DECIDE: begin
        if (~head_resubmit & ~ric_error & ~ric_blocked & ~stream_parked) begin
          assign_valid = pred_valid ? pred_room : free_valid;
        end
      end
      REPLAY_START: begin
        assign_valid = op_ready;
        assign_lane = replay_lane;
        assign_conn = port_conn;
        assign_stream = port_stream;
        assign_kind = KIND_QPACK_SECTION;
        assign_ric = port_ric;
        assign_ric_zero = port_zero;
      end
      default: ;
    endcase
  end

  always_comb begin
    park_add = (state == PARK_WAIT) & pk_done & ~pk_fail;
    park_add_ready = ~ric_blocked;
    park_remove = ((state == PURGE_WAIT) | (state == REPLAY_DROP_WAIT) | (state == REPLAY_STREAM)) & op_done;
  end

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle <= 4'd3;
      closed <= '0;
      purge_pending <= '0;
      resubmit <= '0;
      reopen_pending <= '0;
      after_record <= AFTER_IDLE;
      after_drain <= AFTER_IDLE;
      purge_with_records <= 1'b0;
      purge_stream_only <= 1'b0;
      purge_returns <= 1'b0;
      init_command <= 1'b0;
      fsm_close <= 1'b0;
      record_hold <= 1'b0;
      look_replay <= 1'b0;
      pick_blocked <= 1'b0;
    end else begin
      fsm_close <= 1'b0;
      closed <= (closed | close_set) & ~open_by_fsm;
      purge_pending <= (purge_pending | close_set) & ~open_by_fsm;
      if (reopen_valid) begin
        reopen_pending[reopen_conn] <= closed[reopen_conn];
      end
      if ((|done) | insert_valid | ((state != IDLE) & (state != PICK))) begin
        pick_blocked <= 1'b0;
      end

      case (state)
        IDLE: begin
          settle <= 4'd3;
          if (purge_pending[purge_pick] & purge_free & (quiet == 2'd0)) begin
            purge_conn <= purge_pick;
            purge_stream_only <= 1'b0;
            purge_with_records <= 1'b1;
            purge_returns <= 1'b0;
            after_drain <= AFTER_IDLE;
            state <= PURGE_FIND;
          end else if (reopen_any & reopen_wait[reopen_pick] & (quiet == 2'd0)) begin
            init_target <= reopen_pick;
            init_command <= 1'b0;
            state <= INIT;
          end else if ((|release_heads) & ~pick_blocked & (quiet == 2'd0)) begin
            state <= PICK;
          end else if (hd_valid) begin
            look_replay <= 1'b0;
            head_conn <= hd_tuser[4:0];
            head_stream <= hd_tuser[36:5];
            head_kind <= hd_tuser[38:37];
            state <= HEAD_LOOK;
          end
        end

        HEAD_LOOK: begin
          state <= HEAD_EVAL;
        end

        HEAD_EVAL: begin
          state <= HEAD_DECIDE;
        end

        HEAD_DECIDE: begin
          final_type <= RECORD_ERROR;
          after_drain <= AFTER_RECORD;
          stream_parked <= 1'b0;
          state <= IDLE;
          if (head_kind == KIND_COMMAND) begin
            // a command acts once every earlier job of its connection has
            // ended and every release in flight has been replayed
            if (head_table_busy | head_section_busy | head_purging | head_unsettled) begin
              state <= IDLE;
            end else if (head_byte == CMD_INIT) begin
              init_target <= head_conn;
              init_command <= 1'b1;
              after_drain <= AFTER_INIT_DONE;
              state <= DRAIN;
            end else if (head_closed) begin
              final_code <= ERR_CLOSED;
              state <= DRAIN;
            end else if (head_byte == CMD_CANCEL) begin
              purge_conn <= head_conn;
              purge_stream_only <= 1'b1;
              purge_with_records <= 1'b0;
              purge_returns <= 1'b0;
              final_type <= RECORD_EMPTY;
              after_drain <= AFTER_PURGE;
              state <= DRAIN;
            end else if (head_byte == CMD_RESUME) begin
              resubmit[head_conn] <= 1'b0;
              final_type <= RECORD_EMPTY;
              state <= DRAIN;
            end else begin
              final_code <= ERR_MALFORMED;
              state <= DRAIN;
            end
          end else if (head_closed) begin
            if (~head_purging & ~pred_valid) begin
              final_code <= ERR_CLOSED;
              state <= DRAIN;
            end
          end else if (head_kind == KIND_QPACK_SECTION) begin
            query_next <= 1'b1;
            if (head_table_busy | head_unsettled) begin
              state <= IDLE;
            end else if (head_resubmit) begin
              // in the resubmit state the prefix is not read, and only the stream is looked for
              final_type <= RECORD_RESUBMIT;
              query_next <= 1'b0;
              state <= (|slot_conn_match) ? STREAM_SCAN : DRAIN;
            end else begin
              if ((head_byte == 8'd0) | (head_byte == 8'hff)) begin
                section_zero <= 1'b1;
                section_ric <= '0;
                ric_blocked <= 1'b0;
                ric_error <= (head_byte == 8'hff) | base_malformed;
                ric_code <= ((head_byte == 8'hff) & ~long_malformed) ? ERR_RIC : ERR_MALFORMED;
                query_next <= 1'b0;
              end
              // a section of a connection with parked slots looks for its stream among them
              if (|slot_conn_match) begin
                state <= STREAM_SCAN;
              end else if ((head_byte == 8'd0) | (head_byte == 8'hff)) begin
                state <= SECTION_DECIDE;
              end else begin
                state <= QUERY;
              end
            end
          end
        end

        STREAM_SCAN: begin
          if (scan_end) begin
            state <= query_next ? QUERY : SECTION_DECIDE;
          end else if (scan_primed & stream_hit) begin
            stream_parked <= 1'b1;
            stream_last <= port_slot;
          end
        end

        QUERY: begin
          if (q_ready) begin
            state <= QUERY_WAIT;
          end
        end

        QUERY_WAIT: begin
          if (q_rsp_valid) begin
            table_count <= q_rsp_count;
            table_count_mod <= q_rsp_count_mod;
            state <= RIC_OFFSET;
          end
        end

        RIC_OFFSET: begin
          ric_offset <= 10'(head_byte) - 10'sd1 - 10'(table_count_mod);
          state <= RIC_DELTA;
        end

        RIC_DELTA: begin
          logic signed [9:0] wrapped_offset;
          wrapped_offset = ric_offset[9] ? ric_offset + 10'(full_range) : ric_offset;
          if (wrapped_offset > 10'(head_entries)) begin
            ric_delta <= wrapped_offset - 10'(full_range);
          end else begin
            ric_delta <= wrapped_offset;
          end
          state <= RIC_CHECK;
        end

        RIC_CHECK: begin
          logic signed [18:0] required;
          required = 19'(table_count) + 19'(ric_delta);
          section_zero <= (head_byte == 8'd0);
          // a count of 65536 or more is above every Delta Base, and bit 16 stands for all of them
          section_ric <= (head_byte == 8'd0) ? '0 : {required > 19'sd65535, required[15:0]};
          ric_blocked <= (head_byte != 8'd0) & (ric_delta > 10'sd0);
          if ((head_byte > full_range) | (required <= 19'sd0)) begin
            ric_error <= 1'b1;
            ric_code <= ERR_RIC;
          end else begin
            ric_error <= base_malformed;
            ric_code <= ERR_MALFORMED;
          end
          state <= SECTION_DECIDE;
        end

        SECTION_DECIDE: begin
          final_type <= RECORD_ERROR;
          after_drain <= AFTER_RECORD;
          state <= IDLE;
          // a section that cannot be parked behind its stream takes the stream's
          // parked sections out of the store, each with a resubmit record
          purge_conn <= head_conn;
          purge_stream_only <= 1'b1;
          purge_with_records <= 1'b1;
          purge_returns <= 1'b1;
          if (head_resubmit) begin
            final_type <= RECORD_RESUBMIT;
            after_drain <= stream_parked ? AFTER_PURGE : AFTER_RECORD;
            state <= DRAIN;
          end else if (ric_error) begin
            final_code <= ric_code;
            fsm_close <= 1'b1;
            fsm_close_conn <= head_conn;
            state <= DRAIN;
          end else if ((ric_blocked | stream_parked) & settled) begin
            if (ric_blocked & ~stream_parked & (blocked_streams >= head_limit)) begin
              final_code <= ERR_BLOCKED_LIMIT;
              fsm_close <= 1'b1;
              fsm_close_conn <= head_conn;
              state <= DRAIN;
            end else if (~slot_free) begin
              final_type <= RECORD_RESUBMIT;
              after_drain <= stream_parked ? AFTER_PURGE : AFTER_RECORD;
              resubmit[head_conn] <= 1'b1;
              state <= DRAIN;
            end else begin
              state <= PARK;
            end
          end
        end

        DRAIN: begin
          if (hd_valid & hd_last) begin
            record_hold <= (head_kind == KIND_QPACK_SECTION);
            record_type <= final_type;
            record_code <= final_code;
            record_conn <= head_conn;
            record_stream <= head_stream;
            after_record <= AFTER_IDLE;
            case (after_drain)
              AFTER_PURGE: state <= PURGE_FIND;
              AFTER_RECORD: state <= RECORD;
              default: state <= INIT;
            endcase
          end
        end

        PARK: begin
          if (hd_valid & hd_last & pk_ready) begin
            state <= PARK_WAIT;
          end
        end

        PARK_WAIT: begin
          if (pk_done) begin
            if (pk_fail) begin
              record_hold <= 1'b1;
              record_type <= RECORD_RESUBMIT;
              record_conn <= head_conn;
              record_stream <= head_stream;
              resubmit[head_conn] <= 1'b1;
              final_type <= RECORD_RESUBMIT;
              after_record <= AFTER_IDLE;
              state <= stream_parked ? PURGE_FIND : RECORD;
            end else begin
              state <= IDLE;
            end
          end
        end

        RECORD: begin
          if (rec_ready) begin
            case (after_record)
              AFTER_PURGE: state <= PURGE_FIND;
              default: state <= IDLE;
            endcase
          end
        end

        PURGE_FIND: begin
          if (scan_primed & ~scan_end & purge_hit) begin
            target_position <= scan_position[3:0];
            state <= PURGE_DROP;
          end else if (scan_end) begin
            if (~purge_stream_only & ~init_command) begin
              purge_pending[purge_conn] <= 1'b0;
            end
            if (init_command) begin
              resubmit[purge_conn] <= 1'b0;
              reopen_pending[purge_conn] <= 1'b0;
              init_command <= 1'b0;
            end
            if (init_command | purge_stream_only) begin
              record_hold <= purge_returns;
              record_type <= final_type;
              record_code <= final_code;
              record_conn <= head_conn;
              record_stream <= head_stream;
              after_drain <= AFTER_RECORD;
              after_record <= AFTER_IDLE;
              state <= RECORD;
            end else begin
              state <= IDLE;
            end
          end
        end

        PURGE_DROP: begin
          if (op_ready) begin
            state <= PURGE_WAIT;
          end
        end

        PURGE_WAIT: begin
          if (op_done) begin
            if (purge_with_records) begin
              state <= RECORD;
              record_hold <= purge_returns;
              record_type <= purge_returns ? RECORD_RESUBMIT : RECORD_ERROR;
              record_code <= ERR_PURGED;
              record_conn <= port_conn;
              record_stream <= port_stream;
              after_record <= AFTER_PURGE;
            end else begin
              state <= PURGE_FIND;
            end
          end
        end

        INIT: begin
          if (init_ready) begin
            if (init_command) begin
              purge_conn <= init_target;
              purge_stream_only <= 1'b0;
              purge_with_records <= 1'b1;
              purge_returns <= 1'b0;
              final_type <= RECORD_EMPTY;
              state <= PURGE_FIND;
            end else begin
              resubmit[init_target] <= 1'b0;
              reopen_pending[init_target] <= 1'b0;
              state <= IDLE;
            end
          end
        end

        PICK: begin
          if (scan_end) begin
            pick_blocked <= 1'b1;
            state <= IDLE;
          end else if (scan_primed & pick_hit) begin
            target_position <= scan_position[3:0];
            replay_conn <= port_conn;
            replay_fold <= fold(port_stream);
            look_replay <= 1'b1;
            state <= REPLAY_LOOK;
          end
        end

        REPLAY_LOOK: begin
          // the matches for the replay slot land two cycles after the pick
          if (settle == 4'd1) begin
            settle <= 4'd3;
            if ((pred_valid & ~pred_room) | (pred_valid & rt_busy & (rt_busy_lane == pred_lane))
                | (~pred_valid & ~free_valid)) begin
              state <= IDLE;
            end else begin
              replay_lane <= pred_valid ? pred_lane : free_lane;
              state <= REPLAY_CHECK;
            end
          end else begin
            settle <= settle - 1'b1;
          end
        end

        REPLAY_CHECK: begin
          if (op_ready) begin
            state <= REPLAY_CHECK_WAIT;
          end
        end

        REPLAY_CHECK_WAIT: begin
          if (op_done) begin
            state <= op_fatal ? REPLAY_DROP : REPLAY_START;
          end
        end

        REPLAY_DROP: begin
          if (op_ready) begin
            state <= REPLAY_DROP_WAIT;
          end
        end

        REPLAY_DROP_WAIT: begin
          if (op_done) begin
            fsm_close <= 1'b1;
            fsm_close_conn <= port_conn;
            record_hold <= 1'b1;
            record_type <= RECORD_ERROR;
            record_code <= ERR_BLOCKED_ECC;
            record_conn <= port_conn;
            record_stream <= port_stream;
            after_record <= AFTER_IDLE;
            state <= RECORD;
          end
        end

        REPLAY_START: begin
          if (op_ready) begin
            state <= REPLAY_STREAM;
          end
        end

        REPLAY_STREAM: begin
          if (op_done) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 2'd3;
    end else if (assign_valid | park_add | park_remove | (open_by_fsm != '0)) begin
      quiet <= 2'd3;
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 1'b1;
    end
  end

  // connection flags cleared by an initialization
  always_comb begin
    open_by_fsm = '0;
    if ((state == INIT) & init_ready) begin
      open_by_fsm[init_target] = 1'b1;
    end
  end

endmodule
