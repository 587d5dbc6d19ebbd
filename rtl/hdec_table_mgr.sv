module hdec_table_mgr
  import hdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [12*CONNS-1:0]   cfg_capacity,
  input  logic [CONNS-1:0]      cfg_qpack,

  input  logic [LANES-1:0]      open_valid,
  output logic [LANES-1:0]      open_ready,
  input  logic [5*LANES-1:0]    open_conn,
  input  logic [LANES-1:0]      open_write,
  input  logic [LANES-1:0]      open_qpack,
  input  logic [LANES-1:0]      close_valid,
  output logic [LANES-1:0]      close_ready,

  input  logic [LANES-1:0]      lk_valid,
  output logic [LANES-1:0]      lk_ready,
  input  logic [LANES-1:0]      lk_absolute,
  input  logic [8*LANES-1:0]    lk_index,
  input  logic [LANES-1:0]      lk_name_only,
  output logic [LANES-1:0]      lk_rsp_valid,
  output logic [LANES-1:0]      lk_rsp_error,
  output logic [11*LANES-1:0]   lk_rsp_name_len,
  output logic [11*LANES-1:0]   lk_rsp_value_len,

  input  logic [LANES-1:0]      ins_valid,
  output logic [LANES-1:0]      ins_ready,
  input  logic [2*LANES-1:0]    ins_op,
  input  logic [32*LANES-1:0]   ins_data,
  input  logic [11*LANES-1:0]   ins_name_len,
  input  logic [11*LANES-1:0]   ins_value_len,
  input  logic [12*LANES-1:0]   ins_size,
  output logic [LANES-1:0]      ins_rsp_valid,
  output logic [LANES-1:0]      ins_rsp_error,

  output logic [LANES-1:0]      rq_valid,
  input  logic [LANES-1:0]      rq_ready,
  output logic [LANES-1:0]      rq_write,
  output logic [3*LANES-1:0]    rq_bank,
  output logic [11*LANES-1:0]   rq_row,
  output logic [32*LANES-1:0]   rq_data,
  input  logic [LANES-1:0]      rq_idle,
  input  logic [LANES-1:0]      ret_hold,

  input  logic                  init_valid,
  output logic                  init_ready,
  input  logic [4:0]            init_conn,

  output logic                  ic_valid,
  output logic [4:0]            ic_conn,
  output logic [7:0]            ic_count,
  output logic                  ic_many,

  input  logic                  q_valid,
  output logic                  q_ready,
  input  logic [4:0]            q_conn,
  output logic                  q_rsp_valid,
  output logic [16:0]           q_rsp_count,
  output logic [6:0]            q_rsp_count_mod,

  output logic                  sweep_done
);

  localparam int MACROS = 8;

  // descriptor: [8:0] word offset, [20:9] name length, [32:21] name and
  // value length together, [33] even parity over the word
  // pointer row: [7:0] insert count, [14:8] insert count modulo twice
  // MaxEntries, [21:15] entries, [33:22] size, [45:34] maximum size

  typedef enum logic [3:0] {
    U_IDLE,
    U_FETCH,
    U_CHECK,
    U_EVICT,
    U_WRITE,
    U_OPEN_LOAD,
    U_NEWEST_READ,
    U_NEWEST_WAIT,
    U_NEWEST_FINISH,
    U_STORE
  } unit_state_t;

  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request, input logic [LANES-1:0] mask);
    logic [LANES-1:0] masked;
    masked = request & mask;
    if (masked != '0)
      return masked & (~masked + LANES'(1));
    return request & (~request + LANES'(1));
  endfunction

  function automatic logic [LANES-1:0] next_mask(input logic [LANES-1:0] grant);
    return ~((grant << 1) - LANES'(1));
  endfunction

  // selects are one-hot, which maps to small and-or trees
  function automatic logic [11:0] pick12(input logic [11:0] value [LANES], input logic [LANES-1:0] select);
    pick12 = '0;
    for (int lane = 0; lane < LANES; lane++)
      pick12 = pick12 | (value[lane] & {12{select[lane]}});
  endfunction

  // lane slots
  logic [LANES-1:0] active;
  logic [LANES-1:0] write_job;
  logic [LANES-1:0] qpack;
  logic [4:0]       conn [LANES];
  logic [11:0]      capacity [LANES];
  logic [7:0]       insert_count [LANES];
  logic [6:0]       job_inserts [LANES];
  logic [6:0]       entries [LANES];
  logic [8:0]       write_pointer [LANES];
  logic [9:0]       entry_words [LANES];

  // bits [16:8] of each insert count, held at 9'h1ff once reached
  logic [8:0]       count_high [CONNS];
  logic [8:0]       read_high;
  logic [8:0]       work_high;
  logic             unit_wrapped;

  // table unit
  unit_state_t       unit_state;
  logic [LANES-1:0]  unit_lane;
  logic              unit_commit;
  logic [10:0]       unit_name;
  logic [12:0]       needed;
  logic [8:0]        commit_words;
  logic [11:0]       entry_sum;
  logic [11:0]       held_sum;
  logic [13:0]       excess;

  // size, maximum size and insert count modulo twice MaxEntries stay in the
  // pointer row during a job, and a table operation works on a copy
  logic [11:0]       work_size;
  logic [11:0]       work_max;
  logic [6:0]        work_count_mod;
  logic [8:0]        held_offset;

  logic              done_insert;
  logic              done_error;

  logic [LANES-1:0]  in_service;
  logic [LANES-1:0]  lookup_hold;

  // the lane's state is final once its descriptor is written, so its words
  // and lookups go on while the pointer row is stored
  assign in_service = (unit_state != U_IDLE && unit_state != U_STORE) ? unit_lane : '0;

  // the lane's slot is loaded before the newest descriptor is read, so its
  // lookups need not wait for the write pointer
  assign lookup_hold = (unit_state == U_NEWEST_READ || unit_state == U_NEWEST_WAIT
                        || unit_state == U_NEWEST_FINISH) ? '0 : in_service;

  // pointer file
  logic        pointer_ren;
  logic [4:0]  pointer_raddr;
  logic [45:0] pointer_rdata;
  logic        pointer_wen;
  logic [4:0]  pointer_waddr;
  logic [45:0] pointer_wdata;

  hdec_rf_32x46 pointers (
    .clk   (clk),
    .ren   (pointer_ren),
    .raddr (pointer_raddr),
    .rdata (pointer_rdata),
    .wen   (pointer_wen),
    .waddr (pointer_waddr),
    .wdata (pointer_wdata)
  );

  // descriptor macros, one access a cycle
  logic              port_valid;
  logic              port_write;
  logic [2:0]        port_macro;
  logic [7:0]        port_addr;
  logic [33:0]       port_wdata;
  logic [33:0]       macro_rdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_descriptor
    hdec_sram_256x34 descriptors (
      .clk   (clk),
      .ce    (port_valid && port_macro == 3'(m)),
      .we    (port_write),
      .addr  (port_addr),
      .wdata (port_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // sweep after reset
  logic [4:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 5'd1;
      if (sweep_row == 5'd31)
        sweep_done <= 1'b1;
    end
  end

  // selected slot
  logic [4:0]  unit_conn;
  logic [11:0] unit_capacity;
  logic [7:0]  unit_count;
  logic [6:0]  unit_entries;
  logic [8:0]  unit_write_pointer;
  logic        unit_qpack;
  logic        unit_write_job;

  always_comb begin
    unit_conn = '0;
    unit_count = '0;
    unit_entries = '0;
    unit_write_pointer = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (unit_lane[lane]) begin
        unit_conn = unit_conn | conn[lane];
        unit_count = unit_count | insert_count[lane];
        unit_entries = unit_entries | entries[lane];
        unit_write_pointer = unit_write_pointer | write_pointer[lane];
      end
  end

  assign unit_capacity = pick12(capacity, unit_lane);
  assign unit_qpack = (qpack & unit_lane) != '0;
  assign unit_write_job = (write_job & unit_lane) != '0;

  // per-lane view
  logic [LANES-1:0] mine_s1;
  logic [LANES-1:0] lookups_idle;
  logic [LANES-1:0] lookup_request;
  logic [7:0]       lookup_addr [LANES];
  logic [LANES-1:0] lookup_error;
  logic [LANES-1:0] rq_advance;
  logic [LANES-1:0] word_accept;
  logic [LANES-1:0] table_request;
  logic [LANES-1:0] table_pending;
  logic [LANES-1:0] open_request;
  logic [LANES-1:0] close_request;
  logic [LANES-1:0] unit_request;
  logic [LANES-1:0] unit_grant;
  logic [LANES-1:0] unit_mask;
  logic [LANES-1:0] close_write;
  logic [LANES-1:0] close_done;

  logic             s1_valid;
  logic [LANES-1:0] s1_lane;
  logic [1:0]       queue_count [LANES];
  logic [LANES-1:0] streaming;
  logic [LANES-1:0] write_clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_view
    logic       pending_ok;
    logic [7:0] index;
    logic [7:0] difference;
    logic [7:0] distance;

    // index translation
    assign index = lk_index[8*lane +: 8];
    assign difference = insert_count[lane] + ~index;
    assign distance = lk_absolute[lane] ? difference : index;
    assign lookup_error[lane] = distance >= {1'b0, entries[lane]};
    assign lookup_addr[lane] = {conn[lane][4:3], lk_absolute[lane] ? index[5:0] : difference[5:0]};

    assign mine_s1[lane] = s1_valid && s1_lane[lane];
    assign lookups_idle[lane] = !mine_s1[lane] && queue_count[lane] == 2'd0 && !streaming[lane];
    assign pending_ok = mine_s1[lane] ? queue_count[lane] == 2'd0 : queue_count[lane] != 2'd2;
    assign lookup_request[lane] = lk_valid[lane] && active[lane] && !lookup_hold[lane] && !unit_pick[lane] && pending_ok;

    assign rq_advance[lane] = !rq_valid[lane] || rq_ready[lane];

    // table operations wait until every read of the lane's lookups has
    // entered the request register, and a lane's requests stay in order up
    // to the banks, so an eviction never reuses a word still to be read
    assign table_pending[lane] = ins_valid[lane] && ins_op[2*lane +: 2] != 2'd0 && active[lane];
    assign table_request[lane] = table_pending[lane] && lookups_idle[lane];
    assign open_request[lane] = open_valid[lane] && !active[lane] && sweep_done;
    assign close_request[lane] = close_valid[lane] && active[lane] && lookups_idle[lane] && !rq_valid[lane]
                                 && rq_idle[lane] && !(ins_valid[lane] && ins_op[2*lane +: 2] != 2'd0);

    // an insert word waits for the reads of earlier lookups, but it passes a
    // held stream when it writes none of the stream's unread words. A copy
    // longer than the lane's return buffer drains only through its insert
    // words, and a copy never overwrites a source word before it has returned
    always_comb begin
      if (!active[lane] || in_service[lane])
        ins_ready[lane] = 1'b0;
      else if (ins_op[2*lane +: 2] == 2'd0)
        ins_ready[lane] = rq_advance[lane] && !mine_s1[lane] && queue_count[lane] == 2'd0 && write_clear[lane];
      else
        ins_ready[lane] = unit_state == U_IDLE && unit_pick[lane];
    end

    assign word_accept[lane] = ins_valid[lane] && ins_ready[lane] && ins_op[2*lane +: 2] == 2'd0;
  end

  // the round robin picks a lane a cycle ahead, so ins_ready of a table
  // operation comes from flops. A picked lane's lookups wait, which keeps its
  // reads idle until the grant
  logic [LANES-1:0] unit_pick;
  logic [LANES-1:0] unit_wanted;
  logic             pick_valid;

  assign unit_request = (table_request & ~lk_valid | open_request) & ~in_service;
  assign unit_wanted = table_pending | open_request;
  assign pick_valid = (unit_pick & unit_wanted) != '0;
  assign unit_grant = (unit_state == U_IDLE) ? unit_pick & unit_wanted : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_mask <= '0;
      unit_pick <= '0;
    end else begin
      if (unit_grant != '0)
        unit_mask <= next_mask(unit_grant);
      if (!pick_valid || unit_grant != '0)
        unit_pick <= round_robin(unit_request & ~unit_grant, unit_mask);
    end
  end

  // descriptor port: the table unit first, then lookups round robin
  logic             unit_port;
  logic [5:0]       unit_slot;
  logic [LANES-1:0] lookup_grant;
  logic [LANES-1:0] lookup_mask;

  // a table operation reads the oldest descriptors from its fetch on, one
  // ahead of each eviction, whether or not it evicts
  assign unit_port = unit_state == U_FETCH || unit_state == U_CHECK || unit_state == U_EVICT
                     || unit_state == U_NEWEST_READ || unit_state == U_WRITE;
  assign lookup_grant = unit_port ? '0 : round_robin(lookup_request, lookup_mask);
  assign lk_ready = lookup_grant;

  always_comb begin
    case (unit_state)
      U_NEWEST_READ:
        unit_slot = 6'(unit_count - 8'd1);
      U_FETCH:
        unit_slot = 6'(unit_count - {1'b0, unit_entries});
      U_CHECK:
        unit_slot = 6'(unit_count - {1'b0, unit_entries} + 8'd1);
      U_EVICT:
        unit_slot = 6'(unit_count - {1'b0, unit_entries} + 8'd2);
      default:
        unit_slot = unit_count[5:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_mask <= '0;
    else if (lookup_grant != '0)
      lookup_mask <= next_mask(lookup_grant);
  end

  // granted lookup
  logic [4:0] lookup_conn;
  logic       lookup_name_only;
  logic [7:0] lookup_port_addr;

  always_comb begin
    lookup_conn = '0;
    lookup_port_addr = '0;
    lookup_name_only = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (lookup_grant[lane]) begin
        lookup_conn = lookup_conn | conn[lane];
        lookup_port_addr = lookup_port_addr | lookup_addr[lane];
        lookup_name_only = lookup_name_only | lk_name_only[lane];
      end
  end

  always_comb begin
    port_valid = unit_port || lookup_request != '0;
    port_write = unit_state == U_WRITE;
    if (unit_port) begin
      port_macro = unit_conn[2:0];
      port_addr = {unit_conn[4:3], unit_slot};
    end else begin
      port_macro = lookup_conn[2:0];
      port_addr = lookup_port_addr;
    end
  end

  assign port_wdata[32:0] = {entry_sum, 1'b0, unit_name, unit_write_pointer};
  assign port_wdata[33] = ^port_wdata[32:0];

  // lookup stage one
  logic       s1_error;
  logic       s1_name_only;
  logic [MACROS-1:0] s1_macro;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= lookup_grant != '0;
  end

  always_ff @(posedge clk) begin
    if (port_valid)
      s1_macro <= MACROS'(1) << port_macro;
    if (lookup_grant != '0) begin
      s1_lane <= lookup_grant;
      s1_error <= (lookup_error & lookup_grant) != '0;
      s1_name_only <= lookup_name_only;
    end
  end

  // descriptor answer
  logic [33:0] descriptor;
  logic [11:0] answer_name;
  logic [11:0] answer_total;
  logic [8:0]  answer_offset;
  logic [12:0] answer_bytes;
  logic [9:0]  answer_words;
  logic        answer_parity;
  logic        answer_empty;
  logic        answer_streams;

  always_comb begin
    descriptor = '0;
    for (int m = 0; m < MACROS; m++)
      descriptor = descriptor | (macro_rdata[m] & {34{s1_macro[m]}});
  end
  assign answer_offset = descriptor[8:0];
  assign answer_name = descriptor[20:9];
  assign answer_total = descriptor[32:21];
  assign answer_bytes = {1'b0, s1_name_only ? answer_name : answer_total};
  assign answer_parity = ^descriptor;
  assign answer_empty = s1_name_only ? answer_name == '0 : answer_total == '0;

  // an answer with bad parity is taken like a good one and its words are
  // dropped, which keeps the parity tree off the streamer enables
  assign answer_streams = s1_valid && !s1_error && !answer_empty;

  // the descriptor holds the sum of both lengths, and an entry's words are
  // counted as whole words and a partial flag, so no adder follows the macro
  assign answer_words = {answer_bytes[10:2], answer_bytes[1:0] != 2'd0};

  logic              rsp_valid;
  logic [LANES-1:0]  rsp_lane;
  logic              rsp_error;
  logic [10:0]       rsp_name;
  logic [10:0]       rsp_value;

  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      rsp_lane <= s1_lane;
      rsp_error <= s1_error || answer_parity;
      rsp_name <= answer_name[10:0];
      rsp_value <= 11'(answer_total - answer_name);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_answer
    assign lk_rsp_valid[lane] = rsp_valid && rsp_lane[lane];
    assign lk_rsp_error[lane] = rsp_error;
    assign lk_rsp_name_len[11*lane +: 11] = rsp_name;
    assign lk_rsp_value_len[11*lane +: 11] = rsp_value;
  end

  // word streamers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stream
    logic [18:0] queue_entry [2];
    logic [9:0]  words;
    logic [9:0]  fewer;
    logic        mine;
    logic        busy;
    logic        queued;
    logic        ready;
    logic        load;
    logic        take;
    logic        take_answer;
    logic        push;
    logic        pop;
    logic        dropped;
    logic        dropped_late;
    logic [1:0]  queue_slot;
    logic [8:0]  write_word;
    logic [8:0]  source;
    logic [8:0]  request_word;
    logic [8:0]  next_word;
    logic [8:0]  write_distance;
    logic [9:0]  unread_distance;
    logic        clear_next;
    logic        clear_late;

    // the word count includes the word issued last
    assign mine = answer_streams && s1_lane[lane];
    assign busy = (words[9:2] != '0 || (words[1] && words[0])) && !dropped_late;
    assign fewer = {words[0] ? words[9:1] : words[9:1] - 9'd1, 1'b0};
    assign streaming[lane] = busy;

    // the stream's unread words start at next_word, words - 1 of them. The
    // test is a cycle old, so it covers the next write word as well and
    // fails while a new stream can start
    assign write_distance = write_word - next_word;
    assign unread_distance = {1'b0, write_distance} + 10'(!words[0]);
    assign clear_next = unread_distance >= {1'b0, words[9:1]}
                        && (write_distance != 9'h1ff || {1'b0, words[9:1]} <= 10'(!words[0]));

    always_ff @(posedge clk) begin
      if (rst)
        clear_late <= 1'b0;
      else
        clear_late <= !mine_s1[lane] && !queued && (!busy || clear_next) && !in_service[lane];
    end

    assign write_clear[lane] = !busy || (ret_hold[lane] && clear_late);
    assign queued = queue_count[lane] != 2'd0;

    // a held lane starts no read
    assign ready = rq_advance[lane] && !ret_hold[lane];
    assign take = ready && (busy || queued || mine);
    assign take_answer = ready && !busy && !queued && mine;
    assign pop = ready && !busy && queued;
    assign push = mine && !take_answer;
    assign dropped = take_answer && answer_parity;
    assign queue_slot = queue_count[lane] - 2'(pop);

    // the descriptor checks reach only data inputs. An answer in stage one
    // loads the streamer and the queue whether or not it streams, and only
    // the counts and the valid depend on the checks
    assign load = ready && (busy || queued || mine_s1[lane]);

    assign write_word = write_pointer[lane] + entry_words[lane][8:0];

    always_comb begin
      if (busy)
        source = next_word;
      else if (queued)
        source = queue_entry[0][8:0];
      else
        source = answer_offset;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rq_valid[lane] <= 1'b0;
        words <= '0;
        dropped_late <= 1'b0;
        queue_count[lane] <= '0;
      end else begin
        if (rq_advance[lane])
          rq_valid[lane] <= (take && !dropped) || (word_accept[lane] && !entry_words[lane][9]);
        if (load) begin
          words <= busy ? fewer : (queued ? queue_entry[0][18:9] : (mine ? answer_words : '0));
          dropped_late <= dropped;
        end
        queue_count[lane] <= queue_count[lane] + 2'(push && !answer_parity) - 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (load || word_accept[lane]) begin
        rq_write[lane] <= !load;
        request_word <= load ? source : write_word;
      end
      if (load)
        next_word <= source + 9'd1;
      // only a write reads the data register, so it loads on every move
      if (rq_advance[lane])
        rq_data[32*lane +: 32] <= ins_data[32*lane +: 32];
      if (pop)
        queue_entry[0] <= queue_entry[1];
      if (mine_s1[lane])
        queue_entry[queue_slot[0]] <= {answer_words, answer_offset};
    end

    assign rq_bank[3*lane +: 3] = request_word[2:0] + conn[lane][2:0];
    assign rq_row[11*lane +: 11] = {conn[lane], request_word[8:3]};
  end

  // table unit
  logic [12:0] requested_size;
  logic        reject;
  logic [12:0] evicted_size;
  logic        evict_more;
  logic [7:0]  modulus;
  logic        grant_open;
  logic        grant_commit;
  logic [10:0] grant_name;
  logic [10:0] grant_value;
  logic [11:0] grant_size;

  assign needed = unit_commit ? {1'b0, entry_sum} + 13'd32 : '0;
  assign commit_words = 9'((entry_sum + 12'd3) >> 2);
  assign requested_size = {1'b0, work_size} + needed;
  assign reject = unit_commit && needed > {1'b0, work_max};
  assign evicted_size = {1'b0, held_sum} + 13'd32;
  assign evict_more = $signed(excess) > $signed({1'b0, evicted_size}) && unit_entries != 7'd1;
  assign modulus = {unit_capacity[11:5], 1'b0};

  always_comb begin
    grant_open = 1'b0;
    grant_commit = 1'b0;
    grant_name = '0;
    grant_value = '0;
    grant_size = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (unit_grant[lane]) begin
        grant_open = grant_open | open_request[lane];
        grant_commit = grant_commit | (ins_op[2*lane +: 2] == 2'd1);
      end
    // the picked lane is the granted one, so the lengths come from flops
    for (int lane = 0; lane < LANES; lane++)
      if (unit_pick[lane]) begin
        grant_name = grant_name | ins_name_len[11*lane +: 11];
        grant_value = grant_value | ins_value_len[11*lane +: 11];
        grant_size = grant_size | ins_size[12*lane +: 12];
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_state <= U_IDLE;
      done_insert <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done_insert <= 1'b0;
      done_error <= 1'b0;
      case (unit_state)
        U_IDLE:
          if (unit_grant != '0)
            unit_state <= grant_open ? U_OPEN_LOAD : U_FETCH;
        U_FETCH:
          if (!unit_commit && work_max > unit_capacity) begin
            unit_state <= U_IDLE;
            done_insert <= 1'b1;
            done_error <= 1'b1;
          end else begin
            unit_state <= U_CHECK;
          end
        // the lane is answered once the last eviction is decided. Its next
        // operation waits for the state update all the same
        U_CHECK:
          if (reject) begin
            unit_state <= U_STORE;
            done_insert <= 1'b1;
            done_error <= unit_qpack;
          end else if (requested_size > {1'b0, work_max} && unit_entries != '0) begin
            unit_state <= U_EVICT;
          end else begin
            unit_state <= unit_commit ? U_WRITE : U_STORE;
            done_insert <= 1'b1;
          end
        U_EVICT:
          if (evict_more) begin
            unit_state <= U_EVICT;
          end else begin
            unit_state <= unit_commit ? U_WRITE : U_STORE;
            done_insert <= 1'b1;
          end
        U_WRITE:
          unit_state <= U_STORE;
        U_STORE:
          unit_state <= U_IDLE;
        // the open is answered with the row, and the lane's table work
        // waits until the write pointer is found
        U_OPEN_LOAD: begin
          if (unit_write_job && (pointer_rdata[7:0] != 8'd0 || unit_wrapped))
            unit_state <= U_NEWEST_READ;
          else
            unit_state <= U_IDLE;
        end
        U_NEWEST_READ:
          unit_state <= U_NEWEST_WAIT;
        U_NEWEST_WAIT:
          unit_state <= U_NEWEST_FINISH;
        U_NEWEST_FINISH:
          unit_state <= U_IDLE;
        default:
          unit_state <= U_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (unit_grant != '0) begin
      unit_lane <= unit_grant;
      unit_commit <= grant_commit;
      unit_name <= grant_name;
      work_max <= grant_commit ? {1'b0, grant_value} : grant_size;
      entry_sum <= {1'b0, grant_name} + {1'b0, grant_value};
    end
    if (unit_state == U_FETCH) begin
      work_size <= pointer_rdata[33:22];
      if (unit_commit)
        work_max <= pointer_rdata[45:34];
      work_count_mod <= pointer_rdata[14:8];
      work_high <= read_high;
    end
    if (unit_state == U_CHECK) begin
      excess <= 14'(requested_size) - {2'b0, work_max};
      if (reject && !unit_qpack)
        work_size <= '0;
      else if (!reject && unit_entries == '0)
        work_size <= '0;
    end
    // the last eviction empties the table or leaves room for the entry
    if (unit_state == U_EVICT) begin
      excess <= excess - {1'b0, evicted_size};
      work_size <= (unit_entries == 7'd1 || {1'b0, work_size} <= evicted_size) ? '0 : work_size - evicted_size[11:0];
    end
    if (unit_state == U_WRITE) begin
      work_size <= requested_size[11:0];
      work_count_mod <= ({1'b0, work_count_mod} + 8'd1 >= modulus) ? '0 : work_count_mod + 7'd1;
      if (unit_count == 8'hff && work_high != 9'h1ff)
        work_high <= work_high + 9'd1;
    end
    if (unit_state == U_CHECK || unit_state == U_EVICT || unit_state == U_NEWEST_WAIT) begin
      held_sum <= descriptor[32:21];
      held_offset <= descriptor[8:0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_answers
    assign open_ready[lane] = unit_state == U_OPEN_LOAD && unit_lane[lane];
    assign close_ready[lane] = close_done[lane] || close_request[lane] && !write_job[lane];
    assign ins_rsp_valid[lane] = done_insert && unit_lane[lane];
    assign ins_rsp_error[lane] = done_error;
  end

  // slot updates
  logic [11:0] config_capacity;
  logic        config_qpack;
  logic [4:0]  config_conn;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic selected;

    assign selected = unit_lane[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        active[lane] <= 1'b0;
      end else if (close_write[lane] || close_request[lane] && !write_job[lane]) begin
        active[lane] <= 1'b0;
      end else if (selected && unit_state == U_OPEN_LOAD) begin
        active[lane] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (unit_grant[lane] && open_request[lane]) begin
        conn[lane] <= open_conn[5*lane +: 5];
        write_job[lane] <= open_write[lane];
        qpack[lane] <= open_qpack[lane];
      end
      if (word_accept[lane] && !entry_words[lane][9])
        entry_words[lane] <= entry_words[lane] + 10'd1;
      if (selected) begin
        case (unit_state)
          U_OPEN_LOAD: begin
            capacity[lane] <= config_capacity;
            insert_count[lane] <= pointer_rdata[7:0];
            job_inserts[lane] <= '0;
            entries[lane] <= pointer_rdata[21:15];
            write_pointer[lane] <= '0;
            entry_words[lane] <= '0;
          end
          U_NEWEST_FINISH:
            write_pointer[lane] <= held_offset + 9'(({1'b0, held_sum} + 13'd3) >> 2);
          U_CHECK:
            if (reject) begin
              entry_words[lane] <= '0;
              if (!unit_qpack)
                entries[lane] <= '0;
            end
          U_EVICT:
            entries[lane] <= unit_entries - 7'd1;
          U_WRITE: begin
            insert_count[lane] <= unit_count + 8'd1;
            if (!job_inserts[lane][6])
              job_inserts[lane] <= job_inserts[lane] + 7'd1;
            entries[lane] <= unit_entries + 7'd1;
            write_pointer[lane] <= unit_write_pointer + commit_words;
            entry_words[lane] <= '0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // pointer file ports
  logic query_grant;
  logic init_grant;
  logic unit_read;
  logic [4:0] pick_conn;

  // a picked lane's row is read in the cycle of its grant, and a pick that
  // is not granted wastes the read. The lane's own connection is the one of
  // its job, also for an open
  always_comb begin
    pick_conn = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (unit_pick[lane])
        pick_conn = pick_conn | open_conn[5*lane +: 5];
  end

  assign unit_read = unit_state == U_IDLE && unit_pick != '0;
  assign query_grant = sweep_done && q_valid && !unit_read;
  assign init_grant = sweep_done && init_valid && unit_state != U_STORE && unit_state != U_OPEN_LOAD;
  assign q_ready = query_grant;
  assign init_ready = init_grant;

  logic [CONNS-1:0] config_select;

  assign config_conn = !sweep_done ? sweep_row : (unit_state == U_OPEN_LOAD ? unit_conn : init_conn);
  assign config_select = CONNS'(1) << config_conn;

  always_comb begin
    config_capacity = '0;
    for (int c = 0; c < CONNS; c++)
      config_capacity = config_capacity | (cfg_capacity[12*c +: 12] & {12{config_select[c]}});
  end

  assign config_qpack = (cfg_qpack & config_select) != '0;

  assign pointer_ren = query_grant || unit_read;
  assign pointer_raddr = unit_read ? pick_conn : q_conn;
  assign pointer_wen = !sweep_done || init_grant || unit_state == U_STORE;

  always_comb begin
    if (sweep_done && unit_state == U_STORE) begin
      pointer_waddr = unit_conn;
      pointer_wdata = {work_max, work_size, unit_entries, work_count_mod, unit_count};
    end else begin
      pointer_waddr = config_conn;
      pointer_wdata = {config_qpack ? 12'd0 : config_capacity, 12'd0, 7'd0, 7'd0, 8'd0};
    end
  end

  // high count bits, read and written beside the pointer row
  always_ff @(posedge clk) begin
    if (pointer_ren)
      read_high <= count_high[pointer_raddr];
  end

  always_ff @(posedge clk) begin
    if (pointer_wen)
      count_high[pointer_waddr] <= (sweep_done && unit_state == U_STORE) ? work_high : '0;
  end

  assign unit_wrapped = read_high != '0;

  // state query, answered from the pointer file output
  always_ff @(posedge clk) begin
    if (rst)
      q_rsp_valid <= 1'b0;
    else
      q_rsp_valid <= query_grant;
  end

  assign q_rsp_count = {read_high, pointer_rdata[7:0]};
  assign q_rsp_count_mod = pointer_rdata[14:8];

  // closes and the insert count report
  // a close changes no table state, so it passes the table unit. A job that
  // writes the table reports its insert count, one a cycle, and is answered
  // with its report
  always_comb begin
    close_write = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (close_request[lane] && write_job[lane] && !(unit_lane[lane] && unit_state != U_IDLE))
        close_write = LANES'(1) << lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ic_valid <= 1'b0;
      close_done <= '0;
    end else begin
      ic_valid <= close_write != '0;
      close_done <= close_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (close_write[lane]) begin
        ic_conn <= conn[lane];
        ic_count <= insert_count[lane];
        ic_many <= job_inserts[lane][6];
      end
  end

endmodule
