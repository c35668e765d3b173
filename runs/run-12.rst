Run 12: electrical repair with test_mode released
=================================================

Run 12 (variant ``r12``) took run 11's database after the clock tree and
routed it again, with one change before global routing: ``test_mode`` was
released from its case analysis, ``repair_design`` was run, and the case
analysis was set again. The aim was the tap banks' shared ``A_MEN`` net,
which is the inverse of ``test_mode`` and therefore constant to repair in
either mode.

Repair inserted 3 buffers in one net, and the ``A_MEN`` net was not among
them. It is still driven by one ``sg13g2_inv_1`` from a ``sg13g2_buf_1``
fanout tree off ``test_mode``. Routing ended with no violation (3.14 m of
wire, 466,951 vias), and sign-off without the DRC deck, ``rtl`` and
``mutants`` (``build/signoff/rudbeckia_eq_r12``) gave:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 15 pins over; worst lane[2].unit.tap_bank.macro/A_MEN 3.965 ns (at most 0.5952), lane[1].unit.tap_bank.macro/A_MEN 3.958 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.63506 ns (at least 0), feedback.ev_symbol$_SDFF_PP0_/Q to events.st_symbols[31]$_SDFFE_PP0P_/D; 57 of 12011 endpoints miss, by 15.41 ns in all
   fail hold/func/fast_1p32V_m40C: -0.002261 ns (at least 0), lane[0].unit.phase[1]$_SDFF_PP0_/Q to lane[0].unit.tap_bank.macro/A_ADDR[1]; 1 of 12011 endpoints miss

The change made the slew misses worse (15 pins against 8), so it was not
kept, and run 11 stays the reference. Why repair passed over the net is not
known. The likely next step is to buffer the net by its own script, one
buffer beside each SRAM pin, rather than through repair.
