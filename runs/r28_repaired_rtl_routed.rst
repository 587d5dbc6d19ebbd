Run 28: the repaired RTL routed, and sign-off before the ECO
============================================================

Run 28 carried run 26's global-routed database (RTL of cef51cc, which
differs from 040d222 in one comment) on through detailed routing, in a
worktree of 040d222 at 6 threads. The routed database was then finished
and judged by the sign-off command without the ECO, to give the first
sign-off figures of the repaired RTL, while the ECO went on in the same
build at 11 threads. It is pieced together from runs 26 and 28 and from
two flow fixes made during the run, so it is no release run.

Detailed routing
----------------

Detailed routing took 9,352 s and all 64 iterations, against 37 minutes at
8 threads for release 1.1 (run 14), and ended with no violation. From the
tenth iteration on, every marker lay within 2 um of the pointer register
file (``u_table_mgr.pointers.macro``, 111.4 to 117.5 um by 215.8 to
232.6 um), mostly M6 spacing and shorts against VDD and VSS:

::

   Viol/Layer          M4     M5     M6     V6     M7
   Metal Spacing        0      1     16      0      0
   Short                2      0     38      1      1

   iterations 0 to 63: 40614 5103 3828 255 119 ... 262 188 113 ... 49 9 4 14 13 3 0

The register file's own grid puts an M6 pair every 1.08 um and an M5
strap every 0.54 um over it (``flow/pdn.tcl``), which leaves few tracks
for the nets that cross it, and the repaired table unit and its hold
delay cells at the file's pins add to them. The grid density was set for
IR drop in release 1.1. A sparser M6 pattern over the file, or keeping
crossing nets away from it, has not been tried.

Sign-off before the ECO
-----------------------

``make -o eco final`` finished the routed database as it was, and
``signoff run signoff/hdec.toml`` judged it at 3 threads from the
worktree. The lock is not applicable there. ``r28_routed.png`` shows that
GDS with the signal metals M2 to M7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -41.2 ps, 19 of 39,515 endpoints, -0.219 ns in all, worst
       ``u_table_mgr.work_max[0]`` to ``u_table_mgr.unit_state[1]``
   * - hold at FF / TT, both modes
     - -30.2 ps, 14 endpoints / -13.1 ps, 4 endpoints, worst
       ``u_regs.conn_config[17][2]`` to the pointer file's
       ``wdata_in[35]``; the shift mode now times every flop and reads the
       same as the functional mode
   * - Liberty slew and capacitance
     - 19 pins over 320 ps at SS (worst 560 ps at a scan input of lane 1),
       one delay cell's output 0.3 fF over its limit
   * - clock-pin slew at TT
     - 267.6 ps at ``u_egress.skid_valid``, 6 of 18,056 pins over 60 ps
   * - port registers
     - 68.7 ps at SS from the mean arrival, 69 of 570 over 50 ps
   * - rtl
     - fails: 9 clock-gate enables differ from the RTL (copies that gate
       ``u_dispatch.lane_fold`` and ``u_regs.conn_config``), 3,252
       registers unmatched and 349 undecided. Not traced. The bench on the
       same netlist (gatesim, 24 of 24) and the netlist against synthesis
       (equiv) pass.
   * - DRC
     - pass, the deck on 190 of the die's 950 windows as the command draws
       them
   * - IR drop, power
     - 2.58% (18.1 mV), 113.2 mW, estimates resting on the memories' limit
       powers
   * - routing, LVS, grid, placement, macros, crossings, equiv, gatesim,
       coverage, mutants, constraints
     - pass
   * - goals, record
     - the Huffman-only goal stays open (2.48 bytes a cycle); record fails,
       since ``runs/signoff.csv`` holds release 1.1's figures

The verdict line::

   SIGNOFF FAIL hdec (not signed off): 22 passed; failed: rtl, slack, clocks, electrical, record; open: goals

The layout has 112,438 standard cells, 9.05% of them SLVT
(``scripts/check_vt.py``), and 16,412 um² of logic cells.

The own checks (``make -o final own-checks check-tests``) all pass on it:
SLVT 9.05%, cells and macros 56.93% of the core, no M7 shape on any of the
1,925 reserved tracks, 16 chains flush (315 to 1,183 flops), the reset
check in three scenarios, and lookup latency 7 cycles at every bank, bank 7
the farthest at 300.8 um from lane 2. The check tests pass, 15 layout
cases, 10 gate cases and 9 shift-constraint cases.

These are the figures that the ECO exists to close. Release 1.1 read
-8.2 ps of setup and -9.5 ps of hold after its first ECO round (run 15).

The ECO
-------

The ECO's first round stopped twice at the port-register balance
(``eco.tcl`` line 33, invalid command name "NULL"). The tree stage had
already made delay buffers named ``port_skew_0`` onwards, and the ECO's
round numbered its own from 0 again, so ``dbNet_create`` returned NULL for
a taken name. Commit 29fbc3f numbers a later round's buffers past the
names in use, and the round then delayed 30 early port registers. A guard
committed first (5f1fbcd) addressed another NULL and did not cure the stop;
29fbc3f takes it out. Release 1.1's layout never needed the delay branch
in the ECO.

After its repairs, on its own estimates, the round read hold +20.0 ps and
setup -18.0 ps (RSZ-0062), with 10,103 cells added, resized, moved or
reconnected. It then routed every signal net again, which took about 1.7
hours at 11 threads and ended with 5 router violations, and on its own
extraction it read:

::

   tns max -4245.3
   wns max -175.3
   worst slack min -3.1
   eco: worst port register m_axis_tdata\[121\]$_DFF_P_ at -66.5 ps from its clock's mean arrival (slow), extracted wires

Setup is thus far worse after the round than before it (-41.2 ps), where
release 1.1's first round left -8.2 ps. The second round had started when
the run was stopped.

Traced after the run
--------------------

The ECO's setup loss. The worst paths on the round's database with its own
extraction (``5_4_eco_after.spef``, read for each corner) run through chains
of the round's delay cells, five HB4xp67 between ``g_lane[1]``'s packer
``cur_valid`` and ``out_data[114]`` (-175.1 ps), and a HB1xp67 that slew
repair placed as a wire buffer on a 29 fF net, 541 ps of slew, on the way to
bank 4's ``wd_in[13]`` (-175.3 ps). The round had balanced the port
registers first, and that edit retapped two leaf buffers onto
``clknet_2_3_0_core_clk`` and delayed 30 registers, changing 141 nets of the
tree. A changed net loses its extracted parasitics and is timed without
wires (EST-0027). Repeating only that edit on the routed database moved hold
at FF from -34 ps to -105.4 ps at lane 1's ``out_data[80]``, and the round's
hold repair saw 4,570 endpoints with hold misses where the extraction had a
few dozen. Its delay cells then cost setup once routed. Commit c9c8792 moves
the balance after the repairs, and 96c21be gives slew repair placement
estimates for new nets (run 29).

The rtl check. The clock-gate split named a copy ``GATE_N``, so the copy
``_163522__1`` of a numbered gate reads, letters and digits alone, as bit 1
of the RTL net ``_163522_``. The check paired eight such copies with the
registers behind those bits (``u_table_mgr.entry_words[1][1]``,
``u_regs.reopen_conn[0]``, three bits of lane 1's parser state, three bits of
``u_table_mgr.queue_count``), found them different, and left 3,252 registers
whose next state depends on those registers unmatched. The ninth item is
the check's guess of a recoded state machine. Each copy has its gate's
enable, test enable and a clock from the tree. With the 1,508 copies of run
28's database renamed ``GATE_copyN`` in a copy of it, ``signoff run --only
rtl`` passes, 7 of 7 items, with 18,082 of 18,147 registers proved and no
difference in 64 random runs of 20,000 cycles (1,104 s). Commit 66ad719
names the copies so.

Hold cells
----------

The flow's hold heading counts 14,934 cells on run 26's database: 14,815
HB4xp67, 10 HB1xp67 and 109 buffers, 1,512 um² of HB4xp67 alone. Of them,
11,234 drive scan inputs (SI). On the tree before repair, with placement
parasitics, 2,791 of the 18,056 scan inputs were below 0 ps of hold and
8,210 more within the 15 ps repair margin, so about three quarters of the
scan-input cells serve the margin rather than a violation. The D pins had
670 below 0 and 851 within the margin.

Not run or not finished
-----------------------

The views were not written. The ECO's second and third rounds, its sign-off, and a clean uninterrupted
build of the current RTL were not reached in this session.
