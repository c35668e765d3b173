Run 22: both outlines from a clean checkout in one piece, side by side
======================================================================

Run 22 rebuilt both revisions from a fresh clone of commit 8cfeb37 in a
folder of its own, with an empty build folder and the default variants
(``base`` and ``reduced``), on seven threads each (``NUM_CORES``, now the
default):

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The two ``make signoff`` commands ran side by side once ``make synth`` had
written the netlist that both take. Before this run, ``make signoff
OUTLINE=reduced`` had only been run in parts (run 21), and the base outline's
fourth ECO round had never been run by ``make signoff``. Commit 8cfeb37 gave
the project's own checks a folder for each variant, so that the two runs
share none.

Reproduction
------------

Every database that the flow saves as ``5_route.odb``, of the routed design
and of each ECO round, is byte for byte the one of runs 20 and 21, in both
outlines, and the final DEFs are equal but for their dates:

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

(``cmp`` of each variant's ``5_route.odb`` against ``r20``, ``r20_eco`` to
``r20_eco4``, ``r21`` and ``r21_eco`` to ``r21_eco5``.) The synthesized
netlist differs from run 20's only in the source paths of its attributes.
Runs 20 and 21 ran their stages on seven, eight and twelve threads; on this
machine the thread count changed no result.

The figures of the stages came out as before: placement repair -0.22 ns
(TNS -1.00 ns) on the base outline and -0.17 ns (TNS -4.52 ns) on the
reduced one, and the ECO rounds opened at the slack of runs 20 and 21:

.. code-block:: none

   base_eco: worst slack max -0.22 worst slack min 0.01 tns max -2.00
   base_eco2: worst slack max -0.18 worst slack min 0.05 tns max -3.60
   base_eco3: worst slack max -0.13 worst slack min 0.04 tns max -1.31
   base_eco4: worst slack max -0.08 worst slack min 0.04 tns max -0.08
   reduced_eco: worst slack max -0.33 worst slack min -0.06 tns max -5.40
   reduced_eco2: worst slack max -0.20 worst slack min 0.06 tns max -13.26
   reduced_eco3: worst slack max -0.16 worst slack min 0.06 tns max -7.14
   reduced_eco4: worst slack max 0.13 worst slack min 0.03 tns max 0.00

Results
-------

.. code-block:: none

   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.7752e+06 core_area_um2=3.7162e+06 cell_area_um2=1.2473e+06 wire_length_um=3.6062e+06 power_mw=157.59 period_ns=7 setup_slack_ns=0.079275 hold_slack_ns=0.041416 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.3786e+06 core_area_um2=3.3227e+06 cell_area_um2=1.2548e+06 wire_length_um=3.4187e+06 power_mw=158.01 period_ns=7 setup_slack_ns=0.1351 hold_slack_ns=0.034847 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq-reduced: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in the separate clone, which has no locked copy
of the limits beside it, as in CI; ``signoff run --only lock`` passed for
both configurations in the working checkout. ``record`` wrote the figures
to ``runs/signoff.csv`` and left the file unchanged, since they equal runs
20 and 21. The project's own checks that ``make signoff`` runs passed in
both outlines:

.. code-block:: none

   SCAN SHIFT PASS in 72 s
   RESET XCHECK PASS
   clk_reg mean minus clk mean: +0.047 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.002 ns (limit 0.200)
   clock report: PASS

   SCAN SHIFT PASS in 74 s
   RESET XCHECK PASS
   clk_reg mean minus clk mean: -0.074 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.048 ns (limit 0.200)
   clock report: PASS
   PASS utilization by the starting definition 55.91% (logic 821773 um2, 6101 flops, macros 577600 um2) is 56%
   PASS placed utilization 50.9% (cells 1113646 um2) is at most 60%
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

The first block is the base outline, the second the reduced one; in each,
the first pair of clock lines is the slow corner and the second the fast
one. ``make handoff`` wrote the views of both.

Strict antenna check
--------------------

``make signoff`` at commit 8cfeb37 did not yet run the strict antenna check
(``scripts/antenna_strict.sh``, commits 110c8cc to 0703201), so it was run on
the final GDS of each outline afterwards:

.. code-block:: none

   0 items in 31 rules
   ANTENNA STRICT PASS

   LISTED Ant.b_Metal3 at polygon: (106.7,327.85;106.7,328.27;106.83,328.27;106.83,327.85): ratio 201.4, over the rule's 200, within the allowance of 220
   LISTED Ant.b_Metal3 at polygon: (106.7,325.885;106.7,326.305;106.83,326.305;106.83,325.885): ratio 201.4, over the rule's 200, within the allowance of 220
   10 items in 31 rules
   ANTENNA STRICT PASS

The first block is ``base_eco4``. The second is ``reduced_eco5``; its other
eight lines list the same two gates for Metal4 to TopMetal2, as the
cumulative ratio carries up unchanged. The two gates are the input of one
hold buffer (``hold46867``, ``sg13g2_dlygate4sd3_1``) that ``sample_valid``
reaches from its west pin over 106 um of Metal3 (196.2 of the ratio), with
no diffusion on the net inside the block. The kit's deck, in the sign-off
run, passes it because it counts a diffusion anywhere on the net. The
ratio is within the allowance, so nothing was changed (finding P22 of the
design review). The first attempt of ``make antenna_strict`` on
``r21_eco5`` failed without a report, since KLayout opened the relative
report path inside the layout's folder; commit a8ab3e2 makes the paths
absolute, and its test now passes relative ones.

Times
-----

Synthesis took 5 minutes. Then, for each outline, from the floorplan:
placement with its repair 35 minutes, the tree step 20, global routing 3,
detailed routing 23 and the finishing steps 4; each ECO round about 16 with
its parasitics and finishing steps, and the whole sign-off run about 20.
The base outline ended 2 h 58 min after the start and the reduced outline
3 h 09 min after it, together on fourteen threads of fifteen cores.

The layout pictures of runs 20 and 21 (``runs/layout.png``,
``runs/layout-reduced.png``) show these same databases.
