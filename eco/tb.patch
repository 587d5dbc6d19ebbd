--- a/tb/hdec_tb.sv
+++ b/tb/hdec_tb.sv
@@ -29,6 +29,10 @@
   localparam logic [7:0] OP_MARK_END = 8'h0A;
   localparam logic [7:0] OP_EGRESS_READY = 8'h0B;
   localparam logic [7:0] OP_SWEEP = 8'h0C;
+  localparam logic [7:0] OP_RING_CHECK = 8'h0D;
+
+  // release 1.2: the ecc run plays the write-back sequences after its own commands
+  localparam int KEPT_VALUES = 16;
 
   localparam logic [15:0] ADDR_CONTROL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
@@ -158,13 +162,22 @@
   endfunction
 
   function automatic logic is_ring_command(logic [7:0] opcode);
-    return opcode == OP_RING_WRITE || opcode == OP_RING_READ || opcode == OP_SWEEP;
+    return opcode == OP_RING_WRITE || opcode == OP_RING_READ || opcode == OP_SWEEP || opcode == OP_RING_CHECK;
   endfunction
 
   function automatic logic is_known(logic [7:0] opcode);
-    return opcode <= OP_SWEEP;
+    return opcode <= OP_RING_CHECK;
+  endfunction
+
+  // a test that continues with a second command file, and the values that ring checks keep
+  function automatic string chained_test(string name);
+    string chained = name == "ecc" ? "eco/writeback" : "";
+    void'($value$plusargs("chain=%s", chained));
+    return chained == "none" ? "" : chained;
   endfunction
 
+  logic [31:0] kept_value [KEPT_VALUES];
+
   // failures
   int unsigned failures = 0;
   logic finished = 1'b0;
@@ -328,6 +341,10 @@
     logic [31:0] data;
     logic [31:0] mask;
     logic [31:0] sent;
+    logic check;
+    logic [31:0] high;
+    logic [KEPT_VALUES-1:0] added;
+    logic [4:0] keep;
   } ring_frame_t;
 
   ring_frame_t ring_inflight [$];
@@ -345,7 +362,59 @@
 
   assign ingress_context = ingress_position;
 
+  // a second command file follows the first one's commands after a drain, and its phases follow
+  // the first one's core resets
+  task automatic load_chained(string name);
+    logic found_end = 1'b0;
+    string path;
+    int unsigned start;
+    int unsigned phase_offset = 0;
+    int unsigned expected_before;
+    expected_before = expect_total;
+    for (int unsigned i = 0; i < end_index; i++) begin
+      if (opcode_at(i) == OP_CORE_RESET) begin
+        phase_offset = phase_offset + 1;
+      end
+    end
+    start = end_index + 1;
+    commands[end_index] = {OP_DRAIN, 248'(FINAL_DRAIN_CYCLES)};
+    path = {"tests/cases/", name, "/cmd.hex"};
+    $readmemh(path, commands, start);
+    for (int unsigned i = start; i < COMMAND_LIMIT && !found_end && !finished; i++) begin
+      if (commands[i] == '1) begin
+        fail(-1, $sformatf("%s is missing or ends without an end command", path));
+        finish_bench();
+      end else if (!is_known(opcode_at(i))) begin
+        fail(int'(i), $sformatf("unknown command %02h in %s", opcode_at(i), path));
+        finish_bench();
+      end
+      if (opcode_at(i) == OP_END) begin
+        found_end = 1'b1;
+        end_index = i;
+      end
+      if (opcode_at(i) == OP_BEAT) begin
+        key_kind[commands[i][181:145]] = commands[i][183:182];
+      end
+      if (opcode_at(i) == OP_EXPECT) begin
+        commands[i][231:224] = commands[i][231:224] + 8'(phase_offset);
+        expect_queue[expect_key(i)].push_back(i);
+        expect_total = expect_total + 1;
+        if (commands[i][144] && key_kind.exists(expect_key(i)) && (key_kind[expect_key(i)] == 2'd0 || key_kind[expect_key(i)] == 2'd2)) begin
+          table_order[expect_key(i)[4:0]].push_back(i);
+          table_end[i] = 1'b1;
+        end
+      end
+    end
+    if (finished) begin
+      return;
+    end
+    $display("bench: test %s continues with %s from cmd %0d, %0d commands, %0d expected beats, phases from %0d", test_name, path,
+             start, end_index + 1 - start, expect_total - expected_before, phase_offset);
+  endtask
+
   // load and check the command file
+  string chain = "";
+
   task automatic load_commands();
     logic found_end = 1'b0;
     string path;
@@ -390,6 +459,10 @@
       return;
     end
     $display("bench: test %s, %0d commands, %0d expected beats, core clock %0.3f ns", test_name, end_index + 1, expect_total, core_period_ns);
+    chain = chained_test(test_name);
+    if (chain != "") begin
+      load_chained(chain);
+    end
     unknown_probe = 1'bx;
     if (!$isunknown(unknown_probe)) begin
       $display("bench: two-state simulation, the unknown-value checks on the ports cannot fire");
@@ -882,6 +955,10 @@
     frame.mask = '0;
     frame.data = '0;
     frame.status = '0;
+    frame.check = 1'b0;
+    frame.high = '0;
+    frame.added = '0;
+    frame.keep = '0;
     ring_tag = ring_tag + 8'd1;
     case (kind)
       FRAME_WRITE: begin
@@ -898,6 +975,12 @@
         frame.status = command[81:80];
         frame.data = command[47:16];
         frame.mask = command[79:48];
+        if (command[255:248] == OP_RING_CHECK) begin
+          frame.check = 1'b1;
+          frame.high = command[117:86];
+          frame.added = command[133:118];
+          frame.keep = command[138:134];
+        end
       end
       default: begin
         header = {2'd1, 4'd0, 2'd0, ring_tag};
@@ -936,6 +1019,32 @@
     return frame;
   endfunction
 
+  // a ring check: low + kept <= value <= high + kept, where kept adds the kept values that it names;
+  // keep[4] stores the value as kept value keep[3:0]
+  function automatic string check_range(ring_frame_t frame, logic [31:0] value);
+    longint unsigned kept = 0;
+    longint unsigned low;
+    longint unsigned high;
+    string names = "";
+    for (int k = 0; k < KEPT_VALUES; k++) begin
+      if (frame.added[k]) begin
+        kept = kept + longint'(kept_value[k]);
+        names = {names, $sformatf(" + kept %0d (%0d)", k, kept_value[k])};
+      end
+    end
+    low = longint'(frame.data) + kept;
+    high = longint'(frame.high) + kept;
+    $display("bench: cmd %0d ring check %04h reads %0d, expected %0d to %0d%s", frame.index, frame.words[47:32], value,
+             frame.data, frame.high, names);
+    if (frame.keep[4]) begin
+      kept_value[frame.keep[3:0]] = value;
+    end
+    if (longint'(value) < low || longint'(value) > high) begin
+      return $sformatf(" value %0d outside %0d to %0d", value, low, high);
+    end
+    return "";
+  endfunction
+
   function automatic void check_frame(ring_frame_t frame, logic [63:0] got);
     logic [15:0] sent_header;
     logic [15:0] header;
@@ -992,7 +1101,9 @@
         if (header[9:8] != frame.status) begin
           fields = {fields, $sformatf(" status exp %0d got %0d", frame.status, header[9:8])};
         end
-        if ((data & frame.mask) != (frame.data & frame.mask)) begin
+        if (frame.check) begin
+          fields = {fields, check_range(frame, data & frame.mask)};
+        end else if ((data & frame.mask) != (frame.data & frame.mask)) begin
           fields = {fields, $sformatf(" data exp %08h got %08h mask %08h", frame.data & frame.mask, data & frame.mask, frame.mask)};
         end
       end
@@ -1163,7 +1274,7 @@
                 ring_next = build_frame(ring_position, FRAME_WRITE);
                 ring_next_ready = 1'b1;
               end
-              OP_RING_READ: begin
+              OP_RING_READ, OP_RING_CHECK: begin
                 ring_next = build_frame(ring_position, FRAME_READ);
                 ring_next_ready = 1'b1;
               end
