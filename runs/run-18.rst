Run 18: outline sized again, clock gates on the register tree, useful skew in the DFE
=====================================================================================

Run 18 (variant ``r18``) took run 15's synthesis unchanged and ran the flow
from the floorplan to GDS on eight threads, with three changes.

- The outline is sized again on the netlist that synthesis has given since
  run 15, which came to 51.6% by the starting definition on the first
  outline: core 3,855.36 x 963.90 um, die 3,886.08 x 971.46 um, 49.99% by
  that definition (physical design document, section Outline). The IR feed
  points were generated again from this floorplan.
- The clock tree step moves the five ``clk`` clock gates from the SRAMs'
  tree onto the register tree. In run 17 the tap registers' capture clock
  shared only the clock port with the launch clock of ``feedback.scaled_*``:

  .. code-block:: none

     -0.2100    9.1148   clock uncertainty
      0.0000    9.1148   clock reconvergence pessimism
     -0.1489   slack (VIOLATED)

- Registers at the end of the DFE's two critical stages are clocked later
  than the other registers of the feedback unit: taps and snapshot and
  ``next_*`` by 0.3 ns, ``scaled_*`` and ``pair_sum_*`` by 0.2 ns. Run
  17's sign-off had the worst slack of their own outgoing paths at 2.6 ns
  (taps), 3.5 ns (``next_*``) and 0.87 ns (``pair_sum_*``).

A trial of the two clock changes on run 16's placement (variant ``x18``,
clock tree step only, not kept) ended the tree step at -0.04 ns, TNS
-0.11 ns, against run 16's -0.15 ns and -1.77 ns.

.. code-block:: none

   feedback.snap_gate.gate_cell: moved to clknet_4_12_0_clk_regs on the register tree, 0 buffers left without load removed
   feedback.snap_gate.gate_cell: 256 registers, mean 3.143 ns, 3.243 ns after 1 buffers, target 3.194 ns
   feedback.tap_gate.gate_cell: moved to clknet_3_6_1_clk_regs on the register tree, 0 buffers left without load removed
   feedback.tap_gate.gate_cell: 256 registers, mean 3.023 ns, 3.219 ns after 2 buffers, target 3.198 ns
   feedback.next_*: 192 registers, mean 2.929 ns, 3.221 ns after 3 rounds, target 3.201 ns
   feedback.scaled_*: 88 registers, mean 2.888 ns, 3.087 ns after 2 rounds, target 3.100 ns
   feedback.pair_sum_*: 48 registers, mean 2.921 ns, 3.118 ns after 2 rounds, target 3.100 ns

Results
-------

Placement repair ended at -0.22 ns, TNS -1.00 ns (run 15: -0.09 ns,
-0.22 ns); the placement on the larger outline started repair at -1.88 ns
against run 15's -0.74 ns. After the tree, repair stopped at -0.43 ns, TNS
-5.2 ns, and the DFE no longer led the list: every path below -0.2 ns ended
at ``error_gen.err_q`` or ``err_i``.

.. code-block:: none

   -0.434 error_gen.part_low_q[11]_reg/Q error_gen.err_q[1]_reg/D
   -0.383 error_gen.part_low_q[11]_reg/Q error_gen.err_q[2]_reg/D
   -0.278 error_gen.part_high_i[0]_reg/Q error_gen.err_i[4]_reg/D
   -0.201 feedback.low_iq[1][4]_reg/Q feedback.pair_sum_q[21]_reg/D

   clock network delay (propagated)  3.033  launch, error_gen.part_low_q[11]
   clock network delay (propagated)  2.759  capture, error_gen.err_q[1]

The tree clocked the capture register 0.27 ns before the launch register.
Global routing had no overflow, detailed routing ended with no violation,
and cells and macros fill 1,820,880 um2 (49.0% of the core), 89,822
standard cells without fill.

Sign-off's timing on the routed design (``signoff run --only
parasitics,timing``, ``build/signoff/timing_r18``):

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.4656 ns (at least 0), error_gen.part_middle_q[6]_reg/Q to error_gen.err_q[1]_reg/D; 42 of 12427 endpoints miss, by 4.421 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst lane[1].unit.history_bank.macro/A_MEN 0.6286 ns (at most 0.5952), lane[0].unit.history_bank.macro/B_MEN 0.6019 ns (at most 0.5952)
   figures: period_ns=7 setup_slack_ns=-0.4656 hold_slack_ns=0.009185

Run 18 was not taken through the ECO rounds. The misses at the error
generator led to the endpoint skew of run 19.
