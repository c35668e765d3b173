Run 08: clock tree and global routing of run 07, and the carry-save pair sum
=============================================================================

Run 08 took the ``r10`` placement of run 07 (commit fee80e1 RTL, rebuilt
from a clean build folder, repair ending again at -0.473 ns) through the
new clock tree stage and into global routing. A second part synthesized
the carry-save pair sum of commit bc8ad76 and placed it globally.

Clock tree
----------

The tree was built with clusters of eight sinks and buffers every 100 um.
``clk`` reached its registers 2.60 ns after the pin (slow corner, placement
parasitics) and ``clk_reg`` after 1.26 ns. Fifteen ``sg13g2_buf_8`` at the
``clk_reg`` root brought it to 2.61 ns:

.. code-block:: none

   mean arrival before balancing: clk 2.603 ns, clk_reg 1.261 ns
   mean arrival after 15 root buffers: clk 2.603 ns, clk_reg 2.612 ns
   fast corner: clk 1.325 ns, clk_reg 1.201 ns

``scripts/clock_report.tcl`` read 0.79 ns between the earliest and latest
``clk`` register (0.57 ns between the 1st and 99th percentiles). The late
leaves sit behind the six clock gates, whose branches have five more buffer
levels. The SRAM clock pins were 0.27 ns ahead of the registers' mean in
lanes 0 and 1 and up to 0.08 ns behind it elsewhere, against the planned
0.5 ns. The stage now moves each SRAM clock pin up its branch to the net
nearest 0.5 ns ahead.

After the SDC was read again for the port budgets and timing was repaired,
setup was -0.53 ns (TNS -7.34 ns) and hold +0.06 ns, with placement
parasitics and propagated clocks.

Global routing
--------------

Global routing did not converge. After 30 extra iterations it started a
second round, and it was stopped after 35 minutes. Every overflow was
horizontal and lay between x = 3,000 and 3,400 um, over the whole height:

.. list-table:: Horizontal overflow by 200 um column, iteration 25
   :header-rows: 1

   * - x (um)
     - 2,800
     - 3,000
     - 3,200
     - 3,400 and east
   * - overflow (tracks)
     - 1,575
     - 46,933
     - 40,379
     - 0

The cause was the decision region. Its group held only the flops of the
feedback unit, the error generator and the mode controller, and the global
placer kept every other cell out of the region, their logic included.
That logic was packed against the region's west edge, at up to 76% of the
area in a 200 um column, while the 400 um at the east edge held no cells.
Cell counts per 100 um column of the database show it: between x = 2,800
and 3,100 um about 4,900 logic cells each, between 3,200 and 3,500 um only
flops (1,535 of the feedback unit's in one column), and east of 3,500 um
fewer than ten cells.

The log also showed the scan enable as one net of 5,879 pins. The flow had
read the functional SDC, whose case analysis holds ``scan_enable`` constant,
so repair never buffered it.

Fixes: once global placement has ended, the regions are removed and the
placer runs again from where the cells stand, which spreads them to the
target density (run 09). A group that took the whole fan-in cone of the
loop's flops (55,832 instances, a region 1,260 um wide at 50%) was tried
first: it spread the loop's logic so far that timing repair after detailed
placement started at -9.0 ns (TNS -2,868 ns), and it was dropped. The flow
reads ``constraints/flow.sdc``, which leaves ``scan_enable`` and
``test_mode`` free. Metal3 keeps 75% of its tracks in global routing.

Carry-save pair sum
-------------------

With the RTL of commit bc8ad76 the whole-chip synthesis mapped the update
sums of the feedback unit as ripple chains. At synthesis, without wires,
``feedback.scaled_b_im`` missed by 1.77 ns. Global placement then gave
-14.3 ns, and timing repair after detailed placement started at -3.8 ns
with a TNS of -1,326 ns, against -1.42 ns and -116 ns for the RTL of run 07.
A synthesis of the feedback unit alone had given +2.64 ns for the same RTL.
The run was stopped, and run 09 goes back to the feedback unit of run 07.

Not done: detailed routing, and any check after global routing.
