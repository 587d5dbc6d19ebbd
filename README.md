# Snakefly-HDEC

Snakefly-HDEC is an HPACK and QPACK header decompressor slice for a SmartNIC.
Header blocks and field sections for 32 connections arrive on a 128-bit
AXI4-Stream, three decode lanes parse them against per-connection dynamic
tables held in ECC-protected SRAM, and the decoded names and values leave on a
second 128-bit AXI4-Stream. A 16-bit register ring on its own 250 MHz clock
carries configuration, the static-table load and the error counters. The
block is one flat level, `hdec`, on ASAP7 at 1.0 GHz, with 21 SRAM macros.

![routed layout of run 35, signal metals M2 to M7](runs/r35_routed.png)

Release 1.1 (`doc/release_notes.rst`) is signed off. Run 19, a clean build
of commit a6cca23 with the ECO in three rounds (`runs/r19_signoff_pass.rst`),
gave `SIGNOFF PASS` for `hdec`, and every own check passed on its database;
run 20 rebuilt it byte for byte at commit b1791a3, where `make signoff` still
rebuilds and signs off that release.

The RTL and constraints on this branch carry the repairs made after release
1.1 (Status). The RTL of commit 3241cb0 adds a Huffman engine of up to four
symbols a cycle and input queues of 24 beats a lane, and its bench meets
both Huffman-only goals (9.295 and 6.782 bytes a cycle, against 6).
Run 35, one uninterrupted `make signoff` of commit b558fca in a clean clone
(`runs/r35_repaired_rtl_signoff.rst`), is the last finished layout. It gave
`SIGNOFF OPEN hdec (not signed off): 27 passed; open: goals`, open on the
Huffman-only goal alone (0.898 bytes a lane a cycle against 2), with every
other check and every own check passing. Run 36, `make signoff` of commit
09524c5 (RTL of 3241cb0) in a clean clone, reached global route and was
stopped there: its timing repair stood at -126.0 ps after 3,451 moves and
no longer gained, and the lanes' Huffman engine had read -507.2 ps before
it (`runs/r36_four_symbol_engine.rst`). The design is not signed off. The
targets table gives run 35's layout figures and 3241cb0's bench figures.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup WNS +5.9 ps, no endpoint under 0, sign-off extraction (release 1.1: +10.7 ps) | run 35, b558fca |
| Hold at SS, TT and FF, both modes | no violation | +5.5 ps at FF, +9.1 ps at TT, +15.2 ps at SS, in both modes; the shift constraints hold the scan flops' SE pins at 1, so every flop is timed in the shift mode | run 35, b558fca |
| Port registers at every corner | within 50 ps of the mean clock arrival | core-clock port registers in the functional mode 41.1 ps at SS, 38.0 ps at TT, 36.5 ps at FF (`m_axis_tuser[59]`), none of 570 over | run 35, b558fca |
| Clock-pin slew at TT | at most 60 ps | 50.8 ps, none of 18,896 pins over | run 35, b558fca |
| Sustained decode, workload over four connections | 2 bytes a lane a cycle | 6.567 bytes a cycle (2.19 a lane) on the specification's workload of RFC 7541 C.4 and C.6 blocks and QPACK sections, the lowest window; 8.689 on Huffman-coded request and response blocks beside QPACK sections of dynamic references, with the ingress always full (figure 8), 8.796 on connections 0, 8, 16 and 24 (figure 9), and 8.688 to 8.706 over the eight draws of `make decode-draws` (run 35's RTL: 6.16, 6.37, and 6.37 to 6.44) | bench `workload` and `make decode-draws`, 3241cb0 |
| Huffman-only decode over four connections | 2 bytes a lane a cycle | 9.295 bytes a cycle (3.10 a lane) on blocks of ten literal field lines (figure 1), and 6.782 (2.26 a lane) on jobs of six lines with values of 40 to 200 symbols, 27 to 60 beats (figure 10). Run 35's RTL read 2.694 and 2.367; its verdict was open on this goal | bench `huffman`, 3241cb0 |
| Indexed lookup to the farthest bank | 10 cycles or fewer | 7 cycles at every bank through the top on RTL and on the routed netlist; bank 7 is the farthest, 318.7 um from lane 0 | `scripts/lookup_latency.py`, run 35 |
| Standard cells | 84,244 with three lanes (the planned size) | 115,616 synthesized for the RTL of 3241cb0 (run 35's RTL: 96,562 by sign-off's count, 126,252 cells after routing; release 1.1: 84,244) | run 36's synthesis; run 35 |
| Starting utilization | 50% | not met: 55.9% of the frozen core, 367.308 x 245.16 um (50,373.7 um2 of cells and macros), against 49.99% for release 1.1; run 35's RTL filled 52.2%, and 58.07% of the core with macros after routing | run 36's synthesis, 3241cb0; run 35 |
| SLVT share of cells | at most 28% | 8.59% | `scripts/check_vt.py`, run 35 |
| Static IR drop per rail | at most 3% | 2.80% VDD (19.6 mV at the pointer file), 2.52% VSS (17.7 mV) (estimate: memories at their limit powers) | run 35, b558fca |
| Reserved M7 tracks | no block wiring | 1,925 tracks, no shape on any; the buses use none | `scripts/check_m7.py`, run 35; `doc/bus_plan.rst`, run 19 |
| Power in the workload | | 115.6 mW at TT (estimate: memories at their limit powers) | run 35, b558fca |

The layout figures (timing, clocks, IR drop, power, cells after routing)
are those of run 35, the last finished layout, whose RTL (b558fca) had the
two-symbol engine and queues of seven beats. The bench figures come from
the bench built as in sign-off on the RTL of the commit named. The
throughput figures are those of the sign-off goals
`decode_bytes_per_lane_cycle`, `huffman_bytes_per_lane_cycle` and
`huffman_long_bytes_per_lane_cycle`. Figures that involve the SRAM macros
rest on their typical-only timing views and are estimates. Runs are listed
in `runs/runs.rst`.

## RTL freeze

Release 1.1's RTL was frozen at commit 38c0a22. The repaired RTL changes it
only where a bench case failed, and was laid out at commit b558fca (run
35). The RTL of commit 3241cb0 adds the four-symbol Huffman engine and the
input queues of 24 beats, because the Huffman-only goals failed on run 35's
RTL. Line coverage is 97.0% and branch coverage 97.3% over the twelve bench
runs (`make coverage`, in CI on a5a0314). A later RTL change needs a reason
from a report, a review or a failing test.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `hdec` |
| `tb/` | top-level testbench, simulation views of the SRAM macros and of the scan flops and clock gates, gate-level benches |
| `model/` | Python reference model, Huffman code and static tables, Murphi models |
| `tests/` | case generator, model tests, generated command files in `tests/cases/`, tests of the own checks |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | Tcl flow on OpenROAD-flow-scripts: synthesis, floorplan, power grid, scan, placement, clock tree, ECO, reports |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, microarchitecture, bus plan, integration notes, verification, design review, model results |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only `SIGNOFF PASS` from `signoff run signoff/hdec.toml` counts as signed
off. It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with its built-in slang reader, Verilator, Icarus Verilog, Python 3, and the
ASAP7 kit of the flow. The model tests use pytest and the PyPI packages hpack
and pylsqpack as independent encoders, installed by `.ci/run` into
`build/venv`, and the ECO's cone analysis uses python-sat, which `make`
installs into `build/hdec_eco/venv`. `make model` needs Debian's rumur, and `make image` needs
ImageMagick.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model tests, coverage, the flow through global placement with its checks in both modes, `signoff run --early`, the floorplan check and the feed-point check, the lookup latency through the top on RTL and on the placed netlist with the farthest bank named from the placement, the layout checks, scan shift and four-state reset on the placed and synthesized netlists, the shift-mode constraint tests on a small gated chain, and the tests that each own check fails on damaged input |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the own checks and their tests |
| `make views`, `make check-views` | GDS, abstract LEF with the reserved M7 tracks open, Liberty for each corner, netlist, SPEF and SDC for each mode in `build/hdec/views/`, and their read-back in OpenROAD, OpenSTA and KLayout |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to each stage into `build/hdec/`; `eco` is the timing ECO on the routed database in three rounds (the first repairs and routes every signal net again, the second mends what is left and routes only the nets it changes, the third adds delay cells where the second one's routes moved hold and routes only signal nets), in the chain of `final` |
| `make own-checks` | SLVT share, utilization, reserved M7 tracks, scan shift, four-state reset and lookup latency on the routed database and netlist |
| `make coverage` | line and branch coverage of the RTL over every bench run |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the routed database |
| `make model` | the Murphi models (outside CI, about 18 minutes with a layout run beside it) |
| `make insert-count` | the bench on `tests/cases/long`: insert counts past 65,536 and 131,072, and parked sections released by long encoder chunks (outside CI, about a minute with the build) |
| `make decode-draws` | eight draws of the sustained-decode traffic of the `workload` run's timed windows, four seeds on each of two connection sets, each figure and the lowest (outside CI, about a minute) |
| `make order-probe`, `hold-proof` | the twelve bench runs with a probe of the table manager's close and insert-word orders, and the proof that its lookup hold changes no grant (outside CI, about a minute) |
| `make mutant-proof` | the proofs that the two surviving control mutants of the sign-off draw change no output, each beside a check that must fail (outside CI, about 16 s) |
| `make eco-src`, `eco-rtl`, `eco-upset` | at commit 5492315, the release 1.2 write-back: patched copy of the RTL and testbench, its lock, design, bench and mutant checks, and the own upset bench |
| `make eco-signoff`, `eco-views` | at commit 5492315, the write-back ECO from release 1.1's routed database to GDS, its sign-off and the own checks on it; its hand-off views, read back |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated netlist, database and log and is not
committed. CI on a clean clone with an empty HOME took 58.5 minutes on
a5a0314, beside a layout run of 12 threads (17.5 minutes alone on d70e52a,
whose design had 96,562 cells).

## Status

`runs/signoff.csv` holds run 35's recorded figures (`make signoff
SIGNOFF_ARGS=--record`). `signoff/pending` lists one open miss, the starting
utilization with its figure; the floorplan check reports it and passes
while it is listed. The Huffman-only goal that kept run 35's verdict open
is met at the bench by the RTL of 3241cb0, which has no finished layout
yet.

Repairs since release 1.1, each with a bench case or check that fails on release
1.1's RTL (`doc/verification.rst` lists them):

- A job that stops at an error drains the lookups that its lane asked
  ahead, so the lane retires and the connection closes.
- The lane's byte buffer holds 48 bytes written back to back, so a literal
  name waits for its value length however the job was cut into beats
  (replayed sections come in beats of seven bytes).
- The dispatcher's purge and reopen picks are registered with their
  summaries, so an error no longer purges connection 0's parked sections.
- A section that cannot be parked takes the parked sections of its stream
  out of the store with a resubmit record each, ahead of its own
  (Interface, QPACK blocked sections and resubmit).
- A ring reset drops whole frames.
- A close purges the parked sections of its connection only once no job
  of the connection is in a lane (Specification, Ordering rule 10), so the
  purge record of a parked section follows the whole answer of an earlier
  section of its stream.
- QPACK references resolve by their distance from the Required Insert
  Count, so indices of 256 or more decode, and a Sign bit of 1 with Delta
  Base at or above the whole Required Insert Count is error 0x06.
- Static answers of 32 rows are counted whole.
- A table-modifying job of 64 inserts or more releases every parked section
  of its connection, so one encoder chunk may carry the insert count any
  distance past a Required Insert Count.
- The shift mode holds the scan flops' SE pins at 1 in place of `scan_en`,
  so the clock gates pass their clocks and every flop is timed; CI holds
  the shift mode to its unconstrained endpoints.
- The ingress keeps an input queue of 24 beats a lane, the lane's Huffman
  engine decodes up to four symbols a cycle, the static tables take a new
  lookup each cycle with several in flight, the table unit commits in fewer
  cycles and answers a job's open earlier, and a lane takes its next job
  while the one before retires.

Known limits of the checks and the design:

- The RTL of 3241cb0 has no finished layout. In run 36 the four-symbol
  engine's loop read -507.2 ps on global routes before repair, and the
  table unit's path from a descriptor macro through its adder read -126.0
  ps when repair stopped gaining. `runs/r36_engine_pair_chain.patch`
  shortens the engine's loop (its worst path after placement +1.6 ps,
  against -99.8 ps in run 36; after the tree's repair -33.9 ps and 740
  endpoints against -64.1 ps and 1,534) and decodes the same symbols in the same
  cycles; it is outside the RTL and CI until a layout shows its gain, and
  it applies to the RTL of this commit. Global route's early hold cells
  took about 50 minutes for 3,753 cells in run 36.
- A job longer than its lane's queue of 24 beats and two byte slots holds
  the ingress until the lane has read part of it, so Huffman-only jobs of
  about 40 beats and more keep fewer than three lanes busy. Figure 10's
  jobs of 27 to 60 beats read 6.782 bytes a cycle, 13% above the goal.
- A string's first engine entry is decoded from its first feed word alone,
  so back-to-back strings take up to one cycle more than a quarter of
  their short codes (Specification, Throughput).
- The specification's workload meets its figure by 9.5% (6.567 bytes a
  cycle). The ordering
  sweeps of the `order` run aim at the orderings they rely on, with gaps centred on this RTL's timing by a
  probe outside the bench. Of six one-line breaks of those orderings that
  passed them, three now fail the `order` run, the lookup hold during a
  table operation is proved to change no grant (`make hold-proof`), and
  the close that waits for the table unit and the insert word that waits
  for queued lookups change nothing the bench can see. Without its wait a
  close comes one or two cycles earlier and changes nothing else, and the
  insert word's order rests on the lanes' lookup order, which `make
  order-probe` checks on the bench's traffic without a proof. The open
  taken while the slot is active fails in one trial of nine only, whose
  timing a change of the RTL can move (Verification, Ordering cases).
- The RTL of 3241cb0 fills 55.9% of the fixed outline at the start, and
  59.6% after placement (CI on a5a0314), against the floorplan check's
  band of 45% to 60%. The check reports the starting miss and fails only if
  it is not listed in `signoff/pending`.
- Run 35 (RTL of b558fca) closed with thin margins: setup +5.9 ps at SS,
  hold +5.5 ps at FF, port-register skew 41.1 ps of 50. About three quarters of the delay
  cells at scan inputs serve the 15 ps hold margin rather than a violation
  (`runs/r28_repaired_rtl_routed.rst`). With the pointer file's M6 pairs
  2.16 um apart, detailed routing took 28 minutes at 12 threads in run 35,
  and the drop over the file reads 2.80% of VDD (limit 3%).
- The port balance rests on placement estimates at the tree stage and on
  the first ECO round's extraction before its full reroute, and nothing
  balances port registers after that reroute. In run 30 (RTL of ec7df80)
  this left three ingress registers 63.1 ps early and failed sign-off;
  the ECO's setup swaps also leave delay cells alone, which left an input
  path of that run 7.2 ps short. Run 34 tried a pad of early port
  registers in the second ECO round and faster flavours for delay cells
  with hold slack, on run 30's databases; neither is in the flow, since
  run 35 closed without them (`runs/r34_port_register_pad.rst`; the patch
  applies to the flow of b558fca and of this commit).
- Run 28 failed the rtl check because the clock-gate split named copies
  like numbered RTL nets; the copies are now named `GATE_copyN`, and run 35
  passes the check.
- Insert counts near 65,536, where the Required Insert Count carried with
  a section saturates, and past 0x1ff00, where the high count bits stop,
  are checked only by `make insert-count`, outside CI (Verification,
  Insert counts).
- Found and not repaired: when a replayed parked section fails, a second
  section of its connection released by the same insert gets 0x09, where
  the reference model gives 0x0A; static-table rows written after
  `CONTROL` has been cleared and decode enabled again report done but are
  not used.
- `make views` runs the finish and the GDS stream again, since the `final`
  target has no file check. On run 35 the database came out the same; the
  GDS carries a new write time in its header and was not compared shape by
  shape with the one that sign-off judged, on which DRC and LVS were then
  run again (`runs/r35_repaired_rtl_signoff.rst`).
- The customer's sustained-decode reading of 5.94 to 6.03 bytes a cycle,
  taken on the RTL with queues of five beats, was never reproduced on the
  bench. The RTL of 3241cb0 reads 8.689 on the bench's traffic of that
  description; the two-symbol engine read 6.09 there with five beats.
- The hand-off shift SDC holds one case-analysis line for each scan flop.
- The Murphi messages model follows the stream take-out and the host
  procedure of Integration, Resubmit, and a whole run of `make model` on
  c351ce6 passed (Model Results).
- The scan check covers shift only. The lookup probe has one lookup in
  flight, from lane 0, and counts cycles in a simulation without delays.
  `scripts/cells_by_unit.py` tests itself only by its `--self-test` option,
  outside CI. The bus plan's cases in the layout check tests need a routed
  database, so they run in `make signoff` and are skipped, with a line saying
  so, on the placed database in CI.
- Equivalence passed in release 1.1 with 82 of 46,970 compare points, at
  memory write-data inputs, resting on 20,000 random cycles rather than a
  proof.
- The ECO's second and third rounds keep a list of flops whose pins lost
  their access point in the route (`flow/eco_touch_access.txt`, one flop
  found in run 17); a round adds to the build's copy and runs again when
  another fails.
- The clock tree carries no non-default rule on its trunks. It is built with
  `-apply_ndr none`, because repair_timing after the tree stopped with
  ODB-0445 on the double-spacing rule of the root nets, so the trunks route
  at minimum width and spacing.
- No spare cells are placed, so the released layout allows no metal-only ECO.

Closed in release 1.1: setup (-8.2 ps in run 15, +10.7 ps), hold (-9.5 ps
at FF in run 15, +12.1 ps), clock-pin slew (83.9 ps in run 15, 54.1 ps) and
Liberty slew (451 ps in run 15, 300.1 ps), by the ECO's second and third
rounds (`runs/r17_second_round.rst`, `runs/r18_hold_round.rst`).

Hand-off views (`make views`, read back by `make check-views`) of release
1.1 are built from run 19's database; `doc/release_notes.rst` lists them.
Those of run 35's database were built and read back in its clone; they are
not a release.

## Release 1.2: the correction write-back, waiting

Release 1.2 adds a correction write-back in each data bank (Specification,
Correction write-back), made as a functional ECO on a signed-off routed
database. Run 35 laid out the repairs up to b558fca, with a verdict open
on the Huffman-only goal alone, which the RTL of 3241cb0 now meets at the
bench. The write-back ECO waits for a signed-off layout of that RTL.
Its patches (`eco/rtl.patch`, `eco/tb.patch`) are made against release
1.1's RTL and do not apply to the repaired RTL, so its targets (`make
eco-src`, `eco-rtl`, `eco-upset`, `eco-place` to `eco-signoff`,
`eco-views`) are outside CI and `make signoff`, and run at commit 5492315.
At that commit the patched RTL passed its bench, mutant draw and upset
bench, and the layout ECO on release 1.1's database was not closed (run 22
read -66.7 ps extracted after one repair round, run 24 -44.1 ps on its
global routes; `runs/r22_writeback_eco_placement.rst`,
`runs/r23_writeback_eco_late_slot.rst`).
