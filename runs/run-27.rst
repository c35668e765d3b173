Run 27: trials of release 1.1 at placement and global route
==========================================================

Run 27 judged the changes of release 1.1 at placement, the clock tree and
global route, each in a build folder of its own, before any of them was
routed with the others. It has four parts: the pipelined RTL with the flow
of release 1.0 less its useful skew, the spare cells and decap on release
1.0's netlist, the flow's repair settings and ``test_mode`` tree on release
1.0's netlist, and the count of cells by unit. No part ran a sign-off run.

Pipelined RTL without useful skew
---------------------------------

The RTL of commit 82bca2d (error generator and DFE update pipelined, design
review P18 and P19) was synthesized and taken through ORFS's steps from the
floorplan to global route in a variant of its own (``p27``, four threads),
with ``flow/after_cts.tcl`` stripped of the feedback unit's useful skew and
of the later clocks for registers that still missed setup, and with the
other hooks of release 1.0. The clock tree step left two classes short:

.. code-block:: none

   worst slack max -0.20
   feedback.pair_sum_i[*]     7 endpoints   -0.199
   feedback.stepped_q[*][*]  16 endpoints   -0.140
   feedback.stepped_i[*][*]  10 endpoints   -0.095
   feedback.pair_sum_q[*]     7 endpoints   -0.075

The pair sum added eight registered partial products of both product units
in one stage, a ripple of about 40 gates (6.3 ns). The stepped update took
the tap of its stream through the phase decode and a select, with buffers
for the decode's fanout, ahead of its subtraction. Commit 08e0875 registers
each unit's complex product apart, so the pair sum becomes two sums of four
parts and the accumulation takes three terms, and selects each stream's tap
a clock ahead. Both are regroupings of the same arithmetic, and the bench
compared every symbol with the model unchanged. The same steps on that
netlist (``p27b``) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, run 25 (with useful skew)
     - ``p27`` (82bca2d)
     - ``p27b`` (08e0875)
   * - setup after placement repair (ns)
     - -0.26
     - 0.00
     - 0.00
   * - setup, TNS and hold after the clock tree (ns)
     - +0.12, 0, +0.10
     - -0.20, -1.43, +0.10
     - +0.05, 0, +0.10
   * - global route overflow
     - 0
     - 0
     - 0

The worst endpoints of ``p27b`` after the tree were the pair sum (+0.05 ns)
and the error generator's MSE sample (+0.10 ns), both without any clock
skew. Slack is taken with placement parasitics at the slow corner.

Spare cells and decap
---------------------

``flow/spares.tcl`` and ``flow/decap.tcl`` were run on release 1.0's netlist
from copies of run 26's floorplans, through ORFS's steps from
``do-3_3_place_gp`` to ``do-5_1_grt`` on both outlines and detailed routing
on the base outline, with release 1.0's clock tree script. The physical
design notes ("Spare cells and decap", Run 27) give the groups, the decap and
the table against run 26. In short: 163 groups on the base outline and 161
on the reduced one, setup and hold after the tree as in run 26, no global
route overflow, and detailed routing with the decap in place ended with no
violations, but took twice the CPU time of run 26 (20,699 s against
10,691 s). An ECO round on that routed database kept every spare cell and
put 138,442 decap cells back before routing. Its first try stopped in
detailed placement (DPL-0033, fill over decap), since the placer's view was
stale after the decap step. ``flow/decap.tcl`` now ends with
``check_placement``, and the second try passed.

Cells by unit
-------------

``make unit_cells`` took about 2 minutes on two threads and wrote
``doc/unit_cells.rst`` for the RTL of commit 82bca2d. The physical design
notes ("Cells by unit") give the table and the comparison with the flat
netlist.

Not done in this run
--------------------

No database of run 27 was taken to sign-off. The trials of the spares and of
the repair settings used release 1.0's netlist, and the RTL trials used
release 1.0's settings. Run 28 puts them together.
