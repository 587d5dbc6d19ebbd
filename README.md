# Snakefly-HDEC

Snakefly-HDEC is an HPACK and QPACK header decompressor slice for a SmartNIC.
Header blocks and field sections for 32 connections arrive on a 128-bit
AXI4-Stream, three decode lanes parse them against per-connection dynamic
tables held in ECC-protected SRAM, and the decoded names and values leave on a
second 128-bit AXI4-Stream. A 16-bit register ring on its own 250 MHz clock
carries configuration, the static-table load and the error counters. The
block is one flat level, `hdec`, on ASAP7 at 1.0 GHz, with 21 SRAM macros.

![routed layout of run 19, signal metals M2 to M7](runs/hdec_routed.png)

The design is signed off. Run 19, a clean build of commit a6cca23 with the
ECO in three rounds (`runs/r19_signoff_pass.rst`), gave `SIGNOFF PASS` for
`hdec`, and every own check passed on its database. Release 1.1
(`doc/release_notes.rst`) is that layout with its hand-off views.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup WNS +10.7 ps, no endpoint under 0, sign-off extraction | run 19, a6cca23 |
| Hold at SS, TT and FF, both modes | no violation | +12.1 ps at FF, +25.0 ps at TT, +33.6 ps at SS | run 19, a6cca23 |
| Port registers at every corner | within 50 ps of the mean clock arrival | core-clock port registers in the functional mode 23.0 ps at SS, 28.8 ps at TT, 30.7 ps at FF, none of 570 over; sign-off's `port_skew_ns` figure, 31.7 ps, is the largest item over every mode and clock, the ring-clock port registers in the shift mode (limit 500 ps) | run 19, a6cca23; run 20 the same |
| Clock-pin slew at TT | at most 60 ps | 54.1 ps, none of 15,096 pins over | run 19, a6cca23 |
| Sustained decode, workload over four connections | 2 bytes a lane a cycle | 6.90 bytes a cycle with 3 lanes, 2.30 a lane | bench `workload`, run 19 |
| Huffman-only decode | 2 bytes a cycle | 2.11 bytes a cycle for the block, one lane fed at a time | bench `huffman`, run 19 |
| Indexed lookup to the farthest bank | 10 cycles or fewer | 7 cycles at every bank through the top on RTL and on the routed netlist; bank 7 is the farthest, 278.7 um from lane 2 | `scripts/lookup_latency.py`, run 19 |
| Standard cells | 84,244 with three lanes (the planned size) | 84,244 synthesized by sign-off's count; 14,327 um2 of logic cells after routing | run 19, a6cca23 |
| Starting utilization | 50% | 49.99% of the frozen core, 367.308 x 245.16 um; 54.61% of the core with macros after routing | run 19, a6cca23 |
| SLVT share of cells | at most 28% | 9.71% | `scripts/check_vt.py`, run 19 |
| Static IR drop per rail | at most 3% | 2.58% VDD (18.1 mV), 1.77% VSS (estimate: memories at their limit powers) | run 19, a6cca23 |
| Reserved M7 tracks | no block wiring | 1,925 tracks, no shape on any; the buses use none | `scripts/check_m7.py`, `doc/bus_plan.rst`, run 19 |
| Power in the workload | | 108.3 mW (estimate: memories at their limit powers) | run 19, a6cca23 |

The bench figures come from `signoff run signoff/hdec.toml` on the RTL of
the commit named. Figures that involve the SRAM macros rest on their
typical-only timing views and are estimates. Runs are listed in
`runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 38c0a22. Line coverage is 96.9% and branch
coverage 96.7% over the twelve bench runs (`make coverage`, in CI). A later
RTL change needs a reason from a report, a review or a failing test.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model tests, coverage, the flow through global placement with its checks in both modes, `signoff run --early`, the floorplan check and the feed-point check, the lookup latency through the top on RTL and on the placed netlist with the farthest bank named from the placement, the layout checks, scan shift and four-state reset on the placed and synthesized netlists, and the tests that each own check fails on damaged input |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the own checks and their tests |
| `make views`, `make check-views` | GDS, abstract LEF with the reserved M7 tracks open, Liberty for each corner, netlist, SPEF and SDC for each mode in `build/hdec/views/`, and their read-back in OpenROAD, OpenSTA and KLayout |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to each stage into `build/hdec/`; `eco` is the timing ECO on the routed database in three rounds (the first repairs and routes every signal net again, the second mends what is left and routes only the nets it changes, the third adds delay cells where the second one's routes moved hold and routes only signal nets), in the chain of `final` |
| `make own-checks` | SLVT share, utilization, reserved M7 tracks, scan shift, four-state reset and lookup latency on the routed database and netlist |
| `make coverage` | line and branch coverage of the RTL over every bench run |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the routed database |
| `make model` | the Murphi models (outside CI, about 18 minutes with a layout run beside it) |
| `make eco-src`, `eco-rtl`, `eco-upset` | the release 1.2 write-back: patched copy of the RTL and testbench, its lock, design, bench and mutant checks, and the own upset bench |
| `make eco-signoff`, `eco-views` | the write-back ECO from release 1.1's routed database to GDS, its sign-off and the own checks on it; its hand-off views, read back |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated netlist, database and log and is not
committed. CI on a clean clone with an empty HOME took 15.6 minutes on
a6cca23 (35.8 before its independent steps ran side by side).

## Status

`runs/signoff.csv` holds run 19's recorded figures, and `signoff/pending`
is empty. Known limits of the checks and the design:

- The scan check covers shift only. The lookup probe has one lookup in
  flight, from lane 0, and counts cycles in a simulation without delays.
  `scripts/cells_by_unit.py` tests itself only by its `--self-test` option,
  outside CI. The bus plan's cases in the layout check tests need a routed
  database, so they run in `make signoff` and are skipped, with a line saying
  so, on the placed database in CI.
- Equivalence passes with 82 of 46,970 compare points, at memory write-data
  inputs, resting on 20,000 random cycles rather than a proof.
- The ECO's second and third rounds keep a list of flops whose pins lost
  their access point in the route (`flow/eco_touch_access.txt`, one flop
  found in run 17); a round adds to the build's copy and runs again when
  another fails.
- The Huffman-only run reaches 2.11 bytes a cycle for the whole block. The
  ingress streams a job into its lane at the lane's pace and starts the next
  one only when the current job has entered its lane, so a long Huffman-only
  job keeps one lane busy at a time and the figure is one engine's rate. The
  block scales with lanes only on jobs short enough to overlap.
- The clock tree carries no non-default rule on its trunks. It is built with
  `-apply_ndr none`, because repair_timing after the tree stopped with
  ODB-0445 on the double-spacing rule of the root nets, so the trunks route
  at minimum width and spacing.
- No spare cells are placed, so the released layout allows no metal-only ECO.
  A functional change needs new placement and routing, as the write-back ECO
  of release 1.2 does.
- The specification's size was about 50,000 cells. With three lanes, the
  fewest allowed, the frozen RTL is 84,244, and that is the planned size
  (Specification, Size).

Closed since release 1.0: setup (-8.2 ps in run 15, +10.7 ps), hold (-9.5 ps
at FF in run 15, +12.1 ps), clock-pin slew (83.9 ps in run 15, 54.1 ps) and
Liberty slew (451 ps in run 15, 300.1 ps), by the ECO's second and third
rounds (`runs/r17_second_round.rst`, `runs/r18_hold_round.rst`).

Hand-off views (`make views`, read back by `make check-views`) are built
from run 19's database; `doc/release_notes.rst` lists them.

## Release 1.2 in progress

Release 1.2 adds a correction write-back in each data bank
(Specification, Correction write-back), made as a functional ECO on release
1.1's routed database. It is not built or signed off yet. Done so far:

- The specification and interface rules, reviewed (design-review rows E1
  to E5, W1 to W8 and M7), and the pipeline model with the write-back slot,
  which passes in 2.0 and 2.1 million states and whose five write-back
  variants each give a counterexample (`doc/model_results.rst`).
- The RTL and testbench change as patches in `eco/`, applied to a copy in
  `build/hdec_eco/src` by `make eco-src`. On the patched RTL the bench
  passes with the write-back sequences in its `ecc` run, the throughput is
  6.90 bytes a cycle (2.30 a lane), the mutant draw catches 27 of 30 and 18
  of 20, the own upset bench (`make eco-upset`) passes its 68 checks in
  each of banks 3, 0 and 7, and the lookup latency through the top is 7
  cycles at every bank. CI runs all of these (`ci-eco`).
- Release 1.1 rebuilds byte for byte from a clean checkout and still gives
  `SIGNOFF PASS` (run 20, `runs/r20_release_rebuild.rst`).
- The layout ECO (`eco/layout.mk`: `eco-synth`, `eco-cones`, `eco-place`,
  `eco-route`, `eco-touch`, `eco-layout`, `eco-signoff`, `eco-views`) is
  not closed. Run 21 (`runs/r21_writeback_eco_trial.rst`) read -1,374.6 ps
  extracted. Run 22 (`runs/r22_writeback_eco_placement.rst`) found the
  causes (cells of one bank placed on both sides of a memory, and a late
  clock cell of 545 to 621 ps), placed the patch with the global placer
  among the locked release cells, and reached -66.7 ps extracted after one
  repair round, with 0 router and antenna violations. Every remaining miss
  is a write-back slot's load decision, which follows the memory's read
  through the release's decoder. Run 23
  (`runs/r23_writeback_eco_late_slot.rst`), with a later slot clock, read
  -100.1 ps extracted (TNS -1.39 ns against -3.12), and its first repair
  round stopped in detailed route on a pin that lost its access point
  (DRT-1231), for which the repair rounds have no second session yet. The
  placement stage now ends with SLVT swaps at a 100 ps margin (run 24,
  -44.1 ps on its global routes in a fresh session, not routed). Fill, GDS, the ECO's sign-off
  (`signoff/hdec_eco.toml`, with the [frozen] table and goals of
  `signoff/hdec_eco_frozen.toml`), its own checks and its views have not
  been run.

`make signoff` followed by `make eco-signoff` is the intended release run
of 1.2; the second needs release 1.1's `build/hdec/6_final.odb`.
