Run 07: placement with timing repair in the east-edge floorplan
===============================================================

Run 07 took the floorplan of run 06 (``r6``) through detailed placement and
timing repair, twice: with the RTL of commit bfb7e4c (variant ``r9``) and
with the feedback unit's operand registers and two-part products of commit
fee80e1 (variant ``r10``). Slack is taken as in the other runs, with ideal
clocks and placement parasitics, by ``make timing``.

Repair in ``r9`` took 20 minutes on eight threads. It started from the
feedback unit's products and could not move them far:

.. code-block:: none

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.132 |     -188.3 |     -445.4 |    567 | feedback.product_qi\[0\]\[20\]$_DFF_P_/D
    final |       4 |     207 |      515 |      0 |   208 |    +0.3% |   -1.355 |     -146.1 |     -295.3 |    530 | feedback.product_qi\[0\]\[41\]$_DFF_P_/D

.. list-table:: Worst setup slack of each unit after repair, ``r9``
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Start of the worst path
   * - ``feedback``
     - -1.71
     - ``phase[1]``, through the DFE operand mux and a product
   * - ``error_gen``
     - -0.77
     - ``distance[8]``, into the error product
   * - ``events``
     - -0.61
     - ``feedback.ev_symbol``, into the symbol counter
   * - ``mode_ctrl``
     - -0.46
     - the core reset
   * - ``modulus``
     - -0.01
     - the core reset
   * - lanes, FIFO, window, register bank
     - +0.04 or better
     -
   * - ``symbol_*``, ``status_*``, ``s_axi_*`` outputs
     - +2.24, +1.38, +5.72
     -

The placed design has 80,006 standard cells (1,032,990 um2) and six SRAMs,
44.7% of the core. Repair added 515 setup and 240 hold buffers, and the
hold slack with ideal clocks is 0.00 ns.

In ``r10`` the feedback unit's phase-decoded operand mux is gone. Detailed
placement then started repair at -1.42 ns instead of -2.13 ns, and repair,
in 16 minutes, ended near the target:

.. code-block:: none

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.420 |     -115.7 |      -85.2 |    236 | feedback.pair_sum_q\[23\]$_DFF_P_/D
    final |      25 |     215 |      150 |      0 |   100 |    +0.1% |   -0.473 |      -44.9 |       -2.3 |     11 | feedback.pair_sum_q\[18\]$_DFF_P_/D

.. list-table:: After timing repair
   :header-rows: 1

   * - Figure
     - ``r9``
     - ``r10``
   * - WNS (ns)
     - -1.71
     - -0.50
   * - TNS (ns)
     - -318
     - -3.86
   * - hold, fast corner (ns)
     - 0.00
     - -0.01
   * - standard cells
     - 80,006
     - 77,951
   * - cell area (um2)
     - 1,032,990
     - 1,024,770
   * - setup and hold buffers
     - 515 and 240
     - 150 and 242
   * - ``feedback``, worst (ns)
     - -1.71
     - -0.50, from ``high_qi[0][0]`` into the pair sum
   * - ``events``, worst (ns)
     - -0.61
     - -0.30, from ``feedback.ev_symbol`` into the symbol counter
   * - ``error_gen``, worst (ns)
     - -0.77
     - -0.02
   * - ``lane[2]``, worst (ns)
     - +0.10
     - -0.01

The target of -0.35 ns at placement is missed by 0.15 ns. The next changes
are the eight-term pair sum of the DFE, to be registered in carry-save form,
and the symbol counter's increment, whose input comes from the feedback unit
at the east edge while the counters are placed with the register bank.
