module hdec_ring (
  input  logic clk,
  input  logic rst,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  input  logic core_rst,
  output logic ring_req,
  output logic ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [31:0] ring_req_data,
  input  logic ring_ack,
  input  logic [1:0] ring_ack_status,
  input  logic [31:0] ring_ack_data
);

  localparam int DEPTH = 12;

  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_HEADER = 2'd1;
  localparam logic [1:0] MARK_HIGH = 2'd2;
  localparam logic [1:0] MARK_LOW = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  logic [DEPTH-1:0] stage_valid;
  logic [15:0] stage_data [DEPTH];
  logic [1:0] stage_mark [DEPTH];
  logic [15:0] next_data [DEPTH];
  logic [1:0] next_mark [DEPTH];

  logic [1:0] in_position;
  logic [1:0] in_type;
  logic [3:0] in_hops;
  logic in_header;
  logic in_request;
  logic in_local;
  logic [15:0] entry_data;
  logic [1:0] stage_header;
  logic header_passes;
  logic frame_lost;

  logic frame_local;
  logic frame_read;
  logic decide;
  logic accept;
  logic refuse_reset;

  logic pending;
  logic [2:0] hold_count;
  logic busy;
  logic response_read;
  logic capture;
  logic patch;
  logic [1:0] response_status;
  logic [31:0] response_data;
  logic read_done;
  logic ack_sync;
  logic core_in_reset;

  // crossings from the core domain
  hdec_sync u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(ring_ack),
    .q(ack_sync)
  );

  hdec_sync u_core_reset_sync (
    .clk(clk),
    .rst(rst),
    .d(core_rst),
    .q(core_in_reset)
  );

  // frame position
  // the count and stages 0 and 1 ignore rst, which follows the port by two
  // cycles. Words are dropped on their way into stage 2 instead, so a word is
  // lost exactly when the port was low as it arrived, and the frame boundaries
  // hold through the reset.
  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      in_position <= in_position + 2'd1;
    end else begin
      in_position <= 2'd0;
    end
  end

  // header on entry
  assign in_type = ring_in_data[15:14];
  assign in_hops = ring_in_data[13:10];
  assign in_header = ring_in_valid & (in_position == 2'd0);
  assign in_request = in_header & !in_type[1];
  assign in_local = in_request & (in_hops == 4'd0);

  // a local request turns into a busy response at once and is patched
  // with its real status later, so a late answer can never leave as a request
  always_comb begin
    entry_data = ring_in_data;
    if (in_local) begin
      entry_data = {2'b10, 4'd0, STATUS_BUSY, ring_in_data[7:0]};
    end else if (in_request) begin
      entry_data = {in_type, in_hops - 4'd1, ring_in_data[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (in_header) begin
      frame_local <= in_local;
      frame_read <= in_type[0];
    end
  end

  // decision on the last word of a local frame, whose header is then in stage 2
  assign decide = ring_in_valid & (in_position == 2'd3) & frame_local & stage_valid[2];
  assign refuse_reset = decide & core_in_reset;
  assign accept = decide & !core_in_reset & !busy;

  // every access holds the node for eight cycles from its last word, so the
  // busy answer does not depend on the phase of the core clock
  assign busy = pending | patch | (hold_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 3'd0;
    end else if (accept) begin
      hold_count <= 3'd7;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // request and acknowledge handshake
  assign capture = pending & ring_req & ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      ring_req <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
      ring_req <= !ack_sync;
    end else if (capture) begin
      pending <= 1'b0;
      ring_req <= 1'b0;
    end else if (pending & !ack_sync) begin
      ring_req <= 1'b1;
    end
  end

  // held stable while the request crosses
  always_ff @(posedge clk) begin
    if (accept) begin
      ring_req_write <= !frame_read;
      ring_req_addr <= stage_data[1];
      ring_req_data <= {stage_data[0], ring_in_data};
      response_read <= frame_read;
    end
  end

  // the answer is registered first and written into the delay line a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      patch <= 1'b0;
    end else begin
      patch <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      response_status <= ring_ack_status;
      response_data <= ring_ack_data;
    end
  end

  // delay line with the response patched in place
  assign read_done = response_read & (response_status == STATUS_DONE);

  always_comb begin
    next_data[0] = entry_data;
    next_mark[0] = MARK_NONE;
    for (int k = 1; k < DEPTH; k++) begin
      next_data[k] = stage_data[k-1];
      next_mark[k] = stage_mark[k-1];
      if (patch) begin
        next_mark[k] = MARK_NONE;
        if (stage_mark[k-1] == MARK_HEADER) begin
          next_data[k][9:8] = response_status;
        end
        if ((stage_mark[k-1] == MARK_HIGH) & read_done) begin
          next_data[k] = response_data[31:16];
        end
        if ((stage_mark[k-1] == MARK_LOW) & read_done) begin
          next_data[k] = response_data[15:0];
        end
      end
    end

    if (refuse_reset) begin
      next_data[3][9:8] = STATUS_CORE_RESET;
    end
    if (accept) begin
      next_mark[3] = MARK_HEADER;
      next_mark[1] = MARK_HIGH;
      next_mark[0] = MARK_LOW;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid[1:0] <= {stage_valid[0], ring_in_valid};
    stage_header <= {stage_header[0], in_header};
  end

  // frames cut by a reset
  // every frame that meets a reset loses a word, so its later words are dropped
  // up to the next header
  assign header_passes = stage_valid[1] & stage_header[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_lost <= 1'b1;
    end else if (header_passes) begin
      frame_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[DEPTH-1:2] <= '0;
    end else begin
      stage_valid[DEPTH-1:2] <= {stage_valid[DEPTH-2:2], stage_valid[1] & (stage_header[1] | !frame_lost)};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      stage_data[k] <= next_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        stage_mark[k] <= MARK_NONE;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        stage_mark[k] <= next_mark[k];
      end
    end
  end

  assign ring_out_data = stage_data[DEPTH-1];
  assign ring_out_valid = stage_valid[DEPTH-1];

endmodule
