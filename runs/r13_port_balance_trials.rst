Run 13: port-register balance, trials on run 12's placement
===========================================================

Three builds from run 12's placement (``build/hdec13``, copies of its
synthesis, floorplan and placement) tried the port-register balance of
``flow/port_skew.tcl``. None was routed, so none has sign-off figures; the
figures are the flow's own post-tree and global-route reports, which read
the clock wires from the placement estimate or the global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What ran
     - Result
   * - a
     - 9a83716 with the global-route hook of 96c6d0f
     - run 12's tree and global route, then the balance on the global
       routes
     - the balance moved five gates up a level (four of them the egress
       output registers' gates, 75 to 79 ps late), then ``repair_timing``
       stopped with EST-0104 (inconsistent parasitics); the hook was taken
       out of the flow in 420deeb
   * - b
     - 420deeb
     - the tree with the post-tree balance
     - passed the clock-gate checks; setup met and hold -3.4 ps after repair;
       the gate of ``u_xbar.skid_entry[0][34]`` moved up a level went from
       +65.7 to -62.1 ps from the mean, an overshoot
   * - c
     - 86fcdda
     - as b, moving a whole gate only when later than 70 ps
     - passed the clock-gate checks; setup met and hold -3.8 ps after repair;
       ``u_xbar.skid_entry[0][34]`` moved to an earlier copy of its gate; the
       worst port register 43.6 ps from the mean (it was 65.7 ps in run 12's
       post-tree report)

In run 12 the egress output registers read within 40 ps of the mean after
the tree and 80 ps late after global routing, so the post-tree balance does
not see them; whether trial c meets sign-off's 50 ps needs a routed run.
