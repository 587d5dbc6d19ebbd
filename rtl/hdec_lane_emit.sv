module hdec_lane_emit (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   job_kind,
  output logic         finished,
  output logic         fin_error,
  output logic [7:0]   fin_code,
  output logic         stop,
  output logic [3:0]   popped,
  // commands
  input  logic         cq_valid,
  output logic         cq_pop,
  input  logic [2:0]   cq_kind,
  input  logic [1:0]   cq_source,
  input  logic         cq_whole,
  input  logic         cq_name_huff,
  input  logic [15:0]  cq_name_len,
  input  logic         cq_value_huff,
  input  logic [15:0]  cq_value_len,
  input  logic         cq_pending,
  input  logic         cq_never,
  input  logic         cq_insert,
  input  logic         cq_emit,
  // raw string bytes
  input  logic         raw_valid,
  input  logic [31:0]  raw_data,
  input  logic [2:0]   raw_count,
  input  logic         raw_last,
  output logic [2:0]   raw_take,
  // Huffman symbols
  input  logic         sym_valid,
  input  logic [31:0]  sym_data,
  input  logic [2:0]   sym_count,
  input  logic         sym_end,
  output logic         sym_take,
  input  logic         huff_error,
  input  logic         huff_stuck,
  input  logic         strings_empty,
  input  logic         parse_failed,
  input  logic [7:0]   parse_code,
  // lookup answers
  input  logic         dr_valid,
  input  logic         dr_error,
  input  logic [10:0]  dr_name_len,
  input  logic [10:0]  dr_value_len,
  output logic         dr_pop,
  input  logic         dw_valid,
  input  logic [31:0]  dw_data,
  input  logic         dw_fatal,
  output logic         dw_pop,
  input  logic         sr_valid,
  input  logic         sr_error,
  input  logic [7:0]   sr_name_len,
  input  logic [7:0]   sr_value_len,
  output logic         sr_pop,
  input  logic         sw_valid,
  input  logic [127:0] sw_data,
  output logic         sw_pop,
  input  logic         overrun,
  // output packer
  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [2:0]   pk_op,
  output logic [2:0]   pk_count,
  output logic [31:0]  pk_data,
  output logic [3:0]   pk_name_end,
  output logic [3:0]   pk_value_end,
  output logic [2:0]   pk_flags,
  output logic [7:0]   pk_code,
  // table inserts
  output logic         iq_valid,
  input  logic         iq_ready,
  output logic [1:0]   iq_op,
  output logic [2:0]   iq_count,
  output logic [31:0]  iq_data,
  output logic [10:0]  iq_name_len,
  output logic [10:0]  iq_value_len,
  output logic [11:0]  iq_size,
  input  logic         ins_pending,
  input  logic         ins_failed
);

  import hdec_pkg::*;

  localparam logic [2:0] CMD_FIELD = 3'd0;
  localparam logic [2:0] CMD_VALUE = 3'd1;
  localparam logic [2:0] CMD_SIZE = 3'd2;
  localparam logic [2:0] CMD_DUP = 3'd3;
  localparam logic [2:0] CMD_END = 3'd4;
  localparam logic [1:0] SRC_LITERAL = 2'd0;
  localparam logic [1:0] SRC_STATIC = 2'd1;
  localparam logic [1:0] SRC_DYNAMIC = 2'd2;

  localparam logic [2:0] PK_BYTES = 3'd0;
  localparam logic [2:0] PK_BEGIN = 3'd1;
  localparam logic [2:0] PK_END = 3'd2;
  localparam logic [2:0] PK_JOB_END = 3'd3;
  localparam logic [2:0] PK_ERROR = 3'd4;

  localparam logic [1:0] IQ_WORD = 2'd0;
  localparam logic [1:0] IQ_COMMIT = 2'd1;
  localparam logic [1:0] IQ_SIZE = 2'd2;

  // byte sources of a string
  localparam logic [1:0] BY_RAW = 2'd0;
  localparam logic [1:0] BY_HUFF = 2'd1;
  localparam logic [1:0] BY_WORDS = 2'd2;
  localparam logic [1:0] BY_ROWS = 2'd3;

  typedef enum logic [3:0] {
    E_IDLE,
    E_LOOK,
    E_BEGIN,
    E_NAME,
    E_VALUE_WAIT,
    E_VALUE,
    E_FIELD_END,
    E_COMMIT,
    E_SIZE,
    E_SIZE_WAIT,
    E_END_WAIT,
    E_JOB_END,
    E_ERROR,
    E_DONE
  } state_t;

  state_t      state;
  logic [1:0]  c_source;
  logic        c_whole;
  logic        c_name_huff;
  logic [15:0] c_name_len;
  logic        c_value_huff;
  logic [15:0] c_value_len;
  logic        c_pending;
  logic        c_never;
  logic        c_insert;
  logic        c_emit;
  logic        c_solo;
  logic [2:0]  c_flags;
  logic [11:0] name_count;
  logic [11:0] value_count;
  logic [1:0]  by;
  logic [15:0] seg_rem;
  logic        name_closes;
  logic [3:0]  offset;
  logic [7:0]  err_code;

  // the lookup answer and the solo test are worked out for the queue head and for the latched
  // command, and the one in hand is picked last, because taking the head is decided late
  typedef struct packed {
    logic        ready;
    logic        error;
    logic [15:0] name;
    logic [15:0] value;
    logic        name_short;
    logic        name_closes;
    logic        empty_name;
    logic        empty_value;
    logic        solo;
    logic [1:0]  by;
    logic        never;
    logic        whole;
  } look_t;

  function automatic look_t look_of(input logic [1:0] source, input logic whole, input logic [15:0] name_len,
                                    input logic [15:0] value_len, input logic pending, input logic never,
                                    input logic emit, input logic name_huff);
    look_t r;
    r.ready = 1'b1;
    r.error = 1'b0;
    r.name = name_len;
    r.value = value_len;
    r.whole = whole && (source != SRC_LITERAL);
    r.never = never;
    r.by = name_huff ? BY_HUFF : BY_RAW;
    if (source == SRC_STATIC) begin
      r.ready = sr_valid;
      r.error = sr_error;
      r.name = {8'd0, sr_name_len};
      r.value = whole ? {8'd0, sr_value_len} : value_len;
      r.by = BY_ROWS;
    end else if (source == SRC_DYNAMIC) begin
      r.ready = dr_valid;
      r.error = dr_error;
      r.name = {5'd0, dr_name_len};
      r.value = whole ? {5'd0, dr_value_len} : value_len;
      r.by = BY_WORDS;
    end
    r.name_short = r.name[15:3] == '0;
    r.name_closes = !r.whole || (r.value == 16'd0);
    r.empty_name = r.name == 16'd0;
    r.empty_value = !pending && (r.value == 16'd0);
    r.solo = emit && (r.empty_name || r.empty_value || never);
    return r;
  endfunction

  logic  take;
  look_t look_head;
  look_t look_held;
  look_t look;

  assign look_head = look_of(cq_source, cq_whole, cq_name_len, cq_value_len, cq_pending, cq_never,
                             cq_emit && (cq_kind != CMD_DUP), cq_name_huff);
  assign look_held = look_of(c_source, c_whole, c_name_len, c_value_len, c_pending, c_never, c_emit, c_name_huff);
  assign look = take ? look_head : look_held;

  // bytes of the current string this cycle
  // the last word or row of an entry is released with the last byte of the entry
  logic        seg_short;
  logic        have;
  logic [2:0]  count;
  logic [31:0] data;
  logic        last;
  logic        bad;
  logic [7:0]  bad_code;
  logic        word_done;
  logic        row_done;
  logic [2:0]  room;

  always_comb begin
    have = 1'b0;
    count = '0;
    data = '0;
    last = 1'b0;
    bad = 1'b0;
    bad_code = ERR_DATA_ECC;
    word_done = 1'b0;
    row_done = 1'b0;
    room = 3'd4;
    case (by)
      BY_RAW: begin
        have = raw_valid;
        count = raw_count;
        data = raw_data;
        last = raw_last;
        bad = !raw_valid && parse_failed && strings_empty;
        bad_code = parse_code;
      end
      BY_HUFF: begin
        have = sym_valid;
        count = sym_count;
        data = sym_data;
        last = sym_end;
        bad = !sym_valid && (huff_error || (parse_failed && strings_empty && huff_stuck));
        bad_code = huff_error ? ERR_HUFFMAN : parse_code;
      end
      BY_WORDS: begin
        have = dw_valid;
        room = 3'd4 - {1'b0, offset[1:0]};
        count = (seg_short && seg_rem[2:0] < room) ? seg_rem[2:0] : room;
        data = dw_data >> (8 * offset[1:0]);
        last = seg_short && (count == seg_rem[2:0]);
        word_done = (count == room) || (last && ((state == E_VALUE) || name_closes));
        bad = dw_valid && dw_fatal;
      end
      default: begin
        have = sw_valid;
        room = 3'd4 - {1'b0, offset[1:0]};
        count = (seg_short && seg_rem[2:0] < room) ? seg_rem[2:0] : room;
        data = sw_data[32 * offset[3:2] +: 32] >> (8 * offset[1:0]);
        last = seg_short && (count == seg_rem[2:0]);
        row_done = (offset + 4'(count) == 4'd0) || (last && ((state == E_VALUE) || name_closes));
      end
    endcase
    if (overrun) begin
      bad = 1'b1;
      bad_code = ERR_DATA_ECC;
    end
  end

  // the late byte count reaches only the low three bits of a counter, and the upper bits pick one of
  // two early values
  function automatic logic [15:0] less(input logic [15:0] value, input logic [2:0] step);
    logic [3:0]  low;
    logic [12:0] high;
    low = {1'b0, value[2:0]} - {1'b0, step};
    high = low[3] ? (value[15:3] - 13'd1) : value[15:3];
    return {high, low[2:0]};
  endfunction

  function automatic logic still_short(input logic [15:0] value, input logic short, input logic [2:0] step);
    return (value[2:0] < step) ? (value[15:3] == 13'd1) : short;
  endfunction

  // one transfer to the packer and the insert channel
  logic streaming;
  logic go;

  assign streaming = (state == E_NAME) || (state == E_VALUE);
  assign go = streaming && have && !bad && (!c_emit || pk_ready) && (!c_insert || iq_ready);

  always_comb begin
    pk_valid = 1'b0;
    pk_op = PK_BYTES;
    pk_count = count;
    pk_data = data;
    pk_name_end = '0;
    pk_value_end = '0;
    pk_flags = c_flags;
    pk_code = err_code;
    iq_valid = 1'b0;
    iq_op = IQ_WORD;
    iq_count = count;
    iq_data = data;
    iq_name_len = name_count[11] ? 11'd2047 : name_count[10:0];
    iq_value_len = value_count[11] ? 11'd2047 : value_count[10:0];
    iq_size = (c_value_len > 16'd4095) ? 12'd4095 : c_value_len[11:0];
    if (last) begin
      if (state == E_NAME) begin
        pk_name_end[2'(count - 3'd1)] = 1'b1;
      end else begin
        pk_value_end[2'(count - 3'd1)] = 1'b1;
      end
    end
    case (state)
      E_NAME, E_VALUE: begin
        pk_valid = go && c_emit;
        iq_valid = go && c_insert;
      end
      E_BEGIN: begin
        pk_valid = 1'b1;
        pk_op = PK_BEGIN;
      end
      E_FIELD_END: begin
        pk_valid = 1'b1;
        pk_op = PK_END;
      end
      E_COMMIT: begin
        iq_valid = 1'b1;
        iq_op = IQ_COMMIT;
      end
      E_SIZE: begin
        iq_valid = 1'b1;
        iq_op = IQ_SIZE;
      end
      E_JOB_END: begin
        pk_valid = 1'b1;
        pk_op = PK_JOB_END;
      end
      E_ERROR: begin
        pk_valid = 1'b1;
        pk_op = PK_ERROR;
      end
      default: begin
      end
    endcase
  end

  assign raw_take = (go && by == BY_RAW) ? count : 3'd0;
  assign sym_take = go && by == BY_HUFF;
  assign dw_pop = go && by == BY_WORDS && word_done;
  assign sw_pop = go && by == BY_ROWS && row_done;

  // command fetch
  // a field that ends with nothing left to do takes the next command in the same cycle
  logic field_ends;
  logic look_now;

  assign field_ends = (state == E_VALUE) && go && last && !c_solo && !c_insert;
  assign take = cq_valid && !overrun && ((state == E_IDLE) || field_ends);
  assign look_now = (take && (cq_kind == CMD_FIELD || cq_kind == CMD_DUP)) || (state == E_LOOK);
  assign cq_pop = take || (cq_valid && state == E_VALUE_WAIT && c_pending);
  assign dr_pop = look_now && (take ? cq_source : c_source) == SRC_DYNAMIC && dr_valid;
  assign sr_pop = look_now && (take ? cq_source : c_source) == SRC_STATIC && sr_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      popped <= '0;
    end else if (cq_pop) begin
      popped <= popped + 4'd1;
    end
  end

  logic [7:0] table_error;
  assign table_error = (job_kind == KIND_ENCODER) ? ERR_ENCODER : ERR_SIZE_UPDATE;

  // string after the name
  logic [1:0]  value_by;

  assign value_by = (c_source != SRC_LITERAL && c_whole) ? by : (c_value_huff ? BY_HUFF : BY_RAW);

  // insert lengths count up to 2048 and stay there, which is past any entry the table can hold
  function automatic logic [11:0] counted(input logic [11:0] value, input logic [2:0] step);
    logic [3:0] low;
    logic [8:0] high;
    low = {1'b0, value[2:0]} + {1'b0, step};
    high = low[3] ? (value[11:3] + 9'd1) : value[11:3];
    return value[11] ? value : {high, low[2:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (take) begin
      name_count <= '0;
      value_count <= '0;
    end else if (go) begin
      if (state == E_NAME) begin
        name_count <= counted(name_count, count);
      end else begin
        value_count <= counted(value_count, count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= E_IDLE;
      stop <= 1'b0;
      finished <= 1'b0;
      fin_error <= 1'b0;
      fin_code <= '0;
    end else begin
      if (take) begin
        c_source <= cq_source;
        c_whole <= cq_whole;
        c_name_huff <= cq_name_huff;
        c_name_len <= cq_name_len;
        c_value_huff <= cq_value_huff;
        c_value_len <= cq_value_len;
        c_pending <= cq_pending;
        c_never <= cq_never;
        c_insert <= cq_insert || (cq_kind == CMD_DUP);
        c_emit <= cq_emit && (cq_kind != CMD_DUP);
      end
      if (take && cq_kind == CMD_SIZE) begin
        state <= E_SIZE;
      end else if (take && cq_kind == CMD_END) begin
        // a commit leaving in this cycle is not counted as pending until the next
        state <= (ins_pending || ins_failed || state == E_COMMIT) ? E_END_WAIT : E_JOB_END;
      end else if (take && cq_kind != CMD_FIELD && cq_kind != CMD_DUP) begin
        err_code <= cq_value_len[7:0];
        state <= E_ERROR;
      end else if (look_now) begin
        if (!look.ready) begin
          state <= E_LOOK;
        end else if (look.error) begin
          err_code <= ERR_INDEX;
          state <= E_ERROR;
        end else begin
          c_name_len <= look.name;
          if (look.whole) begin
            c_value_len <= look.value;
          end
          c_solo <= look.solo;
          c_flags <= {look.empty_value, look.empty_name, look.never};
          name_closes <= look.name_closes;
          offset <= '0;
          by <= look.by;
          seg_rem <= look.name;
          seg_short <= look.name_short;
          if (look.solo) begin
            state <= E_BEGIN;
          end else begin
            state <= look.empty_name ? E_VALUE_WAIT : E_NAME;
          end
        end
      end else begin
        case (state)
          E_IDLE: begin
            if (overrun) begin
              err_code <= ERR_DATA_ECC;
              state <= E_ERROR;
            end
          end
          E_BEGIN: begin
            if (pk_ready) begin
              state <= (c_name_len == 16'd0) ? E_VALUE_WAIT : E_NAME;
            end
          end
          E_NAME, E_VALUE: begin
            if (bad) begin
              err_code <= bad_code;
              state <= E_ERROR;
            end else if (go) begin
              seg_rem <= less(seg_rem, count);
              seg_short <= still_short(seg_rem, seg_short, count);
              offset <= offset + {1'b0, count};
              if (last && state == E_VALUE) begin
                state <= c_solo ? E_FIELD_END : (c_insert ? E_COMMIT : E_IDLE);
              end else if (last && c_pending) begin
                state <= E_VALUE_WAIT;
              end else if (last) begin
                by <= value_by;
                seg_rem <= c_value_len;
                seg_short <= c_value_len[15:3] == '0;
                if (c_value_len == 16'd0) begin
                  state <= c_solo ? E_FIELD_END : (c_insert ? E_COMMIT : E_IDLE);
                end else begin
                  state <= E_VALUE;
                end
              end
            end
          end
          E_VALUE_WAIT: begin
            if (!c_pending) begin
              by <= value_by;
              seg_rem <= c_value_len;
              seg_short <= c_value_len[15:3] == '0;
              // a long literal name has already left when its value turns out empty, so the flag goes on
              // its last beat, which is still in the packer
              if (c_value_len == 16'd0) begin
                c_flags[2] <= 1'b1;
                state <= c_emit ? E_FIELD_END : (c_insert ? E_COMMIT : E_IDLE);
              end else begin
                state <= E_VALUE;
              end
            end else if (cq_valid) begin
              if (cq_kind == CMD_VALUE) begin
                c_pending <= 1'b0;
                c_value_huff <= cq_value_huff;
                c_value_len <= cq_value_len;
              end else begin
                err_code <= cq_value_len[7:0];
                state <= E_ERROR;
              end
            end
          end
          E_FIELD_END: begin
            if (pk_ready) begin
              state <= c_insert ? E_COMMIT : E_IDLE;
            end
          end
          E_COMMIT: begin
            if (iq_ready) begin
              state <= E_IDLE;
            end
          end
          E_SIZE: begin
            if (iq_ready) begin
              state <= E_SIZE_WAIT;
            end
          end
          E_SIZE_WAIT: begin
            if (!ins_pending) begin
              if (ins_failed) begin
                err_code <= table_error;
                state <= E_ERROR;
              end else begin
                state <= E_IDLE;
              end
            end
          end
          E_END_WAIT: begin
            if (!ins_pending) begin
              if (ins_failed) begin
                err_code <= table_error;
                state <= E_ERROR;
              end else begin
                state <= E_JOB_END;
              end
            end
          end
          E_JOB_END: begin
            if (pk_ready) begin
              finished <= 1'b1;
              state <= E_DONE;
            end
          end
          E_ERROR: begin
            stop <= 1'b1;
            if (pk_ready) begin
              finished <= 1'b1;
              fin_error <= (err_code != ERR_CLOSED) && (err_code != ERR_PURGED);
              fin_code <= err_code;
              state <= E_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
