Run 23: make signoff with the strict antenna check, both outlines from a clean checkout
=====================================================================================

Run 22 ran ``make signoff`` at commit 8cfeb37, before the strict antenna
check joined its recipe, so that check was run on the final GDS afterwards.
Run 23 repeated the release in a fresh clone of commit 85034e3, whose
``make signoff`` runs the strict antenna check between the reset X check
and the clock report, with an empty build folder and seven threads each:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

Both ``make signoff`` commands ran side by side once synthesis had written
the netlist. The commits after 85034e3 change only documents, the pending
list and the model's tests, none of which the flow reads.

Reproduction
------------

Every ``5_route.odb``, of the routed design and of each ECO round, is byte
for byte the one of run 22 (and so of runs 20 and 21), in both outlines:

.. code-block:: none

   base odb same
   base_eco odb same
   base_eco2 odb same
   base_eco3 odb same
   base_eco4 odb same
   reduced odb same
   reduced_eco odb same
   reduced_eco2 odb same
   reduced_eco3 odb same
   reduced_eco4 odb same
   reduced_eco5 odb same

The final GDS files differ from run 22's in 1,428 bytes of the base
outline's file, all in the dates of its structures. KLayout's ``strmcmp``
compared each final GDS with run 22's and returned 0 for both outlines.
Placement repair ended at -0.22 ns (TNS -1.00 ns) on the base outline, and
the ECO rounds opened at the slack of run 22.

Results
-------

.. code-block:: none

   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.7752e+06 core_area_um2=3.7162e+06 cell_area_um2=1.2473e+06 wire_length_um=3.6062e+06 power_mw=157.59 period_ns=7 setup_slack_ns=0.079275 hold_slack_ns=0.041416 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.3786e+06 core_area_um2=3.3227e+06 cell_area_um2=1.2548e+06 wire_length_um=3.4187e+06 power_mw=158.01 period_ns=7 setup_slack_ns=0.1351 hold_slack_ns=0.034847 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq-reduced: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

As in run 22, ``lock`` was not applicable in the clone, and ``signoff run
--only lock`` passed for both configurations in the working checkout.
``record`` left ``runs/signoff.csv`` unchanged. The project's checks in ``make signoff``
passed in both outlines, the base outline first:

.. code-block:: none

   SCAN SHIFT PASS in 101 s
   RESET XCHECK PASS
   0 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: +0.047 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.002 ns (limit 0.200)
   clock report: PASS

   SCAN SHIFT PASS in 75 s
   RESET XCHECK PASS
   10 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: -0.074 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.048 ns (limit 0.200)
   clock report: PASS
   PASS utilization by the starting definition 55.91% (logic 821773 um2, 6101 flops, macros 577600 um2) is 56%
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

The reduced outline's ten listed antenna items are the two gates of
``hold46867`` on ``sample_valid`` at a ratio of 201.4, as in run 22 (finding
P22 of the design review).

Each corner's timing model is written in an OpenROAD session of its own
that reads only that corner's Liberty files. The views keep their corners
apart: the first entry of the ``symbol_valid`` clock-to-output table is
1.459 ns in the fast view, 2.127 ns in the typical one and 3.350 ns in the
slow one (base outline).

Times
-----

Synthesis took 2 minutes. The base outline's ``make signoff`` took
3 h 23 min and the reduced outline's 3 h 32 min, together on fourteen
threads of fifteen cores. The strict antenna check took 24 and 20 minutes
of that on one thread.

Nothing was changed in the design or the flow. The layout pictures of runs
20 and 21 (``runs/layout.png``, ``runs/layout-reduced.png``) show these
same databases.
