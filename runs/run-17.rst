Run 17: second ECO round, sizing and pin swaps only
===================================================

Run 17 (variant ``r16_eco2``) is a second ECO round on run 16's ECO result,
with sign-off's parasitics of that result (``build/signoff/rudbeckia_eq``).
A first try of such a round on run 15's ECO result had stopped in buffer
insertion:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_141030_/Y' and net '_056059_' at grid (3380400, 478800): found route to 1 pins, expected 2

and a repair-only probe on run 16's result crashed in buffer removal
(``Signal 11`` in ``rsz::UnbufferMove::doMove``) after 30 pin swaps had taken
its own figure from -0.189 to -0.064 ns. This round therefore sizes and
swaps pins only. It was run with ``flow/eco.tcl`` and the move sequence
``sizeup,swap`` written into a copy of the script; the committed stage
passes the sequence in ``ECO_SEQUENCE``, and ``make eco2`` runs this round
after ``make eco``.

The ECO read sign-off's figures before repair (-0.19 ns, TNS -3.28 ns). It
sized 68 cells, swapped pins on 190, and added 2 hold buffers, and reported
-0.076 ns against its 0.3 ns margin. 2,701 nets were routed again, the last
pass without violation.

Sign-off
--------

``signoff run signoff/rudbeckia_eq.toml -D variant=r16_eco2 --record``
(``build/signoff/r16_eco2``):

.. code-block:: none

   OPEN  slack        29 of 30 items passed, 179 s
           fail setup/func/slow_1p08V_125C: -0.14889 ns (at least 0), feedback.scaled_a_im[1]_reg/Q to feedback.tap_q[6][10]_reg/D; 28 of 12427 endpoints miss, by 1.508 ns in all
   PASS  rtl          7 of 7 items passed, 598 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  lvs          10 of 10 items passed, 953 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rudbeckia_eq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup is the one open check. The misses are the DFE's tap updates from
``feedback.scaled_a_im`` and ``scaled_b_*`` to ``feedback.tap_q[6]``, and the
scaled products from the pair products; sizing and pin swaps on sign-off's
parasitics do not shorten them further. The scan shift simulation, the reset
X check and the clock report passed on this variant (``clk_reg`` minus
``clk``: -0.076 ns at the slow corner, -0.042 ns at the fast one; SRAM clock
pins 0.65 to 0.76 ns ahead at the slow corner).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 16 after one round
     - Run 17, after two rounds
   * - Sign-off setup WNS (ns)
     - -0.189
     - -0.149
   * - Sign-off setup TNS (ns), endpoints
     - -3.28, 47
     - -1.51, 28
   * - Sign-off hold (ns)
     - +0.028
     - +0.033
   * - Placed cells, cell area (um2)
     - 89,368, 1,236,205
     - 89,371, 1,236,784
   * - Power (mW), an estimate at the typical corner
     - 152.6
     - 152.7

.. image:: layout.png
