Run 13: repair that hides its own buffer chains
===============================================

Run 13 (variant ``r13``) started from a clean synthesis with four changes
that run 11's reports called for, and was stopped during the clock tree step
once its placement had been read.

- Synthesis maps each unpacked array to registers of its own before any
  optimisation, so that ``decision_i[2][2]`` keeps its name instead of
  becoming ``decision_i[0][14]`` of one wide word.
- The symbol counter of ``eq_events`` takes the carry into its upper half
  from a register, ``symbols_low_full``, so that no path ripples through 32
  bits. The count is the same in every cycle. This is the one RTL change
  since the freeze, and its reason is run 11's worst path.
- The flow's SDC bounds slew at 0.6 ns. Run 11 had left long nets on small
  drivers, because repair saw only the cells' own limit of 2.5 ns. On the
  pair sum one ``sg13g2_xnor2_1`` drove 152 fF at 1.96 ns of slew, which
  cost 2.1 ns with the buffer behind it.
- A script buffers the tap banks' shared ``A_MEN`` beside each SRAM pin,
  with an ``sg13g2_buf_16`` at the driver.

The bench, coverage and mutants passed on the changed RTL
(``build/signoff/func_r13``), and the random runs of the ``rtl`` check on the
new synthesis netlist matched every output of the RTL.

Placement
---------

Repair after detailed placement reported the following as its result:

.. code-block:: none

       final |      82 |     136 |      118 |      0 |    69 |    +0.0% |   -0.147 |      -32.0 |       -1.2 |     16 | feedback.tap_q\[6\]\[14\]$_SDFFE_PP0P_/D

The same database, timed afresh with ``flow/report_timing.tcl``, read
-1.20 ns and -11.6 ns of TNS. The worst
path runs from ``feedback.scaled_a_im[1]`` to ``feedback.next_q[0][0]``
through about 50 ``sg13g2_buf_1`` in series, all named ``rebuffer*``:

.. code-block:: none

     2    0.011    0.188    0.232    0.619 ^ _197426_/Y (sg13g2_xnor2_1)
     1    0.009    0.074    0.194    0.813 ^ rebuffer40228/X (sg13g2_buf_1)
     1    0.007    0.060    0.139    0.951 ^ rebuffer40161/X (sg13g2_buf_1)
     1    0.009    0.072    0.141    1.092 ^ rebuffer40160/X (sg13g2_buf_1)
   ...
     1    0.004    0.039    0.100    6.015 ^ rebuffer40117/X (sg13g2_buf_1)

Setup repair had strung the chain and then reported figures without it. The
chains of run 11 (15 buffers, 1.4 ns on the symbol counter at sign-off) have
the same origin. After every setup repair the flow now removes each chain of
three or more ``rebuffer`` cells and finishes with sizing and pin swaps only
(``flow/rebuffer_chains.tcl``). Run 14 takes this run's placement up to
detailed placement and carries on from there.

Not run: clock tree, routing and sign-off.
