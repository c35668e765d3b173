Run 19: endpoint skew after the tree, three ECO rounds, setup -0.082 ns
=======================================================================

Run 19 (variant ``r19``) took run 18's repaired placement unchanged and ran
the clock tree step, routing and GDS on seven threads, with the endpoint
skew of ``flow/endpoint_skew.tcl`` added to the clock tree step (design
review, finding P19). ``make signoff`` then ran on twelve threads, with the
third ECO round (``make eco3``, ``flow/eco_skew.tcl``) added after its first
run. The build folder of run 19 was lost with its machine before its report
excerpts were committed; the figures below were read from its logs and
reports at the time, and run 20 rebuilt the same steps from the committed
files (run 20's record holds the tool's own lines).

Clock tree step
---------------

After repair, five rounds of endpoint skew took the tree step from -0.43 ns
(TNS -5.2 ns, as in run 18, all at ``error_gen.err_q`` and ``err_i``) to
+0.07 ns with no failing endpoint; hold repair then added 428 buffers and
ended at +0.10 ns. The tree step took 13 minutes, global routing 3 (no
overflow) and detailed routing 19 (no violation). Cells and macros fill
1,822,410 um2 (49.0% of the core), 89,925 standard cells without fill.

Sign-off and ECO rounds
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Note
   * - sign-off parasitics of ``r19``
     - -0.22
     - -2.00
     - +0.01
     - worst ``feedback.phase[2]`` to ``factor_q``; ``error_gen`` at -0.14
   * - ``r19_eco`` (electrical, setup, hold repair)
     - -0.18
     - -3.60
     -
     - 2,720 nets routed again
   * - ``r19_eco2`` (sizing, pin swaps), whole sign-off run
     - -0.133
     - -1.31
     - +0.044
     - 26 endpoints, worst ``feedback.high_iq[2][1]`` to ``scaled_a_im[6]``
   * - ``r19_eco3`` (three skew rounds, sizing, pin swaps), whole sign-off run
     - -0.082
     - -0.082 (one endpoint, as run 20 shows)
     - +0.041
     - 109 clock buffers, 2,588 nets routed again, no routing violation

The second round's whole run passed every check but setup and ``record``
(the outline's figures had changed since run 17's record). In the third
round, the skew rounds brought the round's own slack from -0.13 ns to
-0.04 ns before sizing.

The whole sign-off run of ``r19_eco3`` (``--record``) ended ``SIGNOFF
OPEN`` with 28 checks passed and ``slack`` as the only open check: setup
-0.082 ns at the slow corner, hold +0.041 ns, power 157.59 mW (an estimate:
typical corner), cell area 1,247,290 um2, wire length 3,606,090 um, and
``runs/signoff.csv`` written from it. The scan shift simulation, the reset X
check and the clock report were not run on ``r19_eco3`` before the machine
was lost; run 20 runs them.
