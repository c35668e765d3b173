Run 20: run 19 rebuilt from the committed files, a fourth ECO round, setup met
=============================================================================

Run 20 (variant ``r20``) rebuilt run 19 on a new machine from an empty build
folder and the committed files: ``make place_repair`` on eight threads, as
run 18's placement, ``make finish`` on seven, as run 19, and ``make
signoff`` on twelve. Every figure that run 19 recorded came out the same.

.. code-block:: none

   worst slack max -0.22
   tns max -1.00
   endpoint skew round 0: 34 registers clocked later
   worst slack max -0.31
   endpoint skew round 4: 3 registers clocked later
   worst slack max 0.07
   [INFO RSZ-0032] Inserted 428 hold buffers.
   worst slack min 0.10

The first two lines end placement repair, the others the tree step. Each
ECO round's log opens with the slack on sign-off's parasitics of its start:
-0.22 ns for ``r20_eco``, -0.18 ns for ``r20_eco2`` and -0.13 ns for
``r20_eco3``. In the third round:

.. code-block:: none

   eco skew: 109 clock buffers added
   eco: 2588 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow and detailed routing no violation; cells and
macros fill 1,822,411 um2 (49.0% of the core). Global placement took 20
minutes, placement repair 9, the tree step 19, global routing 3 and
detailed routing 24; each ECO round with its finishing steps about 15, and
the whole sign-off run 14.

The whole sign-off run of ``r20_eco3`` gave run 19's figures, with one
endpoint left:

.. code-block:: none

   OPEN  slack        29 of 30 items passed, 184 s
         fail setup/func/slow_1p08V_125C: -0.082086 ns (at least 0), feedback.low_ii[2][3]_reg/Q to feedback.scaled_a_re[1]_reg/D; 1 of 12427 endpoints miss, by 0.08209 ns in all
   SIGNOFF OPEN rudbeckia_eq (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

Diagnosis
---------

The path's last two stages in sign-off's report (``setup.rpt`` of the slow
corner):

.. code-block:: none

   Fanout       Cap      Slew     Delay      Time   Description
        1   37.7022    0.5265    0.4676    9.1333 ^ _170081_/Y (sg13g2_a22oi_1)
        1    7.9609    0.0532    0.2796    9.4129 ^ place27194/X (sg13g2_buf_8)
                       0.0532    0.0005    9.4134 ^ feedback.scaled_a_re[1]_reg/D (sg13g2_sdfrbpq_2)

The AOI cell, of the kit's only size, drove 120 um of wire to a buffer that
stood beside the register. The third round's own timing read the path at
+0.18 ns after sizing, since the nets that sizing changed were timed by
wire-load models, so its skew and sizing left it alone.

Fix
---

A fourth ECO round (``make eco4``, ``flow/eco_repeaters.tcl``), on the
sign-off parasitics of ``r20_eco3`` and before any other change of the
round, moves each buffer on a failing path whose input slew is over
0.3 ns, and whose input net has no other load, to the middle of that net;
sizing and pin swaps follow, and only the moved, new and resized cells are
legalized.

.. code-block:: none

   repeater place27194: input slew 0.527 ns, moved from (3059.5, 585.9) to (3118.8, 581.2) um
   center repeaters: 1 buffers moved
   after detailed placement:
   worst slack max 0.19
   eco: 2505 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. code-block:: none

   PASS  slack        30 of 30 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1133 s
   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.7752e+06 core_area_um2=3.7162e+06 cell_area_um2=1.2473e+06 wire_length_um=3.6062e+06 power_mw=157.59 period_ns=7 setup_slack_ns=0.079275 hold_slack_ns=0.041416 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run (``signoff run signoff/rudbeckia_eq.toml -D
variant=r20_eco4 --record``) passed every check; ``record`` was not
applicable since the run wrote ``runs/signoff.csv``. The first whole run of
``r20_eco4`` was stopped after its ``slack`` check failed only on the
pending row of run 17's setup miss, which then no longer failed; the row was
removed and the run started again. Its ``rtl`` check notes that one of
20,245 compare points (``error_gen.distance[9]``) rests on 20,000 random
cycles and not on a proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r20_eco3``
     - ``r20_eco4``
   * - setup WNS, slow corner (ns)
     - -0.082 (1 endpoint)
     - +0.079
   * - hold WNS, fast corner (ns)
     - +0.041
     - +0.041
   * - standard cells without fill
     -
     - 90,041 (1,247,342 um2)
   * - cells and macros over the core
     - 49.1%
     - 49.1%
   * - power, typical corner (mW, estimate)
     - 157.59
     - 157.59
   * - IR drop, VDD and VSS
     - 0.09%
     - 0.09%

The project's own checks on ``r20_eco4`` (``make scan_sim``, ``make
xcheck``, ``make clock_report``) passed:

.. code-block:: none

   scan chain lengths: 824 824 826 824 825 824 825 329
   SCAN SHIFT PASS in 92 s
   RESET XCHECK PASS
   clk_reg mean minus clk mean: +0.047 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.002 ns (limit 0.200)
   clock report: PASS

The first pair of clock lines is the slow corner, the second the fast one.
The SRAM clock pins lead the ``clk`` mean by 0.50 to 0.71 ns at the slow
corner and 0.25 to 0.34 ns at the fast one.

.. image:: layout.png
   :alt: routed layout of r20_eco4, from the flow's final routing picture
