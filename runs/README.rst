Runs
====

Each run below went through ``make`` from the flow as committed at the time.
Up to run 07, slack is taken with ideal clocks and placement parasitics,
setup at the slow corner and hold at the fast one, with scan flops, clock
gates, 5% derates and the clock uncertainty in. Runs 08 and 10 give slack
after the clock tree with placement parasitics, and runs 09 and 11 and later give
sign-off's slack with extracted parasitics, except runs 13 and 24, which give
placement slack, and run 27, which gives slack after the clock tree with
placement parasitics. Overflow is the global placer's final
overflow up to run 07 and in run 24, which stopped at placement, and the
global router's otherwise. DRC is the router's
count of violations. Area is cells and macros, and utilization is over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`run-01`
     - 4
     - global placement
     - -4.46
     - -2,045
     - -0.62
     - 0.195
     - not routed
     - 2,134,667 (53.6%)
   * - :doc:`run-02`
     - 3
     - global placement, detailed placement failed
     - -1.98
     - -718.7
     - -0.63
     - 0.190
     - not routed
     - 1,690,956 (47.0%)
   * - :doc:`run-03`
     - 3
     - placement with timing repair
     - -4.61
     - -1,122
     - 0.01
     - 0.190
     - not routed
     - 1,700,949 (47.2%)
   * - :doc:`run-04`
     - 3
     - placement with timing repair
     - -4.15
     - -1,593
     - 0.00
     - 0.098
     - not routed
     - 1,707,412 (47.4%)
   * - :doc:`run-05`
     - 3
     - global placement (CI flow)
     - not taken
     - not taken
     - not taken
     - 0.098
     - not routed
     - 1,649,239 (45.8%)
   * - :doc:`run-06` (``r5``)
     - 3
     - global placement
     - -4.50
     - -1,680
     - -0.63
     - 0.100
     - not routed
     - 1,649,079 (46%)
   * - :doc:`run-06` (``r6``)
     - 3
     - global placement
     - -2.24
     - -503
     - -0.59
     - 0.100
     - not routed
     - 1,600,355 (44%)
   * - :doc:`run-07` (``r9``)
     - 3
     - placement with timing repair
     - -1.71
     - -318
     - 0.00
     - 0.100
     - not routed
     - 1,610,588 (44.7%)
   * - :doc:`run-07` (``r10``)
     - 3
     - placement with timing repair
     - -0.50
     - -3.86
     - -0.01
     - 0.100
     - not routed
     - 1,602,375 (44.5%)
   * - :doc:`run-08`
     - 3
     - clock tree, global routing stopped without converging
     - -0.53
     - -7.34
     - +0.06
     - about 90,000 tracks, not converged
     - not routed
     - not taken
   * - :doc:`run-08` (carry-save pair sum)
     - 3
     - placement with timing repair, stopped
     - -3.83
     - -1,326
     - not taken
     - 0.100
     - not routed
     - not taken
   * - :doc:`run-09`
     - 3
     - GDS and a whole sign-off run
     - -1.75
     - -163
     - -0.012
     - 0
     - 0
     - 1,706,313 (47.4%)
   * - :doc:`run-10`
     - 3
     - clock tree, global routing stopped without converging
     - -1.38
     - -11.4
     - +0.06
     - about 62,000 tracks, not converged
     - not routed
     - not taken
   * - :doc:`run-11`
     - 3
     - GDS and a whole sign-off run
     - -0.64
     - -15.1
     - -0.003
     - 0
     - 0
     - 1,690,373 (46.9%)
   * - :doc:`run-12`
     - 3
     - GDS from run 11's clock tree, sign-off without DRC
     - -0.64
     - -15.4
     - -0.002
     - 0
     - 0
     - not taken
   * - :doc:`run-13`
     - 3
     - detailed placement, stopped in the clock tree step
     - -1.20
     - -11.6
     - -0.00
     - 0
     - not routed
     - not taken
   * - :doc:`run-14`
     - 3
     - GDS from run 13's placement, sign-off timing, one ECO round
     - -0.52
     - -6.6
     - +0.013
     - 0
     - 0
     - not taken
   * - :doc:`run-15`
     - 3
     - GDS, sign-off without DRC, one ECO round
     - -0.36
     - -5.7
     - +0.032
     - 0
     - 0
     - 1,811,873 (50.3%)
   * - :doc:`run-16`
     - 3
     - GDS from run 15's placement, one ECO round, a whole sign-off run
     - -0.19
     - -3.3
     - +0.028
     - 0
     - 0
     - 1,813,805 (50.4%)
   * - :doc:`run-17`
     - 3
     - second ECO round on run 16, a whole sign-off run
     - -0.15
     - -1.5
     - +0.033
     - 0
     - 0
     - 1,814,384 (50.4%)
   * - :doc:`run-18`
     - 3
     - GDS on the re-sized outline, sign-off timing only
     - -0.47
     - -4.4
     - +0.009
     - 0
     - 0
     - 1,820,880 (49.0%)
   * - :doc:`run-19`
     - 3
     - GDS from run 18's placement, three ECO rounds, a whole sign-off run
     - -0.082
     - -0.08
     - +0.041
     - 0
     - 0
     - 1,824,890 (49.1%)
   * - :doc:`run-20`
     - 3
     - run 19 rebuilt from the committed files, a fourth ECO round, a whole sign-off run
     - +0.079
     - 0
     - +0.041
     - 0
     - 0
     - 1,824,942 (49.1%)
   * - :doc:`run-21`
     - 3
     - reduced outline from run 20's netlist, five ECO rounds, a whole sign-off run
     - +0.135
     - 0
     - +0.035
     - 0
     - 0
     - 1,832,400 (55.1%)
   * - :doc:`run-22`
     - 3
     - both outlines from a clean checkout in one piece, side by side; base outline
     - +0.079
     - 0
     - +0.041
     - 0
     - 0
     - 1,824,942 (49.1%)
   * - :doc:`run-22`
     - 3
     - the same run; reduced outline
     - +0.135
     - 0
     - +0.035
     - 0
     - 0
     - 1,832,400 (55.1%)
   * - :doc:`run-23`
     - 3
     - make signoff with the strict antenna check, from a clean checkout; base outline
     - +0.079
     - 0
     - +0.041
     - 0
     - 0
     - 1,824,942 (49.1%)
   * - :doc:`run-23`
     - 3
     - the same run; reduced outline
     - +0.135
     - 0
     - +0.035
     - 0
     - 0
     - 1,832,400 (55.1%)
   * - :doc:`run-24` (``t24d``)
     - 3
     - placement with timing repair, level phase netlist, density 0.60
     - -0.26
     - -2.24
     - +0.01
     - 0.0996
     - not routed
     - 1,748,715 (47.1%)
   * - :doc:`run-24` (``t24a`` to ``t24c``)
     - 3
     - the same, density 0.55 with other placer settings
     - -0.44 to -0.73
     - -12.6 to -31.3
     - not taken
     - not taken
     - not routed
     - not taken
   * - :doc:`run-25`
     - 3
     - level phase netlist, make signoff from a clean checkout, four ECO rounds; base outline, electrical failed at SRAM pins
     - +0.114
     - 0
     - +0.042
     - 0
     - 0
     - 1,843,913 (49.6%)
   * - :doc:`run-25`
     - 3
     - the same run, five ECO rounds; reduced outline, electrical failed at SRAM pins
     - +0.145
     - 0
     - +0.058
     - 0
     - 0
     - 1,848,014 (54.7%)
   * - :doc:`run-25` (``base_eco5``)
     - 3
     - fifth ECO round on the SRAM pins, on run 25's databases; base outline, electrical passed, setup failed
     - -0.014
     - -0.034
     - +0.042
     - 0
     - 0
     - 1,844,000 (49.6%)
   * - :doc:`run-25` (``base_eco6``)
     - 3
     - sixth ECO round, sizing; base outline, SIGNOFF PASS
     - +0.120
     - 0
     - +0.042
     - 0
     - 0
     - 1,844,055 (49.6%)
   * - :doc:`run-25` (``reduced_eco5``)
     - 3
     - fifth ECO round with the SRAM pins, again from the fourth; reduced outline, SIGNOFF PASS
     - +0.145
     - 0
     - +0.058
     - 0
     - 0
     - 1,848,066 (54.7%)
   * - :doc:`run-26` (``base_eco6``)
     - 3
     - clean clone of the release commit, six ECO rounds; base outline, SIGNOFF PASS, release run passed
     - +0.120
     - 0
     - +0.042
     - 0
     - 0
     - 1,844,055 (49.6%)
   * - :doc:`run-26` (``reduced_eco5``)
     - 3
     - clean clone of the release commit, five ECO rounds; reduced outline, SIGNOFF PASS, release run passed
     - +0.145
     - 0
     - +0.058
     - 0
     - 0
     - 1,848,066 (54.7%)
   * - :doc:`run-27` (``p27b``)
     - 3
     - release 1.1's pipelined RTL of 08e0875 to global route, without useful skew
     - +0.05
     - 0
     - +0.10
     - 0
     - not routed
     - not taken
   * - :doc:`run-28` (``base_eco2``)
     - 3
     - release 1.1's whole flow and sign-off run on RTL of ef8f573; fails on the MSE sample, fixed since
     - -0.309
     - -1.346
     - +0.055
     - 0
     - 0
     - 1,984,324 (53%)
   * - :doc:`run-28` (``reduced_eco2``)
     - 3
     - release 1.1's whole flow and sign-off run on RTL of ef8f573; timing passes, rtl and rebuilt fail as the RTL and views moved on
     - +0.094
     - 0
     - +0.015
     - 0
     - 0
     - 1,984,110 (59%)
   * - :doc:`run-29` (``base_eco2``)
     - 3
     - release 1.1 from a clean clone of c61999f, RTL of e905ea2, the first ECO round sizing only from 7ba8057; misses setup on lane 1's scaled tap update
     - -0.213
     - -1.657
     - +0.031
     - 0
     - 0
     - 1,937,678 (52.1%)
   * - :doc:`run-29` (``reduced_eco2``)
     - 3
     - the same, reduced outline of 236 rows; misses setup on one feedback endpoint, every project check passes
     - -0.053
     - -0.053
     - +0.048
     - 0
     - 0
     - 1,934,347 (56.2%)
   * - :doc:`run-30` (``base_eco2``)
     - 3
     - release 1.1 from a clean clone of adb4c5f, the lanes' update add split (P30), repair at global route; every sign-off item but the views of release 1.0, then both release runs pass
     - +0.108
     - 0
     - +0.047
     - 0
     - 0
     - 1,933,456 (52.0%)
   * - :doc:`run-30` (``reduced_eco2``)
     - 3
     - the same, reduced outline
     - +0.085
     - 0
     - +0.009
     - 0
     - 0
     - 1,927,339 (56.0%)
   * - :doc:`run-31` (``base_eco2``)
     - 3
     - clean clone of the release commit 318d0ed, databases byte for byte run 30's; base outline, whole sign-off run OOM-killed and run again on its own, SIGNOFF PASS, release run passed
     - +0.108
     - 0
     - +0.047
     - 0
     - 0
     - 1,933,456 (52.0%)
   * - :doc:`run-31` (``reduced_eco2``)
     - 3
     - the same, reduced outline; ``make signoff`` in one piece, SIGNOFF PASS, release run passed
     - +0.085
     - 0
     - +0.009
     - 0
     - 0
     - 1,927,339 (56.0%)
   * - :doc:`run-32` (``base_eco2``)
     - 3
     - clean clone of commit 3f794f0, RTL of commit 2d9cd6e (unlock level, ``mu_rde``, spike at tap 12); base outline, whole sign-off run failed only ``rebuilt`` on release 1.1's timing models
     - +0.179
     - 0
     - +0.058
     - 0
     - 0
     - 1,934,807 (52.1%)
   * - :doc:`run-32` (``reduced_eco2``)
     - 3
     - the same, reduced outline
     - +0.165
     - 0
     - +0.027
     - 0
     - 0
     - 1,928,421 (56.1%)
   * - :doc:`run-33` (``base_eco2``)
     - 3
     - release 1.2: clean clone of commit bb23ee2, databases byte for byte run 32's; base outline, ``make signoff`` in one piece, SIGNOFF PASS; release run OOM-killed beside the reduced one, run again on its own, passed
     - +0.179
     - 0
     - +0.058
     - 0
     - 0
     - 1,934,807 (52.1%)
   * - :doc:`run-33` (``reduced_eco2``)
     - 3
     - the same, reduced outline; ``make signoff`` in one piece, SIGNOFF PASS, release run passed
     - +0.165
     - 0
     - +0.027
     - 0
     - 0
     - 1,928,421 (56.1%)
   * - :doc:`run-34` (``base_eco2``)
     - 3
     - clean clone of commit 8a21930, RTL with the level watch and the RDE that keeps its taps; base outline, setup and hold met after both ECO rounds, views written, whole sign-off run stopped before its verdict at the end of the session
     - +0.123
     - 0
     - +0.034
     - 0
     - 0
     - 1,965,350 (52.9%)
   * - :doc:`run-34` (``reduced_eco2``)
     - 3
     - the same, reduced outline; whole sign-off run failed only ``rebuilt`` on release 1.2's timing models, and the floorplan check failed at 57.04% against 56%
     - +0.213
     - 0
     - +0.055
     - 0
     - 0
     - 1,955,530 (56.9%)
   * - :doc:`run-35` (``base_eco2``)
     - 3
     - clean clone of commit 74a4911, RTL with the level follow, the entry trial and the averages set back at an INIT; base outline, whole sign-off run failed only ``rebuilt`` on run 34's timing models; reset X check failed on a forward reference (commit adcdd9b)
     - +0.193
     - 0
     - +0.038
     - 0
     - 0
     - 1,975,541 (53.2%)
   * - :doc:`run-35` (``reduced_eco2``)
     - 3
     - the same, reduced outline derived again at 241 rows; whole sign-off run failed only ``rebuilt`` on run 34's timing models and abstract
     - +0.294
     - 0
     - +0.026
     - 0
     - 0
     - 1,962,181 (55.9%)
   * - :doc:`run-36` (base)
     - 3
     - clean clone of the RTL freeze of commit fb8f47b (snapshot counter restarted at an entry trial); base outline, detailed routing not ended when recorded (repeated antenna passes); global route -0.94 ns on a chain of 46 delay buffers, which the first ECO round now removes
     - -0.94 (global route)
     - -1.39
     - +0.05
     - 0
     - not ended
     - not recorded
   * - :doc:`run-36` (reduced)
     - 3
     - the same, reduced outline derived again at 240 rows; routed with no violation, sign-off extraction before the ECO rounds, first ECO round routing when recorded
     - +0.19
     - 0
     - -0.03
     - 0
     - 0
     - not recorded
