Run 03: regions as guides, placement with timing repair
=======================================================

Run 03 repeated run 02's global placement and then removed the unit regions
before legalization. Detailed placement then placed every cell, but it had to
move them far:

.. code-block:: none

   average displacement       13.1 u
   max displacement          205.5 u
   delta HPWL                   21 %

Global placement had not converged. In runs 01 to 03 it diverged late and fell
back to a snapshot with 19% overflow, against the 10% it aims for:

.. code-block:: none

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  576 overflow: 0.190 HPWL: 5173344578

Legalizing that overlap cost about 1.9 ns of setup, and the legalization after
timing repair cost another 2.6 ns, so the repair ended worse than it started:

.. list-table:: Slack after each step, ideal clocks
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
   * - global placement
     - -1.98
     - -718.7
     - -0.63
     - 1,690,956
   * - detailed placement
     - -3.88
     - -1,262.0
     - -0.61
     - 1,692,570
   * - timing repair, before legalization
     - -2.05
     - -968.1
     -
     -
   * - timing repair, legalized
     - -4.61
     - -1,122.1
     - 0.01
     - 1,700,949

The repair inserted 333 buffers and 227 hold buffers and sized up 411 cells.
Its worst endpoint after legalization is ``error_gen.part_low_i[12]``, 43
cells from ``feedback.symbol_soft_i[4]``. Run 04 turned off the routability
mode of global placement to let it converge.
