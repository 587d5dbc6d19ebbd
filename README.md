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
1.1 (Status). Run 35, one uninterrupted `make signoff` of commit b558fca in
a clean clone (`runs/r35_repaired_rtl_signoff.rst`), laid them out and gave
`SIGNOFF OPEN hdec (not signed off): 27 passed; open: goals`. The open item
is the Huffman-only throughput goal that `signoff/pending` lists as a miss
of the RTL (0.90 bytes a lane a cycle against 2); every other check passes,
among them setup (+5.9 ps at SS), hold (+5.5 ps at FF), port-register skew
(41.1 ps at SS, limit 50), clock-pin slew, IR drop, DRC, LVS and the rtl
check, and every own check passes on its database. By the command's rule
the repaired design is not signed off while that goal stands unmet. The
targets table gives run 35's figures.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup WNS +5.9 ps, no endpoint under 0, sign-off extraction (release 1.1: +10.7 ps) | run 35, b558fca |
| Hold at SS, TT and FF, both modes | no violation | +5.5 ps at FF, +9.1 ps at TT, +15.2 ps at SS, in both modes; the shift constraints hold the scan flops' SE pins at 1, so every flop is timed in the shift mode | run 35, b558fca |
| Port registers at every corner | within 50 ps of the mean clock arrival | core-clock port registers in the functional mode 41.1 ps at SS, 38.0 ps at TT, 36.5 ps at FF (`m_axis_tuser[59]`), none of 570 over | run 35, b558fca |
| Clock-pin slew at TT | at most 60 ps | 50.8 ps, none of 18,896 pins over | run 35, b558fca |
| Sustained decode, workload over four connections | 2 bytes a lane a cycle | 6.16 bytes a cycle (2.05 a lane) on the specification's workload of RFC 7541 C.4 and C.6 blocks and QPACK sections, the lowest window; 6.37 on Huffman-coded request and response blocks beside QPACK sections of dynamic references, with the ingress always full (figure 8), and 6.37 to 6.44 over the eight draws of `make decode-draws`. A reading of 5.94 to 6.03 was reported at the ports for traffic of the same description on the RTL with queues of five beats, where the bench's draws read 6.09 to 6.20, so the bench's traffic may read 2 to 3% above such traffic | bench `workload` in run 35's sign-off; `make decode-draws`, d96b96f |
| Huffman-only decode over four connections | 2 bytes a lane a cycle | not met: 2.69 bytes a cycle for the block (0.90 a lane), against 2.11 with one lane fed at a time in release 1.1; the one open item of run 35's verdict | bench `huffman` in run 35's sign-off |
| Indexed lookup to the farthest bank | 10 cycles or fewer | 7 cycles at every bank through the top on RTL and on the routed netlist; bank 7 is the farthest, 318.7 um from lane 0 | `scripts/lookup_latency.py`, run 35 |
| Standard cells | 84,244 with three lanes (the planned size) | 96,562 synthesized by sign-off's count, 17,443.4 um2 of logic cells and 126,252 cells after routing (release 1.1: 84,244, 14,327 um2) | run 35, b558fca |
| Starting utilization | 50% | not met: 52.2% of the frozen core, 367.308 x 245.16 um (46,976.2 um2 of cells and macros), against 49.99% for release 1.1; 58.07% of the core with macros after routing | `make synth`, d96b96f; run 35 |
| SLVT share of cells | at most 28% | 8.59% | `scripts/check_vt.py`, run 35 |
| Static IR drop per rail | at most 3% | 2.80% VDD (19.6 mV at the pointer file), 2.52% VSS (17.7 mV) (estimate: memories at their limit powers) | run 35, b558fca |
| Reserved M7 tracks | no block wiring | 1,925 tracks, no shape on any; the buses use none | `scripts/check_m7.py`, run 35; `doc/bus_plan.rst`, run 19 |
| Power in the workload | | 115.6 mW at TT (estimate: memories at their limit powers) | run 35, b558fca |

The bench figures come from `signoff run signoff/hdec.toml` on the RTL of
the commit named; run 35's sign-off ran the bench on b558fca. The
throughput figures are those of the sign-off goals
`decode_bytes_per_lane_cycle` and `huffman_bytes_per_lane_cycle`; the second
stands in `signoff/pending` as open. Figures that involve the SRAM macros rest on their
typical-only timing views and are estimates. Runs are listed in
`runs/runs.rst`.

## RTL freeze

Release 1.1's RTL was frozen at commit 38c0a22. The repaired RTL changes it
only where a bench case failed, and is frozen at commit b558fca, the RTL of
run 35's layout.
Line coverage is 97.0% and branch coverage 96.9% over the twelve bench runs
(`make coverage`, in CI, on 5a792a2). A later RTL change needs a reason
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
committed. CI on a clean clone with an empty HOME took 17.5 minutes on
d70e52a.

## Status

`runs/signoff.csv` holds run 35's recorded figures (`make signoff
SIGNOFF_ARGS=--record`). `signoff/pending` lists two open misses of the
repaired RTL, the Huffman-only throughput goal and the starting
utilization, each with its figure. The first keeps the sign-off verdict at
OPEN; the floorplan check reports the second and passes while it is listed.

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
- The ingress keeps an input queue of seven beats a lane, the static
  tables take a new lookup each cycle with several in flight, the table
  unit commits in fewer cycles and answers a job's open earlier, and a
  lane takes its next job while the one before retires.

Known limits of the checks and the design:

- The Huffman-only miss keeps sign-off's verdict at OPEN: a block of 24
  to 29 beats holds the ingress behind a running job (Microarchitecture,
  Throughput), and the engines' own bound on that text is 5.94 bytes a
  cycle. A bench trial with queues of 32 beats a lane read 5.56, with
  about 4,300 um² more area than the fixed outline can take.
- The specification's workload meets its figure by 2.6% (6.16 bytes a
  cycle), and the sustained-decode windows by 6.2% (6.37). The ordering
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
- The repaired RTL fills 52.2% of the fixed outline at the start. The
  floorplan check reports that miss and fails only if it is not listed in
  `signoff/pending`.
- Run 35 closed with thin margins: setup +5.9 ps at SS, hold +5.5 ps at
  FF, port-register skew 41.1 ps of 50. About three quarters of the delay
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
  run 35 closed without them (`runs/r34_port_register_pad.rst`).
- The queues of seven beats raise the sustained-decode figure, but no bench
  window reads under 6 bytes a cycle on the RTL with five beats: the bench's
  traffic of the described kind read 6.09 there, and 6.10 to 6.15 with
  Huffman text drawn from every symbol of at most 8 bits (command files
  outside the bench). The reading of 5.94 to 6.03 reported at the ports has
  not been reproduced. With seven beats, global route read -237.0 ps before
  repair at a lane's Huffman engine, against -178.7 ps (run 31), and run
  35, with hold at memory and scan inputs mended first, -148.5 ps.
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
database. The repairs above are now laid out (run 35), with a verdict
that is open on the listed Huffman-only goal alone; the write-back ECO on
run 35's database has not been started.
Its patches (`eco/rtl.patch`, `eco/tb.patch`) are made against release
1.1's RTL and do not apply to the repaired RTL, so its targets (`make
eco-src`, `eco-rtl`, `eco-upset`, `eco-place` to `eco-signoff`,
`eco-views`) are outside CI and `make signoff`, and run at commit 5492315.
At that commit the patched RTL passed its bench, mutant draw and upset
bench, and the layout ECO on release 1.1's database was not closed (run 22
read -66.7 ps extracted after one repair round, run 24 -44.1 ps on its
global routes; `runs/r22_writeback_eco_placement.rst`,
`runs/r23_writeback_eco_late_slot.rst`).
