module hdec_tb;

  localparam int COMMAND_LIMIT = 262144;
  localparam int RESET_GRACE = 4;
  localparam int SWEEP_CYCLES = 32;
  localparam int RING_DELAY = 12;
  localparam int NODE_SPACING = 8;
  localparam int POWER_ON_CORE_CYCLES = 16;
  localparam int POWER_ON_RING_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES = 10000;
  localparam int FINAL_DRAIN_CYCLES = 100000;
  localparam int TAIL_CYCLES = 200;
  localparam int SWEEP_POLLS = 256;
  localparam int FAILURE_LIMIT = 50;
  localparam int ENGINE_ALLOWANCE_PERCENT = 5;
  localparam int ENGINE_ALLOWANCE_CYCLES = 40;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_RING_WRITE = 8'h03;
  localparam logic [7:0] OP_RING_READ = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_RING_RESET = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_MARK_START = 8'h09;
  localparam logic [7:0] OP_MARK_END = 8'h0A;
  localparam logic [7:0] OP_EGRESS_READY = 8'h0B;
  localparam logic [7:0] OP_SWEEP = 8'h0C;
  // 0x0D is taken by the ring check of the release 1.2 bench
  localparam logic [7:0] OP_TIMED_WINDOW = 8'h0E;

  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;

  // names the case that the commands after it belong to
  localparam logic [7:0] OP_CASE = 8'h10;

  localparam logic [2:0] FRAME_WRITE = 3'd0;
  localparam logic [2:0] FRAME_READ = 3'd1;
  localparam logic [2:0] FRAME_SWEEP = 3'd2;
  localparam logic [2:0] FRAME_LANES = 3'd3;
  localparam logic [2:0] FRAME_PASS = 3'd4;
  localparam logic [2:0] FRAME_PROBE = 3'd5;
  localparam int PROBE_FRAMES = 7;
  localparam int RESET_PROBE = 7;
  localparam real RESET_PROBE_NS = 64.0;

  // ports
  logic core_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [38:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [73:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hdec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // port protocol
  logic [31:0] ingress_context;
  logic [31:0] port_core_violations;
  logic [31:0] port_ring_violations;

  hdec_port_check port_check (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .command_index(ingress_context),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_out_valid(ring_out_valid),
    .core_violations(port_core_violations),
    .ring_violations(port_ring_violations)
  );

  // clocks
  real core_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(core_period_ns * 0.5ns);
      /* verilator lint_on ZERODLY */
      core_clk = ~core_clk;
    end
  end

  // the ring clock starts at an odd offset so that its edges drift against the core's
  initial begin
    #0.613ns;
    forever begin
      #2ns;
      ring_clk = ~ring_clk;
    end
  end

  // command file
  logic [255:0] commands [COMMAND_LIMIT];
  string test_name = "";
  int unsigned end_index = 0;
  logic loaded = 1'b0;
  logic unknown_probe;
  string cases_folder = "tests/cases";
  int unsigned watchdog_cycles = WATCHDOG_CYCLES;
  int unsigned case_starts [$];

  function automatic logic [7:0] opcode_at(int unsigned index);
    return commands[index][255:248];
  endfunction

  function automatic logic is_barrier(logic [7:0] opcode);
    return opcode == OP_END || opcode == OP_DRAIN || opcode == OP_CORE_RESET || opcode == OP_RING_RESET
        || opcode == OP_WAIT || opcode == OP_MARK_START || opcode == OP_MARK_END;
  endfunction

  function automatic logic is_ring_command(logic [7:0] opcode);
    return opcode == OP_RING_WRITE || opcode == OP_RING_READ || opcode == OP_SWEEP;
  endfunction

  function automatic logic is_known(logic [7:0] opcode);
    return opcode <= OP_SWEEP || opcode == OP_TIMED_WINDOW;
  endfunction

  // failures
  int unsigned failures = 0;
  logic finished = 1'b0;

  function automatic string case_name(int unsigned index);
    string name = "";
    for (int b = 30; b >= 0; b--) begin
      if (commands[index][8 * b +: 8] != 8'd0) begin
        name = $sformatf("%s%c", name, commands[index][8 * b +: 8]);
      end
    end
    return name;
  endfunction

  function automatic string case_label(int unsigned index);
    int start = -1;
    foreach (case_starts[k]) begin
      if (case_starts[k] <= index) begin
        start = int'(case_starts[k]);
      end
    end
    return start < 0 ? "" : {" in case ", case_name(start)};
  endfunction

  function automatic void fail(int index, string text);
    if (finished) begin
      return;
    end
    failures = failures + 1;
    if (index >= 0) begin
      $display("FAIL cmd %0d%s %s", index, case_label(index), text);
    end else begin
      $display("FAIL %s", text);
    end
  endfunction

  function automatic int unsigned failure_total();
    return failures + port_core_violations + port_ring_violations;
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failure_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d failures", failure_total());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // expected beats, queued by connection and stream handle
  typedef logic [36:0] stream_key_t;

  int unsigned expect_queue [stream_key_t][$];
  int unsigned expect_total = 0;

  // table-modifying jobs of one connection end in arrival order
  logic [1:0] key_kind [stream_key_t];
  int unsigned table_order [32][$];
  logic table_end [int unsigned];

  function automatic stream_key_t expect_key(int unsigned index);
    return commands[index][213:177];
  endfunction

  function automatic int unsigned expect_phase(int unsigned index);
    return int'(commands[index][231:224]);
  endfunction

  function automatic string key_text(stream_key_t key);
    return $sformatf("conn %0d stream %08h", key[4:0], key[36:5]);
  endfunction

  function automatic int unsigned outstanding_below(int unsigned limit, int unsigned phase_now);
    stream_key_t key;
    int unsigned count = 0;
    if (expect_queue.first(key) != 0) begin
      do begin
        for (int i = 0; i < expect_queue[key].size(); i++) begin
          if (expect_queue[key][i] < limit && expect_phase(expect_queue[key][i]) == phase_now) begin
            count = count + 1;
          end
        end
      end while (expect_queue.next(key) != 0);
    end
    return count;
  endfunction

  function automatic void show_outstanding(int unsigned limit);
    stream_key_t key;
    int unsigned shown = 0;
    if (expect_queue.first(key) != 0) begin
      do begin
        if (expect_queue[key].size() != 0 && expect_queue[key][0] < limit && shown < 8) begin
          $display("bench: waiting on %s, %0d beats, next cmd %0d", key_text(key), expect_queue[key].size(), expect_queue[key][0]);
          shown = shown + 1;
        end
      end while (expect_queue.next(key) != 0);
    end
  endfunction

  // sequencer state, read by both sides
  int unsigned ingress_fence = 0;
  int unsigned ring_fence = 0;
  int unsigned core_reset_requests = 0;
  int unsigned core_reset_hold = 0;
  logic core_reset_first = 1'b0;
  int unsigned ring_reset_requests = 0;
  int unsigned ring_reset_hold = 0;
  logic ring_reset_first = 1'b0;
  logic ring_reset_train = 1'b0;
  int unsigned train_command = 0;
  int unsigned drain_requests = 0;
  int unsigned drain_limit = 0;
  int unsigned lanes_requests = 0;
  int unsigned pass_requests = 0;
  logic started = 1'b0;
  int unsigned decode_windows = 0;
  real decode_lowest = 0.0;
  int unsigned engine_windows = 0;
  real engine_worst = 0.0;

  // window timed in core cycles while the ingress walks on
  logic timed_armed = 1'b0;
  int unsigned timed_command = 0;
  int unsigned timed_start = 0;
  int unsigned timed_end = 0;
  int unsigned timed_dry = 0;
  longint unsigned timed_bytes = 0;

  // core side state
  int unsigned core_cycle = 0;
  int unsigned since_assert = 0;
  int unsigned since_release = 0;
  int unsigned core_hold = POWER_ON_CORE_CYCLES;
  int unsigned core_resets_done = 0;
  logic core_holding = 1'b1;
  logic phase_switch = 1'b0;
  int unsigned phase = 0;
  logic handshake_seen = 1'b0;
  int unsigned control_mark = 0;
  logic [31:0] lfsr = 32'hACE1_2468;
  int unsigned ready_percent = 100;
  logic ready_seen = 1'b0;
  logic outputs_judged = 1'b0;
  int unsigned ingress_position = 0;
  logic ingress_busy = 1'b0;
  logic ingress_offering = 1'b0;
  int unsigned ingress_gap = 0;
  int unsigned ingress_stall = 0;
  logic ingress_first = 1'b0;
  longint unsigned egress_bytes = 0;
  int unsigned egress_cycle = 0;
  int unsigned drains_served = 0;
  int unsigned drain_pending = 0;
  logic ingress_closed = 1'b0;
  logic egress_closed = 1'b0;
  logic first_offer = 1'b0;
  int first_beat = -1;
  stream_key_t first_key;
  int unsigned first_checked = 0;
  int unsigned first_wrong = 0;

  // ring side state
  int unsigned ring_cycle = 0;
  int unsigned ring_hold = POWER_ON_RING_CYCLES;
  logic ring_holding = 1'b1;
  int unsigned ring_settle = 0;
  int unsigned ring_resets_done = 0;
  int unsigned ring_low_cycles = 0;
  logic ring_judged = 1'b0;
  int unsigned ring_position = 0;
  logic ring_first = 1'b0;
  int unsigned control_events = 0;
  logic control_enabled = 1'b0;
  int unsigned lanes_done = 0;
  int unsigned pass_done = 0;
  int unsigned pass_sent = 0;
  int unsigned core_probe_mark = 0;
  int unsigned core_hold_ring_cycles = 0;
  int unsigned lanes = 0;
  logic [7:0] ring_tag = 8'd0;
  int unsigned ring_release_cycle = 0;
  int first_frame = -1;

  // a ring reset inside a train of write frames for a later node
  localparam logic [1:0] TRAIN_PASS = 2'd0;
  localparam logic [1:0] TRAIN_MAY_PASS = 2'd1;
  localparam logic [1:0] TRAIN_CUT = 2'd2;
  localparam logic [1:0] TRAIN_INSIDE = 2'd3;

  typedef struct packed {
    logic [31:0] due;
    logic [15:0] data;
    logic [1:0] rule;
    logic [15:0] frame;
    logic [1:0] word;
  } train_word_t;

  train_word_t train_due [$];
  logic train_active = 1'b0;
  logic train_sending = 1'b0;
  logic [15:0] train_data = '0;
  int unsigned train_cycle = 0;
  int unsigned train_assert = 0;
  int unsigned train_release = 0;
  int unsigned train_length = 0;
  int unsigned train_passed = 0;
  int unsigned train_lost = 0;
  int unsigned train_leaked = 0;
  logic [63:0] train_frame = '0;
  logic [1:0] train_rule = TRAIN_PASS;
  logic train_before = 1'b0;

  typedef struct packed {
    logic [31:0] index;
    logic [2:0] kind;
    logic [63:0] words;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] sent;
  } ring_frame_t;

  ring_frame_t ring_inflight [$];
  ring_frame_t ring_next;
  logic ring_next_ready = 1'b0;
  logic [1:0] ring_word = 2'd0;
  logic ring_sending = 1'b0;
  logic [63:0] ring_received = '0;
  int unsigned ring_receive_word = 0;
  logic ring_missing = 1'b0;
  int unsigned ring_node_free = 0;
  logic sweep_active = 1'b0;
  logic sweep_waiting = 1'b0;
  int unsigned sweep_polls = 0;

  assign ingress_context = ingress_position;

  // load and check the command file
  task automatic load_commands();
    logic found_end = 1'b0;
    string path;
    foreach (commands[i]) begin
      commands[i] = '1;
    end
    if ($value$plusargs("test=%s", test_name) == 0) begin
      fail(-1, "no +test=NAME given");
      finish_bench();
    end
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    path = {cases_folder, "/", test_name, "/cmd.hex"};
    $readmemh(path, commands);
    for (int unsigned i = 0; i < COMMAND_LIMIT && !found_end && !finished; i++) begin
      if (commands[i] == '1) begin
        fail(-1, $sformatf("%s is missing or ends without an end command", path));
        finish_bench();
      end else if (!is_known(opcode_at(i)) && opcode_at(i) != OP_CASE) begin
        fail(int'(i), $sformatf("unknown command %02h in %s", opcode_at(i), path));
        finish_bench();
      end
      if (opcode_at(i) == OP_END) begin
        found_end = 1'b1;
        end_index = i;
      end
      if (opcode_at(i) == OP_CASE) begin
        case_starts.push_back(i);
      end
      if (opcode_at(i) == OP_BEAT) begin
        key_kind[commands[i][181:145]] = commands[i][183:182];
      end
      if (opcode_at(i) == OP_EXPECT) begin
        expect_queue[expect_key(i)].push_back(i);
        expect_total = expect_total + 1;
        if (commands[i][144] && key_kind.exists(expect_key(i)) && (key_kind[expect_key(i)] == 2'd0 || key_kind[expect_key(i)] == 2'd2)) begin
          table_order[expect_key(i)[4:0]].push_back(i);
          table_end[i] = 1'b1;
        end
      end
    end
    if (!found_end) begin
      fail(-1, $sformatf("%s has no end command", path));
      finish_bench();
    end
    if (finished) begin
      return;
    end
    $display("bench: test %s, %0d commands, %0d expected beats, core clock %0.3f ns", test_name, end_index + 1, expect_total, core_period_ns);
    unknown_probe = 1'bx;
    if (!$isunknown(unknown_probe)) begin
      $display("bench: two-state simulation, the unknown-value checks on the ports cannot fire");
    end
    loaded = 1'b1;
  endtask

  function automatic int next_of(int unsigned from, logic ring_side);
    for (int unsigned i = from; i <= end_index; i++) begin
      if (is_barrier(opcode_at(i))) begin
        return -1;
      end
      if (ring_side ? is_ring_command(opcode_at(i)) : opcode_at(i) == OP_BEAT) begin
        return int'(i);
      end
    end
    return -1;
  endfunction

  function automatic int unsigned next_barrier(int unsigned from);
    for (int unsigned i = from; i <= end_index; i++) begin
      if (is_barrier(opcode_at(i))) begin
        return i;
      end
    end
    return end_index;
  endfunction

  // sequencer
  function automatic logic sides_at(int unsigned index);
    return ingress_position == index && !ingress_busy
        && ring_position == index && !sweep_active && !ring_next_ready && !ring_sending && ring_inflight.size() == 0
        && !ring_holding && ring_settle == 0 && lanes_done == lanes_requests && pass_done == pass_requests
        && !train_active && train_due.size() == 0;
  endfunction

  task automatic wait_sides(int unsigned index);
    while (!sides_at(index)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic drain(int index, int unsigned limit, int unsigned timeout);
    int unsigned cycles = 0;
    drain_limit = limit;
    drain_requests = drain_requests + 1;
    @(posedge core_clk);
    while (!(drains_served == drain_requests && drain_pending == 0) && cycles < timeout) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (cycles > STALL_CYCLES && core_cycle - egress_cycle > STALL_CYCLES && ready_percent != 0) begin
        fail(index, $sformatf("no egress beat for %0d cycles, %0d expected beats outstanding", STALL_CYCLES, drain_pending));
        show_outstanding(limit);
        finish_bench();
        wait (1'b0);
      end
    end
    if (cycles >= timeout) begin
      fail(index, $sformatf("drain time-out after %0d cycles, %0d expected beats outstanding", timeout, drain_pending));
      show_outstanding(limit);
      finish_bench();
      wait (1'b0);
    end
  endtask

  task automatic run_commands();
    int unsigned position = 0;
    int unsigned barrier;
    int unsigned window_start_cycle = 0;
    longint unsigned window_start_bytes = 0;
    forever begin
      barrier = next_barrier(position);
      ingress_fence = barrier;
      ring_fence = barrier;
      wait_sides(barrier);
      case (opcode_at(barrier))
        OP_DRAIN: begin
          drain(int'(barrier), barrier, int'(commands[barrier][31:0]));
        end
        OP_CORE_RESET: begin
          core_reset_hold = commands[barrier][15:0] == 16'd0 ? 1 : int'(commands[barrier][15:0]);
          core_reset_first = commands[barrier][16];
          if (core_reset_first) begin
            if (next_of(barrier + 1, 1'b0) < 0) begin
              fail(int'(barrier), "core reset asks for a first-cycle beat but no beat follows");
              core_reset_first = 1'b0;
            end else begin
              ingress_fence = next_barrier(barrier + 1);
            end
          end
          core_reset_requests = core_reset_requests + 1;
          while (core_resets_done != core_reset_requests) begin
            @(posedge core_clk);
          end
        end
        OP_RING_RESET: begin
          ring_reset_hold = commands[barrier][15:0] == 16'd0 ? 1 : int'(commands[barrier][15:0]);
          ring_reset_first = commands[barrier][16];
          ring_reset_train = commands[barrier][17];
          train_command = barrier;
          if (ring_reset_train && (commands[barrier][21:18] == 4'd0
                                   || (ring_reset_first && commands[barrier][23:22] != 2'd0)
                                   || 4 * commands[barrier][31:24] + commands[barrier][23:22] < ring_reset_hold + 4)) begin
            fail(int'(barrier), "ring reset train needs a hop count, a frame before the reset and, before a first-cycle access, a release on a frame boundary");
            ring_reset_train = 1'b0;
          end
          if (ring_reset_first) begin
            if (next_of(barrier + 1, 1'b1) < 0) begin
              fail(int'(barrier), "ring reset asks for a first-cycle access but no ring command follows");
              ring_reset_first = 1'b0;
            end else begin
              ring_fence = next_barrier(barrier + 1);
            end
          end
          ring_reset_requests = ring_reset_requests + 1;
          while (ring_resets_done != ring_reset_requests) begin
            @(posedge core_clk);
          end
        end
        OP_WAIT: begin
          repeat (commands[barrier][31:0]) @(posedge core_clk);
        end
        OP_MARK_START: begin
          window_start_cycle = core_cycle;
          window_start_bytes = egress_bytes;
        end
        OP_MARK_END: begin
          drain(int'(barrier), barrier, FINAL_DRAIN_CYCLES);
          if (commands[barrier][47:16] != 0) begin
            check_engine(commands[barrier][47:16], egress_bytes - window_start_bytes, core_cycle - window_start_cycle);
          end else begin
            report_window(commands[barrier][7:0], commands[barrier][8], egress_bytes - window_start_bytes,
                          core_cycle - window_start_cycle);
          end
        end
        default: begin
          drain(int'(barrier), barrier, FINAL_DRAIN_CYCLES);
          if (test_name == "workload") begin
            lanes_requests = lanes_requests + 1;
            while (lanes_done != lanes_requests) begin
              @(posedge core_clk);
            end
            $display("FIGURE lanes %0d", lanes);
          end
          if (engine_windows != 0) begin
            $display("bench: %0d engine windows, the slowest %0.1f%% over its engine cycles", engine_windows,
                     100.0 * (engine_worst - 1.0));
          end
          if (timed_armed) begin
            fail(int'(timed_command), $sformatf("timed window never ended: the run drained at core cycle %0d, window end %0d",
                                                core_cycle, timed_end));
          end
          if (decode_windows != 0) begin
            $display("FIGURE decode_bytes_per_cycle %0.3f", decode_lowest);
          end else if (test_name == "workload") begin
            fail(int'(barrier), "no decode window, so decode_bytes_per_cycle cannot be formed");
          end
          pass_requests = pass_requests + 1;
          while (pass_done != pass_requests) begin
            @(posedge core_clk);
          end
          repeat (TAIL_CYCLES) @(posedge core_clk);
          wait_sides(barrier);
          check_leftover();
          $display("FIGURE cycles %0d", core_cycle);
          finish_bench();
        end
      endcase
      position = barrier + 1;
    end
  endtask

  function automatic string figure_name(logic [7:0] figure);
    case (figure)
      8'd0: return "workload_bytes_per_cycle";
      8'd1: return "huffman_bytes_per_cycle";
      8'd2: return "spec_workload_bytes_per_cycle";
      8'd3: return "coded_workload_bytes_per_cycle";
      8'd4: return "coded_shared_bank_bytes_per_cycle";
      8'd5: return "shared_bank_bytes_per_cycle";
      8'd6: return "huffman_fifth_connection_bytes_per_cycle";
      8'd7: return "huffman_pairs_bytes_per_cycle";
      8'd8: return "sustained_bytes_per_cycle";
      8'd9: return "sustained_shared_bank_bytes_per_cycle";
      8'd10: return "huffman_long_bytes_per_cycle";
      default: return "";
    endcase
  endfunction

  function automatic void report_window(logic [7:0] figure, logic decode, longint unsigned bytes, int unsigned cycles);
    real rate;
    string name;
    rate = cycles == 0 ? 0.0 : real'(bytes) / real'(cycles);
    name = figure_name(figure);
    $display("bench: window of %0d bytes in %0d cycles", bytes, cycles);
    if (name == "") begin
      fail(-1, $sformatf("mark end names unknown figure %0d", figure));
    end else if (bytes == 0 || cycles == 0) begin
      fail(-1, $sformatf("window of %s is empty", name));
    end else begin
      $display("FIGURE %s %0.3f", name, rate);
      if (decode) begin
        decode_lowest = decode_windows == 0 || rate < decode_lowest ? rate : decode_lowest;
        decode_windows = decode_windows + 1;
      end
    end
  endfunction

  // warm-up starts in the cycle that the ingress walk reaches the command, and the window counts the
  // egress beats that transfer at the edges after cycles timed_start to timed_end - 1
  function automatic void arm_timed_window(int unsigned index);
    int unsigned warmup;
    int unsigned cycles;
    warmup = int'(commands[index][47:16]);
    cycles = int'(commands[index][79:48]);
    if (timed_armed) begin
      fail(int'(index), $sformatf("timed window starts inside the window of cmd %0d", timed_command));
    end else if (warmup == 0 || cycles == 0) begin
      fail(int'(index), "timed window needs a warm-up and a length");
    end else begin
      timed_armed = 1'b1;
      timed_command = index;
      timed_start = core_cycle + warmup;
      timed_end = timed_start + cycles;
      timed_dry = 0;
      $display("bench: cmd %0d timed window from core cycle %0d to %0d after %0d cycles of warm-up", index,
               timed_start, timed_end, warmup);
    end
  endfunction

  function automatic void close_timed_window();
    logic [255:0] command;
    command = commands[timed_command];
    timed_armed = 1'b0;
    if (timed_dry != 0) begin
      $display("bench: timed window of %0d bytes in %0d cycles", egress_bytes - timed_bytes, timed_end - timed_start);
      fail(int'(timed_command), $sformatf("the ingress had no beat to offer in %0d cycles of the timed window or its warm-up",
                                          timed_dry));
    end else begin
      report_window(command[7:0], command[8], egress_bytes - timed_bytes, timed_end - timed_start);
    end
  endfunction

  // the window's job runs in one lane, and the command gives the engine cycles that its strings take
  function automatic void check_engine(int unsigned engine, longint unsigned bytes, int unsigned cycles);
    int unsigned limit;
    real ratio;
    limit = engine + engine * ENGINE_ALLOWANCE_PERCENT / 100 + ENGINE_ALLOWANCE_CYCLES;
    ratio = real'(cycles) / real'(engine);
    $display("bench: engine window of %0d bytes in %0d cycles, %0d engine cycles, limit %0d", bytes, cycles, engine, limit);
    if (bytes == 0) begin
      fail(-1, "engine window is empty");
    end else if (cycles > limit) begin
      fail(-1, $sformatf("engine window took %0d cycles, over its limit of %0d for %0d engine cycles", cycles, limit, engine));
    end
    engine_worst = engine_windows == 0 || ratio > engine_worst ? ratio : engine_worst;
    engine_windows = engine_windows + 1;
  endfunction

  function automatic void check_leftover();
    stream_key_t key;
    if (expect_queue.first(key) != 0) begin
      do begin
        if (expect_queue[key].size() != 0) begin
          fail(int'(expect_queue[key][0]), $sformatf("%0d expected beats of %s never arrived (phase %0d, bench phase %0d)",
                                                     expect_queue[key].size(), key_text(key), expect_phase(expect_queue[key][0]), phase));
        end
      end while (expect_queue.next(key) != 0);
    end
  endfunction

  initial begin
    load_commands();
    if (finished) begin
      wait (1'b0);
    end
    while (core_holding || ring_holding || ring_settle != 0) begin
      @(posedge core_clk);
    end
    started = 1'b1;
    run_commands();
  end

  function automatic logic [127:0] kept_bytes(logic [15:0] keep);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[8 * b +: 8] = {8{keep[b]}};
    end
    return mask;
  endfunction

  // egress beat against the head of its queue
  function automatic void take_beat();
    stream_key_t key;
    int unsigned index;
    logic [255:0] expected;
    logic [127:0] byte_mask;
    string fields = "";
    key = m_axis_tuser[68:32];
    egress_cycle = core_cycle;
    if (!m_axis_tuser[72] && !m_axis_tuser[73]) begin
      egress_bytes = egress_bytes + longint'($countones(m_axis_tkeep));
    end
    if (!expect_queue.exists(key) || expect_queue[key].size() == 0 || expect_phase(expect_queue[key][0]) != phase) begin
      fail(int'(ingress_position), $sformatf("egress beat with no expectation: %s tkeep %04h tlast %b tuser %019h tdata %032h",
                                             key_text(key), m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tdata));
      return;
    end
    index = expect_queue[key].pop_front();
    if (drains_served == drain_requests && drain_pending != 0 && index < drain_limit) begin
      drain_pending = drain_pending - 1;
    end
    expected = commands[index];
    byte_mask = kept_bytes(expected[143:128]);
    if (m_axis_tkeep != expected[143:128]) begin
      fields = {fields, $sformatf(" tkeep exp %04h got %04h (got bytes %032h)", expected[143:128], m_axis_tkeep, m_axis_tdata & kept_bytes(m_axis_tkeep))};
    end
    if ((m_axis_tdata & byte_mask) != (expected[127:0] & byte_mask)) begin
      fields = {fields, $sformatf(" tdata exp %032h got %032h", expected[127:0] & byte_mask, m_axis_tdata & byte_mask)};
    end
    if (m_axis_tlast != expected[144]) begin
      fields = {fields, $sformatf(" tlast exp %b got %b", expected[144], m_axis_tlast)};
    end
    if (m_axis_tuser[15:0] != expected[160:145]) begin
      fields = {fields, $sformatf(" name_end exp %04h got %04h", expected[160:145], m_axis_tuser[15:0])};
    end
    if (m_axis_tuser[31:16] != expected[176:161]) begin
      fields = {fields, $sformatf(" value_end exp %04h got %04h", expected[176:161], m_axis_tuser[31:16])};
    end
    if (m_axis_tuser[73:69] != expected[218:214]) begin
      fields = {fields, $sformatf(" flags exp %05b got %05b", expected[218:214], m_axis_tuser[73:69])};
    end
    if (fields != "") begin
      fail(int'(index), $sformatf("egress %s:%s", key_text(key), fields));
    end
    if (first_beat >= 0 && key == first_key) begin
      first_checked = first_checked + 1;
      first_wrong = first_wrong + (fields != "");
      if (expect_queue[key].size() == 0) begin
        $display("bench: cmd %0d first-cycle beat's %s decoded, %0d egress beats compared, %0d wrong",
                 first_beat, key_text(key), first_checked, first_wrong);
        first_beat = -1;
      end
    end
    if (table_end.exists(index)) begin
      check_table_order(index, key[4:0]);
    end
  endfunction

  function automatic void check_table_order(int unsigned index, logic [4:0] conn);
    if (table_order[conn].size() != 0 && table_order[conn][0] == index) begin
      void'(table_order[conn].pop_front());
      return;
    end
    fail(int'(index), $sformatf("job of conn %0d ended before the earlier table-modifying job ending at cmd %0d", conn,
                                table_order[conn].size() != 0 ? table_order[conn][0] : 0));
    for (int i = 0; i < table_order[conn].size(); i++) begin
      if (table_order[conn][i] == index) begin
        table_order[conn].delete(i);
        break;
      end
    end
  endfunction

  function automatic void drop_phase();
    stream_key_t key;
    int unsigned dropped = 0;
    if (expect_queue.first(key) != 0) begin
      do begin
        while (expect_queue[key].size() != 0 && expect_phase(expect_queue[key][0]) == phase) begin
          void'(expect_queue[key].pop_front());
          dropped = dropped + 1;
        end
      end while (expect_queue.next(key) != 0);
    end
    foreach (table_order[c]) begin
      while (table_order[c].size() != 0 && expect_phase(table_order[c][0]) == phase) begin
        void'(table_order[c].pop_front());
      end
    end
    $display("bench: phase %0d ends at cycle %0d, %0d expected beats dropped", phase, core_cycle, dropped);
    phase = phase + 1;
  endfunction

  function automatic void offer_beat(int unsigned index);
    logic [255:0] beat;
    beat = commands[index];
    s_axis_tdata = beat[127:0];
    s_axis_tkeep = beat[143:128];
    s_axis_tlast = beat[144];
    s_axis_tuser = beat[183:145];
    s_axis_tvalid = 1'b1;
    ingress_offering = 1'b1;
  endfunction

  function automatic void idle_ingress();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {4{lfsr}};
    s_axis_tkeep = lfsr[15:0];
    s_axis_tlast = lfsr[16];
    s_axis_tuser = {lfsr[6:0], lfsr};
  endfunction

  // core side: resets, ingress, egress
  always @(negedge core_clk) begin
    if (!finished) begin
      core_step();
    end
  end

  function automatic void core_step();
    logic ready_next;
    logic accepted;

    core_cycle = core_cycle + 1;
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    if (since_assert < 32'hFFFF_FFFF) begin
      since_assert = since_assert + 1;
    end
    if (since_release < 32'hFFFF_FFFF) begin
      since_release = since_release + 1;
    end

    if (core_cycle >= watchdog_cycles) begin
      fail(int'(ingress_position), $sformatf("watchdog after %0d core cycles: ingress at cmd %0d, ring at cmd %0d, fences %0d/%0d",
                                             core_cycle, ingress_position, ring_position, ingress_fence, ring_fence));
      show_outstanding(32'hFFFF_FFFF);
      finish_bench();
    end
    if (failure_total() >= FAILURE_LIMIT) begin
      $display("bench: stopping after %0d failures", failure_total());
      finish_bench();
    end

    // ingress handshake at the edge just passed
    accepted = s_axis_tvalid && ready_seen && core_rst_n;
    if (accepted && first_beat >= 0 && ingress_position == first_beat) begin
      $display("bench: cmd %0d first-cycle beat accepted at core cycle %0d, %0d cycles after core_rst_n rose",
               ingress_position, core_cycle, since_release);
    end
    if (accepted) begin
      handshake_seen = 1'b1;
      ingress_offering = 1'b0;
      ingress_busy = 1'b0;
      ingress_position = ingress_position + 1;
    end

    // reset control
    if (core_holding) begin
      if (core_hold > 0) begin
        core_hold = core_hold - 1;
      end
      if (core_hold == 0 && loaded) begin
        core_rst_n = 1'b1;
        core_holding = 1'b0;
        since_release = 0;
      end
    end else if (core_resets_done != core_reset_requests && !phase_switch) begin
      $display("bench: core reset %0d at core cycle %0d for %0d cycles, %0d expected beats outstanding, beat in the first cycle after it: %0s",
               core_reset_requests, core_cycle, core_reset_hold, outstanding_below(32'hFFFF_FFFF, phase),
               core_reset_first ? "yes" : "no");
      core_rst_n = 1'b0;
      core_holding = 1'b1;
      core_hold = core_reset_hold;
      since_assert = 0;
      handshake_seen = 1'b0;
      control_mark = control_events;
      phase_switch = 1'b1;
      ingress_first = core_reset_first;
    end
    if (phase_switch && core_rst_n && since_assert >= RESET_GRACE) begin
      drop_phase();
      phase_switch = 1'b0;
      core_resets_done = core_resets_done + 1;
    end

    // ingress must stay closed until the sweep is done and decode is enabled
    outputs_judged = outputs_judged || since_assert >= RESET_GRACE;
    ingress_closed = since_assert >= RESET_GRACE
                  && (!core_rst_n || since_release < SWEEP_CYCLES || control_mark == control_events || !control_enabled);
    egress_closed = since_assert >= RESET_GRACE && !handshake_seen;
    if (outputs_judged && ingress_closed && s_axis_tready) begin
      fail(int'(ingress_position), $sformatf("s_axis_tready high %0s (%0d cycles after reset release, decode enable %0s)",
                                             core_rst_n ? "before the sweep and decode enable" : "during core reset", since_release,
                                             control_mark == control_events || !control_enabled ? "not sent" : "sent"));
    end
    if (outputs_judged && egress_closed && m_axis_tvalid) begin
      fail(int'(ingress_position), $sformatf("m_axis_tvalid high %0s", core_rst_n ? "after core reset before any ingress transfer" : "during core reset"));
    end
    ready_seen = s_axis_tready;

    // a beat refused while ingress is open and egress drains is a hang
    if (ingress_offering && !ingress_closed && ready_percent != 0) begin
      ingress_stall = ingress_stall + 1;
      if (ingress_stall >= STALL_CYCLES) begin
        fail(int'(ingress_position), $sformatf("s_axis_tready low for %0d cycles with decode enabled and egress ready", STALL_CYCLES));
        show_outstanding(32'hFFFF_FFFF);
        finish_bench();
      end
    end else begin
      ingress_stall = 0;
    end

    // egress
    if (ready_percent >= 100) begin
      ready_next = 1'b1;
    end else begin
      ready_next = (lfsr[15:0] % 16'd100) < 16'(ready_percent);
    end
    m_axis_tready = ready_next;
    if (timed_armed && core_cycle == timed_start) begin
      timed_bytes = egress_bytes;
    end
    if (timed_armed && core_cycle == timed_end) begin
      close_timed_window();
    end
    if (outputs_judged && m_axis_tvalid && ready_next) begin
      take_beat();
    end

    // drain bookkeeping
    if (drains_served != drain_requests) begin
      drain_pending = outstanding_below(drain_limit, phase);
      drains_served = drain_requests;
    end

    // ingress walk
    if (!core_rst_n) begin
      idle_ingress();
    end else begin
      if (!ingress_busy && started) begin
        while (ingress_position < ingress_fence && opcode_at(ingress_position) != OP_BEAT) begin
          if (opcode_at(ingress_position) == OP_EGRESS_READY) begin
            ready_percent = int'(commands[ingress_position][7:0]);
          end
          if (opcode_at(ingress_position) == OP_CASE) begin
            $display("bench: case %s from cmd %0d at core cycle %0d", case_name(ingress_position), ingress_position, core_cycle);
          end
          if (opcode_at(ingress_position) == OP_TIMED_WINDOW) begin
            arm_timed_window(ingress_position);
          end
          ingress_position = ingress_position + 1;
        end
        if (ingress_position < ingress_fence) begin
          ingress_busy = 1'b1;
          ingress_gap = ingress_first ? 0 : int'(commands[ingress_position][199:184]);
          first_offer = ingress_first;
          ingress_first = 1'b0;
        end
      end
      if (ingress_busy && !ingress_offering) begin
        if (ingress_gap == 0) begin
          offer_beat(ingress_position);
          if (first_offer) begin
            note_first_beat(ingress_position);
            first_offer = 1'b0;
          end
        end else begin
          ingress_gap = ingress_gap - 1;
          idle_ingress();
        end
      end else if (!ingress_busy) begin
        idle_ingress();
      end
    end
    if (timed_armed && !s_axis_tvalid) begin
      timed_dry = timed_dry + 1;
    end
  endfunction

  // the beat after a core reset must be offered in the first cycle with core_rst_n high, and its
  // decoded beats are counted as they are compared
  function automatic void note_first_beat(int unsigned index);
    first_beat = int'(index);
    first_key = commands[index][181:145];
    first_checked = 0;
    first_wrong = 0;
    if (since_release != 0) begin
      fail(int'(index), $sformatf("first-cycle beat offered %0d cycles after core_rst_n rose", since_release));
    end else begin
      $display("bench: cmd %0d beat offered at core cycle %0d, the first cycle after core reset %0d, for %s",
               index, core_cycle, core_reset_requests, key_text(first_key));
    end
  endfunction

  // ring frames
  function automatic ring_frame_t build_frame(int unsigned index, logic [2:0] kind);
    ring_frame_t frame;
    logic [255:0] command;
    logic [3:0] hop;
    logic [15:0] header;
    command = commands[index];
    frame.index = index;
    frame.kind = kind;
    frame.sent = '0;
    frame.mask = '0;
    frame.data = '0;
    frame.status = '0;
    ring_tag = ring_tag + 8'd1;
    case (kind)
      FRAME_WRITE: begin
        hop = command[53:50];
        header = {2'd0, hop, 2'd0, ring_tag};
        frame.words = {header, command[15:0], command[47:16]};
        frame.status = command[49:48];
        frame.data = command[47:16];
      end
      FRAME_READ: begin
        hop = command[85:82];
        header = {2'd1, hop, 2'd0, ring_tag};
        frame.words = {header, command[15:0], 8'hA5, ring_tag, 8'h5A, ~ring_tag};
        frame.status = command[81:80];
        frame.data = command[47:16];
        frame.mask = command[79:48];
      end
      default: begin
        header = {2'd1, 4'd0, 2'd0, ring_tag};
        frame.words = {header, ADDR_STATUS, 8'hA5, ring_tag, 8'h5A, ~ring_tag};
      end
    endcase
    return frame;
  endfunction

  // frames that this node must forward (requests for later nodes, a response and a reserved frame),
  // then three requests to this node back to back, where a later one may answer busy
  function automatic ring_frame_t pass_frame(int unsigned number);
    ring_frame_t frame;
    frame = '0;
    frame.index = number;
    frame.kind = number < 4 ? FRAME_PASS : FRAME_PROBE;
    ring_tag = ring_tag + 8'd1;
    case (number)
      0: frame.words = {2'd0, 4'd3, 2'd0, ring_tag, ADDR_CONTROL, 32'h0000_0000};
      1: frame.words = {2'd1, 4'd1, 2'd0, ring_tag, 16'h0000, 8'hA5, ring_tag, 8'h5A, ~ring_tag};
      2: frame.words = {2'd2, 4'd7, 2'd3, ring_tag, 16'h0200, 32'h1357_9BDF};
      3: frame.words = {2'd3, 4'd0, 2'd1, ring_tag, ADDR_CONTROL, 32'h0000_0001};
      5: begin
        frame.words = {2'd1, 4'd0, 2'd0, ring_tag, 16'h0300, 8'hA5, ring_tag, 8'h5A, ~ring_tag};
        frame.status = 2'd2;
      end
      RESET_PROBE: begin
        frame.words = {2'd1, 4'd0, 2'd0, ring_tag, 16'h0000, 8'hA5, ring_tag, 8'h5A, ~ring_tag};
        frame.status = 2'd1;
      end
      default: begin
        frame.words = {2'd1, 4'd0, 2'd0, ring_tag, 16'h0000, 8'hA5, ring_tag, 8'h5A, ~ring_tag};
        frame.data = 32'h4844_4543;
      end
    endcase
    return frame;
  endfunction

  function automatic void check_frame(ring_frame_t frame, logic [63:0] got);
    logic [15:0] sent_header;
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] expected_header;
    string fields = "";
    sent_header = frame.words[63:48];
    header = got[63:48];
    address = got[47:32];
    data = got[31:0];

    if (sent_header[13:10] != 4'd0 || sent_header[15]) begin
      expected_header = sent_header;
      if (!sent_header[15]) begin
        expected_header[13:10] = sent_header[13:10] - 4'd1;
      end
      if (got != {expected_header, frame.words[47:0]}) begin
        fail(frame.kind >= FRAME_LANES ? -1 : int'(frame.index),
             $sformatf("ring frame %04h %04h %04h %04h must pass as %04h %04h %04h %04h, got %04h %04h %04h %04h",
                       sent_header, frame.words[47:32], frame.words[31:16], frame.words[15:0],
                       expected_header, frame.words[47:32], frame.words[31:16], frame.words[15:0],
                       header, address, data[31:16], data[15:0]));
      end
      return;
    end

    if (header[15:14] != 2'd2) begin
      fields = {fields, $sformatf(" type exp 2 got %0d", header[15:14])};
    end
    if (header[13:10] != 4'd0) begin
      fields = {fields, $sformatf(" hop exp 0 got %0d", header[13:10])};
    end
    if (header[7:0] != sent_header[7:0]) begin
      fields = {fields, $sformatf(" tag exp %02h got %02h", sent_header[7:0], header[7:0])};
    end
    if (address != frame.words[47:32]) begin
      fields = {fields, $sformatf(" address exp %04h got %04h", frame.words[47:32], address)};
    end
    case (frame.kind)
      FRAME_WRITE: begin
        if (header[9:8] != frame.status) begin
          fields = {fields, $sformatf(" status exp %0d got %0d", frame.status, header[9:8])};
        end
        if (data != frame.data) begin
          fields = {fields, $sformatf(" data exp %08h got %08h", frame.data, data)};
        end
        if (fields == "" && address == ADDR_CONTROL && !frame.data[0] && frame.status == 2'd0) begin
          control_enabled = 1'b0;
          control_events = control_events + 1;
        end
      end
      FRAME_READ: begin
        if (header[9:8] != frame.status) begin
          fields = {fields, $sformatf(" status exp %0d got %0d", frame.status, header[9:8])};
        end
        if ((data & frame.mask) != (frame.data & frame.mask)) begin
          fields = {fields, $sformatf(" data exp %08h got %08h mask %08h", frame.data & frame.mask, data & frame.mask, frame.mask)};
        end
      end
      FRAME_SWEEP: begin
        if (header[9] != 1'b0) begin
          fields = {fields, $sformatf(" status exp 0 or 1 got %0d", header[9:8])};
        end
        sweep_waiting = 1'b0;
        if (header[9:8] == 2'd0 && data[0]) begin
          sweep_active = 1'b0;
          ring_position = ring_position + 1;
        end
      end
      FRAME_PROBE: begin
        if (header[9:8] != frame.status && !(header[9:8] == 2'd3 && frame.index != 4 && frame.index != RESET_PROBE)) begin
          fields = {fields, $sformatf(" status exp %0d got %0d", frame.status, header[9:8])};
        end else if (header[9:8] == 2'd0 && data != frame.data) begin
          fields = {fields, $sformatf(" data exp %08h got %08h", frame.data, data)};
        end
      end
      default: begin
        if (header[9:8] != 2'd0) begin
          fields = {fields, $sformatf(" status exp 0 got %0d", header[9:8])};
        end
        lanes = int'(data[6:4]);
        if (lanes == 0) begin
          fields = {fields, " STATUS reports no lanes"};
        end
        lanes_done = lanes_requests;
      end
    endcase
    if (first_frame >= 0 && frame.index == first_frame && frame.kind <= FRAME_SWEEP) begin
      $display("bench: cmd %0d first-cycle ring access answered with status %0d data %08h, %0s", frame.index,
               header[9:8], data, fields == "" ? "as expected" : "wrong");
      first_frame = -1;
    end
    if (fields != "") begin
      if (frame.kind == FRAME_PROBE) begin
        fields = {frame.index == RESET_PROBE ? " during core reset:" : " sent back to back:", fields};
      end else begin
        fields = {":", fields};
      end
      fail(frame.kind >= FRAME_LANES ? -1 : int'(frame.index), $sformatf("ring %0s %04h%s",
           frame.kind == FRAME_WRITE ? "write" : "read", frame.words[47:32], fields));
    end
  endfunction

  // ring side: reset, response check, requests
  always @(negedge ring_clk) begin
    if (!finished) begin
      ring_step();
    end
  end

  function automatic void ring_step();
    logic due;
    logic train_now;
    ring_cycle = ring_cycle + 1;

    // reset control, then a few idle cycles unless the next access must come in the first cycle
    if (ring_holding) begin
      ring_low_cycles = ring_low_cycles + 1;
      if (ring_hold > 0) begin
        ring_hold = ring_hold - 1;
      end
      if (ring_hold == 0 && loaded) begin
        ring_rst_n = 1'b1;
        ring_holding = 1'b0;
        ring_release_cycle = ring_cycle;
        ring_settle = ring_first ? 0 : RESET_GRACE;
        if (ring_settle == 0 && ring_resets_done != ring_reset_requests) begin
          ring_resets_done = ring_resets_done + 1;
        end
      end
    end else if (ring_settle != 0) begin
      ring_settle = ring_settle - 1;
      if (ring_settle == 0 && ring_resets_done != ring_reset_requests) begin
        ring_resets_done = ring_resets_done + 1;
      end
    end else if (ring_resets_done != ring_reset_requests && ring_reset_train) begin
      train_step();
    end else if (ring_resets_done != ring_reset_requests) begin
      $display("bench: ring reset %0d at ring cycle %0d for %0d cycles, %0d expected beats outstanding, ring command in the first cycle after it: %0s",
               ring_reset_requests, ring_cycle, ring_reset_hold, outstanding_below(32'hFFFF_FFFF, phase),
               ring_reset_first ? "yes" : "no");
      ring_rst_n = 1'b0;
      ring_holding = 1'b1;
      ring_hold = ring_reset_hold;
      ring_low_cycles = 0;
      ring_first = ring_reset_first;
    end
    ring_judged = ring_judged || ring_low_cycles >= RESET_GRACE;
    core_hold_ring_cycles = core_holding ? core_hold_ring_cycles + 1 : 0;

    // returning words
    train_now = train_due.size() != 0 && train_due[0].due == ring_cycle;
    if (train_now) begin
      check_train_word(train_due.pop_front());
    end
    due = ring_inflight.size() != 0 && ring_inflight[0].sent + ring_receive_word + RING_DELAY == ring_cycle;
    if (due) begin
      if (ring_out_valid !== 1'b1) begin
        ring_missing = 1'b1;
      end
      ring_received[16 * (3 - ring_receive_word) +: 16] = ring_out_data;
      ring_receive_word = ring_receive_word + 1;
      if (ring_receive_word == 4) begin
        if (ring_missing) begin
          fail(int'(ring_inflight[0].index), $sformatf("ring frame %04h %04h did not come back %0d ring cycles after it was sent",
                                                       ring_inflight[0].words[63:48], ring_inflight[0].words[47:32], RING_DELAY));
          if (ring_inflight[0].kind == FRAME_SWEEP) begin
            sweep_waiting = 1'b0;
          end
          if (ring_inflight[0].kind == FRAME_LANES) begin
            lanes_done = lanes_requests;
          end
        end else begin
          check_frame(ring_inflight[0], ring_received);
        end
        void'(ring_inflight.pop_front());
        ring_receive_word = 0;
        ring_missing = 1'b0;
      end
    end else if (ring_judged && ring_out_valid && !train_now) begin
      fail(int'(ring_position), $sformatf("unexpected ring word %04h at ring cycle %0d", ring_out_data, ring_cycle));
    end

    // next request
    if (train_sending) begin
      ring_in_valid = 1'b1;
      ring_in_data = train_data;
    end else if (!ring_rst_n || ring_settle != 0) begin
      ring_in_valid = 1'b0;
      ring_in_data = lfsr[31:16];
    end else begin
      if (!ring_sending && !ring_next_ready && started) begin
        if (lanes_done != lanes_requests && ring_inflight.size() == 0) begin
          ring_next = build_frame(0, FRAME_LANES);
          ring_next_ready = 1'b1;
        end else if (core_holding && core_resets_done != core_reset_requests && core_probe_mark != core_reset_requests) begin
          // a request while a long core reset is held must answer status 1
          if (core_hold_ring_cycles >= 4) begin
            core_probe_mark = core_reset_requests;
            if (real'(core_reset_hold) * core_period_ns >= RESET_PROBE_NS) begin
              ring_next = pass_frame(RESET_PROBE);
              ring_next_ready = 1'b1;
            end
          end
        end else if (pass_done != pass_requests) begin
          if (pass_sent < PROBE_FRAMES) begin
            ring_next = pass_frame(pass_sent);
            ring_next_ready = 1'b1;
            pass_sent = pass_sent + 1;
          end else if (ring_inflight.size() == 0) begin
            pass_sent = 0;
            pass_done = pass_requests;
          end
        end else if (sweep_active) begin
          if (!sweep_waiting) begin
            if (sweep_polls >= SWEEP_POLLS) begin
              fail(int'(ring_position), $sformatf("STATUS never reported the sweep done after %0d polls", sweep_polls));
              sweep_active = 1'b0;
              ring_position = ring_position + 1;
            end else begin
              ring_next = build_frame(ring_position, FRAME_SWEEP);
              ring_next_ready = 1'b1;
              sweep_waiting = 1'b1;
              sweep_polls = sweep_polls + 1;
            end
          end
        end else begin
          while (ring_position < ring_fence && !is_ring_command(opcode_at(ring_position))) begin
            ring_position = ring_position + 1;
          end
          if (ring_position < ring_fence) begin
            case (opcode_at(ring_position))
              OP_RING_WRITE: begin
                ring_next = build_frame(ring_position, FRAME_WRITE);
                ring_next_ready = 1'b1;
              end
              OP_RING_READ: begin
                ring_next = build_frame(ring_position, FRAME_READ);
                ring_next_ready = 1'b1;
              end
              default: begin
                sweep_active = 1'b1;
                sweep_polls = 0;
                ring_next = build_frame(ring_position, FRAME_SWEEP);
                ring_next_ready = 1'b1;
                sweep_waiting = 1'b1;
                sweep_polls = 1;
              end
            endcase
          end
        end
      end

      // frames to this node start NODE_SPACING ring cycles apart
      if (!ring_sending && ring_next_ready
          && (ring_first || !node_request(ring_next) || ring_cycle >= ring_node_free || (ring_next.kind == FRAME_PROBE && ring_next.index != 4))) begin
        if (ring_first) begin
          note_first_frame(ring_next);
        end
        ring_first = 1'b0;
        if (node_request(ring_next)) begin
          ring_node_free = ring_cycle + NODE_SPACING;
        end
        ring_next.sent = ring_cycle;
        ring_inflight.push_back(ring_next);
        ring_next_ready = 1'b0;
        ring_sending = 1'b1;
        ring_word = 2'd0;
        if (ring_next.kind == FRAME_WRITE || ring_next.kind == FRAME_READ) begin
          ring_position = ring_position + 1;
        end
      end

      if (ring_sending) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_inflight[ring_inflight.size() - 1].words[16 * (3 - int'(ring_word)) +: 16];
        if (ring_word == 2'd3) begin
          ring_sending = 1'b0;
          note_control(ring_inflight[ring_inflight.size() - 1]);
        end
        ring_word = ring_word + 2'd1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = lfsr[31:16];
      end
    end
  endfunction

  // back-to-back write frames for a later node with the ring reset inside them: a frame with a word
  // that arrives in the reset, or one still inside the node when it starts, must leave no word
  function automatic void train_step();
    logic [255:0] command;
    int unsigned frame;
    int unsigned word;
    logic [1:0] word_rule;
    command = commands[train_command];
    if (!train_active) begin
      train_active = 1'b1;
      train_cycle = 0;
      train_release = 4 * int'(command[31:24]) + int'(command[23:22]);
      train_assert = train_release - ring_reset_hold;
      train_length = ring_reset_first ? train_release : 4 * (int'(command[31:24]) + int'(command[39:32]));
      train_passed = 0;
      train_lost = 0;
      train_leaked = 0;
    end

    if (train_cycle == train_assert) begin
      $display("bench: ring reset %0d at ring cycle %0d for %0d cycles inside %0d write frames for the node %0d hops on, released at word %0d of frame %0d, ring command in the first cycle after it: %0s",
               ring_reset_requests, ring_cycle, ring_reset_hold, train_length / 4, command[21:18], command[23:22],
               command[31:24], ring_reset_first ? "yes" : "no");
      ring_rst_n = 1'b0;
    end
    if (train_cycle == train_release) begin
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      if (ring_reset_first) begin
        ring_first = 1'b1;
        train_active = 1'b0;
        ring_resets_done = ring_resets_done + 1;
      end
    end

    train_sending = train_cycle < train_length;
    if (train_sending) begin
      frame = train_cycle / 4;
      word = train_cycle % 4;
      if (word == 0) begin
        ring_tag = ring_tag + 8'd1;
        train_frame = {2'd0, command[21:18], 2'd0, ring_tag, command[55:40], command[87:72],
                       command[71:56] + 16'(frame)};
        train_before = 4 * frame + 3 < train_assert;
        train_rule = 4 * frame >= train_release || train_before ? TRAIN_PASS : TRAIN_CUT;
        train_passed = train_passed + int'(!train_before && train_rule == TRAIN_PASS)
                     + int'(train_before && train_cycle + 3 + RING_DELAY < train_assert);
        train_lost = train_lost + int'(train_rule == TRAIN_CUT)
                   + int'(train_before && train_cycle + 3 + RING_DELAY >= train_assert + RESET_GRACE);
      end

      // words of a frame that ends before the reset leave until it starts, and may leave in its first cycles
      train_data = train_frame[16 * (3 - word) +: 16];
      word_rule = train_rule;
      if (train_before && train_cycle + RING_DELAY >= train_assert) begin
        word_rule = train_cycle + RING_DELAY < train_assert + RESET_GRACE ? TRAIN_MAY_PASS : TRAIN_INSIDE;
      end
      train_due.push_back('{due: ring_cycle + RING_DELAY,
                            data: word == 0 ? {train_data[15:14], train_data[13:10] - 4'd1, train_data[9:0]} : train_data,
                            rule: word_rule, frame: 16'(frame), word: 2'(word)});
    end
    train_cycle = train_cycle + 1;

    if (train_active && !train_sending && train_due.size() == 0) begin
      $display("bench: ring reset %0d ended its train of %0d frames: %0d to pass whole, %0d to be lost, %0d words of lost frames left the node",
               ring_reset_requests, train_length / 4, train_passed, train_lost, train_leaked);
      train_active = 1'b0;
      ring_resets_done = ring_resets_done + 1;
    end
  endfunction

  function automatic void check_train_word(train_word_t expected);
    case (expected.rule)
      TRAIN_PASS: begin
        if (ring_out_valid !== 1'b1) begin
          fail(int'(train_command), $sformatf("word %0d of train frame %0d did not leave the node at ring cycle %0d",
                                              expected.word, expected.frame, ring_cycle));
        end else if (ring_out_data != expected.data) begin
          fail(int'(train_command), $sformatf("word %0d of train frame %0d left as %04h, expected %04h",
                                              expected.word, expected.frame, ring_out_data, expected.data));
        end
      end
      TRAIN_MAY_PASS: begin
        if (ring_out_valid === 1'b1 && ring_out_data != expected.data) begin
          fail(int'(train_command), $sformatf("word %0d of train frame %0d left as %04h at the start of the ring reset, expected %04h",
                                              expected.word, expected.frame, ring_out_data, expected.data));
        end
      end
      default: begin
        if (ring_out_valid !== 1'b0) begin
          train_leaked = train_leaked + 1;
          fail(int'(train_command), $sformatf("word %0d (%04h) of train frame %0d left the node at ring cycle %0d, though %0s",
                                              expected.word, ring_out_data, expected.frame, ring_cycle,
                                              expected.rule == TRAIN_CUT ? "the frame was cut by the ring reset"
                                                                         : "it was inside the node when the ring reset began"));
        end
      end
    endcase
  endfunction

  // the ring command after a ring reset must enter in the first ring cycle with ring_rst_n high
  function automatic void note_first_frame(ring_frame_t frame);
    first_frame = frame.kind <= FRAME_SWEEP ? int'(frame.index) : -1;
    if (ring_cycle != ring_release_cycle || first_frame < 0) begin
      fail(int'(ring_position), $sformatf("first-cycle ring access sent %0d ring cycles after ring_rst_n rose (frame kind %0d)",
                                          ring_cycle - ring_release_cycle, frame.kind));
    end else begin
      $display("bench: cmd %0d ring %0s %04h sent at ring cycle %0d, the first cycle after ring reset %0d",
               frame.index, frame.kind == FRAME_WRITE ? "write" : "read", frame.words[47:32], ring_cycle, ring_reset_requests);
    end
  endfunction

  function automatic logic node_request(ring_frame_t frame);
    return !frame.words[63] && frame.words[61:58] == 4'd0;
  endfunction

  // a write that sets decode_enable lets s_axis_tready rise once its last word is in
  function automatic void note_control(ring_frame_t frame);
    if (frame.kind == FRAME_WRITE && frame.words[61:58] == 4'd0 && frame.words[47:32] == ADDR_CONTROL
        && frame.data[0] && frame.status == 2'd0) begin
      control_enabled = 1'b1;
      control_events = control_events + 1;
    end
  endfunction

endmodule
