Run 30: release 1.1, both outlines from a clean clone, and the release runs
==========================================================================

Run 30 took commit adb4c5f through both outlines in a fresh clone with an
empty build folder and seven threads each:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

Commit adb4c5f adds two changes to run 29's. The lane's tap update splits
the add that resolves the update product over its two stages, with no edge
moved (design review P30). Repair at global route is on, and a chain of
repair buffers that carries only a scan shift is cut to its head after it
(P29). A first try of commit e5ac0b4, without the RTL change, was stopped in the
clock tree step, with placement and its repair equal to run 29's.

Synthesis gave 134,163 cells, 63,980 logic cells without buffers and ties,
and 6,575 flip-flops (run 29: 134,785, 64,249 and 6,641).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Reduced
   * - global placement
     - 9.8 min
     - 9.2 min
   * - ``test_mode`` tree buffers, spare groups (on ``clk``, ``clk_reg``)
     - 13, 223 (205, 18)
     - 15, 233 (219, 14)
   * - electrical repair after placement
     - 13.2 min
     - 14.0 min
   * - setup after placement repair (ns)
     - 0.00
     - 0.00
   * - setup and hold after the clock tree (ns)
     - +0.14, +0.10
     - +0.14, +0.10
   * - setup and hold after global route and its repair (ns)
     - -0.07, +0.03
     - -0.30, +0.08
   * - global route overflow, wirelength (um)
     - 0, 5,297,911
     - 0, 5,018,299
   * - scan buffer chains cut after global route (buffers)
     - 0
     - 1 (48)
   * - decap before detailed routing, cells and area (um2)
     - 135,574, 1,619,229
     - 113,992, 1,350,814
   * - detailed route
     - 49 min, 0 violations
     - 47 min, 0 violations

On the base outline's lane update stages, placement parasitics before timing repair read
lane 1's shift stage at +0.54 ns (run 29: +0.08 ns) and the product stage
that took the low half of the add at +0.48 ns, the lowest of the three
lanes.

The reduced outline's global-route parasitics read -0.30 ns after its
repair, on ``error_gen.square_cross[11]`` (a fresh global route of the same
database read -0.29 ns on 42 stages). The extraction after detailed routing
read that path at +0.117 ns.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Setup WNS, TNS (ns)
     - Base
     - Reduced
   * - after the clock tree, placement parasitics
     - +0.14, 0
     - +0.14, 0
   * - after global route and its repair, global-route parasitics
     - -0.07, -0.37
     - -0.30, -1.28
   * - routed, before the rounds
     - +0.003, 0
     - +0.117, 0
   * - after the first round
     - +0.092, 0
     - +0.141, 0
   * - after the second round (sign-off)
     - +0.108, 0
     - +0.085, 0

Both outlines met setup on sign-off's parasitics before any ECO round, where
run 29 had missed by 0.31 and 0.09 ns. The rounds work to the repair's margin
of 0.3 ns. The base outline's first round sized 36 cells and swapped pins on
32, and its second sized 5 and swapped pins on 19. The reduced outline's
rounds sized 3 and 2 cells and swapped pins on 25 in each. The first added
0.024 ns and the second lost 0.056 ns, so neither is needed there. Each round routed about 2,300
nets again, most of them the SRAM nets that every round routes again, and
put two or fewer hold buffers in.

Sign-off
--------

The whole runs of ``make signoff`` judged ``base_eco2`` and
``reduced_eco2``:

.. code-block:: none

   PASS  slack        30 of 30 items passed, 154 s
   SIGNOFF FAIL rudbeckia_eq (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
   PASS  slack        30 of 30 items passed, 109 s
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails on both because the committed views were release 1.0's.
The base outline's abstract equals the built one, since its die is
unchanged, and its timing models do not. Every other item passed, ``rtl``, ``equiv``,
``lvs``, ``drc``, ``gatesim`` (24 runs, on the synthesized and the final
netlist) and ``electrical`` among them. The views written by ``make handoff``
in this run were committed (commit f7bb6f4), and the release runs followed
on these databases, in the same clone at commit 318d0ed, whose flow and RTL
are those of adb4c5f:

.. code-block:: none

   signoff run signoff/rudbeckia_eq.toml --release --out build/signoff/release_rudbeckia_eq
   signoff run signoff/rudbeckia_eq_reduced.toml --release --out build/signoff/release_rudbeckia_eq-reduced

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rudbeckia_eq: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rudbeckia_eq-reduced: 30 passed; not applicable: lock, frozen, levels, faults

The first base release run was ended by the kernel's out-of-memory killer
(7.4 GB) while both release runs, CI and the strict antenna check ran at
once; it was run again on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
     - Release 1.0 (run 26)
   * - setup WNS, slow corner (ns)
     - +0.108 (``feedback.pair_sum_q[1][22]``)
     - +0.085 (``error_gen.square_cross[10]``)
     - +0.120, +0.145
   * - hold WNS, fast corner (ns)
     - +0.047
     - +0.009 (``lane[0]``'s ``phase`` to its tap SRAM's ``A_ADDR``)
     - +0.042, +0.058
   * - placed cells, cell area (um2)
     - 99,116, 1,355,856
     - 98,535, 1,349,739
     -
   * - power, typical corner (mW, estimate)
     - 161.8
     - 158.1
     -
   * - IR drop, worst rail
     - 0.10%
     - 0.16%
     -

The base outline's setup is 0.012 ns below release 1.0's. Release 1.0 closed
it with six ECO rounds and registers clocked late by hand; here two rounds
of sizing and pin swaps, which the repair aims at a margin of 0.3 ns, took
it from +0.003 to +0.108 ns, and the worst path is the feedback sum's pair
add (``feedback.low_iq[1][4]`` to ``feedback.pair_sum_q[1][22]``), not a
path of the changes in this release.

The reduced outline's figures are below release 1.0's on both counts. Its
second round sized 2 cells and swapped pins on 25, and the routing that it
redid took the worst setup path from +0.141 to +0.085 ns, so the round cost
what it was meant to add. The worst path is the squarer's cross term in the
error generator, 42 stages deep, which release 1.0 closed with five rounds.
Its hold path runs from a lane's ``phase`` register to the ``A_ADDR`` pin of
that lane's tap SRAM, whose clock pin the clock tree step moves ahead of the
registers (0.26 to 0.32 ns on the base outline), so the lead is taken out of
the hold margin at the SRAM inputs.

Project checks
--------------

.. code-block:: none

   base:    SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (clk_reg mean minus clk mean -0.033 ns slow, -0.038 ns fast),
            spare check PASS (223 whole groups, worst flop 117.7 um, lane[2].unit.partial_i[20])
   reduced: SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (+0.023 ns slow, -0.011 ns fast),
            spare check PASS (233 whole groups, worst flop 115.7 um, reg_bank on clk_reg),
            floorplan check PASS (55.86% by the starting definition), pin comparison PASS (202 pins)

Every scan chain of the base outline shifted, the spare flops on it included
(6,798 flops, 223 of them spare). The base outline's ``make signoff`` took
3 h 38 min, and both ended with exit status 2, from ``rebuilt`` alone.

.. image:: layout-run-30.png
   :alt: routed base outline of run 30, base_eco2, with fill and decap in every free site

What is left
------------

Both release runs pass on run 30's databases. ``make signoff`` itself failed
``rebuilt`` on both outlines, because the views were committed after it, so
a ``make signoff`` of both outlines from a clean clone of the release commit,
with the views in place, is still to give SIGNOFF PASS in one piece, as run
26 did for release 1.0.

The reduced outline's make signoff stopped once on a full disk, in the
extraction after its second round. It was run again in the same clone, and
since each extraction's SPEF carries the date in its header, its content
stamp changed and both ECO rounds ran again, with the same figures to the
last digit. The stamps now leave the SPEF's date line out.

The reduced outline's rounds are not needed, and its second round lost
0.056 ns, but the flow runs both on each outline. A round that runs only
where a report shows a miss below its margin is open. The reduced outline reads 55.86% by the starting
definition, about one row below its 56%, and was not derived again. The
decap bound against one clock's charge was not worked again on these
databases.
