Run 36: the RTL freeze of commit fb8f47b, the 240-row reduced outline and delay chains (unfinished)
====================================================================================================

Run 36 took the RTL freeze of commit fb8f47b, which adds to the logic of
commit 74a4911 the restart of the snapshot counter at the SNAPSHOT that
starts an entry trial, through both outlines in a fresh clone with an empty
build folder and seven threads each:

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The base outline's command started at commit fb8f47b. The reduced outline's
started six minutes later, at commit 2289cfd, once the base synthesis had
shown which row count comes nearest 56% (below). Commits that change no
input of a stage already run were pulled into the clone during the run: the
test case and the specification (a3b15e2, 6939068), and the removal of delay
chains in the first ECO round (d5b01c6), which reached the clone before
either outline's ECO round started. The model tests (15 minutes, twelve
workers) ran beside global placement, and a CI run (52 minutes) beside
detailed routing.

The run did not finish within the session, so nothing below is a sign-off
result, and no view of this run is committed.

Synthesis and the reduced outline
---------------------------------

138,762 cells and 6,743 flip-flops (``synth_stat.txt`` of the base
variant), 2,165,912 um2 of chip area, against run 35's 138,430 cells and
2,176,399 um2 for the logic of commit 74a4911. By the starting definition
(``scripts/check_floorplan.py`` on the base floorplan's DEF) the netlist
fills the base outline to 52.74% (the listed miss ``start_utilization_50``)
and a reduced outline of 241 rows to 55.80%, 240 rows to 56.03% and 239 rows
to 56.27%, so the reduced outline has 240 rows (commit 2289cfd). The feed
points that ``scripts/power_sources.tcl`` writes from the 240-row floorplan
equal the committed ones (696 on each rail).

Flow
----

Worst setup slack at each stage, in ns, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Outline
     - Placement repair
     - Clock tree
     - Global route, after its repair and antenna repair
   * - base
     - -0.00
     - -0.16
     - -0.94 (TNS -1.39)
   * - reduced
     - 0.00
     - +0.06
     - -0.19 (TNS -1.11)

Global placement took 23 and 24 minutes and the electrical repair after it
27 and 26, about twice run 35's, with the model tests beside them. Global
routing ended with no overflow on either outline.

The base outline's repair at global route stopped at -0.127 ns on
``lane[0].unit.ffe_im[2]``:

.. code-block:: none

       final |      96 |     201 |      304 |      0 |   252 |    +0.1% |   -0.127 |      -46.9 |       -0.1 |      1 | lane\[0\].unit.ffe_im\[2\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

That endpoint's path, read again on the saved global-route guides at the
slow corner, runs from ``lane[0].unit.ffe_im_parts[2]`` through one XOR, 46
``rebuffer*`` cells of drive 1 in series and one XNOR, -0.44 ns; each buffer
drives only the next, and all lie within 31 x 23 um. The repair had strung
them and then failed on the path they make. Four more such chains were on
the base outline (25, 26 and twice 3 buffers) and three on the reduced one
(11, 23 and 25), each with one load and in a box of at most 90 um of
half-perimeter. ``flow/after_global_route.tcl`` removes only chains that
carry a scan shift (``remove_scan_rebuffer_chains``), so these stayed.

The fix is a stage of the first ECO round on the routed database:
``flow/delay_chains.tcl`` removes every chain of three or more rebuffer
cells that drives one load, with driver, cells and load in a box under 100
um of half-perimeter, all but its head, before sizing. Its first form
(commit d5b01c6) called ``remove_buffers``, which stopped the reduced
outline's first ECO round inside the incremental global route:

.. code-block:: none

   delay chains: 3 chains, 56 buffers removed, the head of each kept
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 63 GRT-0703

Commit f36edff takes the cells out and joins the load to the head's net in
the database instead, as a metal-only change joins spares. On the reduced
outline's routed database with the pre-ECO parasitics, that edit ran
through ``repair_design`` and the end of the incremental global route in a
scratch session, with the worst slack unchanged at +0.19 ns, and the
reduced outline's ``make signoff`` was started again from its routed
database. On the global-route
database with placement parasitics, slow corner, that took the base
outline's worst slack from -0.31 ns to +0.02 ns (98 buffers in five chains),
and left the reduced outline's at +0.15 ns (56 buffers in three chains, none
on its worst paths). Removing every chain of three or more after global
routing, functional loads included, had read -3.16 and -3.29 ns in the
probes that ``flow/rebuffer_chains.tcl`` cites, which is why this rule keeps
each head and takes only chains that span no wire.

Detailed routing took 2 h 30 min on the reduced outline, where run 35 took
65 minutes, with the CI run beside it, and ended with no violation. On the
base outline the first pass took 53 minutes and left one antenna
violation, whose repair routes again.

Where the run stood
-------------------

Where each outline stood when this record was written:

- Base outline: still in detailed routing, 3 h 50 min after it started.
  Its first pass (53 minutes) ended with no routing violation and one
  antenna violation (``ANT-0002 Found 1 net violations``). The flow's
  antenna loop (``MAX_REPAIR_ANTENNAS_ITER_DRT``) repaired it and routed the
  whole design again (41 minutes), which left one violation again, and a
  third pass was running when the base outline's command was stopped, to
  free its cores for the CI run of the last commit. Each pass reroutes the
  whole design, not only the repaired net. No sign-off extraction of the
  base outline exists.
- Reduced outline: sign-off's extraction of the routed database read setup
  +0.19 ns at the slow corner and hold -0.03 ns at the fast one. The first
  ECO round (commit f36edff) removed the three delay chains (56 buffers),
  setup repair (sizing and pin swaps, 0.3 ns margin) went from +0.189 to
  +0.306 ns on its own figures, and hold repair ended at +0.038 ns on
  ``lane[1].unit.tap_bank.macro/A_ADDR[2]``; 2,238 nets were being routed
  again when the reduced outline's command was stopped as well, for the
  same CI run, so no figure after the first round exists.

.. code-block:: none

   before the ECO:
   worst slack max 0.19
   worst slack min -0.03
   delay chains: 3 chains, 56 buffers removed, the head of each kept
       final |       0 |       3 |        0 |      0 |     1 |    +0.0% |    0.306 |      -52.6 |        0.0 |      0 | error_gen.square_cross\[11\]_reg/D
   eco: 7424 spare cells kept
   eco: 2238 nets to route again

No whole sign-off run or view of this RTL exists, and of the project
checks only the reset X check has run on it (``scripts/reset_xcheck.sh`` by
hand on the working tree of commit fb8f47b before the run: ``RESET XCHECK
PASS``). The next
run repeats the layout from a clean clone of a commit that includes commit
d4f7fa7, which gives the three chain removals one walk of the chains (each
takes the same cells as before on this run's base global-route database:
103, 0 and 98 buffers) and was not in this run's clone; on the base outline the repeated antenna passes of detailed
routing are the first thing to read, since in run 35 the same flow routed
in 67 minutes.

.. image:: layout-run-36.png
   :alt: routed reduced outline of run 36 before the ECO rounds: the six SRAMs along the north and south edges, the grid and the routing
