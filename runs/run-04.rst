Run 04: global placement without the routability mode
=====================================================

Run 04 turned off the routability mode of global placement
(``GPL_ROUTABILITY_DRIVEN = 0``), everything else as in run 03. The placer
then converged without falling back to a snapshot:

.. code-block:: none

   [INFO GPL-1001] Global placement finished at iteration 423
         423 |   0.0979 |  5.965631e+06 |          |  2.57e-07 |

and legalization stayed local:

.. list-table:: Legalization before and after
   :header-rows: 1

   * - Step
     - Run 03
     - Run 04
   * - detailed placement, average displacement (um)
     - 13.1
     - 3.1
   * - detailed placement, maximum displacement (um)
     - 205.5
     - 146.4
   * - detailed placement, HPWL growth
     - 21%
     - 3%
   * - legalization after repair, maximum displacement (um)
     - 156.7
     - 30.8

The converged placement spreads the cells further (HPWL 5.97 against 5.17 m),
so its slack is worse at every step, but repair now gains instead of losing
at the end:

.. list-table:: Slack, ideal clocks
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
   * - global placement
     - -5.64
     - -2,660
     -
     - 1,693,354
   * - detailed placement
     - -5.58
     - -2,465
     -
     -
   * - timing repair, legalized
     - -4.15
     - -1,593
     - 0.00
     - 1,707,412

The flow keeps the routability mode off, because a placement that converges
and legalizes in place is what the tree and the router need. Neither run comes
near the stage's target of -0.35 ns, and the cause is in the RTL:

.. list-table:: Worst setup path of each unit after repair
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - Failing endpoints
     - Worst path
     - Cells
   * - ``feedback``
     - -4.15
     - 727
     - ``phase[1]`` to ``tap_q[6][0]``
     - 64
   * - ``error_gen``
     - -4.10
     - 185
     - ``radius_valid`` to ``square_i[17]``
     - 55
   * - ``lane[2]``
     - -2.71
     - 65
     - ``tap_word[17]`` to ``tap_b_wdata[16]``
     - 41
   * - ``mode_ctrl``
     - -1.84
     - 63
     - ``unlock_level_copy[7]`` to ``skip_count[5]``
     - 38
   * - ``lane[1]``
     - -1.44
     - 44
     - ``tap_word[17]`` to ``tap_b_wdata[25]``
     - 44
   * - ``symbol_*`` ports
     - -1.43
     - 10
     - ``feedback.symbol_soft_q[5]`` to ``symbol_soft_q[5]``
     - 4
   * - ``modulus``
     - -0.47
     - 9
     - ``error_gen.q[2]`` to ``pwr_acc[23]``
     - 39
   * - ``events``
     - -0.42
     - 2
     - ``feedback.ev_symbol`` to ``st_symbols[31]``
     - 45
   * - ``lane[0]``
     - -0.37
     - 36
     - ``scaled_q[2]`` to ``tap_b_wdata[27]``
     - 44

The ``symbol_*`` outputs miss because their registers sit with the feedback
section at the west side of the east region, about 1.5 mm from the east edge.
The east region is 1,626 um wide at three lanes, and the global placer keeps
the loop's logic next to the lanes.
