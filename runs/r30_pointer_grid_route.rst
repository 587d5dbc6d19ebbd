Run 30: the pointer file's sparser grid through detailed route
==============================================================

Run 30 built commit ec7df80 (repaired RTL with the purge start of
c17f65c, the pointer file's M6 pairs every 2.16 um, ECO of c9c8792) from an
empty build folder with ``make route`` at 6 threads, beside other runs, in
2.5 hours. The ECO and sign-off then ran on its routed database from a
worktree of a later commit (below), so it is a trial, not a release run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26 / 28 (grid every 1.08 um)
     - Run 30
   * - after the tree, placement estimates
     - setup -1.8 ps, hold -5.4 ps
     - setup 0.0 ps, hold -14.4 ps
   * - global route, before repair
     - 1,745 endpoints, -165.9 ps with the 25 ps margin
     - 1,233 endpoints, -178.7 ps, worst at the pointer file's
       ``wdata_in[41]``
   * - global route, after repair
     - -8.8 ps, 38 endpoints
     - +25.1 ps with the margin, no endpoint; 2,242 s of repair
   * - detailed route
     - 9,352 s, 64 iterations, 0 violations
     - 3,725 s, 9 iterations, 0 violations
   * - routed, extracted (the ECO's first report)
     - setup -41.2 ps, TNS -0.219 ns, hold -30.2 ps at FF
     - setup -8.4 ps, TNS -0.030 ns, hold -34.9 ps

Detailed routing went 40,551, 5,199, 3,576, 71, 13, 23, 10, 10 and 0
violations, where run 28's late iterations had fought M6 spacing and shorts
over the pointer file until the 64th. The M6 tracks over the file are the
only horizontal ones there, since the file blocks M1 to M4.

The global-route repair put a delay cell (``hold34550``, HB4xp67) on the
table unit's ``work_max[0]``, whose loads lead both to the unit's
comparator of the worst setup path and, three levels on, to the pointer
file's ``wdata_in[34]``, whose hold the cell serves. Run 28 has the same
cell (``hold33942``, 236 ps at SS) on its worst path. Commit 3610a9a gives
memory inputs delay cells of their own at the pin ahead of that repair.

The ECO on the routed database
------------------------------

The ECO of commit 3610a9a (first round with the port balance after the
repairs) then ran on run 30's routed database at 7 threads.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS
     - Hold at FF
   * - routed, before the ECO
     - -8.4 ps / -0.030 ns
     - -34.9 ps
   * - first round, after its repairs (estimate)
     - +0.9 ps
     - +20.0 ps
   * - first round, every signal net routed again (0 violations after 6
       iterations), extracted
     - -55.9 ps / -0.463 ns
     - -24.8 ps
   * - second round, extracted
     - -18.2 ps / -0.089 ns
     - -1.2 ps
   * - third round, extracted
     - -5.4 ps / -0.013 ns
     - +4.9 ps

The first round retapped one leaf buffer (``clkbuf_leaf_133_core_clk``, 50.6
ps late) onto ``clknet_3_7_0_core_clk`` and delayed 4 port registers. Its
worst paths after the reroute end at port registers of that leaf and at the
ingress (``m_axis_tvalid`` -67.1 ps, two gate copies' enables -52.8 ps,
``u_ingress.head_beat[23]`` -39.3 ps), whose clocks the balance moved after
the repairs, as intended; the worst port register still stood 63.6 ps from
its clock's mean arrival (``u_ingress.skid_valid``). The second round
mended most of them and left setup at -18.2 ps. Its report lists slew over
320 ps at four scan outputs (``scan_out[8]`` 572.6 ps). The third round (40
cells changed, detailed route to 0 violations in four iterations) left
setup at -5.4 ps and hold at +4.9 ps on its own extraction, and the finish
wrote the GDS. The ECO took 2 hours 16 minutes at 7 threads beside other
runs.

``r30_routed.png`` shows the GDS after the ECO with the signal metals M2 to
M7 (``scripts/gds_image.py``).

Sign-off of the finished database
---------------------------------

``signoff run signoff/hdec.toml`` judged the finished database at 8 threads
from the worktree of ec7df80, so that RTL, bench and constraints are those
of the layout. The lock is not applicable there. The lines that had come
when this record was written:

::

   PASS  size, structure, design, bench, grid, coverage, equiv, lvs,
         crossings, placement, gatesim, power, electrical, parasitics,
         corners, macros, ir, mutants, drc
   FAIL  slack  fail setup/func/SS: -0.007156 ns (at least 0),
         s_axis_tdata[23] to u_ingress.head_beat[23]$_DFFE_PP_/D;
         4 of 39342 endpoints miss, by 0.01901 ns in all

Hold passes in both modes at every corner, and the Liberty slew and
capacitance items pass. The static drop (estimate, memories at their limit
powers) is 19.6 mV on VDD, 2.80% of 0.7 V, at the pointer file
(``u_table_mgr.pointers.macro``, 114.5 x 224.3 um), against 2.58% with its
denser grid in run 28, and 15.0 mV (2.14%) on VSS, within the 3% limit.
DRC passes on the 190 of 950 windows that the command draws. The rtl check
passed (7 of 7 items, 85 of 55,869 points on random cycles), although the
clock-gate copies still carry the names of the split before 66ad719: no
copy's name met an RTL bit on this numbering. The clocks check failed on
the port registers only:

::

   fail port_skew/func/SS/core_clk: 0.063096 ns (at most 0.05),
        u_ingress.skid_valid$_SDFF_PP0_/CLK at 0.3732, mean 0.4363;
        47 of 570 port registers over
   fail port_skew/func/TT/core_clk: 0.052256 ns (at most 0.05);
        3 of 570 port registers over

The routing check then passed (0 violations, 0 of 117,102 signal nets
open), the goals check was open on the listed Huffman-only goal (0.826
bytes a lane a cycle), and the record check failed, since the run was not
recorded and its figures differ from release 1.1's. The verdict was
``SIGNOFF FAIL``. ``r34_port_register_pad.rst`` traces the port-register
skew to its causes.
