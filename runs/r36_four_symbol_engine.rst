Run 36: four-symbol Huffman engine and queues of 24 beats
=========================================================

A clean clone of commit 09524c5 (RTL of commit 3241cb0) beside the project's
checkout started ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
2026-12-26 at 00:40, with an empty build folder (a link to a folder under
``/var/cache``). It is the first layout of the RTL that meets both
Huffman-only goals at the bench. The lock check passes in such a clone.
From 01:12 to 02:10 a CI run on a clean clone of a5a0314 shared the machine.

Result
------

The run reached global route and was stopped there at 05:03, after 4 h 23
min, because its timing repair no longer gained: setup stood at -126.0 ps
(TNS -24.8 ns) after 3,451 moves, where it had been since move 1,069. No
routed database exists, and no sign-off ran. Run 35 (RTL of b558fca)
stays the last finished layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 10 min
     - 115,616 cells, 50,373.7 um² of cells and macros, 55.9% of the fixed
       core (run 35's RTL: 96,562 cells, 52.2%)
   * - floorplan, placement
     - 25 min
     - 53,160 um², 59% of the core after placement's repair
   * - tree
     - 28 min
     - setup -876.0 ps before repair, at lane 0's output-buffer clock gate;
       -63.9 ps and TNS -13.4 ns after 801 s of repair (761 endpoints),
       hold -16.4 ps at the pointer file's write data; 742 tree buffers,
       1,905 hold cells; 56,536 um², 63% of the core
   * - global route
     - 3 h 17 min, stopped
     - no overflow after 13 extra iterations (17 min of routing, 26.7% of
       the tracks used); pin access 18 min, repair_design 24 min;
       3,753 early hold cells in 50 min; setup -507.2 ps before repair
       and -126.0 ps when stopped

Setup before repair
-------------------

After global placement, on placement estimates with ideal clocks, the
lane's units fail as below (a script outside the repository that groups
failing endpoints as ``flow/report_place.tcl`` does, split by the lane's
submodules, on ``3_3_place_gp.odb``)::

   lane.u_lookup -> lane.u_emit            94   -201.9
   lane.u_lookup -> lane.u_lookup          21   -116.6
   lane.u_huffman -> lane.u_huffman       172    -99.8
   lane.u_lookup -> lane.u_insert          63    -96.2

The engine's own loop runs from the bit count through the end and fit
tests, the chain of up to four code positions and the shift amount into
the 96-bit window register, about 18 cells at that stage. The tree stage's
repair began at the clock-gate enables of the lanes' output buffers and of
the 72 entries of the ingress queues (their write enables), and its setup
table ended at -64.1 ps at a clock-gate enable in lane 1's lookup queue.
Its hold table ended at -25.0 ps against the 15 ps margin, at the engine's
window (``g_lane[0].u_lane.u_huffman.win[86]``). On the same database with propagated clocks, 254 endpoints
from the ingress queues to the lanes' byte slots read down to -61.7 ps:
the head of a queue is now an AND-OR over 24 entries.

Global route
------------

Global routing found no overflow, but with the wires of the global routes
the engine's loop failed by far more than on placement estimates, and the
stage spent most of its time on hold cells::

   hold_cells: 3753 delay cells added in front of hold endpoints
   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0*| ... | -507.164 |   -55809.2 |  -176402.1 | 3818 | g_lane[1].u_lane.u_huffman.win[56]/D

The early hold cells at memory and scan inputs (``flow/grt_hold.tcl``) took
about 50 minutes: each ``insert_buffer`` inside the incremental global
route reroutes the dirty nets and scans the whole grid for overflow, and
run 35 needed fewer such cells. Repair then took setup to -136 ps in its
first 470 moves, with the engine's window the worst endpoint, and to
-126.0 ps by move 2,290, where the table unit's ``rsp_value[10]`` became
the worst. The repair gained nothing more on the worst endpoint from move
1,069 to move 3,451, so the run was stopped. That endpoint's path on the
tree's database runs from the descriptor macro's read data through the
table unit's adder (a chain of ten MAJ cells), with the macro clocked 51
ps after the register (-17.8 ps on placement estimates). In run 35 the
same unit held the worst path, at +5.9 ps at sign-off.

Shorter engine loop
-------------------

``runs/r36_engine_pair_chain.patch`` shortens the engine's loop without
changing what it decodes or when. The further-code test drops the string
end, because no short code is all ones, so a code that lies inside the
valid bits is never padding. The position after two codes is found from
the window in one step, as a pair of short codes, and the positions after
three and four codes from it, so the chain is two steps deep instead of
three. With
the patch applied to the RTL of 3241cb0:

- the bench built as in sign-off passes all twelve runs with the same
  figures as 3241cb0, cycle for cycle (figure 1 9.295, figure 10 6.782,
  ``decode_bytes_per_cycle`` 6.567);
- the differential simulation above passes its 1,000,000 strings with the
  same cycle counts (3.842 symbols a cycle);
- ``make place`` at 4 threads, on placement estimates with ideal clocks and
  before any repair, gives the engine loops below. Placements of the same
  RTL differ by tens of ps between runs, and lane 0 of run 36 shows that
  spread.

.. list-table::
   :header-rows: 1

   * - Worst engine path into the window (ps)
     - Lane 0
     - Lane 1
     - Lane 2
   * - run 36 (3241cb0)
     - +21.4
     - -69.0
     - -99.8
   * - patch applied, ``make place``
     - +7.8
     - +1.6
     - +3.7

The same build went on through the tree stage (``make cts``, 12 threads),
whose setup repair ended as below, against run 36's (the repair's own
last line, with its 25 ps margin).

.. list-table::
   :header-rows: 1

   * - After the tree's setup repair
     - WNS (ps)
     - TNS (ps)
     - Endpoints
     - Worst
   * - run 36 (3241cb0)
     - -64.1
     - -2,957.5
     - 1,534
     - a clock-gate enable in lane 1's lookup queue
   * - patch applied
     - -33.9
     - -660.3
     - 740
     - lane 0's engine window, ``win[42]``

With the patch the worst engine path starts at the bit count, whose
comparisons with the code positions fan out to every further-code test.
The patch is outside the RTL and CI; it applies to the RTL of 3241cb0 and
of this commit.

Engine check outside the bench
------------------------------

A differential simulation outside the repository ran the engine of
3241cb0 beside the two-symbol engine of 65f9292 and a bit-serial software
decoder (code table typed in from RFC 7541, Appendix B), on 1,000,000
strings with random feed stalls and output back-pressure: valid strings of
up to 300 symbols of every code length, and strings with EOS inside, an
extra byte of padding, a zero in the padding or a cut code. Both engines
gave the same symbols and string ends as the decoder on every string, and
the same symbols before the error on every failing one. On strings of 40 to
200 symbols of codes of at most 8 bits, fed back to back, the new engine
took 3.842 symbols a cycle and the old one 1.992. The probe failed on each
of three faults put into the engine (padding of 8 bits accepted, a cut
string never failed, a wrong fourth symbol).

Not run
-------

Detailed routing, the ECO rounds, the finish, the sign-off command, the
own checks and their tests did not run on this RTL. The build with the
patch was stopped after the tree stage's setup repair.
