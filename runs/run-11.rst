Run 11: routed design with the fixes of run 09
==============================================

Run 11 (variant ``r11``, commit 060f435, spread density 0.55) went from a
clean synthesis to GDS in 44 minutes on twelve threads, with the fixes that
run 09 called for: the flow's SDC holds ``test_mode``, the scan inputs have
port buffers, placement repair keeps margins on load and slew, and the clock
tree step allows for extraction's shorter ``clk`` wires.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan
     - Global placement
     - Detailed placement and repair
     - Clock tree and repair
     - Global routing
     - Detailed routing
     - Fill and final report
   * - 48
     - 9
     - 194
     - 262
     - 784
     - 102
     - 946
     - 222

With ``test_mode`` held, repair after detailed placement started at
-2.36 ns and ended at -0.79 ns (-1.77 ns in run 09), and repair after the
clock tree ended at -0.91 ns with placement parasitics. Global routing had no
overflow, 67 and then 48 antenna diodes joined the 516 at the SRAMs, and
detailed routing ended with no violation (3.14 m of wire, 467,012 vias).

Sign-off
--------

``signoff run signoff/rudbeckia_eq.toml -D variant=r11`` (in
``build/signoff/rudbeckia_eq_r11``) passed everything that run 09 passed, and
now structure, crossings, clocks and the port buffers too. The misses:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.63557 ns (at least 0), feedback.ev_symbol$_SDFF_PP0_/Q to events.st_symbols[22]$_SDFFE_PP0P_/D; 54 of 12011 endpoints miss, by 15.09 ns in all
   fail hold/func/fast_1p32V_m40C: -0.002822 ns (at least 0), lane[0].unit.phase[2]$_SDFFE_PP1P_/Q to lane[0].unit.tap_bank.macro/A_ADDR[2]; 1 of 12011 endpoints miss
   fail slew/func/slow_1p08V_125C: 8 pins over; worst lane[2].unit.tap_bank.macro/A_MEN 3.879 ns (at most 0.5952), lane[1].unit.tap_bank.macro/A_MEN 3.87 ns (at most 0.5952)

The slew misses are on one net. Synthesis merged the three tap banks'
``A_MEN`` into a single net, driven by an ``sg13g2_inv_1`` and 1.5 mm long.
Its value follows ``test_mode``, so with ``test_mode`` held in the flow's
SDC the net is constant, and repair leaves it alone. Sign-off judges slew in
every mode. The fix, repair of slew and load with ``test_mode`` released
before global routing, has not been run yet.

The setup misses are the symbol counter of the event unit, fed by
``feedback.ev_symbol`` across the east region, and the DFE pair sum.

Project checks
--------------

The scan shift simulation passed on the final netlist (eight chains, 73 s).
The clock report passed at both corners with sign-off's extracted
parasitics:

.. code-block:: none

   clk      registers   5596  insertion min 2.259 mean 2.583 max 2.673 ns  skew 0.414 ns (0.276 ns between the 1st and 99th percentiles)
   clk_reg  registers    282  insertion min 2.562 mean 2.579 max 2.596 ns  skew 0.035 ns (0.034 ns between the 1st and 99th percentiles)
   clk_reg mean minus clk mean: -0.004 ns (limit 0.200)
   clock report: PASS

At the fast corner the offset is -0.012 ns. The SRAM clock pins lie 0.51 to
0.71 ns ahead of the registers' mean at the slow corner and 0.24 to 0.34 ns at
the fast one.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - setup WNS, slow (ns)
     - -1.75
     - -0.64
   * - setup TNS, slow (ns)
     - -163
     - -15.1
   * - failing endpoints
     - 347
     - 54
   * - hold WNS, fast (ns)
     - -0.012
     - -0.003
   * - clk_reg minus clk, slow (ns)
     - +0.290
     - -0.004
   * - placed cells, area (um2)
     - 82,382, 1,128,713
     - 81,870, 1,112,773
