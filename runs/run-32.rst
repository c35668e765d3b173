Run 32: loss of lock on the grid, acquisition at 3 dB above nominal, both outlines
==================================================================================

Run 32 took the RTL of commit 2d9cd6e through both outlines. Three faults of
the adaptation mechanism were mended there by reset values and the spike
position, and the flow is that of release 1.1 with the clock report that
fails without extracted parasitics and the new crossing report (commit
3f794f0).

Mechanism
---------

With the old reset values (``lock_enter`` 36, ``unlock_level`` 48,
``mu_rde`` 14) the model was run on seeds 0 to 3 with a 3 dB step down in
LOCK, 1,500 symbols after lock. Seeds 0, 1 and 3 stayed in LOCK at an MSE of
41 to 46 for 20,000 symbols, and a deep fade of 400 symbols gave no loss on
any seed. An output on the grid with wrong decisions averages an MSE of
about 43, which never exceeds 48. The six seeds that the model's source
gives as slow at 3 dB above nominal locked at 10,040 to 12,242 symbols
(507, 610, 1169, 1312, 1657 and 2640).

The candidates were run with the committed model, the acquisition
configuration of the test cases with the register values below, and the
spike at tap 12, on seeds 0 to 2,999 at 3 dB above nominal. A loss is a
symbol out of LOCK in the 1,000 symbols after the first LOCK.

.. list-table::
   :header-rows: 1

   * - ``lock_enter``, ``unlock_level``, ``mu_rde``
     - misses of 10,000 symbols
     - most symbols to LOCK
     - MSE not below 16 after 1,000 more
     - losses after LOCK
   * - 32, 32, 12
     - 1 (seed 1285, 11,301)
     - 11,301
     - 0
     - 2 (14 over all three levels)
   * - 32, 32, 11
     - 5
     - 11,366
     - 0
     - 4
   * - 34, 34, 12
     - 0
     - 9,103
     - 0
     - 6
   * - 36, 36, 12
     - 0
     - 8,609
     - 4
     - 24

With ``unlock_level`` 30 below ``lock_enter`` 36, 11 to 18 of 64 seeds at
each level lost lock in the 1,000 symbols after entering it, because LOCK
was entered with the MSE above the unlock level. An unlock level equal to
``lock_enter`` avoids that. 34 and 34 were taken, with ``mu_rde`` 12. On 16
seeds the 3 dB step and the deep fade were then declared lost 148 to 227
symbols after the change, with either loss policy. The block returned to LOCK
1,414 to 5,546 symbols after the step, and about 500 symbols after the fade
with ``CTRL.restore`` set. With it clear, the return came 12,049 to 21,791
symbols after the fade, since the level phase measured the faded input.

``model/acquisition_spread.py`` with the committed values gave the spread
below (symbols to the first output in LOCK):

.. code-block:: none

   level_db  seeds    min median    p99    max worst_mse missed
       -6.0   3000    839   1708   4824   7888        10      0
        0.0   3000    565   1692   5602   8206        11      0
        3.0   3000    867   3062   6793   9101        11      0

The channel of design review S2, a main ray with a half-amplitude ray one
symbol early, locked on no seed within 12,000 symbols in any of these model
runs: the spike at tap 8 or 12, ``mu_rde`` 9 to 14, ``mu_cma`` 12 to 16,
``rde_enter`` 1,700 to 2,000, a step that shrinks with the RDE count, and an
error taken on each axis alone. The combined response of the taps and the
channel showed interference at most 24 dB below the main cursor at 12,000
symbols, where about 28 dB is needed for the MSE to fall below
``lock_enter``, and its phase wandered by up to 2.7 degrees in RDE. It stays
a listed miss (``signoff/pending``).

RTL
---

Synthesis of commit 2d9cd6e gave 134,437 cells (release 1.1: 134,163). The
bench passed its twelve runs with every symbol equal to the model's,
coverage 1285 of 1289 lines and 518 of 525 branches, and the mutant check
29 of 30 with the ``force_copy`` survivor.

Flow
----

Run 32 ran in a clean clone of commit 3f794f0 with an empty build folder,
seven threads for each outline, side by side:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

.. list-table::
   :header-rows: 1

   * - Setup WNS and hold WNS (ns)
     - Base
     - Reduced
   * - after global route and its repair, global-route parasitics
     - -0.08, +0.03
     - -0.50, +0.04
   * - routed, before the rounds, sign-off's parasitics
     - +0.04, +0.06
     - -0.12, +0.03
   * - after the first round
     - +0.19, +0.06
     - +0.07, +0.03
   * - after the second round (sign-off)
     - +0.179, +0.058
     - +0.165, +0.027

The first two rows are the flow's own reports, to two decimals. The reduced
outline needs both rounds this time, since its routed design missed setup
by 0.12 ns before them. The spare step placed 219 groups on the base
outline (release 1.1: 223) and 233 on the reduced one, and decap filled
135,328 and 113,886 cells.

Sign-off
--------

.. code-block:: none

   PASS  slack        30 of 30 items passed, 238 s
   SIGNOFF FAIL rudbeckia_eq (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
   PASS  slack        30 of 30 items passed, 186 s
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails on both because the committed timing models were release
1.1's; the abstracts equal the built ones. The models that ``make handoff``
wrote in this run are committed (commit 2239e90), and ``runs/signoff.csv``
takes the figures that ``--record`` wrote. No release run and no second
whole run followed on these databases in this session, so the RTL of commit
2d9cd6e is laid out and checked but not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
     - Release 1.1 (run 31)
   * - setup WNS, slow corner (ns)
     - +0.179 (``error_gen.square_cross[1]`` to ``mse_sample[9]``)
     - +0.165 (``lane[2].unit.sum_out_i[1]``)
     - +0.108, +0.085
   * - hold WNS, fast corner (ns)
     - +0.058 (``lane[1]``'s ``phase`` to its tap SRAM)
     - +0.027 (``lane[0]``'s ``phase`` to its tap SRAM)
     - +0.047, +0.009
   * - placed cells, cell area (um2)
     - 99,369, 1,357,207
     - 98,681, 1,350,821
     - 99,116, 98,535
   * - power, typical corner (mW, estimate)
     - 163.6
     - 159.7
     - 161.8, 158.1
   * - static drop, ``VDD`` and ``VSS``
     - 0.15%, 0.10%
     - 0.21%, 0.12%
     - 0.099%, 0.098%; 0.157%, 0.098%

Clock and crossing reports
--------------------------

``make clock_report`` and ``make crossing_report`` were also run from the
working checkout on the clone's final databases and sign-off parasitics,
before the whole run's own project checks reached them:

.. code-block:: none

   base, slow:    clk mean 2.932 ns, clk_reg mean 2.971 ns, +0.038 ns, clock report PASS
   base, fast:    clk mean 1.304 ns, clk_reg mean 1.296 ns, -0.009 ns, clock report PASS
   reduced, slow: clk mean 2.770 ns, clk_reg mean 2.813 ns, +0.043 ns, clock report PASS
   reduced, fast: clk mean 1.223 ns, clk_reg mean 1.225 ns, +0.002 ns, clock report PASS
   crossing slow tolerated clk_reg late +0.803 ns early +0.973 ns       (base)
   crossing fast tolerated clk_reg late +0.283 ns early +0.279 ns       (base)
   crossing slow tolerated clk_reg late +0.773 ns early +1.041 ns       (reduced)
   crossing fast tolerated clk_reg late +0.311 ns early +0.373 ns       (reduced)

The worst crossing paths are the status registers and the window
acknowledge into ``s_axi_rdata`` for a late ``clk_reg`` and the write data
and window request registers into the core for an early one, each at the
fast corner.

.. image:: layout-run-32.png
   :alt: routed base outline of run 32, base_eco2, with fill and decap in every free site

Project checks
--------------

.. code-block:: none

   base:    SCAN SHIFT PASS in 100 s, RESET XCHECK PASS
   reduced: SCAN SHIFT PASS in 112 s, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules)

Not checked
-----------

- The base outline's strict antenna check was still running when the work
  stopped, and the checks after it in ``make signoff`` (the clock and
  crossing reports within the run, the spare check, and on the reduced
  outline the floorplan check and the pin comparison) had not been reached.
  Neither ``make signoff`` finished, so neither passed in one piece. The
  clock and crossing reports above were run on the same databases from the
  working checkout.
- The release runs (``signoff run --release``) on run 32's databases.
- A ``make signoff`` in one piece from a clean clone of the commit that
  carries run 32's timing models.
