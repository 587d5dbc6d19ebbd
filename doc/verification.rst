Verification
============

The top-level testbench ``tb/hdec_tb.sv`` drives the block only at its ports
and checks every egress beat against the output of the Python reference
model. The model (``model/``) implements the interface specification; the
generator ``tests/gen_cases.py`` runs it on each test's traffic and writes the
test's command file, ``tests/cases/NAME/cmd.hex``. The testbench selects the
file with ``+test=NAME``.

Command file
------------

One command a line, 64 hex digits (256 bits), read with ``$readmemh``. A line
that starts with ``//`` is a comment. Fields not listed are zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - [255:248]
     - Command
     - Fields
   * - 0x00
     - end
     - the test ends: drain, then BENCH PASS if nothing failed
   * - 0x01
     - beat
     - [127:0] ``s_axis_tdata``, [143:128] ``s_axis_tkeep``, [144]
       ``s_axis_tlast``, [183:145] ``s_axis_tuser``, [199:184] idle core
       cycles before the beat is offered
   * - 0x02
     - expect
     - one egress beat: [127:0] ``m_axis_tdata`` (bytes outside the keep are
       not compared), [143:128] ``m_axis_tkeep``, [144] ``m_axis_tlast``,
       [218:145] ``m_axis_tuser``, [231:224] phase
   * - 0x03
     - ring write
     - [15:0] address, [47:16] data, [49:48] expected status, [53:50] hop
       count
   * - 0x04
     - ring read
     - [15:0] address, [47:16] expected data, [79:48] mask of compared bits,
       [81:80] expected status, [85:82] hop count
   * - 0x05
     - drain
     - wait until every expected beat of the current phase has arrived;
       [31:0] time-out in core cycles
   * - 0x06
     - core reset
     - hold ``core_rst_n`` low for [15:0] core cycles, then start the next
       phase; with [16] set, offer the next beat command in the first cycle
       after the reset and check that ``s_axis_tready`` stays low until the
       sweep is done and decode is enabled
   * - 0x07
     - ring reset
     - hold ``ring_rst_n`` low for [15:0] ring cycles; with [16] set, send the
       next ring command in the first ring cycle after the reset
   * - 0x08
     - wait
     - [31:0] core cycles
   * - 0x09
     - mark start
     - start a throughput window
   * - 0x0A
     - mark end
     - end the window after a drain and print a figure: [7:0] 0
       ``decode_bytes_per_cycle``, 1 ``huffman_bytes_per_cycle``
   * - 0x0B
     - egress ready
     - [7:0] percentage of cycles with ``m_axis_tready`` high (100: always),
       from a fixed pseudo-random sequence
   * - 0x0C
     - wait for sweep
     - poll ``STATUS`` over the ring until bit 0 is set

Beat and ring commands run in file order, each on its own side: beats on the
ingress, ring accesses on the ring, so that ring accesses overlap traffic.
A drain, reset, wait or mark waits for both sides to finish the commands
before it.

Expected beats are loaded at the start and queued by connection and stream
handle. Every egress beat must equal the head of its queue. Beats of
different connections and streams may arrive in any order. A core reset
drops the expected beats of the ending phase that have not arrived, since
jobs in flight are lost by the reset. A beat that arrives with no expectation,
a mismatch, an unknown status or data on a ring response, or a drain that
times out is an error. The bench has a watchdog.

Throughput is the count of ``m_axis_tkeep`` bytes in non-record beats
between the window's marks, divided by its core cycles. A window below its
floor fails the run: 2 x ``LANES`` bytes a cycle for the decode figure and 2
for the Huffman figure. The run named
``workload`` also prints ``FIGURE lanes`` with the lane count that
``STATUS`` reports.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic
   * - ``workload``
     - two HPACK and two QPACK connections, several concurrent streams on
       each QPACK connection, realistic request and response headers; prints
       ``FIGURE decode_bytes_per_cycle`` and ``FIGURE lanes``
   * - ``huffman``
     - Huffman-coded literals only; prints ``FIGURE huffman_bytes_per_cycle``
   * - ``shared_bank``
     - the workload on connections 0, 8, 16 and 24, whose descriptors share a
       macro
   * - ``core_reset``
     - core reset in mid-traffic, a beat offered in the first cycle after it,
       reset while the egress is held back
   * - ``ring_reset``
     - ring reset in mid-traffic, a ring access in the first ring cycle after
       it, decoding carries on
   * - ``ecc``
     - single and double errors injected into the data banks and the blocked
       store
   * - ``blocked``
     - parked and replayed sections, header and trailer sections of one
       stream, store overflow, resubmit and resume, blocked-streams limit
   * - ``close``
     - close by a double error with parked sections, purge, reopen over the
       ring, initialize and cancel commands
   * - ``static_load``
     - static load, a write refused while decode is enabled
   * - ``malformed``
     - malformed representations, bad indices, Huffman errors, an encoder
       chunk cut inside an instruction, size updates, Required Insert Count
       wrap at a capacity of 1536
   * - ``order``
     - back-to-back jobs of one connection on different lanes with the banks
       busy, encoder insert followed at once by a section that reads it,
       empty strings and never-indexed fields, egress back-pressure
   * - ``edges``
     - indices past the static and dynamic tables, jobs cut inside a value
       or a Huffman string, literal names longer than 24 bytes with empty
       values, entries larger than the table, commands to closed
       connections, a full blocked store, errors while the egress is held,
       a job after a failed never-indexed field in each lane, two parked
       sections of one stream replayed while the first decodes, and a
       window of Huffman text in 6-bit and 7-bit code pairs; prints
       ``FIGURE huffman_bytes_per_cycle``

Gate-level and layout checks
----------------------------

The sign-off command simulates the bench on both netlists and proves them
against each other and against the RTL. The checks below cover what it does
not measure. Each runs in CI on the placed database and netlist and in
``make signoff`` on the routed ones, and each has a test that builds damaged
copies of its input and expects it to fail on every one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - ``scan_shift.py``
     - traces every chain from ``scan_in`` to ``scan_out`` in the netlist,
       then shifts a marker and a pseudo-random pattern through all 16
       chains in Verilator with ``scan_en`` and ``test_mode`` high, and
       compares each output with the chain's length and inversion parity
   * - ``reset_x.py``
     - four-state simulation in Icarus from all flops unknown through the
       reset sequence; ``s_axis_tready``, ``m_axis_tvalid`` and
       ``ring_out_valid`` must be known and low in and after reset
   * - ``lookup_latency.py``
     - indexed lookup latency at every bank on the table path RTL, on the
       block RTL and on a flat netlist, through the top bench with a bound
       probe on the lane's request counter and return register
   * - ``check_vt.py``
     - SLVT share of the standard cells, at most 28%
   * - ``check_utilization.py``
     - cell and macro area over the core, against a limit given to it
   * - ``check_m7.py``
     - no wire, via, patch, supply shape or pin on a reserved M7 track, the
       tracks taken from the track grid and the core origin
   * - ``flow/clock_gate_check.tcl``
     - every clock gate's clock pin on a net with one driver; the flow stops
       on it after the gate split, after the tree and before the final
       report, and its test disconnects one gate's clock pin

The scan and reset benches use simulation views of the scan flops and clock
gates in ``tb/asap7_seq_cells.v``, because the kit's sequential views let
data pass through several flops on one edge under Verilator. The scan check
covers shifting only, not capture, and has no delays.

Coverage
--------

``scripts/coverage.py`` builds the bench with Verilator line coverage, runs
every run, and counts the RTL's procedural lines and every decision arm (if
and else, both arms of each ``?:``, each case item). CI fails below 90% of
either. With the twelve runs the figures are 96.9% of lines and 96.7% of
branches. The code left unreached is the constant functions of the Hsiao
codes, default arms of complete case statements, the lanes' buffer overrun
flag, event-counter saturation and handshake waits that the bench's traffic
never holds.

Mutant survivors
----------------

The sign-off mutant draw catches 27 of 30 over all modules and 18 of 20 in
control logic (bars 85% and 70%). Three former survivors are caught by the
``edges`` run, and the five left change nothing that the interface defines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Effect
   * - ``hdec_huffman``, the two-symbol decision for a 6-bit code followed
       by a 7-bit code disabled
     - caught by ``edges``: its window of such pairs falls from 2.16 to 1.91
       bytes a cycle, below the floor of 2
   * - ``hdec_lane_bytes``, bit 1 of the next slot in ``parse_last`` stuck
       at 0
     - the parser may leave its drain state one cycle later after a failed
       job, and no run changes by a cycle
   * - ``hdec_clock_gate``, the reset term of a packer byte gate stuck low
     - the registers behind that gate have no reset and are written before
       any beat keeps their byte, so only ``m_axis_tdata`` bytes outside
       ``m_axis_tkeep`` can differ
   * - ``hdec_rf_32x46``, pointer-file read enable held high
     - the read data is used only in the cycle after a read of the same row
   * - ``hdec_lane_pack``, the clear term of the packer state stuck low
       (control)
     - caught by ``edges``: the flags of a never-indexed field cut by an
       error stay in the packer, and the next job of that lane starts with
       them
   * - ``hdec_dispatch``, entry 0 of ``lane_fold`` loaded in every cycle
       (control)
     - caught by ``edges``: the second parked section of a stream is
       replayed to another lane and leaves ahead of the first
   * - ``hdec_lane_pack``, a start comparison of ``lane_cur`` stuck high
       (control)
     - it belongs to byte 1 at position 14, which is taken only when the
       start is 13, where the comparison holds anyway
   * - ``hdec_dispatch``, bit 0 of ``lane_job`` stuck high in ``chained``
       (control)
     - a lane record never has its queued bit set without its running bit

The catch of the Huffman survivor rests on a throughput floor with 8% of
margin, and it is caught in lanes 0 and 2 but not in lane 1. The catches
of the packer and dispatcher survivors depend on the dispatcher's choice of
the lowest idle lane.
