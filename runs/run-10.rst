Run 10: denser second placement
===============================

Run 10 (variant ``r10``) repeated run 09 with its fixes and one change: after
the regions were released, the second placement spread only the areas above
65% instead of 55%, to keep the loop's logic closer together.

Timing after detailed placement improved. Repair started at -2.87 ns and
ended at -1.16 ns, against -3.88 and -1.77 ns in run 09. After the clock
tree, with the flow's SDC now holding ``test_mode``, repair ended at
-1.38 ns with a TNS of -11.4 ns and hold at +0.06 ns, all with placement
parasitics. The tree step put 12 buffers at the ``clk_reg`` root, aiming
0.25 ns below ``clk``'s mean (2.63 ns) for the wires that extraction
shortens.

Global routing did not converge. After 15 extra iterations the overflow
was again all horizontal and all between x = 3,000 and 3,400 um, about
31,000 tracks in all, as in run 08:

.. list-table:: Horizontal overflow by 200 um column, iteration 15
   :header-rows: 1

   * - x (um)
     - 2,800
     - 3,000
     - 3,200
   * - overflow (tracks)
     - 108
     - 31,754
     - 30,442

The run was stopped in global routing. At this density the loop's logic
needs more horizontal tracks than Metal3 and Metal5 give west of the
decision region, so the spread density goes back to 0.55 (run 11).
