Run 34: the level watch and the RDE that keeps its taps, both outlines
=====================================================================

Run 34 took commit 8a21930 through both outlines in a fresh clone with an
empty build folder and seven threads each. That commit has the RTL with the
level watch and the RDE that returns to BLIND with its taps when
``rde_limit`` runs out, on the flow of release 1.2, with release 1.2's
timing models still committed:

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The reduced outline's command was started seven minutes after the base
outline's, once synthesis had ended, and the two ran side by side.

A first attempt at commit 993c870, whose level watch squared, summed and
accumulated the on-time sample in one clock, was stopped after placement:
placement repair left setup at -1.20 ns on the base outline and -0.77 ns on
the reduced one, at ``modulus.watch_acc`` and ``modulus.watch_level``, with
every other endpoint within 0.04 ns. Commit 8a21930 registers the sample, its
squares and their sum in turn.

Synthesis
---------

138,018 cells and 6,739 flip-flops against release 1.2's 134,437 and 6,575
(``synth_stat.txt`` of the base variant): the level watch adds 164 flops and
two 10-bit squares with their adders and comparisons, 2,162,464 um2 of chip
area against 2,109,954 um2.

Timing
------

Worst slack from sign-off's extraction (``signoff run --only parasitics``
before each ECO round and after the last), setup at the slow corner and hold
at the fast one, in ns:

.. list-table::
   :header-rows: 1

   * - Outline
     - Placement repair
     - Before the ECO rounds
     - After the first
     - After the second
   * - base
     - -0.03
     - +0.064, hold +0.016
     - +0.163, hold +0.034
     - +0.123, hold +0.034
   * - reduced
     - -0.04
     - +0.215, hold +0.005
     - +0.206, hold +0.026
     - +0.213, hold +0.055

Global-route repair left -0.22 ns (base) and -0.10 ns (reduced) on
placement-free global-route parasitics; detailed routing of the base outline
took five antenna repair iterations, the last of which left no violation.

Sign-off of the reduced outline
-------------------------------

.. code-block:: none

   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails because the committed timing models are release 1.2's;
the models that this run wrote are committed after it. Every other check
passed, among them ``slack``, ``gatesim`` (24 of 24 on the longer cases),
``equiv``, ``rtl``, ``lvs``, ``drc``, ``ir`` and ``routing``.

.. list-table::
   :header-rows: 1

   * - Figure (reduced, ``reduced_eco2``)
     - Value
   * - setup WNS, slow corner (ns)
     - +0.213
   * - hold WNS, fast corner (ns)
     - +0.055
   * - timed endpoints
     - 27,855
   * - cell area (um2), wire length (um)
     - 1,377,930, 3,705,230
   * - power, typical corner (mW, estimate)
     - 161.88
   * - static drop, VDD and VSS
     - 0.11% (1.27 mV) and 0.09% (1.13 mV)

Project checks of the reduced outline: ``SCAN SHIFT PASS`` in 85 s,
``RESET XCHECK PASS``, ``ANTENNA STRICT PASS`` (0 items in 31 rules), clock
report PASS, the crossing report and the spare check (0 flip-flops beyond
150 um of a whole spare group). The floorplan check failed:

.. code-block:: none

   FAIL utilization by the starting definition 57.04% (logic 887247 um2, 6739 flops, macros 577600 um2) is 56%

This netlist fills the reduced outline of 236 rows, derived for release
1.1's netlist, beyond the check's tolerance of 1%, so the north edge has to
be derived again for it (about 241 rows) before the next layout. The base
outline's floorplan check, run by hand on this run's base placement, read
52.79% against 50%, the listed miss ``start_utilization_50`` (release 1.2:
51.77%).

.. code-block:: none

   reduced, slow:  clk mean 2.787 ns, clk_reg mean 2.817 ns, +0.030 ns (limit 0.200)
   reduced, fast:  clk mean 1.230 ns, clk_reg mean 1.232 ns, +0.001 ns
   crossing fast tolerated clk_reg late +0.218 ns early +0.276 ns       (reduced)

.. image:: layout-run-34.png
   :alt: routed reduced outline of run 34, reduced_eco2: the six SRAMs along the north and south edges, the grid and the routing

Not reached
-----------

- The base outline's whole sign-off run was stopped at the end of the
  session before its verdict, with ``routing`` still running. Every check
  it had reported passed except ``rebuilt``, which failed as on the reduced
  outline (release 1.2's timing models): ``placement``, ``size``,
  ``structure``, ``antenna``, ``equiv``, ``crossings``, ``electrical``,
  ``slack``, ``corners``, ``grid``, ``clocks``, ``exceptions``,
  ``constrained``, ``sdc``, ``macros``, ``gatesim``, ``power``, ``rtl``,
  ``lvs``, ``drc`` and ``ir``, with the function checks. Its project checks
  (scan shift, reset X check, strict antenna, clock and crossing reports,
  spare check) were not reached, and its figures are not read here.
- ``make signoff`` of the reduced outline ended with exit status 1, from
  ``rebuilt`` and the floorplan check.
- ``runs/signoff.csv`` keeps release 1.2's figures: this run's recorded
  figures of the reduced outline stay in its clone, because that outline
  is to be derived again.

Views
-----

The timing models of both outlines that ``make handoff`` wrote in this run
from ``base_eco2`` and ``reduced_eco2`` differ from release 1.2's and are
committed. The abstracts and the pin comparison are byte for byte release
1.2's.
