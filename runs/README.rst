Runs
====

Each run below went through ``make`` from the flow as committed at the time.
Slack is taken with ideal clocks and placement parasitics, setup at the slow
corner and hold at the fast one, with scan flops, clock gates, 5% derates and
the clock uncertainty in. Overflow is the global placer's final overflow. No
run has reached routing, so there is no DRC count yet. Area is cells and
macros, and utilization is over the core.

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
