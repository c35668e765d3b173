Run 16: gated branches balanced, one ECO round, whole sign-off
==============================================================

Run 16 (variant ``r16``) took run 15's database after placement repair and
ran the clock tree step with two changes that run 14's sign-off called for,
then routed, and ``make eco FLOW_VARIANT=r16`` repaired the result once on
sign-off's parasitics (variant ``r16_eco``, commit 83bbfdc for the ECO
stage). Eight threads throughout.

- Each clock gate gets buffers ahead of its clock pin until its registers'
  mean arrival reaches that of all ``clk`` registers.
- Setup repair after the tree keeps 0.15 ns of margin, since extraction had
  read 0.14 ns worse than placement parasitics in run 14.

.. code-block:: none

   feedback.snap_gate.gate_cell: 256 registers, mean 2.523 ns, 2.632 ns after 1 buffers
   feedback.tap_gate.gate_cell: 256 registers, mean 2.534 ns, 2.641 ns after 1 buffers
   lane\[0\].unit.update_gate.gate_cell: 230 registers, mean 2.419 ns, 2.712 ns after 3 buffers
   lane\[1\].unit.update_gate.gate_cell: 230 registers, mean 2.368 ns, 2.664 ns after 3 buffers
   lane\[2\].unit.update_gate.gate_cell: 230 registers, mean 2.497 ns, 2.693 ns after 2 buffers

The registers' mean was 2.668 ns. After the tree, repair ended at -0.15 ns
(TNS -1.8 ns) with placement parasitics, after 216 chained buffers were
removed. Global routing had no overflow and detailed routing no violation.

Sign-off of the routed design (``build/signoff/timing_r16``) read setup
-0.408 ns, TNS -3.33 ns on 46 endpoints, against run 15's -0.356 ns and
-5.74 ns. The worst path is still ``feedback.action_valid`` through its
fanout tree to the tap factors.

ECO
---

The ECO read the same figures as sign-off before repair (-0.41 ns, TNS
-3.33 ns). With 0.3 ns of margin it sized 77 cells up, swapped pins on 226
and added 3 hold buffers. Its own figure was +0.096 ns with 40 endpoints
still inside the margin, since sizing could not go further. 2,833 nets were
routed again without violation.

``signoff run signoff/rudbeckia_eq.toml -D variant=r16_eco`` judged the
result twice. The first run (``build/signoff/r16_eco``) passed every check
but setup, DRC included, where only the stale pending row failed. The
second, after that row had gone, wrote the figures to ``runs/signoff.csv``
(``--record``, in ``build/signoff/rudbeckia_eq``):

.. code-block:: none

   OPEN  slack        29 of 30 items passed, 218 s
           fail setup/func/slow_1p08V_125C: -0.18874 ns (at least 0), feedback.low_ii[2][6]_reg/Q to feedback.scaled_a_re[17]_reg/D; 47 of 12427 endpoints miss, by 3.275 ns in all
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  lvs          10 of 10 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1012 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1254 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rudbeckia_eq:record: remove the row
           note: 13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rudbeckia_eq (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, rebuilt, levels, faults

The record row has left the pending list too, so setup is the one open
check.

Every check but setup passed, DRC too with the kit's main rules (front end,
back end, wells). The extra rule decks are left out, as a release run does
over 10,000 cells. Their run on run 11's GDS was stopped after 2 h 40 min
with extra0 and extra4 unfinished, while every other part had found nothing.
The remaining setup misses are all in the
DFE arithmetic of the feedback unit (pair sum, scaled products, tap updates),
which sizing on the sign-off parasitics does not shorten further.

Project checks on ``r16_eco``: the scan shift simulation passed (eight
chains, 57 s), the reset X check passed, and the clock report passed at both
corners with sign-off's parasitics:

.. code-block:: none

   clk      registers   5772  insertion min 2.396 mean 2.594 max 2.799 ns  skew 0.404 ns (0.254 ns between the 1st and 99th percentiles)
   clk_reg  registers    329  insertion min 2.395 mean 2.521 max 2.538 ns  skew 0.143 ns (0.025 ns between the 1st and 99th percentiles)
   clk_reg mean minus clk mean: -0.073 ns (limit 0.200)

At the fast corner the offset is -0.041 ns. The SRAM clock pins are 0.64 to
0.76 ns ahead of the ``clk`` registers' mean at the slow corner and 0.30 to
0.35 ns at the fast one.

A second ECO round, tried by hand on run 15's ECO result, stopped in repair
with RSZ-0074 (a buffering move could not build its tree from the global
routes of an ECO net). Run 17 is a second round on this run's result with
sizing and pin swaps only.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 15
     - Run 16
     - Run 16 after the ECO
   * - Sign-off setup WNS (ns)
     - -0.636
     - -0.356
     - -0.408
     - -0.189
   * - Sign-off setup TNS (ns), endpoints
     - -15.1, 54
     - -5.74, 70
     - -3.33, 46
     - -3.28, 47
   * - Sign-off hold (ns)
     - -0.003
     - +0.032
     - +0.011
     - +0.028
   * - Pins over the slew limit
     - 8
     - 0
     - 0
     - 0
   * - rtl check
     - 12 outputs differ
     - passes
     -
     - passes
   * - DRC, main rules
     - not finished
     -
     -
     - passes
