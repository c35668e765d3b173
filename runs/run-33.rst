Run 33: release 1.2 from a clean clone, with run 32's views in place
=====================================================================

Run 33 took commit bb23ee2 through both outlines in a fresh clone with an
empty build folder and seven threads each. That commit has the RTL of the
freeze at commit 2d9cd6e and the flow of commit 3f794f0, which run 32 built,
with the timing models that run 32's ``make handoff`` wrote (commit 2239e90):

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The reduced outline's command was started eleven minutes after the base
outline's, once synthesis had ended, and the two ran side by side.

Both ``make signoff`` commands passed in one piece, exit status 0: the base
outline in 3 h 37 min, the reduced one in 3 h 22 min. Each ran synthesis,
the flow, both ECO rounds, the views, the whole sign-off run and every
project check of its recipe.

Same databases as run 32
------------------------

``3_place.odb`` and ``4_cts.odb`` of both outlines, and ``6_final.odb`` and
``6_final.def`` of ``base_eco2`` and ``reduced_eco2``, are byte for byte run
32's. ``5_1_grt.odb`` differs in its bytes on both outlines, but the DEF and
the route guides written from the base outline's are byte for byte run 32's,
and the global-route repair inserted and resized the same cells (253 buffers,
241 resized) with the same TNS. The timing models that this run wrote are
the committed ones, so ``rebuilt`` passed. Every figure below equals run
32's.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS rudbeckia_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS rudbeckia_eq-reduced: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` reads "there is no ../shared/lock, so nothing was compared" in the
clone; ``signoff lock`` in the working checkout gave LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
   * - setup WNS, slow corner (ns)
     - +0.179
     - +0.165
   * - hold WNS, fast corner (ns)
     - +0.058
     - +0.027
   * - timed endpoints, exceptions
     - 27,167, 4
     - 27,195, 4
   * - cell area (um2), wire length (um)
     - 1,357,200, 3,916,000
     - 1,350,800, 3,617,800
   * - power, typical corner (mW, estimate)
     - 163.58
     - 159.74
   * - utilization by the starting definition (``make floorplan_check``)
     - 51.77%, a listed miss against 50% (``start_utilization_50``)
     - 55.94%, passes against 56%

The cell area and wire length are the whole run's figures, to its four
digits.

Release runs
------------

.. code-block:: none

   signoff run signoff/rudbeckia_eq_reduced.toml --release --out build/signoff/release_rudbeckia_eq-reduced
   signoff run signoff/rudbeckia_eq.toml --release --out build/signoff/release_rudbeckia_eq

.. code-block:: none

   SIGNOFF PASS rudbeckia_eq-reduced: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rudbeckia_eq: 30 passed; not applicable: lock, frozen, levels, faults

The reduced outline's release run was started once both whole sign-off
runs had passed, beside the project checks that were still running in both
``make signoff`` commands, and passed in 20 min. The base outline's release
run, started four minutes after it, was ended by the kernel's out-of-memory
killer (exit status 137) after ``power`` had passed; the machine had reached
43.7 GB in use. It was run again on its own on the same databases, with
nothing beside it, and passed in 23 min. A release run needs the machine to
itself, as run 31's record also found.

Project checks
--------------

.. code-block:: none

   base:    SCAN SHIFT PASS in 59 s, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS, crossing report, 0 flip-flops beyond 150 um of a whole spare group
   reduced: SCAN SHIFT PASS in 53 s, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS, crossing report, 0 flip-flops beyond 150 um of a whole spare group,
            floorplan check PASS (55.94% by the starting definition), pin comparison PASS (202 pins)

.. code-block:: none

   base, slow:    clk mean 2.932 ns, clk_reg mean 2.971 ns, +0.038 ns (limit 0.200)
   base, fast:    clk mean 1.304 ns, clk_reg mean 1.296 ns, -0.009 ns
   reduced, slow: clk mean 2.770 ns, clk_reg mean 2.813 ns, +0.043 ns
   reduced, fast: clk mean 1.223 ns, clk_reg mean 1.225 ns, +0.002 ns
   crossing fast tolerated clk_reg late +0.283 ns early +0.279 ns       (base)
   crossing fast tolerated clk_reg late +0.311 ns early +0.373 ns       (reduced)

These are the figures that run 32 gave from the working checkout, now from
within each ``make signoff``.

.. image:: layout-run-33.png
   :alt: routed base outline of run 33, base_eco2: the six SRAMs along the north and south edges, the grid and the routing

Not checked
-----------

- The early ray of design review S2 is still a listed miss
  (``signoff/pending``): within the release runs' ``bench`` check, segment 1
  of ``acquire_low`` printed ``LISTED MISS segment 1: no symbol in LOCK
  after 10022 symbols``.
- The kit's extra rules were not run in the release runs ("this is a release
  of over 10,000 cells").
