Run 14: repair chains removed at placement, first test of the ECO stage
=======================================================================

Run 14 (variant ``r14``) took run 13's database after detailed placement
and ran the rest of the flow with the chains of repair buffers removed after
each setup repair, at placement and after the clock tree, eight threads.

Placement and clock tree
------------------------

After placement repair 71 chained buffers were removed, and sizing and pin
swaps finished the repair:

.. code-block:: none

   rebuffer chains: 71 buffers removed
       final |      12 |      17 |      118 |      0 |    60 |    -0.0% |    0.002 |      -31.5 |        0.0 |      0 | feedback.pair_sum_q\[21\]$_DFF_P_/D
   worst slack max -0.00
   tns max -0.00

After the clock tree, repair ended at -0.38 ns (TNS -3.0 ns) with placement
parasitics, against -0.91 ns in run 11, with 17 chained buffers removed and
501 hold buffers at a margin of 0.1 ns. Global routing had no overflow
(Metal2 at 45% of its capacity), and detailed routing ended with no
violation after three rounds of antenna repair.

Sign-off timing
---------------

``signoff run signoff/rudbeckia_eq.toml --only timing -D variant=r14``
(``build/signoff/timing_r14``):

.. code-block:: none

   PASS  electrical   (the pending row for the tap banks' A_MEN had to go)
   fail setup/func/slow_1p08V_125C: -0.52232 ns (at least 0), feedback.stream_tap_q[0]$_DFF_P_/Q to feedback.tap_q[6][7]$_SDFFE_PP0P_/D; 53 of 12013 endpoints miss, by 6.619 ns in all
   hold_slack_ns=0.012698

The shared ``A_MEN`` net now passes with one buffer at each SRAM. The worst
paths end at the DFE taps, whose clock comes through ``feedback.tap_gate``.
With sign-off's parasitics the registers behind the five clock gates reached
their clock 0.02 to 0.28 ns before the mean of all ``clk`` registers
(2.456 ns), the tap branch 0.13 ns before, and the launching register of the
worst path 0.17 ns after. The clock tree step now balances each gated branch
to the mean with buffers ahead of its gate (run 16).

ECO
---

The ECO stage was rewritten to read sign-off's parasitics and was run by
hand on this database (``r14_eco``). Its timing before repair equalled
sign-off's (-0.52 ns, TNS -6.62 ns). Repair sized 19 cells and swapped 30
pins, and reported -0.255 ns at a margin of 0.02 ns. Detailed routing of
the 2,325 changed and SRAM nets ended without the earlier DRT-1010 error and
without violations. Sign-off of the result (``build/signoff/timing_r14_eco``)
did not agree with the ECO's own figure:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.53963 ns (at least 0), feedback.stream_tap_q[0]$_DFF_P_/Q to feedback.tap_q[6][6]$_SDFFE_PP0P_/D; 25 of 12013 endpoints miss, by 4.766 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst lane[0].unit.history_bank.macro/A_MEN 0.6098 ns (at most 0.5952)

TNS fell from 6.6 to 4.8 ns, but the worst path moved to a sibling endpoint
that repair had not touched, and the rerouted SRAM nets left two enables
just over the SRAM's slew limit. Repair on sign-off's parasitics keeps its
figures only for nets that it does not change, so its own slack is not to be
trusted after the first move.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
     - Run 14 after the ECO
   * - Placement WNS (ns), repair's own figure / timed afresh
     - -0.79 / -0.85
     - 0.00 / -0.00
     - 
   * - After the clock tree, placement parasitics (ns)
     - -0.90
     - -0.38
     - 
   * - Sign-off setup WNS (ns)
     - -0.636
     - -0.522
     - -0.540
   * - Sign-off setup TNS (ns), endpoints
     - -15.1, 54
     - -6.62, 53
     - -4.77, 25
   * - Sign-off hold (ns)
     - -0.003
     - +0.013
     - +0.016
   * - Pins over the slew limit
     - 8
     - 0
     - 2

Not run: DRC, LVS and the function and logic checks, which run 15 covers.
