// Own bench of the release 1.2 correction write-back (not a sign-off run: it reaches inside the
// design). It wraps the patched port bench, which plays the command file given by +test and checks
// every egress beat and counter there, and acts on the write-back slot of the data bank that
// +upset_bank names (3 unless given) at the loads that the command file's comments name. The file must
// be the one generated for that bank (tests/cases/eco/writeback_upset for bank 3,
// writeback_upset_bankN for bank N), because every load is checked to land in that bank:
//   load 1  slot held (its drain forced low, as under a grant in every cycle), row bit 7 flipped, so the
//           row is one of another connection's live words: the drain must fail the row parity and
//           write nothing (no word of any bank changes), and count a dropped write-back
//   load 2  normal: the drain writes exactly the slot's codeword into the slot's row, nothing else
//   load 3  slot held, one data bit of its codeword flipped: the drain writes the codeword as it
//           stands, a single error against the corrected word, into the slot's row only
//   load 4  normal, as load 2 (the port bench sees the word of load 3 corrected on its read)
//   corr. 5 a write of the same row and data forced onto the bank port in the correction's cycle:
//           the slot must not load and nothing is counted; the row holds the written word
//   load 6  slot held, then a write of its row forced onto the bank port: the slot empties at that
//           write (superseded) and no drain follows
//   load 7  slot held; the next correction in the bank (another row) must be dropped and counted, and
//           the slot released in the cycle of the one after it, which must load as the slot drains
//   load 8  normal, as load 2: the dropped word of load 7, read again, is written back
//   load 9  row bit 7 of the row tag flipped in the correction's cycle: the slot takes the flipped row
//           with the parity of the port register's row, so the drain writes nothing and counts once
//   load 10 normal; then (11) the valid bit of the emptied slot is set, as by an upset: the emptied
//           slot's parity is wrong, so the drain writes nothing and counts once
//   load 12 slot held, row bit 7 flipped, then a write of the flipped row forced onto the port: the
//           supersede empties the slot, writes nothing back and counts the bad row once
//   load 13 normal: the word of load 12 is still faulty and is written back
//   load 14 slot held through a core reset: the slot empties, nothing is written, the word keeps its
//           single error
// The verdict is the last line: UPSET PASS, or UPSET FAIL with the failed checks above it.
// +aim=wrong puts the flips into the slot of another bank (which holds nothing), to see the checks fail.
module writeback_upset_tb;

  localparam int BANKS = 8;
  localparam int ROWS = 2048;
  localparam int LOADS = 14;
  localparam int HOLD_CYCLES = 24;
  localparam int DRAIN_LIMIT = 400;
  localparam int WAIT_LIMIT = 200000;
  localparam int ROW_FLIP = 7;
  localparam int DATA_FLIP = 10;

  hdec_tb tb ();

  int unsigned target = 3;
  int unsigned aimed = 3;
  int unsigned failures = 0;
  int unsigned passes = 0;
  int unsigned loads_seen = 0;
  logic checks_done = 1'b0;

  // per-bank hooks into the slot and the macro
  logic hold [BANKS];
  logic row_force [BANKS];
  logic [10:0] row_value [BANKS];
  logic codeword_force [BANKS];
  logic [38:0] codeword_value [BANKS];
  logic port_force [BANKS];
  logic [10:0] port_row [BANKS];
  logic [31:0] port_data [BANKS];
  logic correction [BANKS];
  logic [38:0] corrected_codeword [BANKS];
  logic [31:0] returned_data [BANKS];
  logic [31:0] read_data [BANKS];
  logic [10:0] read_row [BANKS];
  logic tag_force [BANKS];
  logic [10:0] tag_value [BANKS];
  logic valid_force [BANKS];
  logic slot_valid [BANKS];
  logic load [BANKS];
  logic dropped [BANKS];
  logic [10:0] slot_row [BANKS];
  logic [38:0] slot_codeword [BANKS];
  int unsigned changed [BANKS];
  int unsigned changed_row [BANKS];
  logic [38:0] changed_old [BANKS];
  logic [38:0] changed_new [BANKS];
  int unsigned drops [BANKS];
  event take_snapshot;
  event compare_snapshot;

  for (genvar b = 0; b < BANKS; b++) begin : g_hook
    logic [38:0] snapshot [ROWS];

    assign slot_valid[b] = tb.dut.g_bank[b].u_bank.slot_valid;
    assign load[b] = tb.dut.g_bank[b].u_bank.load;
    assign dropped[b] = tb.dut.g_bank[b].u_bank.writeback_dropped;
    assign slot_row[b] = tb.dut.g_bank[b].u_bank.slot_row;
    assign slot_codeword[b] = tb.dut.g_bank[b].u_bank.slot_codeword;
    assign correction[b] = tb.dut.g_bank[b].u_bank.correction;
    assign corrected_codeword[b] = tb.dut.g_bank[b].u_bank.corrected_codeword;
    assign returned_data[b] = tb.dut.g_bank[b].u_bank.bk_ret_data;
    assign read_data[b] = tb.dut.g_bank[b].u_bank.read_data;
    assign read_row[b] = tb.dut.g_bank[b].u_bank.read_row;

    // a write granted to the bank, as the crossbar would present it, for one cycle
    always @(port_force[b]) begin
      if (port_force[b]) begin
        force tb.dut.g_bank[b].u_bank.bk_valid = 1'b1;
        force tb.dut.g_bank[b].u_bank.bk_write = 1'b1;
        force tb.dut.g_bank[b].u_bank.bk_row = port_row[b];
        force tb.dut.g_bank[b].u_bank.bk_data = port_data[b];
      end else begin
        release tb.dut.g_bank[b].u_bank.bk_valid;
        release tb.dut.g_bank[b].u_bank.bk_write;
        release tb.dut.g_bank[b].u_bank.bk_row;
        release tb.dut.g_bank[b].u_bank.bk_data;
      end
    end

    initial begin
      hold[b] = 1'b0;
      port_force[b] = 1'b0;
      tag_force[b] = 1'b0;
      valid_force[b] = 1'b0;
      row_force[b] = 1'b0;
      codeword_force[b] = 1'b0;
      drops[b] = 0;
    end

    always @(hold[b]) begin
      if (hold[b]) begin
        force tb.dut.g_bank[b].u_bank.drain = 1'b0;
      end else begin
        release tb.dut.g_bank[b].u_bank.drain;
      end
    end

    always @(tag_force[b]) begin
      if (tag_force[b]) begin
        force tb.dut.g_bank[b].u_bank.read_row = tag_value[b];
      end else begin
        release tb.dut.g_bank[b].u_bank.read_row;
      end
    end

    // an upset is a deposit, not a force: the flop keeps it until the design next assigns it
    always @(posedge valid_force[b]) begin
      tb.dut.g_bank[b].u_bank.slot_valid = 1'b1;
    end

    always @(row_force[b]) begin
      if (row_force[b]) begin
        force tb.dut.g_bank[b].u_bank.slot_row = row_value[b];
      end else begin
        release tb.dut.g_bank[b].u_bank.slot_row;
      end
    end

    always @(codeword_force[b]) begin
      if (codeword_force[b]) begin
        force tb.dut.g_bank[b].u_bank.slot_codeword = codeword_value[b];
      end else begin
        release tb.dut.g_bank[b].u_bank.slot_codeword;
      end
    end

    always @(posedge tb.core_clk) begin
      if (dropped[b]) begin
        drops[b] = drops[b] + 1;
      end
    end

    always @(take_snapshot) begin
      for (int r = 0; r < ROWS; r++) begin
        snapshot[r] = tb.dut.g_bank[b].u_bank.memory.macro.mem[r];
      end
    end

    always @(compare_snapshot) begin
      changed[b] = 0;
      for (int r = 0; r < ROWS; r++) begin
        if (tb.dut.g_bank[b].u_bank.memory.macro.mem[r] !== snapshot[r]) begin
          changed[b] = changed[b] + 1;
          changed_row[b] = r;
          changed_old[b] = snapshot[r];
          changed_new[b] = tb.dut.g_bank[b].u_bank.memory.macro.mem[r];
        end
      end
    end
  end

  function automatic void check(logic ok, string text);
    if (ok) begin
      passes = passes + 1;
      $display("upset: ok   %s", text);
    end else begin
      failures = failures + 1;
      $display("upset: FAIL %s", text);
    end
  endfunction

  function automatic int unsigned total_changed();
    int unsigned sum = 0;
    for (int b = 0; b < BANKS; b++) begin
      sum = sum + changed[b];
    end
    return sum;
  endfunction

  function automatic logic [38:0] word_at(int unsigned b, logic [10:0] row);
    logic [38:0] word;
    case (b)
      0: word = tb.dut.g_bank[0].u_bank.memory.macro.mem[row];
      1: word = tb.dut.g_bank[1].u_bank.memory.macro.mem[row];
      2: word = tb.dut.g_bank[2].u_bank.memory.macro.mem[row];
      3: word = tb.dut.g_bank[3].u_bank.memory.macro.mem[row];
      4: word = tb.dut.g_bank[4].u_bank.memory.macro.mem[row];
      5: word = tb.dut.g_bank[5].u_bank.memory.macro.mem[row];
      6: word = tb.dut.g_bank[6].u_bank.memory.macro.mem[row];
      default: word = tb.dut.g_bank[7].u_bank.memory.macro.mem[row];
    endcase
    return word;
  endfunction

  // the next load into an empty slot, seen at the falling edge after it; it must be in the target bank
  task automatic wait_load(int unsigned number);
    int unsigned cycles = 0;
    logic found = 1'b0;
    int unsigned where = 0;
    logic prior [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      prior[b] = slot_valid[b];
    end
    while (!found) begin
      @(negedge tb.core_clk);
      for (int b = 0; b < BANKS; b++) begin
        if (slot_valid[b] && !prior[b] && !found) begin
          found = 1'b1;
          where = b;
        end
        prior[b] = slot_valid[b];
      end
      cycles = cycles + 1;
      if (cycles > WAIT_LIMIT) begin
        check(1'b0, $sformatf("load %0d: no write-back slot loaded within %0d cycles", number, WAIT_LIMIT));
        finish_checks();
        wait (1'b0);
      end
    end
    loads_seen = number;
    // the slot is full from the last rising edge; the forces act prior the next one
    check(where == target, $sformatf("load %0d in bank %0d (expected bank %0d), slot row %03h", number, where, target,
                                     slot_row[where]));
  endtask

  task automatic wait_drain(int unsigned b, int unsigned number);
    int unsigned cycles = 0;
    while (slot_valid[b] && cycles < DRAIN_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    check(!slot_valid[b], $sformatf("load %0d: slot of bank %0d empties within %0d cycles once released", number, b,
                                    DRAIN_LIMIT));
  endtask

  // load 2 and 4: an ordinary write-back writes the slot's codeword to its row and nothing else
  task automatic plain_writeback(int unsigned number);
    logic [10:0] row;
    logic [38:0] codeword;
    logic [38:0] prior;
    wait_load(number);
    row = slot_row[target];
    codeword = slot_codeword[target];
    prior = word_at(target, row);
    ->take_snapshot;
    #0;
    check($countones(prior ^ codeword) == 1, $sformatf("load %0d: the macro word %010h at row %03h is the slot's %010h with one bit inverted",
                                                        number, prior, row, codeword));
    wait_drain(target, number);
    @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 1 && changed[target] == 1 && changed_row[target] == row && changed_new[target] == codeword,
          $sformatf("load %0d: the drain wrote %010h to row %03h of bank %0d and changed no other word (%0d words changed)",
                    number, codeword, row, target, total_changed()));
  endtask

  task automatic row_upset();
    logic [10:0] row;
    logic [38:0] codeword;
    logic [38:0] other;
    int unsigned drops_before;
    wait_load(1);
    hold[target] = 1'b1;
    row = slot_row[target];
    codeword = slot_codeword[target];
    repeat (HOLD_CYCLES) @(negedge tb.core_clk);
    check(slot_valid[target], $sformatf("load 1: slot of bank %0d still full after %0d held cycles", target, HOLD_CYCLES));
    other = word_at(target, row ^ 11'(1 << ROW_FLIP));
    ->take_snapshot;
    #0;
    drops_before = drops[target];
    row_value[aimed] = row ^ 11'(1 << ROW_FLIP);
    row_force[aimed] = 1'b1;
    $display("upset: load 1, row %03h flipped to %03h in the slot of bank %0d, where the macro holds %010h", row,
             row ^ 11'(1 << ROW_FLIP), aimed, other);
    @(negedge tb.core_clk);
    hold[target] = 1'b0;
    wait_drain(target, 1);
    repeat (2) @(negedge tb.core_clk);
    row_force[aimed] = 1'b0;
    ->compare_snapshot;
    #0;
    check(total_changed() == 0, $sformatf("load 1: the drain with a bad row parity wrote nothing (%0d words changed%0s)",
                                           total_changed(), total_changed() == 0 ? "" :
                                           $sformatf(", bank %0d row %03h %010h -> %010h", target, changed_row[target],
                                                     changed_old[target], changed_new[target])));
    check(drops[target] == drops_before + 1, $sformatf("load 1: one dropped write-back pulse (%0d)", drops[target] - drops_before));
    check($countones(word_at(target, row) ^ codeword) == 1, $sformatf("load 1: row %03h keeps its single error", row));
  endtask

  task automatic data_upset();
    logic [10:0] row;
    logic [38:0] codeword;
    logic [38:0] flipped;
    int unsigned drops_before;
    wait_load(3);
    hold[target] = 1'b1;
    row = slot_row[target];
    codeword = slot_codeword[target];
    flipped = codeword ^ 39'(1) << DATA_FLIP;
    repeat (HOLD_CYCLES) @(negedge tb.core_clk);
    check(slot_valid[target], $sformatf("load 3: slot of bank %0d still full after %0d held cycles", target, HOLD_CYCLES));
    ->take_snapshot;
    #0;
    drops_before = drops[target];
    codeword_value[aimed] = flipped;
    codeword_force[aimed] = 1'b1;
    $display("upset: load 3, codeword %010h flipped to %010h in the slot of bank %0d, row %03h", codeword, flipped, aimed, row);
    @(negedge tb.core_clk);
    hold[target] = 1'b0;
    wait_drain(target, 3);
    repeat (2) @(negedge tb.core_clk);
    codeword_force[aimed] = 1'b0;
    ->compare_snapshot;
    #0;
    check(total_changed() == 1 && changed[target] == 1 && changed_row[target] == row && changed_new[target] == flipped,
          $sformatf("load 3: the drain wrote the codeword as it stands, %010h, to row %03h and changed no other word (%0d changed%0s)",
                    flipped, row, total_changed(), changed[target] == 0 ? "" :
                    $sformatf(", bank %0d row %03h -> %010h", target, changed_row[target], changed_new[target])));
    check($countones(word_at(target, row) ^ codeword) == 1, $sformatf("load 3: row %03h holds a single error, correctable", row));
    check(drops[target] == drops_before, "load 3: no dropped write-back counted");
  endtask

  // a free cycle of the bank's port, so that a forced write takes no lane's grant
  function automatic logic port_free(int unsigned b);
    logic free;
    case (b)
      0: free = !tb.dut.bk_valid[0];
      1: free = !tb.dut.bk_valid[1];
      2: free = !tb.dut.bk_valid[2];
      3: free = !tb.dut.bk_valid[3];
      4: free = !tb.dut.bk_valid[4];
      5: free = !tb.dut.bk_valid[5];
      6: free = !tb.dut.bk_valid[6];
      default: free = !tb.dut.bk_valid[7];
    endcase
    return free;
  endfunction

  task automatic write_in_correction_cycle();
    int unsigned cycles = 0;
    int unsigned drops_before;
    logic [10:0] row;
    logic [38:0] codeword;
    while (!correction[target] && cycles < WAIT_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    loads_seen = 5;
    row = read_row[target];
    codeword = corrected_codeword[target];
    check(correction[target] && !slot_valid[target] && port_free(target),
          $sformatf("correction 5 in bank %0d, row %03h, slot empty and port free", target, row));
    drops_before = drops[target];
    ->take_snapshot;
    #0;
    port_row[aimed] = row;
    port_data[aimed] = read_data[target];
    port_force[aimed] = 1'b1;
    @(negedge tb.core_clk);
    port_force[aimed] = 1'b0;
    check(!slot_valid[target], "correction 5: a write to the row in the correction's cycle keeps the slot empty");
    repeat (4) @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 1 && changed_row[target] == row && changed_new[target] == codeword,
          $sformatf("correction 5: row %03h holds the written word %010h, nothing else changed (%0d changed)", row, codeword,
                    total_changed()));
    check(drops[target] == drops_before && !slot_valid[target], "correction 5: nothing counted, the slot stays empty");
  endtask

  task automatic superseded_slot();
    logic [10:0] row;
    logic [38:0] codeword;
    logic [31:0] data;
    int unsigned drops_before;
    int unsigned cycles = 0;
    wait_load(6);
    hold[target] = 1'b1;
    row = slot_row[target];
    codeword = slot_codeword[target];
    data = returned_data[target];
    drops_before = drops[target];
    repeat (HOLD_CYCLES) @(negedge tb.core_clk);
    while (!port_free(target) && cycles < DRAIN_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    check(slot_valid[target] && port_free(target), $sformatf("load 6: slot of bank %0d full, row %03h, port free", target, row));
    ->take_snapshot;
    #0;
    port_row[aimed] = row;
    port_data[aimed] = data;
    port_force[aimed] = 1'b1;
    @(negedge tb.core_clk);
    port_force[aimed] = 1'b0;
    check(!slot_valid[target], "load 6: the granted write to the slot's row emptied the slot");
    hold[target] = 1'b0;
    repeat (8) @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 1 && changed_row[target] == row && changed_new[target] == codeword && !slot_valid[target],
          $sformatf("load 6: only the write stored row %03h, %010h, and no drain followed (%0d changed)", row, codeword,
                    total_changed()));
    check(drops[target] == drops_before, "load 6: nothing counted");
  endtask

  task automatic wait_correction(int unsigned number);
    int unsigned cycles = 0;
    @(negedge tb.core_clk);
    while (!correction[target] && cycles < WAIT_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    check(correction[target], $sformatf("load %0d: a further correction in bank %0d", number, target));
  endtask

  task automatic second_and_third_correction();
    logic [10:0] first_row;
    logic [38:0] first_codeword;
    logic [10:0] third_row;
    logic [38:0] third_codeword;
    int unsigned drops_before;
    wait_load(7);
    hold[target] = 1'b1;
    first_row = slot_row[target];
    first_codeword = slot_codeword[target];
    drops_before = drops[target];
    wait_correction(7);
    check(read_row[target] != first_row && port_free(target), $sformatf("load 7: second correction of row %03h, slot holds %03h",
                                                                       read_row[target], first_row));
    repeat (3) @(negedge tb.core_clk);
    check(slot_valid[target] && slot_row[target] == first_row && drops[target] == drops_before + 1,
          $sformatf("load 7: the second correction was dropped and counted (%0d), the slot still holds %03h",
                    drops[target] - drops_before, slot_row[target]));
    wait_correction(7);
    third_row = read_row[target];
    third_codeword = corrected_codeword[target];
    check(third_row != first_row && port_free(target), $sformatf("load 7: third correction of row %03h, port free", third_row));
    ->take_snapshot;
    #0;
    // released in the correction's cycle: the slot drains and loads the third word together
    hold[target] = 1'b0;
    @(negedge tb.core_clk);
    check(slot_valid[target] && slot_row[target] == third_row && slot_codeword[target] == third_codeword
          && word_at(target, first_row) == first_codeword && drops[target] == drops_before + 1,
          $sformatf("load 7: the slot drained %03h and loaded %03h in one cycle, nothing more counted", first_row, third_row));
    wait_drain(target, 7);
    @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 2 && word_at(target, third_row) == third_codeword,
          $sformatf("load 7: rows %03h and %03h written back, nothing else (%0d changed)", first_row, third_row, total_changed()));
  endtask

  // load 9: the row tag is upset after the port register's row gave its parity
  task automatic row_tag_upset();
    int unsigned cycles = 0;
    int unsigned drops_before;
    logic [10:0] row;
    logic [38:0] codeword;
    @(negedge tb.core_clk);
    while (!correction[target] && cycles < WAIT_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    loads_seen = 9;
    row = read_row[target];
    codeword = corrected_codeword[target];
    check(correction[target] && !slot_valid[target], $sformatf("load 9: correction of row %03h in bank %0d, slot empty", row,
                                                                target));
    drops_before = drops[target];
    ->take_snapshot;
    #0;
    tag_value[aimed] = row ^ 11'(1 << ROW_FLIP);
    tag_force[aimed] = 1'b1;
    @(negedge tb.core_clk);
    tag_force[aimed] = 1'b0;
    check(slot_valid[target] && slot_row[target] == (row ^ 11'(1 << ROW_FLIP)),
          $sformatf("load 9: the slot took the upset row %03h", slot_row[target]));
    wait_drain(target, 9);
    repeat (2) @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 0 && $countones(word_at(target, row) ^ codeword) == 1,
          $sformatf("load 9: the drain wrote nothing, row %03h keeps its single error (%0d changed)", row, total_changed()));
    check(drops[target] == drops_before + 1, $sformatf("load 9: one dropped write-back (%0d)", drops[target] - drops_before));
  endtask

  // 11: an upset sets the valid bit of the slot that load 10 emptied
  task automatic empty_slot_valid_upset();
    int unsigned drops_before;
    int unsigned cycles = 0;
    while (!port_free(target) && cycles < DRAIN_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    loads_seen = 11;
    check(!slot_valid[target] && port_free(target), $sformatf("11: slot of bank %0d empty, port free", target));
    drops_before = drops[target];
    ->take_snapshot;
    #0;
    valid_force[aimed] = 1'b1;
    @(negedge tb.core_clk);
    valid_force[aimed] = 1'b0;
    repeat (3) @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 0 && !slot_valid[target], $sformatf("11: the stale slot drained with the wrong parity wrote nothing (%0d changed)",
                                                                  total_changed()));
    check(drops[target] == drops_before + 1, $sformatf("11: one dropped write-back (%0d)", drops[target] - drops_before));
  endtask

  // load 12: a supersede of a slot whose row fails its parity
  task automatic superseded_bad_row();
    logic [10:0] row;
    logic [10:0] upset_row;
    logic [38:0] codeword;
    logic [38:0] other;
    int unsigned drops_before;
    int unsigned cycles = 0;
    wait_load(12);
    hold[target] = 1'b1;
    row = slot_row[target];
    upset_row = row ^ 11'(1 << ROW_FLIP);
    codeword = slot_codeword[target];
    other = word_at(target, upset_row);
    drops_before = drops[target];
    repeat (HOLD_CYCLES) @(negedge tb.core_clk);
    row_value[aimed] = upset_row;
    row_force[aimed] = 1'b1;
    repeat (2) @(negedge tb.core_clk);
    while (!port_free(target) && cycles < DRAIN_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    check(slot_valid[target] && port_free(target), $sformatf("load 12: slot full with upset row %03h, port free", upset_row));
    ->take_snapshot;
    #0;
    // the other connection's word, written again as it is
    port_row[target] = upset_row;
    port_data[target] = other[31:0];
    port_force[target] = 1'b1;
    @(negedge tb.core_clk);
    port_force[target] = 1'b0;
    check(!slot_valid[target], "load 12: the write to the slot's (upset) row emptied the slot");
    hold[target] = 1'b0;
    repeat (8) @(negedge tb.core_clk);
    row_force[aimed] = 1'b0;
    ->compare_snapshot;
    #0;
    check(total_changed() == 0 && word_at(target, upset_row) == other && $countones(word_at(target, row) ^ codeword) == 1,
          $sformatf("load 12: no write-back; row %03h keeps its single error, row %03h its word (%0d changed)", row, upset_row,
                    total_changed()));
    check(drops[target] == drops_before + 1, $sformatf("load 12: the supersede of the bad row counted once (%0d)",
                                                      drops[target] - drops_before));
  endtask

  task automatic reset_with_full_slot();
    logic [10:0] row;
    logic [38:0] codeword;
    logic [38:0] prior;
    int unsigned cycles = 0;
    wait_load(14);
    hold[target] = 1'b1;
    row = slot_row[target];
    codeword = slot_codeword[target];
    prior = word_at(target, row);
    ->take_snapshot;
    #0;
    while (!tb.dut.core_rst && cycles < WAIT_LIMIT) begin
      @(negedge tb.core_clk);
      cycles = cycles + 1;
    end
    check(tb.dut.core_rst === 1'b1 && slot_valid[target], "load 14: the slot is full when the core reset acts");
    // held through two reset edges, then released while the reset lasts; +release_in_reset releases it
    // in the first cycle of the synchronised reset instead (an open question, not a check of the run)
    if (!$test$plusargs("release_in_reset")) begin
      repeat (2) @(negedge tb.core_clk);
    end
    hold[target] = 1'b0;
    if ($test$plusargs("release_in_reset")) begin
      @(negedge tb.core_clk);
    end
    check(!slot_valid[target], "load 14: the core reset emptied the slot");
    while (tb.dut.core_rst) begin
      @(negedge tb.core_clk);
    end
    repeat (4) @(negedge tb.core_clk);
    ->compare_snapshot;
    #0;
    check(total_changed() == 0 && word_at(target, row) == prior && $countones(prior ^ codeword) == 1,
          $sformatf("load 14: nothing written; row %03h keeps its single error (%0d words changed)", row, total_changed()));
    check(!slot_valid[target], "load 14: the slot stays empty after the reset");
  endtask

  function automatic void finish_checks();
    if (checks_done) begin
      return;
    end
    checks_done = 1'b1;
  endfunction

  initial begin
    string aim = "";
    void'($value$plusargs("upset_bank=%d", target));
    if (target >= BANKS) begin
      check(1'b0, $sformatf("+upset_bank=%0d names no data bank", target));
      finish_checks();
      $finish;
    end
    aimed = target;
    if ($value$plusargs("aim=%s", aim) && aim == "wrong") begin
      aimed = (target + 1) % BANKS;
      $display("upset: flips aimed at bank %0d, not at the loaded slot of bank %0d", aimed, target);
    end
    row_upset();
    plain_writeback(2);
    data_upset();
    plain_writeback(4);
    write_in_correction_cycle();
    superseded_slot();
    second_and_third_correction();
    plain_writeback(8);
    row_tag_upset();
    plain_writeback(10);
    empty_slot_valid_upset();
    superseded_bad_row();
    plain_writeback(13);
    reset_with_full_slot();
    finish_checks();
  end

  final begin
    string bench;
    bench = tb.finished && tb.failure_total() == 0 ? "passed" : "failed";
    $display("upset: bank %0d, %0d checks passed, %0d failed, %0d of %0d loads reached, port bench %0s", target, passes,
             failures, loads_seen, LOADS, bench);
    if (failures == 0 && loads_seen == LOADS && checks_done && bench == "passed") begin
      $display("UPSET PASS");
    end else begin
      $display("UPSET FAIL");
    end
  end

endmodule
