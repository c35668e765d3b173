Run 02: three lanes, base outline
=================================

The three-lane RTL gave 121,401 cells in synthesis, of which 58,191 without
buffers and ties (785,167 um2) and 5,383 flops. With the allowance from run 01
the outline became 3,826.08 x 956.34 um (core 3,795.36 x 948.78 um), sized at
49.8%. Global placement ended at 47.0%, and the floorplan and scan checks
passed:

.. code-block:: none

   Design area 1690956 um^2 47% utilization.
   scan chain 0: 728 flops
   scan chain 7: 282 flops
   PASS utilization by the starting definition 49.83% (logic 785167 um2, 5383 flops, macros 577600 um2) is 50%
   PASS placed utilization 47.0% (cells 1113414 um2) is at most 60%

Timing with ideal clocks and placement parasitics, at the slow corner for
setup and the fast one for hold:

.. list-table:: Worst setup path of each unit
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - Failing endpoints
     - Worst path
     - Cells
   * - ``feedback``
     - -1.98
     - 527
     - ``product_qq[0][2]`` to ``feedback_i[26]``
     - 50
   * - ``error_gen``
     - -1.87
     - 117
     - ``feedback.symbol_soft_i[9]`` to ``part_high_i[19]``
     - 31
   * - ``mode_ctrl``
     - -0.83
     - 51
     - ``snap_counter[1]`` to ``drain_count[2]``
     - 40
   * - ``lane[2]``
     - -0.71
     - 60
     - ``tap_word[0]`` to ``ffe_ii[25]``
     - 38
   * - ``lane[1]``
     - -0.67
     - 55
     - ``tap_word[16]`` to ``ffe_qi[25]``
     - 36
   * - ``modulus``
     - -0.43
     - 23
     - ``remainder[1]`` to ``remainder[23]``
     - 39
   * - ``lane[0]``
     - -0.29
     - 16
     - ``tap_word[1]`` to ``ffe_ii[25]``
     - 35

WNS is -1.98 ns, TNS -718.7 ns and hold -0.63 ns. In the lanes the 16 x 10
FFE product is formed in one stage from the registered SRAM word, where this
clock needs two. The DFE sum after the shared products, the error
generator's step from the soft symbol, the mode controller's counter
comparisons and the divider in the modulus estimator are each longer than a
clock.

Detailed placement then failed on 4,732 cells:

.. code-block:: none

   [INFO DPL-0034] Detailed placement failed on the following 4732 instances:
   [ERROR DPL-0036] Detailed placement failed.

Almost all of them were logic and repair buffers with no group, placed near
x = 2,000 to 2,750 um, in and beside the ``registers`` and ``decision``
regions. Only flops keep their unit's name after synthesis, so the groups held
flops alone, and the detailed placer keeps every other cell out of a region.
The global placer had put the units' logic next to their flops, inside the
regions. The regions now guide global placement only and are removed before
legalization (run 03).

``check_floorplan.py`` was also seen to fail on a bad input, a copy of this
run's DEF with the tap bank of lane 1 turned to S:

.. code-block:: none

   FAIL lane[1].unit.tap_bank.macro is R0 (DEF N), pins facing south: S
   1 failures

and ``flow/ci_checks.tcl`` on an SDC that asks for a missing port, and on one
without the ``status_*`` output delays:

.. code-block:: none

   FAIL unmatched.sdc: Error: unmatched.sdc, 3 get_ports sample_enable matches nothing
   FAIL Warning: There are 15 output ports missing set_output_delay. status_lock ...
   FAIL Warning: There are 15 unconstrained endpoints. status_lock ...
