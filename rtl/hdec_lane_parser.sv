module hdec_lane_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   job_kind,
  input  logic         job_closed,
  input  logic [16:0]  job_ric,
  input  logic         stop,
  output logic         finished,
  output logic         failed,
  output logic [7:0]   failed_code,
  // input bytes
  input  logic [7:0]   w_byte,
  input  logic         w_ready,
  input  logic [4:0]   w_used,
  input  logic         w_last,
  input  logic         w_done,
  output logic [4:0]   w_pop,
  output logic         w_one,
  // string bytes passed in place
  output logic [4:0]   s_push,
  output logic         sq_push,
  output logic         sq_huff,
  output logic [15:0]  sq_len,
  input  logic         sq_space,
  // lookups
  output logic         lq_push,
  output logic         lq_static,
  output logic [8:0]   lq_index,
  output logic [1:0]   lq_mode,
  output logic         lq_name_only,
  output logic [7:0]   lq_barrier,
  output logic [3:0]   lq_command,
  input  logic         lq_space,
  // commands to the emitter
  output logic         cq_push,
  output logic [2:0]   cq_kind,
  output logic [1:0]   cq_source,
  output logic         cq_whole,
  output logic         cq_name_huff,
  output logic [15:0]  cq_name_len,
  output logic         cq_value_huff,
  output logic [15:0]  cq_value_len,
  output logic         cq_pending,
  output logic         cq_never,
  output logic         cq_insert,
  output logic         cq_emit,
  input  logic         cq_space
);

  import hdec_pkg::*;

  localparam int LONG_NAME = 24;

  // command kinds and name sources
  localparam logic [2:0] CMD_FIELD = 3'd0;
  localparam logic [2:0] CMD_VALUE = 3'd1;
  localparam logic [2:0] CMD_SIZE = 3'd2;
  localparam logic [2:0] CMD_DUP = 3'd3;
  localparam logic [2:0] CMD_END = 3'd4;
  localparam logic [2:0] CMD_ERROR = 3'd5;
  localparam logic [1:0] SRC_LITERAL = 2'd0;
  localparam logic [1:0] SRC_STATIC = 2'd1;
  localparam logic [1:0] SRC_DYNAMIC = 2'd2;

  // states
  typedef enum logic [3:0] {
    ST_IDLE,
    ST_FIN,
    ST_RIC,
    ST_BASE,
    ST_REP,
    ST_INT,
    ST_NAME_HDR,
    ST_NAME,
    ST_VALUE_HDR,
    ST_VALUE,
    ST_NAME_ERROR,
    ST_DRAIN,
    ST_DONE,
    ST_SUM
  } state_t;

  // integer roles
  typedef enum logic [3:0] {
    R_RIC,
    R_BASE,
    R_H_INDEXED,
    R_H_LITERAL,
    R_H_SIZE,
    R_Q_INDEXED,
    R_Q_POST_INDEXED,
    R_Q_NAME_REF,
    R_Q_POST_NAME_REF,
    R_E_NAME_REF,
    R_E_CAPACITY,
    R_E_DUPLICATE,
    R_NAME_LEN,
    R_VALUE_LEN
  } role_t;

  state_t      state;
  role_t       role;
  logic [28:0] acc;
  logic [7:0]  acc_mask;
  logic [2:0]  cont;
  logic        f_never;
  logic        f_insert;
  logic        f_emit;
  logic        f_tbit;
  logic        f_hbit;
  logic        f_sbit;
  logic        seen_field;
  logic [7:0]  mods;
  logic [3:0]  pushed;
  logic [1:0]  n_source;
  logic        n_whole;
  logic        n_huff;
  logic [15:0] n_len;
  logic        n_pending;
  logic [15:0] rem;
  logic        rem_short;
  logic [7:0]  error_code;

  // current byte
  logic [7:0] b;
  logic       have;
  logic       can;

  assign b = w_byte;
  assign have = w_used != 5'd0;
  assign can = cq_space && lq_space && sq_space;

  // first byte of an integer
  logic [3:0] pfx;
  role_t      role_now;
  logic       now_never;
  logic       now_insert;
  logic       now_emit;
  logic       now_tbit;
  logic       now_hbit;
  logic       now_sbit;

  always_comb begin
    pfx = 4'd7;
    role_now = role;
    now_never = f_never;
    now_insert = f_insert;
    now_emit = f_emit;
    now_tbit = f_tbit;
    now_hbit = f_hbit;
    now_sbit = f_sbit;
    case (state)
      ST_RIC: begin
        pfx = 4'd8;
        role_now = R_RIC;
      end
      ST_BASE: begin
        role_now = R_BASE;
        now_sbit = b[7];
      end
      ST_NAME_HDR: begin
        role_now = R_NAME_LEN;
        now_hbit = b[7];
      end
      ST_VALUE_HDR: begin
        role_now = R_VALUE_LEN;
        now_hbit = b[7];
      end
      ST_REP: begin
        now_never = 1'b0;
        now_insert = 1'b0;
        now_emit = 1'b1;
        now_tbit = 1'b0;
        now_hbit = 1'b0;
        if (job_kind == KIND_HPACK) begin
          if (b[7]) begin
            role_now = R_H_INDEXED;
          end else if (b[6]) begin
            pfx = 4'd6;
            role_now = R_H_LITERAL;
            now_insert = 1'b1;
          end else if (b[5]) begin
            pfx = 4'd5;
            role_now = R_H_SIZE;
          end else begin
            pfx = 4'd4;
            role_now = R_H_LITERAL;
            now_never = b[4];
          end
        end else if (job_kind == KIND_QPACK_SECTION) begin
          if (b[7]) begin
            pfx = 4'd6;
            role_now = R_Q_INDEXED;
            now_tbit = b[6];
          end else if (b[6]) begin
            pfx = 4'd4;
            role_now = R_Q_NAME_REF;
            now_never = b[5];
            now_tbit = b[4];
          end else if (b[5]) begin
            pfx = 4'd3;
            role_now = R_NAME_LEN;
            now_never = b[4];
            now_hbit = b[3];
          end else if (b[4]) begin
            pfx = 4'd4;
            role_now = R_Q_POST_INDEXED;
          end else begin
            pfx = 4'd3;
            role_now = R_Q_POST_NAME_REF;
            now_never = b[3];
          end
        end else begin
          now_emit = 1'b0;
          if (b[7]) begin
            pfx = 4'd6;
            role_now = R_E_NAME_REF;
            now_tbit = b[6];
            now_insert = 1'b1;
          end else if (b[6]) begin
            pfx = 4'd5;
            role_now = R_NAME_LEN;
            now_hbit = b[5];
            now_insert = 1'b1;
          end else if (b[5]) begin
            pfx = 4'd5;
            role_now = R_E_CAPACITY;
          end else begin
            pfx = 4'd5;
            role_now = R_E_DUPLICATE;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // prefix integers (RFC 7541, Section 5.1)
  // a value of more than one byte is gathered, then summed in a cycle of its own and used in the next
  localparam logic [1:0] LQ_RELATIVE = 2'd0;
  localparam logic [1:0] LQ_HPACK = 2'd1;
  localparam logic [1:0] LQ_BEFORE_BASE = 2'd2;
  localparam logic [1:0] LQ_POST_BASE = 2'd3;

  logic [7:0]  mask;
  logic [7:0]  low;
  logic        int_first;
  logic        int_step;
  logic        int_start;
  logic        int_done;
  logic        int_long;
  logic [28:0] gathered;
  logic [15:0] val;

  assign mask = 8'((9'd1 << pfx) - 9'd1);
  assign low = b & mask;
  assign int_first = (state == ST_RIC) || (state == ST_BASE) || (state == ST_REP)
                     || (state == ST_NAME_HDR) || (state == ST_VALUE_HDR);
  assign int_step = have && w_ready && can && (int_first || state == ST_INT);
  assign int_start = int_step && int_first && (low == mask);
  assign int_done = (int_step && int_first && (low != mask)) || ((state == ST_FIN) && can);
  assign int_long = (int_step && state == ST_INT && b[7] && cont == 3'd3) || ((state == ST_FIN) && (acc[28:16] != '0));
  assign gathered = acc | ({22'd0, b[6:0]} << (7 * cont));
  assign val = (state == ST_FIN) ? acc[15:0] : {8'd0, low};

  // tests of the value, made on both sources before the pick
  logic fin;
  logic val_zero;
  logic val_static;
  logic val_big;
  logic val_short;

  assign fin = state == ST_FIN;
  assign val_zero = fin ? (acc[15:0] == 16'd0) : (low == 8'd0);
  assign val_static = fin ? (acc[15:0] < 16'd62) : (low < 8'd62);
  assign val_big = fin ? (acc[15:0] > 16'd127) : (low > 8'd127);
  assign val_short = fin ? (acc[15:4] == 12'd0) : (low[7:4] == 4'd0);

  // string bytes are passed over, up to 16 a cycle
  // the count reaches only the low four bits of the remainder and a zero flag of the rest
  logic [4:0]  copy;
  logic [4:0]  rem_low;
  logic [15:0] rem_next;
  logic        rem_short_next;

  assign rem_low = {1'b0, rem[3:0]} - copy;
  assign rem_next = {rem_low[4] ? (rem[15:4] - 12'd1) : rem[15:4], rem_low[3:0]};
  assign rem_short_next = rem_low[4] ? (rem[15:4] == 12'd1) : rem_short;

  logic [4:0] chunk;

  assign chunk = rem_short ? {1'b0, rem[3:0]} : 5'd16;
  assign copy = (chunk <= w_used) ? chunk : w_used;

  // the string is passed in this cycle when its last 16 bytes or fewer are all in the slot
  logic passed;

  assign passed = (rem_short || (rem == 16'd16)) && (chunk <= w_used);

  // actions
  logic       fail;
  logic [7:0] fail_code;
  logic       long_name;
  logic [8:0] index9;

  assign long_name = fin ? (acc[15:0] > 16'(LONG_NAME)) : (low > 8'(LONG_NAME));
  assign index9 = (val[15:9] != '0) ? 9'h1ff : val[8:0];

  // a QPACK dynamic reference goes to the lookup as its distance from the newest entry below the Required
  // Insert Count (RFC 9204, Sections 3.2.5 and 3.2.6), formed from Delta Base and the index so that Base is
  // never needed, and bit 8 of the request is set when that distance is negative or 64 or more
  logic [15:0] delta_base;
  logic        delta_sign;
  logic [17:0] relative_operand;
  logic [17:0] relative_distance;
  logic [17:0] post_distance;
  logic [8:0]  relative_lookup;
  logic [8:0]  post_lookup;

  assign relative_distance = {2'b00, val} + relative_operand + 18'd1;
  assign post_distance = {2'b00, delta_base} - {2'b00, val};
  assign relative_lookup = {relative_distance[17:6] != '0, 2'b00, relative_distance[5:0]};
  assign post_lookup = {!delta_sign || (post_distance[17:6] != '0), 2'b00, post_distance[5:0]};

  // a negative Base (RFC 9204, Section 4.5.1.2) is registered with Delta Base and refused in the next cycle,
  // ahead of the first representation
  logic negative_base;
  logic refuse_base;

  assign refuse_base = negative_base && (state == ST_REP) && can && !stop;

  always_comb begin
    w_pop = '0;
    w_one = 1'b0;
    s_push = '0;
    sq_push = 1'b0;
    sq_huff = now_hbit;
    sq_len = val;
    lq_push = 1'b0;
    lq_static = 1'b0;
    lq_index = index9;
    lq_mode = LQ_RELATIVE;
    lq_name_only = 1'b1;
    lq_barrier = mods;
    lq_command = pushed;
    cq_push = 1'b0;
    cq_kind = CMD_FIELD;
    cq_source = n_source;
    cq_whole = n_whole;
    cq_name_huff = n_huff;
    cq_name_len = n_len;
    cq_value_huff = now_hbit;
    cq_value_len = val;
    cq_pending = 1'b0;
    cq_never = now_never;
    cq_insert = now_insert;
    cq_emit = now_emit;
    fail = 1'b0;
    fail_code = ERR_MALFORMED;

    if (state == ST_IDLE && start && job_closed && cq_space) begin
      cq_push = 1'b1;
      cq_kind = CMD_ERROR;
      cq_value_len = {8'd0, ERR_CLOSED};
    end

    if (state == ST_DRAIN) begin
      w_pop = w_used;
    end

    if ((state == ST_NAME || state == ST_VALUE) && can) begin
      w_pop = copy;
      s_push = copy;
    end

    if (state == ST_NAME_ERROR && cq_space) begin
      cq_push = 1'b1;
      cq_kind = CMD_ERROR;
      cq_value_len = {8'd0, error_code};
    end

    // input ended inside a representation
    if (!have && w_done && can && !stop) begin
      case (state)
        ST_REP: begin
          cq_push = 1'b1;
          cq_kind = CMD_END;
        end
        ST_RIC, ST_BASE, ST_INT, ST_NAME_HDR, ST_NAME, ST_VALUE_HDR, ST_VALUE: begin
          fail = 1'b1;
          fail_code = (job_kind == KIND_ENCODER) ? ERR_ENCODER : ERR_MALFORMED;
        end
        default: begin
        end
      endcase
    end

    if (int_step && !stop) begin
      w_pop = 5'd1;
      w_one = 1'b1;
    end

    if (refuse_base) begin
      fail = 1'b1;
      fail_code = ERR_RIC;
    end else if (int_long && !stop) begin
      fail = 1'b1;
    end else if (int_done && !stop) begin
      case (role_now)
        R_H_INDEXED: begin
          if (val_zero) begin
            fail = 1'b1;
            fail_code = ERR_INDEX;
          end else begin
            lq_push = 1'b1;
            lq_static = val_static;
            lq_mode = LQ_HPACK;
            lq_name_only = 1'b0;
            cq_push = 1'b1;
            cq_source = val_static ? SRC_STATIC : SRC_DYNAMIC;
            cq_whole = 1'b1;
          end
        end
        R_H_LITERAL: begin
          if (!val_zero) begin
            lq_push = 1'b1;
            lq_static = val_static;
            lq_mode = LQ_HPACK;
          end
        end
        R_H_SIZE: begin
          if (seen_field) begin
            fail = 1'b1;
            fail_code = ERR_SIZE_UPDATE;
          end else begin
            cq_push = 1'b1;
            cq_kind = CMD_SIZE;
          end
        end
        R_Q_INDEXED, R_Q_NAME_REF: begin
          if (now_tbit) begin
            if (val_big) begin
              fail = 1'b1;
              fail_code = ERR_INDEX;
            end else begin
              lq_push = 1'b1;
              lq_static = 1'b1;
            end
          end else begin
            lq_push = 1'b1;
            lq_index = relative_lookup;
            lq_mode = LQ_BEFORE_BASE;
          end
          lq_name_only = role_now == R_Q_NAME_REF;
          if (role_now == R_Q_INDEXED && !fail) begin
            cq_push = 1'b1;
            cq_source = now_tbit ? SRC_STATIC : SRC_DYNAMIC;
            cq_whole = 1'b1;
          end
        end
        R_Q_POST_INDEXED, R_Q_POST_NAME_REF: begin
          lq_push = 1'b1;
          lq_index = post_lookup;
          lq_mode = LQ_POST_BASE;
          lq_name_only = role_now == R_Q_POST_NAME_REF;
          if (role_now == R_Q_POST_INDEXED) begin
            cq_push = 1'b1;
            cq_source = SRC_DYNAMIC;
            cq_whole = 1'b1;
          end
        end
        R_E_NAME_REF: begin
          if (now_tbit && val_big) begin
            fail = 1'b1;
            fail_code = ERR_INDEX;
          end else begin
            lq_push = 1'b1;
            lq_static = now_tbit;
          end
        end
        R_E_CAPACITY: begin
          cq_push = 1'b1;
          cq_kind = CMD_SIZE;
        end
        R_E_DUPLICATE: begin
          lq_push = 1'b1;
          lq_name_only = 1'b0;
          cq_push = 1'b1;
          cq_kind = CMD_DUP;
          cq_source = SRC_DYNAMIC;
          cq_whole = 1'b1;
        end
        R_NAME_LEN: begin
          if (!val_zero) begin
            sq_push = 1'b1;
          end
          if (long_name) begin
            cq_push = 1'b1;
            cq_source = SRC_LITERAL;
            cq_whole = 1'b0;
            cq_name_huff = now_hbit;
            cq_name_len = val;
            cq_pending = 1'b1;
          end
        end
        R_VALUE_LEN: begin
          if (!val_zero) begin
            sq_push = 1'b1;
          end
          cq_push = 1'b1;
          cq_kind = n_pending ? CMD_VALUE : CMD_FIELD;
          cq_whole = 1'b0;
        end
        default: begin
        end
      endcase
    end

    // a failure after a name header still lets the name leave first
    if (fail && (state == ST_NAME || state == ST_VALUE_HDR || (state == ST_INT && role == R_VALUE_LEN)) && !n_pending) begin
      cq_push = 1'b1;
      cq_kind = CMD_FIELD;
      cq_whole = 1'b0;
      cq_pending = 1'b1;
    end else if (fail) begin
      cq_push = 1'b1;
      cq_kind = CMD_ERROR;
      cq_value_len = {8'd0, fail_code};
    end
  end

  // state
  logic insert_mod;
  assign insert_mod = int_done && !int_long && !fail && !stop
                      && (((role_now == R_H_LITERAL) && now_insert) || (role_now == R_H_SIZE)
                          || (role_now == R_E_NAME_REF) || (role_now == R_E_CAPACITY)
                          || (role_now == R_E_DUPLICATE) || ((role_now == R_NAME_LEN) && now_insert && !now_emit));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      mods <= '0;
      pushed <= '0;
      seen_field <= 1'b0;
      n_pending <= 1'b0;
    end else begin
      if (insert_mod) begin
        mods <= mods + 8'd1;
      end
      if (cq_push) begin
        pushed <= pushed + 4'd1;
      end
      if (stop && state != ST_IDLE && state != ST_DRAIN && state != ST_DONE) begin
        state <= ST_DRAIN;
      end else begin
        case (state)
          ST_IDLE: begin
            if (start) begin
              mods <= '0;
              pushed <= {3'd0, cq_push};
              seen_field <= 1'b0;
              n_pending <= 1'b0;
              if (job_closed) begin
                state <= cq_space ? ST_DRAIN : ST_IDLE;
              end else begin
                state <= (job_kind == KIND_QPACK_SECTION) ? ST_RIC : ST_REP;
              end
            end
          end
          ST_DRAIN: begin
            if (w_done && w_last) begin
              state <= ST_DONE;
            end
          end
          ST_NAME_ERROR: begin
            if (cq_space) begin
              state <= ST_DRAIN;
            end
          end
          ST_DONE: begin
            state <= ST_IDLE;
          end
          ST_SUM: begin
            acc <= acc + {21'd0, acc_mask};
            state <= ST_FIN;
          end
          ST_NAME, ST_VALUE: begin
            if (fail) begin
              state <= (cq_kind == CMD_FIELD) ? ST_NAME_ERROR : ST_DRAIN;
              error_code <= fail_code;
            end else if (can && copy != 5'd0) begin
              rem <= rem_next;
              rem_short <= rem_short_next;
              if (passed) begin
                state <= (state == ST_NAME) ? ST_VALUE_HDR : ST_REP;
              end
            end
          end
          default: begin
            if (fail) begin
              state <= (cq_kind == CMD_FIELD) ? ST_NAME_ERROR : ST_DRAIN;
              error_code <= fail_code;
            end else if (cq_push && cq_kind == CMD_END) begin
              state <= ST_DRAIN;
            end else if (int_start) begin
              state <= ST_INT;
              role <= role_now;
              acc <= '0;
              acc_mask <= mask;
              cont <= '0;
              f_never <= now_never;
              f_insert <= now_insert;
              f_emit <= now_emit;
              f_tbit <= now_tbit;
              f_hbit <= now_hbit;
              f_sbit <= now_sbit;
            end else if (state == ST_INT) begin
              if (int_step) begin
                cont <= cont + 3'd1;
                if (b[7]) begin
                  acc <= gathered;
                end else begin
                  acc <= gathered;
                  state <= ST_SUM;
                end
              end
            end else if (int_done) begin
              f_never <= now_never;
              f_insert <= now_insert;
              f_emit <= now_emit;
              f_hbit <= now_hbit;
              case (role_now)
                R_RIC: begin
                  state <= ST_BASE;
                end
                R_BASE: begin
                  state <= ST_REP;
                end
                R_H_INDEXED, R_Q_INDEXED, R_Q_POST_INDEXED: begin
                  seen_field <= 1'b1;
                  state <= ST_REP;
                end
                R_H_SIZE, R_E_CAPACITY, R_E_DUPLICATE: begin
                  state <= ST_REP;
                end
                R_H_LITERAL: begin
                  seen_field <= 1'b1;
                  n_pending <= 1'b0;
                  if (val_zero) begin
                    n_source <= SRC_LITERAL;
                    state <= ST_NAME_HDR;
                  end else begin
                    n_source <= val_static ? SRC_STATIC : SRC_DYNAMIC;
                    n_whole <= 1'b0;
                    state <= ST_VALUE_HDR;
                  end
                end
                R_Q_NAME_REF, R_E_NAME_REF: begin
                  n_pending <= 1'b0;
                  n_source <= now_tbit ? SRC_STATIC : SRC_DYNAMIC;
                  n_whole <= 1'b0;
                  state <= ST_VALUE_HDR;
                end
                R_Q_POST_NAME_REF: begin
                  n_pending <= 1'b0;
                  n_source <= SRC_DYNAMIC;
                  n_whole <= 1'b0;
                  state <= ST_VALUE_HDR;
                end
                R_NAME_LEN: begin
                  n_source <= SRC_LITERAL;
                  n_whole <= 1'b0;
                  n_huff <= now_hbit;
                  n_len <= val;
                  n_pending <= long_name;
                  rem <= val;
                  rem_short <= val_short;
                  state <= !val_zero ? ST_NAME : ST_VALUE_HDR;
                end
                R_VALUE_LEN: begin
                  n_pending <= 1'b0;
                  rem <= val;
                  rem_short <= val_short;
                  state <= !val_zero ? ST_VALUE : ST_REP;
                end
                default: begin
                  state <= ST_REP;
                end
              endcase
            end
          end
        endcase
      end
    end
  end

  // Delta Base is written in every cycle of its integer, and the last write stands
  always_ff @(posedge clk) begin
    if ((state == ST_BASE) || (state == ST_FIN && role == R_BASE)) begin
      delta_base <= val;
      delta_sign <= now_sbit;
      relative_operand <= now_sbit ? {2'b00, val} : ~{2'b00, val};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      negative_base <= 1'b0;
    end else if ((state == ST_BASE) || (state == ST_FIN && role == R_BASE)) begin
      negative_base <= now_sbit && ({1'b0, val} >= job_ric);
    end
  end

  assign finished = state == ST_DONE;
  assign failed_code = error_code;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      failed <= 1'b0;
    end else if (fail && !stop) begin
      failed <= 1'b1;
    end
  end

endmodule
