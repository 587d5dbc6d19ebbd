diff --git a/rtl/hdec.sv b/rtl/hdec.sv
index 11b3fa3..1730f0e 100644
--- a/rtl/hdec.sv
+++ b/rtl/hdec.sv
@@ -85,6 +85,8 @@ module hdec
   logic [BANKS-1:0] bank_inj_done;
   logic [BANKS-1:0] bank_corrected;
   logic [BANKS-1:0] bank_fatal;
+  logic [BANKS-1:0] bank_mem_enable;
+  logic [BANKS-1:0] bank_writeback_dropped;
 
   hdec_ring u_ring (
     .clk(ring_clk),
@@ -126,6 +128,7 @@ module hdec
     .inj_blocked_done(inj_blocked_done),
     .inc_corrected_data(bank_corrected),
     .inc_fatal_data(bank_fatal),
+    .inc_writeback_dropped(bank_writeback_dropped),
     .inc_corrected_blocked(inc_corrected_blocked),
     .inc_fatal_blocked(inc_fatal_blocked),
     .inc_resubmit(inc_resubmit),
@@ -603,14 +606,15 @@ module hdec
     .inj_grant(inj_grant)
   );
 
-  // a memory's clock runs only for its accesses, since it changes its output
-  // only when selected; the bank registers gate themselves by enable
+  // a memory's clock runs only for its accesses and write-backs, since it
+  // changes its output only when selected; the bank registers gate themselves
+  // by enable
   logic [BANKS-1:0] bank_clk;
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     hdec_clock_gate u_gate (
       .clk(core_clk),
-      .enable(bk_valid[b]),
+      .enable(bank_mem_enable[b]),
       .rst(core_rst),
       .scan_en(scan_en),
       .gclk(bank_clk[b])
@@ -636,7 +640,9 @@ module hdec
       .inj_grant(inj_grant[b]),
       .inj_done(bank_inj_done[b]),
       .corrected(bank_corrected[b]),
-      .fatal(bank_fatal[b])
+      .fatal(bank_fatal[b]),
+      .mem_enable(bank_mem_enable[b]),
+      .writeback_dropped(bank_writeback_dropped[b])
     );
   end
 
diff --git a/rtl/hdec_bank.sv b/rtl/hdec_bank.sv
index 801ff0b..5b3c961 100644
--- a/rtl/hdec_bank.sv
+++ b/rtl/hdec_bank.sv
@@ -18,7 +18,9 @@ module hdec_bank (
   input  logic        inj_grant,
   output logic        inj_done,
   output logic        corrected,
-  output logic        fatal
+  output logic        fatal,
+  output logic        mem_enable,
+  output logic        writeback_dropped
 );
 
   logic [38:0] codeword;
@@ -30,6 +32,23 @@ module hdec_bank (
   logic [31:0] read_data;
   logic        read_corrected;
   logic        read_fatal;
+  logic [10:0] read_row;
+  logic        read_row_parity;
+  logic [38:0] corrected_codeword;
+  logic        correction;
+  logic        write_same_row;
+  logic        slot_same_row;
+  logic        slot_free;
+  logic        load;
+  logic        lost;
+  logic        supersede;
+  logic        drain;
+  logic        drain_write;
+  logic        slot_row_good;
+  logic        slot_valid;
+  logic [10:0] slot_row;
+  logic        slot_parity;
+  logic [38:0] slot_codeword;
 
   // write encode and injection
   hdec_hsiao_39_32_enc encoder (
@@ -44,12 +63,18 @@ module hdec_bank (
       flip_mask[position] = inject && ((inj_bit_a == 6'(position)) || (inj_double && inj_bit_b == 6'(position)));
   end
 
+  // a full slot drains in a cycle with no grant, and its codeword is written as it stands
+  assign drain = slot_valid && !bk_valid;
+  assign slot_row_good = ^slot_row == slot_parity;
+  assign drain_write = drain && slot_row_good;
+  assign mem_enable = bk_valid || slot_valid;
+
   hdec_sram_2048x39 memory (
     .clk   (mem_clk),
-    .ce    (bk_valid),
-    .we    (bk_write),
-    .addr  (bk_row),
-    .wdata (codeword ^ flip_mask),
+    .ce    (bk_valid || drain_write),
+    .we    (bk_valid ? bk_write : 1'b1),
+    .addr  (bk_valid ? bk_row : slot_row),
+    .wdata (bk_valid ? (codeword ^ flip_mask) : slot_codeword),
     .rdata (read_word)
   );
 
@@ -65,8 +90,11 @@ module hdec_bank (
   end
 
   always_ff @(posedge clk) begin
-    if (bk_valid)
+    if (bk_valid) begin
       read_lane <= bk_lane;
+      read_row <= bk_row;
+      read_row_parity <= ^bk_row;
+    end
   end
 
   // decode into the return register
@@ -74,7 +102,8 @@ module hdec_bank (
     .codeword      (read_word),
     .data          (read_data),
     .corrected     (read_corrected),
-    .uncorrectable (read_fatal)
+    .uncorrectable (read_fatal),
+    .corrected_codeword (corrected_codeword)
   );
 
   always_ff @(posedge clk) begin
@@ -91,6 +120,47 @@ module hdec_bank (
 
   assign fatal = bk_ret_fatal;
 
+  // write-back slot
+  assign correction = read_valid && read_corrected;
+  assign write_same_row = bk_valid && bk_write && (bk_row == read_row);
+  assign slot_same_row = slot_valid && (slot_row == read_row);
+  assign slot_free = !slot_valid || drain;
+  assign load = correction && !rst && !write_same_row && !slot_same_row && slot_free;
+  assign lost = correction && !write_same_row && !slot_same_row && !slot_free;
+
+  // a granted write to the slot's row stores a newer word, so the write-back is dropped, and counted only when
+  // the row fails parity, since the upset row may then hide the word that still needs it
+  assign supersede = slot_valid && bk_valid && bk_write && (bk_row == slot_row);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slot_valid <= 1'b0;
+      writeback_dropped <= 1'b0;
+    end else begin
+      if (load)
+        slot_valid <= 1'b1;
+      else if (drain || supersede)
+        slot_valid <= 1'b0;
+      writeback_dropped <= lost || ((drain || supersede) && !slot_row_good);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      slot_row <= read_row;
+      slot_codeword <= corrected_codeword;
+    end
+  end
+
+  // the parity comes from the port register's row, so an upset in the row tag fails it, and an emptied slot gets
+  // the wrong parity, so a valid bit set by an upset drops its stale word instead of writing it
+  always_ff @(posedge clk) begin
+    if (load)
+      slot_parity <= read_row_parity;
+    else if (rst || drain || supersede)
+      slot_parity <= !(^slot_row);
+  end
+
   always_ff @(posedge clk) begin
     if (read_valid) begin
       bk_ret_lane <= read_lane;
diff --git a/rtl/hdec_hsiao_39_32_dec.sv b/rtl/hdec_hsiao_39_32_dec.sv
index f1268da..534ccdc 100644
--- a/rtl/hdec_hsiao_39_32_dec.sv
+++ b/rtl/hdec_hsiao_39_32_dec.sv
@@ -5,7 +5,8 @@ module hdec_hsiao_39_32_dec (
   input  logic [38:0] codeword,
   output logic [31:0] data,
   output logic        corrected,
-  output logic        uncorrectable
+  output logic        uncorrectable,
+  output logic [38:0] corrected_codeword
 );
 
   function automatic logic [223:0] data_columns();
@@ -29,6 +30,7 @@ module hdec_hsiao_39_32_dec (
   logic [6:0]  syndrome;
   logic [31:0] flip;
   logic        check_bit_error;
+  logic [6:0]  check_flip;
 
   // syndrome
   always_comb begin
@@ -51,4 +53,12 @@ module hdec_hsiao_39_32_dec (
   assign corrected = (|flip) || check_bit_error;
   assign uncorrectable = (syndrome != 7'd0) && !corrected;
 
+  // codeword with the named bit inverted, for the write-back
+  always_comb begin
+    for (int row = 0; row < 7; row++)
+      check_flip[row] = (syndrome == 7'(1 << row));
+  end
+
+  assign corrected_codeword = {codeword[38:32] ^ check_flip, data};
+
 endmodule
diff --git a/rtl/hdec_regs.sv b/rtl/hdec_regs.sv
index 3f5c2f1..458f5d2 100644
--- a/rtl/hdec_regs.sv
+++ b/rtl/hdec_regs.sv
@@ -27,6 +27,7 @@ module hdec_regs
 
   input  logic [BANKS-1:0] inc_corrected_data,
   input  logic [BANKS-1:0] inc_fatal_data,
+  input  logic [BANKS-1:0] inc_writeback_dropped,
   input  logic inc_corrected_blocked,
   input  logic inc_fatal_blocked,
   input  logic inc_resubmit,
@@ -50,13 +51,14 @@ module hdec_regs
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
   localparam logic [1:0] STATUS_REFUSED = 2'd2;
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
   localparam int CNT_CORRECTED_DATA = 0;
   localparam int CNT_FATAL_DATA = 1;
   localparam int CNT_CORRECTED_BLOCKED = 2;
   localparam int CNT_FATAL_BLOCKED = 3;
   localparam int CNT_CLOSES = 4;
   localparam int CNT_RESUBMITS = 5;
+  localparam int CNT_DROPPED_WRITEBACKS = 6;
 
   logic request_sync;
   logic start;
@@ -96,6 +98,7 @@ module hdec_regs
   logic [5:0] increment [COUNTERS];
   logic [3:0] count_corrected_data;
   logic [3:0] count_fatal_data;
+  logic [3:0] count_dropped_writebacks;
   logic [CONNS-1:0] closed_before;
   logic [CONNS-1:0] closed_rise;
   logic [3:0] close_sum [4];
@@ -150,7 +153,7 @@ module hdec_regs
   assign hit_control = command_addr == 16'h0001;
   assign hit_status = command_addr == 16'h0002;
   assign hit_inject = command_addr == 16'h0003;
-  assign hit_counter = (command_addr[15:3] == 13'h0002) & (command_addr[2:0] < 3'd6);
+  assign hit_counter = (command_addr[15:3] == 13'h0002) & (command_addr[2:0] < 3'd7);
   assign hit_conn_config = command_addr[15:5] == 11'h008;
   assign hit_conn_status = command_addr[15:5] == 11'h010;
   assign hit_static = (command_addr[15:10] == 6'b000100) | (command_addr[15:10] == 6'b001000);
@@ -260,9 +263,11 @@ module hdec_regs
   always_comb begin
     count_corrected_data = 4'd0;
     count_fatal_data = 4'd0;
+    count_dropped_writebacks = 4'd0;
     for (int b = 0; b < BANKS; b++) begin
       count_corrected_data = count_corrected_data + 4'(inc_corrected_data[b]);
       count_fatal_data = count_fatal_data + 4'(inc_fatal_data[b]);
+      count_dropped_writebacks = count_dropped_writebacks + 4'(inc_writeback_dropped[b]);
     end
   end
 
@@ -310,6 +315,7 @@ module hdec_regs
       increment[CNT_FATAL_BLOCKED] <= 6'(inc_fatal_blocked);
       increment[CNT_CLOSES] <= count_closes;
       increment[CNT_RESUBMITS] <= 6'(inc_resubmit);
+      increment[CNT_DROPPED_WRITEBACKS] <= 6'(count_dropped_writebacks);
     end
   end
 
