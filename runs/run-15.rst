Run 15: registers mapped before synthesis
=========================================

Run 15 (variant ``r15``) went from a clean synthesis to GDS with the flow of
run 14, and with flip-flops mapped to ``sg13g2_dfrbpq_1`` before synthesis
(``flow/synth_canonicalize.tcl``). On run 13's netlist the ``rtl`` check's
outputs had all matched, but 593 registers' next states still differed.
Synthesis had treated the registers as if they started from reset: it
recoded ``window.win_lane``, which only ever holds 0 to 2 with three lanes,
as a one-hot state machine, and it dropped registers whose next state is
constant, such as ``error_gen.radius_sum[1]`` (the decisions are always odd).
From a random start state neither matches the RTL. Mapping the flip-flops
first puts them out of reach of both optimizations.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Flip-flops
     - 5,879
     - 6,101
   * - Cells, ABC buffers included
     - 124,124
     - 128,335

Placement repair reported -0.217 ns. Removing 32 chained buffers and sizing
after them ended at -0.092 ns, TNS -0.22 ns, on 5 endpoints, with ideal
clocks and placement parasitics. After the clock tree, repair ended at
-0.08 ns (TNS -0.61 ns). Global routing had no overflow and detailed routing
no violation. Stage times on eight threads, with runs 14 and 16 and two
sign-off runs sharing the machine: global placement 16 min, clock tree 11 min,
detailed routing 21 min.

Sign-off
--------

``signoff run signoff/rudbeckia_eq.toml --only function,logic,layout,timing,lvs,project -D variant=r15``
(``build/signoff/r15``, DRC in ``build/signoff/drc_r15``):

.. code-block:: none

   FAIL  rtl          6 of 7 items passed, 262 s
           fail pending/*: nothing fails under the pending row rudbeckia_eq:rtl: remove the row
   FAIL  electrical   19 of 20 items passed, 165 s
           fail pending/*: nothing fails under the pending row rudbeckia_eq:electrical: remove the row
   OPEN  slack        29 of 30 items passed, 167 s
           fail setup/func/slow_1p08V_125C: -0.35618 ns (at least 0), feedback.action_valid_reg/Q to feedback.factor_i[0][9]_reg/D; 70 of 12427 endpoints miss, by 5.743 ns in all
   PASS  ir           2 of 2 items passed, 586 s
   PASS  lvs          10 of 10 items passed, 688 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row rudbeckia_eq:goals: remove the row

The DRC run with the kit's extra rules (``build/signoff/drc_r15``) found
nothing in the main rules and in the extra decks 1, 2, 3 and 5. The decks
extra0 and extra4 had not finished after 2 h 35 min on one thread each and
were stopped, as on run 11's GDS. The ``rtl``, ``electrical`` and ``goals``
rows left the pending list. Every
other check that ran passed, hold too (+0.032 ns at the fast corner). The
worst setup path runs from ``feedback.action_valid`` through a fanout tree of
``sg13g2_buf_1`` cells that each drive 50 to 80 fF, then along four
``sg13g2_buf_2`` wire buffers, to the DFE's tap factors.

ECO rounds
----------

The ECO stage ran by hand on this database (``r15_eco``), since its flow
inputs had changed since the run began. Repair reported +0.020 ns. Sign-off
of the result (``build/signoff/timing_r15_eco``):

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 161 s
   fail setup/func/slow_1p08V_125C: -0.23566 ns (at least 0), feedback.low_qq[1][1]_reg/Q to feedback.scaled_b_re[4]_reg/D; 47 of 12427 endpoints miss, by 4.37 ns in all

As in run 14, repair was 0.26 ns optimistic. The nets it changes lose their
sign-off parasitics and fall back to wire-load models (EST-0027). Placement
estimates cannot be set beneath the sign-off parasitics (EST-0104 in the
first try of the second round), so the ECO stage now keeps 0.3 ns of setup
margin instead.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
     - Run 15 after one ECO round
   * - Placement WNS (ns), TNS (ns)
     - 0.00, 0.00
     - -0.09, -0.22
     -
   * - Sign-off setup WNS (ns)
     - -0.522
     - -0.356
     - -0.236
   * - Sign-off setup TNS (ns), endpoints
     - -6.62, 53
     - -5.74, 70
     - -4.37, 47
   * - Sign-off hold (ns)
     - +0.013
     - +0.032
     -
   * - Placed cells, cell area (um2)
     -
     - 89,373, 1,234,273
     -
   * - Utilization, cells and macros over the core
     -
     - 50.3%
     -
   * - Power (mW), workload run
     -
     - 152.3
     -
