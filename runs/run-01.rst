Run 01: four lanes, first outline
=================================

The first run took the four-lane RTL through global placement in an outline
of 3,991.68 x 997.92 um. That outline was sized for 50% from the synthesized
logic (917,750 um2 without buffers and ties), the scan swap (91,026 um2) and
an allowance of 20% for the clock tree and repair.

Global placement ended at 53.6%, above the budget before any tree or timing
repair:

.. code-block:: none

   Design area 2134667 um^2 54% utilization.
   [INFO GPL-1013] Total timing-driven delta area: 247630.43 (+21.31%)
   [WARNING GPL-0999] Revert to iter:  756 overflow: 0.195 HPWL: 7418261884

.. list-table:: Cells at global placement
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 54,572
     - 569,607
   * - scan flops
     - 6,271
     - 398,243
   * - buffers and inverters kept from synthesis
     - 6,578
     - 41,167
   * - ties (every flop has a reset pin)
     - 8,383
     - 60,840
   * - electrical repair buffers (``place*``)
     - 26,820
     - 293,388

The ties and the repair of fanout, slew and capacitance (the kit's fanout
limit is 8) come to 38.6% of the synthesized logic, twice the allowance. The
allowance is now 45% of the synthesized logic, scan apart: 6.6% for ties, 32%
for electrical repair and 6% for the clock tree and timing repair.

The run also showed three faults in the scripts. ``place_macro`` moved every
bank 0.08 um east to align some of its pins with the tracks, so the keep-outs,
drawn from the planned slots, left 0.08 um strips uncovered and
``check_floorplan.py`` failed all six gaps. The banks are now placed exactly
on their site-grid slots and the keep-outs are drawn from the placed banks.
The scan swap connected the test pin of the seven clock gates to
``scan_enable`` (6,278 scan pins for 6,271 flops), and now it takes only
cells with a scan data pin. Finally, the scan ports were tied behind a port
buffer that synthesis kept but the placer removed, so stitching failed on
``scan_out[0] is not driven by a buffer``. Stitching now removes the tie and
adds a buffer of its own.

Timing with ideal clocks at the slow corner: WNS -4.46 ns, TNS -2,045 ns,
hold -0.62 ns at the fast corner. The worst path ran from
``error_gen.radius_valid`` through a squarer to ``error_gen.square_q[21]``,
about 45 cells. Detailed placement was not run.

After this run the RTL went to three lanes, and run 02 sized the outline anew.
