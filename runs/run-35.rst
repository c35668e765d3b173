Run 35: the level follow, the entry trial and the 241-row reduced outline
=========================================================================

Run 35 took commit 74a4911 through both outlines in a fresh clone with an
empty build folder and seven threads each. That commit has the RTL freeze
with the level watch that follows the level in LOCK, the entry trial of DD
before LOCK and the averages set back at every INIT that starts a level
phase, and the reduced outline derived again for its netlist (241 rows), on
the flow of release 1.2, with run 34's timing models still committed:

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The reduced outline's command was started once the base outline's floorplan
existed, about three minutes after it, and the two ran side by side.

Synthesis
---------

138,430 cells and 6,743 flip-flops against run 34's 138,018 and 6,739
(``synth_stat.txt`` of the base variant), 2,176,399 um2 of chip area
against 2,162,464 um2. The four new flops are the entry trial flag, the
pending load of a followed ``g``, ``level_judged`` and ``dec_follow``; the
rest is the divider's operand multiplexer, the trial's rules and the reset
of the averages. By the starting definition the netlist fills the base
outline to 52.85% (``scripts/check_floorplan.py`` on this run's base
placement, the listed miss ``start_utilization_50``) and the reduced
outline of 241 rows to 55.92%.

Timing
------

Worst slack from sign-off's extraction, as the ECO rounds read it at their
start (``before the ECO``) and as the whole sign-off run read it on
``base_eco2`` and ``reduced_eco2``, setup at the slow corner and hold at the
fast one, in ns:

.. list-table::
   :header-rows: 1

   * - Outline
     - Placement repair
     - Before the ECO rounds
     - After the first
     - After the second
   * - base
     - -0.00
     - -0.37, hold +0.04
     - +0.20, hold +0.04
     - +0.193, hold +0.038
   * - reduced
     - -0.06
     - +0.14, hold +0.04
     - +0.16, hold +0.05
     - +0.294, hold +0.026

Global-route repair left -0.21 ns (base, at ``modulus.square_i``) and -0.08
ns (reduced) with its margin on global-route parasitics. Before the ECO
rounds the base outline's worst endpoint was ``feedback.factor_i[0][12]``;
its first round sized 68 cells and swapped pins on 30, with sizing and pin
swaps only, as on every round since release 1.1. Detailed routing took 67
minutes on the base outline and 65 on the reduced one, each with antenna
repair, and ended with no violation; each ECO round's routing took about
25 minutes with its antenna repair.

Sign-off
--------

.. code-block:: none

   SIGNOFF FAIL rudbeckia_eq (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails on both because the committed timing models are run
34's, and the reduced abstract run 34's outline of 236 rows; the views that
this run wrote are committed after it. Every other check passed on both,
among them ``slack``, ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``lvs``,
``drc``, ``ir`` and ``routing``. ``record`` wrote 16 figures of each
outline to the clone's ``runs/signoff.csv`` and compared none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``base_eco2``)
     - Reduced (``reduced_eco2``)
   * - setup WNS, slow corner (ns)
     - +0.193
     - +0.294
   * - hold WNS, fast corner (ns)
     - +0.038
     - +0.026
   * - timed endpoints
     - 27,845
     - 27,861
   * - placed cells, cell area (um2)
     - 102,078, 1,397,941
     - 100,947, 1,384,581
   * - wire length (um)
     - 4,072,568
     - 3,741,374
   * - power, typical corner (mW, estimate)
     - 165.95
     - 162.17
   * - static drop, VDD and VSS
     - 0.13% (1.53 mV) and 0.09% (1.08 mV)
     - 0.13% (1.60 mV) and 0.11% (1.28 mV)

Project checks: ``SCAN SHIFT PASS`` on the reduced outline in 158 s and on
the base outline. The reset X check failed on both:

.. code-block:: none

   rtl/eq_modulus.sv:180: error: Unable to bind wire/reg/memory `watch_level' in `reset_xcheck_tb.dut.modulus'
   RESET XCHECK FAIL

The level divider's divisor used ``watch_level`` before its declaration,
which Verilator, which runs the bench, and Yosys's slang front end took,
and Icarus Verilog, which runs the reset X check, did not. Commit adcdd9b
declares it first, and the reset X check passes on that RTL; its synthesis
gives 138,246 cells against this run's 138,430, so that commit is the RTL
that the next layout takes. The strict antenna check, the spare check, the
floorplan check and the pin comparison of ``make signoff`` had not ended
when this record was written. The clock and crossing reports below were run
by hand on ``base_eco2`` and ``reduced_eco2`` with the sign-off run's
parasitics (``make clock_report`` and ``make crossing_report`` with
``FLOW_VARIANT`` set), beside ``make signoff``.

.. code-block:: none

   base, slow:     clk mean 2.925 ns, clk_reg mean 2.888 ns, -0.037 ns (limit 0.200)
   base, fast:     clk mean 1.291 ns, clk_reg mean 1.258 ns, -0.033 ns
   reduced, slow:  clk mean 2.917 ns, clk_reg mean 2.913 ns, -0.004 ns
   reduced, fast:  clk mean 1.294 ns, clk_reg mean 1.271 ns, -0.023 ns
   crossing slow tolerated clk_reg late +0.766 ns early +0.909 ns       (base)
   crossing fast tolerated clk_reg late +0.277 ns early +0.272 ns       (base)
   crossing slow tolerated clk_reg late +0.294 ns early +0.758 ns       (reduced)
   crossing fast tolerated clk_reg late +0.300 ns early +0.236 ns       (reduced)

Both clock reports passed. The reduced outline's lag at the slow corner is
its worst setup path, ``reg_bank.awaddr_q[6]`` to ``window.win_word[1]``
(``clk_reg`` to ``clk``), +0.294 ns.


.. image:: layout-run-35.png
   :alt: routed reduced outline of run 35, reduced_eco2: the six SRAMs along the north and south edges, the grid and the routing

Views
-----

``make handoff`` wrote the timing models of both outlines and the reduced
outline's abstract, which are committed; the base abstract equals the
committed one, since the die and the pins did not change.
