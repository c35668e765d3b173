Run 21: the reduced outline from run 20's netlist
=================================================

Run 21 (variant ``r21``) is the first implementation of the reduced outline.
It starts from the netlist that run 20's synthesis gave (``make place_repair
OUTLINE=reduced FLOW_VARIANT=r21 BASE_VARIANT=r20``, eight threads) and
places it in a core of 228 rows in place of 255, 3,855.36 x 861.84 um, which
puts the netlist at 55.91% by the starting definition. ``make finish`` ran
on twelve threads, and ``make signoff OUTLINE=reduced`` on twelve.

.. code-block:: none

   PASS utilization by the starting definition 55.91% (logic 821773 um2, 6101 flops, macros 577600 um2) is 56%
   PASS placed utilization 50.9% (cells 1113646 um2) is at most 60%
   SKIP aspect ratio: the core of 3855.36 x 861.84 um keeps the base width
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

The first three lines are ``make floorplan_check`` on the global placement,
the last ``scripts/compare_pins.py`` on the floorplan against run 20's final
DEF.

Placement, tree and routing
---------------------------

The same settings as in the base outline placed, repaired and routed the
netlist without overflow or routing violations. Placement repair ended with
less negative slack than run 20's and more negative total slack, and the
tree step ended with more slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 20 (base)
     - run 21 (reduced)
   * - setup WNS after placement repair (ns)
     - -0.22
     - -0.17
   * - setup TNS after placement repair (ns)
     - -1.00
     - -4.52
   * - setup and hold WNS after the tree step (ns)
     - +0.07, +0.10
     - +0.12, +0.10
   * - global routing overflow
     - 0
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - setup WNS, setup TNS and hold WNS on sign-off's parasitics of the
       routed design (ns)
     - -0.22, -2.00, +0.01
     - -0.33, -5.40, -0.06

Global placement took 23 minutes, placement repair 6, the tree step 17,
global routing 2 and detailed routing 17.

First ECO round
---------------

The first ECO round, with the base outline's moves (buffer removal, sizing,
pin swaps and buffer insertion), stopped in setup repair:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28563/X' and net 'net28562' at grid (3222000, 471600): found route to 1 pins, expected 2
   Error: eco.tcl, 74 RSZ-0074

Without buffer insertion it stopped at the same net. The net joins a
placement buffer (``sg13g2_buf_2``) to two loads within 5 um of it, and its
global route reached only one of them. With sizing and pin swaps alone, as
in the later rounds, the round passed, so on the reduced outline the first
round uses those moves only (``ECO_SEQUENCE_reduced`` in the
``Makefile``). The base outline keeps its sequence, so that run 20 is
rebuilt unchanged.

Rounds two to four
------------------

The later rounds ran as on the base outline. Each round's log opens with the
slack on sign-off's parasitics of its start:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - first (``r21_eco``), from the routed design
     - -0.33
     - -5.40
     - -0.06
   * - second (``r21_eco2``)
     - -0.20
     - -13.26
     - +0.06
   * - third (``r21_eco3``)
     - -0.16
     - -7.14
     - +0.06
   * - fourth (``r21_eco4``)
     - +0.13
     - 0
     - +0.03
   * - fifth (``r21_eco5``)
     - +0.16
     - 0
     - +0.03

The whole sign-off run of ``r21_eco4`` passed every check (setup +0.161 ns,
hold +0.030 ns), but the project's clock report failed at the slow corner:

.. code-block:: none

   clk      registers   5772  insertion min 2.429 mean 2.683 max 3.692 ns  skew 1.262 ns (0.948 ns between the 1st and 99th percentiles)
   lane[2].unit.history_bank.macro/A_CLK is 0.813 ns ahead of the clk mean, outside 0.3 to 0.8 ns

The pin's clock arrived at 1.87 ns, against 2.10 ns for the same pin in
run 20, while the ``clk`` registers' mean was 2.68 ns against 2.79. The
third round's useful skew had also added more clock buffers than on the
base outline (270 against 109), which widened the spread of the ``clk`` arrivals from 0.51 to
0.95 ns between the 1st and 99th percentiles. How much of the larger lead
comes from the tree step and how much from the ECO rounds was not
separated.

Fix
---

A fifth round (``make eco5``, reduced outline only, ``flow/eco_sram_clock.tcl``)
gives each SRAM clock pin that leads the ``clk`` registers' mean arrival by
more than 0.75 ns a buffer of its own (``sg13g2_buf_1``) at the pin, then
sizes and swaps pins like the later rounds:

.. code-block:: none

   sram clock lane[0].unit.tap_bank.macro/A_CLK: 0.774 ns ahead of the clk mean
   sram clock lane[0].unit.tap_bank.macro/B_CLK: 0.774 ns ahead of the clk mean
   sram clock lane[2].unit.history_bank.macro/A_CLK: 0.813 ns ahead of the clk mean
   sram clocks: 3 pins delayed
   eco: 2327 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

These lines come from a first run of the script, which also printed a lead
after the buffer that the timer had not yet updated; that figure was taken
out of the script's output. The leads that the clock report then measured
are in the results below.

Results
-------

The whole run (``signoff run signoff/rudbeckia_eq_reduced.toml -D
variant=r21_eco5 --out build/signoff/rudbeckia_eq-reduced --record``):

.. code-block:: none

   PASS  slack        30 of 30 items passed, 209 s
   PASS  drc          3 of 3 items passed, 1090 s
   figures: bench_clocks_per_symbol=6 synth_cells=1.2833e+05 die_area_um2=3.3786e+06 core_area_um2=3.3227e+06 cell_area_um2=1.2548e+06 wire_length_um=3.4187e+06 power_mw=158.01 period_ns=7 setup_slack_ns=0.1351 hold_slack_ns=0.034847 timed_endpoints=24797 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq-reduced: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on ``r21_eco5`` passed: ``make scan_sim``, ``make
xcheck``, ``make clock_report``, ``make floorplan_check`` and ``make
compare_pins`` (against run 20's ``r20_eco4``), and ``make handoff`` wrote
the views.

.. code-block:: none

   scan chain lengths: 824 824 826 824 825 824 825 329
   SCAN SHIFT PASS in 71 s
   RESET XCHECK PASS
   clk_reg mean minus clk mean: -0.074 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.048 ns (limit 0.200)
   clock report: PASS
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

The first pair of clock lines is the slow corner, the second the fast one.
The SRAM clock pins now lead the ``clk`` mean by 0.65 to 0.69 ns at the
slow corner and 0.31 to 0.34 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 20, base (``r20_eco4``)
     - run 21, reduced (``r21_eco5``)
   * - die (um)
     - 3,886.08 x 971.46
     - 3,886.08 x 869.40
   * - utilization by the starting definition
     - 49.99%
     - 55.91%
   * - setup WNS, slow corner (ns)
     - +0.079
     - +0.135
   * - hold WNS, fast corner (ns)
     - +0.041
     - +0.035
   * - standard cells without fill
     - 90,041 (1,247,342 um2)
     - 90,339 (1,254,800 um2)
   * - cells and macros over the core
     - 49.1%
     - 55.1%
   * - wire length (um)
     - 3,606,190
     - 3,418,700
   * - power, typical corner (mW, estimate)
     - 157.59
     - 158.01
   * - IR drop, VDD and VSS
     - 0.09%
     - 0.09%

The chain from ``make signoff OUTLINE=reduced`` was run in parts: the
first round by ``make eco`` after its sequence was changed, the other four
rounds by ``make signoff``, which ended with the failing clock report, and
the fifth round, the whole run and the project's checks by their own
targets with the same variables. ``make signoff OUTLINE=reduced`` as now
committed has not been run in one piece. Every ECO round took about 12
minutes with its finishing steps on twelve threads, and the whole run 23.

.. image:: layout-reduced.png
   :alt: routed layout of r21_eco5, from the flow's final routing picture
