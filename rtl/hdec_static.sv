module hdec_static
  import hdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0]      st_valid,
  output logic [LANES-1:0]      st_ready,
  input  logic [LANES-1:0]      st_table,
  input  logic [7*LANES-1:0]    st_index,
  input  logic [LANES-1:0]      st_name_only,
  input  logic [LANES-1:0]      st_hold,

  output logic [LANES-1:0]      st_rsp_valid,
  output logic [LANES-1:0]      st_rsp_error,
  output logic [8*LANES-1:0]    st_rsp_name_len,
  output logic [8*LANES-1:0]    st_rsp_value_len,
  output logic [LANES-1:0]      st_data_valid,
  output logic [128*LANES-1:0]  st_data,
  output logic [5*LANES-1:0]    st_data_count,
  output logic [LANES-1:0]      st_data_last,
  output logic [LANES-1:0]      st_row_sent,

  input  logic                  ld_valid,
  input  logic                  ld_table,
  input  logic [7:0]            ld_row,
  input  logic [127:0]          ld_data
);

  // descriptor answers of each table, and one row answer register for both
  logic [1:0]       rsp_valid;
  logic [LANES-1:0] rsp_owner [2];
  logic [1:0]       rsp_error;
  logic [7:0]       rsp_name_len [2];
  logic [7:0]       rsp_value_len [2];
  logic [LANES-1:0] grant [2];
  logic [127:0]     word [2];
  logic [1:0]       row_wanted;
  logic [1:0]       row_read;
  logic [1:0]       row_due;
  logic [LANES-1:0] row_owner [2];
  logic [4:0]       row_count [2];
  logic [1:0]       row_last;
  logic             row_turn;

  // rows of the two tables take turns, since the lanes take at most four bytes a cycle each
  assign row_read[0] = row_wanted[0] && (!row_wanted[1] || !row_turn);
  assign row_read[1] = row_wanted[1] && (!row_wanted[0] || row_turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_turn <= 1'b0;
    end else if (row_wanted == 2'b11) begin
      row_turn <= !row_turn;
    end
  end

  // one pipeline a table: request register, descriptor read, two queued entries whose rows are read in
  // lookup order
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic [LANES-1:0] asking;
    logic [LANES-1:0] priority_mask;
    logic [LANES-1:0] masked;

    logic             request_valid;
    logic [LANES-1:0] request_owner;
    logic [6:0]       request_index;
    logic             request_name_only;
    logic             request_free;

    logic             descriptor_due;
    logic [LANES-1:0] descriptor_owner;
    logic [1:0]       descriptor_slot;
    logic             descriptor_name_only;

    logic [1:0]       queued;
    logic [LANES-1:0] entry_owner [2];
    logic [7:0]       entry_row [2];
    logic [8:0]       entry_left [2];

    logic             loading;
    logic             read_descriptor;
    logic             read_row;

    logic [24:0]      descriptor;
    logic [8:0]       entry_bytes;
    logic             entry_rows;
    logic             pop;
    logic             push;

    // round robin among the lanes that ask this table
    assign asking = st_valid & (t == 0 ? ~st_table : st_table);
    assign masked = asking & priority_mask;
    assign grant[t] = request_free ? ((masked != '0) ? (masked & (~masked + LANES'(1)))
                                                     : (asking & (~asking + LANES'(1)))) : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (grant[t] != '0) begin
        priority_mask <= ~((grant[t] << 1) - LANES'(1));
      end
    end

    // port
    // a static load wins its table's port, a descriptor is read while fewer than two entries are queued or read,
    // and a held owner gets no row
    assign loading = ld_valid && (ld_table == 1'(t));
    assign read_descriptor = !loading && request_valid && (2'(descriptor_due) + queued < 2'd2);
    assign row_wanted[t] = !loading && !read_descriptor && (queued != 2'd0) && ((st_hold & entry_owner[0]) == '0);
    assign read_row = row_read[t];
    assign request_free = !request_valid || read_descriptor;

    hdec_sram_256x128 memory (
      .clk   (clk),
      .ce    (loading || read_descriptor || read_row),
      .we    (loading),
      .addr  (loading ? ld_row : (read_descriptor ? {3'd0, request_index[6:2]} : entry_row[0])),
      .wdata (ld_data),
      .rdata (word[t])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        request_valid <= 1'b0;
        descriptor_due <= 1'b0;
        row_due[t] <= 1'b0;
      end else begin
        if (request_free) begin
          request_valid <= grant[t] != '0;
        end
        descriptor_due <= read_descriptor;
        row_due[t] <= read_row;
      end
    end

    always_ff @(posedge clk) begin
      if (request_free) begin
        request_owner <= grant[t];
        for (int lane = 0; lane < LANES; lane++) begin
          if (grant[t][lane]) begin
            request_index <= st_index[7*lane +: 7];
            request_name_only <= st_name_only[lane];
          end
        end
      end
      if (read_descriptor) begin
        descriptor_owner <= request_owner;
        descriptor_slot <= request_index[1:0];
        descriptor_name_only <= request_name_only;
      end
      if (read_row) begin
        row_owner[t] <= entry_owner[0];
        row_count[t] <= (entry_left[0] > 9'd16) ? 5'd16 : entry_left[0][4:0];
        row_last[t] <= entry_left[0] <= 9'd16;
      end
    end

    // descriptor answer
    assign descriptor = word[t][32*descriptor_slot +: 25];
    assign entry_bytes = descriptor_name_only ? {1'b0, descriptor[15:8]}
                                              : ({1'b0, descriptor[15:8]} + {1'b0, descriptor[23:16]});
    assign entry_rows = descriptor[24] && (descriptor[15:8] != '0 || (!descriptor_name_only && descriptor[23:16] != '0));
    assign push = descriptor_due && entry_rows;
    assign pop = read_row && (entry_left[0] <= 9'd16);

    always_ff @(posedge clk) begin
      if (rst) begin
        queued <= '0;
      end else begin
        queued <= queued + 2'(push) - 2'(pop);
      end
    end

    // queued entries, the head in entry 0
    always_ff @(posedge clk) begin
      if (pop) begin
        entry_owner[0] <= entry_owner[1];
        entry_row[0] <= entry_row[1];
        entry_left[0] <= entry_left[1];
      end else if (read_row) begin
        entry_row[0] <= entry_row[0] + 8'd1;
        entry_left[0] <= entry_left[0] - 9'd16;
      end
      if (push) begin
        entry_owner[1'(queued - 2'(pop))] <= descriptor_owner;
        entry_row[1'(queued - 2'(pop))] <= descriptor[7:0];
        entry_left[1'(queued - 2'(pop))] <= entry_bytes;
      end
    end

    // descriptor answer
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid[t] <= 1'b0;
      end else begin
        rsp_valid[t] <= descriptor_due;
      end
    end

    always_ff @(posedge clk) begin
      if (descriptor_due) begin
        rsp_owner[t] <= descriptor_owner;
        rsp_error[t] <= !descriptor[24];
        rsp_name_len[t] <= descriptor[15:8];
        rsp_value_len[t] <= descriptor[23:16];
      end
    end
  end

  // row answer
  logic             data_valid;
  logic [LANES-1:0] data_owner;
  logic [127:0]     data;
  logic [4:0]       data_count;
  logic             data_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= row_due != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (row_due != 2'b00) begin
      data_owner <= row_due[1] ? row_owner[1] : row_owner[0];
      data <= row_due[1] ? word[1] : word[0];
      data_count <= row_due[1] ? row_count[1] : row_count[0];
      data_last <= row_due[1] ? row_last[1] : row_last[0];
    end
  end

  assign st_ready = grant[0] | grant[1];

  // a lane's lookups all go to the table of its job, so at most one table answers a lane in a cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic rsp_qpack;

    assign rsp_qpack = rsp_valid[1] && rsp_owner[1][lane];
    assign st_rsp_valid[lane] = (rsp_valid[0] && rsp_owner[0][lane]) || rsp_qpack;
    assign st_rsp_error[lane] = rsp_error[rsp_qpack];
    assign st_rsp_name_len[8*lane +: 8] = rsp_name_len[rsp_qpack];
    assign st_rsp_value_len[8*lane +: 8] = rsp_value_len[rsp_qpack];
    assign st_row_sent[lane] = (row_due[0] && row_owner[0][lane]) || (row_due[1] && row_owner[1][lane]);
    assign st_data_valid[lane] = data_valid && data_owner[lane];
    assign st_data[128*lane +: 128] = data;
    assign st_data_count[5*lane +: 5] = data_count;
    assign st_data_last[lane] = data_last;
  end

endmodule
