# Snakefly-HDEC

Snakefly-HDEC is an HPACK and QPACK header decompressor slice for a SmartNIC.
Header blocks and field sections for 32 connections arrive on a 128-bit
AXI4-Stream, three decode lanes parse them against per-connection dynamic
tables held in ECC-protected SRAM, and the decoded names and values leave on a
second 128-bit AXI4-Stream. A 16-bit register ring on its own 250 MHz clock
carries configuration, the static-table load and the error counters. The
block is one flat level, `hdec`, on ASAP7 at 1.0 GHz, with 21 SRAM macros.

![routed layout of run 12, signal metals M2 to M7](runs/hdec_routed.png)

The design is not signed off. It has been built from a clean checkout to GDS
and run through the whole sign-off three times. Run 12 passes routing, DRC,
LVS, the RTL comparison, equivalence, crossings, structure, gate simulation,
power and the bench. It misses setup by 27.2 ps and hold at FF by 33.0 ps,
port skew (68.3 ps against 50), clock slew on two ring clock pins, the
Liberty slew on 47 pins and the VSS drop (4.49% against 3%) (see Status and
`runs/r12_gate_spots_and_margins.rst`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup WNS -27.2 ps (20 of 33,040 endpoints, TNS -0.12 ns) after routing, sign-off extraction | run 12, 05913cb |
| Hold at SS, TT and FF, both modes | no violation | -33.0 ps at FF in both modes (9 endpoints in func, 10 in shift), -7.7 ps at TT; none at SS | run 12, 05913cb |
| Sustained decode, workload over four connections | 2 bytes a lane a cycle | 6.90 bytes a cycle with 3 lanes, 2.30 a lane | bench `workload`, run 12 |
| Huffman-only decode | 2 bytes a cycle | 2.11 bytes a cycle for the block, one lane fed at a time | bench `huffman`, run 12 |
| Indexed lookup to the farthest bank | 10 cycles or fewer | 7 cycles at every bank on RTL, block RTL and the routed netlist | `scripts/lookup_latency.py`, run 12 |
| Standard cells | about 50,000 | 84,244 synthesized by sign-off's count (84,265 by Yosys), 13,968 um2 of logic after routing | run 12, 05913cb |
| Starting utilization | 50% | 56% at the floorplan on the 355.05 x 237.60 um core; 57.85% of the core with macros after routing | run 12, 05913cb |
| SLVT share of cells | at most 28% | 9.83% | `scripts/check_vt.py`, run 12 |
| Static IR drop per rail | at most 3% | 2.35% VDD, 4.49% VSS, both worst at the pointer file (estimate: memories at their limit powers) | run 12, 05913cb |
| Reserved M7 tracks | no block wiring | 1,861 tracks, no shape on any | `scripts/check_m7.py`, run 12 |
| Power in the workload | | 108.2 mW (estimate: memories at their limit powers) | run 12, 05913cb |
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
`build/venv`. `make model` needs Debian's rumur, and `make image` needs
ImageMagick.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model tests, coverage, the lookup latency on RTL and on the placed netlist, the flow through global placement with its checks in both modes, `signoff run --early`, the floorplan check, the layout checks, scan shift and four-state reset on the placed and synthesized netlists, and the tests that each own check fails on damaged input |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the own checks and their tests |
| `make views` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC in `build/hdec/views/` |
| `make place`, `cts`, `grt`, `route`, `final` | the flow up to each stage into `build/hdec/`; `make eco` is the ECO stage, outside the chain |
| `make own-checks` | SLVT share, utilization, reserved M7 tracks, scan shift, four-state reset and lookup latency on the routed database and netlist |
| `make coverage` | line and branch coverage of the RTL over every bench run |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the routed database |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated netlist, database and log and is not
committed. CI on a clean clone with an empty HOME takes about 20 minutes.

## Status

`runs/signoff.csv` holds run 12's recorded figures. Open, each with its
figure in `signoff/pending` where sign-off judges it:

- Setup -27.2 ps at SS (20 endpoints, lane insert and emit paths) and hold
  -33.0 ps at FF (scan inputs of late egress port registers), run 12. The
  flow ends global routing at +2.7 ps with a 25 ps margin; sign-off's
  extraction reads the worst paths about 50 ps slower.
- The ECO stage (`make eco`) repairs setup and hold in its own timing on
  run 12's database, but its detailed route stops on a connectivity break
  at an output port net; it is not in the chain of `make final`.
- Port skew 68.3 ps against 50 (132 of 570 port registers, the egress
  output registers), run 12. The gate tree's leaves in that corner hang on
  120 um wires; the flow read them 80 ps late only after global routing.
  `flow/port_skew.tcl` now balances the port registers after the tree,
  against the placement estimate of the clock wires, so it does not see
  that lateness. On run 12's placement it brings the flow's worst port
  register from 65.7 ps to 43.6 ps from the mean (run 13, post-tree report, tree
  built with commit 86fcdda); no routed run has it yet. The same balance on
  the global routes stopped repair with EST-0104 (inconsistent parasitics)
  after moving five gates, and was taken out of the flow.
- Clock-pin slew: two ring clock pins at 76.4 ps against 60 at TT; Liberty
  slew: 47 pins over 320 ps at SS, the worst at hold buffers (run 12).
- IR drop: VSS 4.49% against 3% at the pointer file; VDD 2.35% passes
  (run 12).
- Cell count: 84,244 synthesized cells (sign-off's count, run 12) against
  about 50,000. Three lanes are the fewest allowed.
- The outline is not frozen. The core is still the plan's 355 x 237 um, at
  56% utilization at the floorplan. At 50% of the synthesized instance area
  (11,106 um2 of cells and 34,412 um2 of macros, run 11) and 1.5 to 1, the
  core would be 369.54 x 246.24 um and the die 373.86 x 250.56 um.
- Hand-off views: `make views` writes them; they were generated from run 10
  only, whose timing is not closed.
- The Huffman-only run reaches 2.11 bytes a cycle for the whole block,
  because the ingress feeds long jobs to one lane at a time.
- The specification's port limits give `s_axis_tready` an input budget and
  `m_axis_tready` an output budget, because their patterns match the stream
  data. `signoff/hdec.toml` adds the right direction for each.
