Run 28: the whole flow of release 1.1, first pass
=================================================

Run 28 took the RTL of commit ef8f573 and the flow of commit cb9947f through
both outlines side by side in the working checkout, with seven threads each:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The flow of cb9947f is the first with all of release 1.1's flow changes:
the ``test_mode`` tree, the spare groups of the first plan, decap before
detailed routing, nets held to 0.4 ns of slew and 50% of load margin, no
useful skew in the clock tree step, and two ECO rounds. While the run went
on, the stage stamps were held (a file in ``build/stamps`` that the
checkout's Makefile honoured, not committed), because other work changed the
inputs of stages that the run had already passed. The spare groups of
commit b391e4c and the MSE sample's regrouping of commit 3631117 came after
the run's placement and are not in it.

Synthesis gave 135,244 cells, 64,501 of them logic without buffers and ties,
and 6,672 flip-flops (63,390 and 6,287 in release 1.0's synthesis report of
run 26).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Reduced
   * - global placement, with the ``test_mode`` tree and spares
     - 40 min (load of other runs), 17 tree buffers, 163 spare groups
     - 40 min, 15 tree buffers, 161 spare groups
   * - electrical repair after placement, area
     - 9.5 min, +3.1%
     - 10 min, +2.6%
   * - setup and TNS after placement repair (ns)
     - -0.04, -0.04
     - 0.00, 0
   * - setup, TNS and hold after the clock tree (ns)
     - -0.05, -0.06, +0.10
     - -0.03, -0.07, +0.10
   * - global route overflow, wirelength (um)
     - 0, 5,349,499
     - 0, 5,116,852
   * - decap cells, area (um2)
     - 131,315, 1,553,879
     - 104,855, 1,223,249
   * - detailed route, with the reroute after antenna repair
     - 63 min, 0 violations, 0 antenna violations
     - 59 min, 0 violations, 0 antenna violations

Release 1.0 read +0.12 ns after the tree on the base outline with useful skew
(run 25). Without it, and with the stricter slew limit, the clock tree
step's repair (which aims at +0.15 ns) ended short on one class:

.. code-block:: none

   worst slack max -0.05
   error_gen.mse_sample[*]      8 endpoints   -0.045
   feedback.pair_sum_i[*][*]   11 endpoints   +0.053
   feedback.pair_sum_q[*][*]    6 endpoints   +0.152

The MSE sample added the six registered square parts of the decision error
in one stage, and its path was 6.0 ns from clock to data. Commit 3631117 sums
each part over both axes in the squarers' stage, which had room, so the
stage adds three terms. A simulation of the old and new sums over every
value of I and every seventh value of Q found them equal to each other and
to ``r_i^2 + r_q^2``. Run 28 does not carry it.

.. image:: layout-run-28-cts.png
   :alt: placement of run 28's base outline after the clock tree, spare groups included, before decap

ECO rounds
----------

The first round opened on sign-off's parasitics of the routed design
(``signoff run ... --only parasitics``) at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - setup WNS, TNS (ns)
     - -0.32, -1.54
     - -0.14, -0.23
   * - hold WNS (ns)
     - +0.05
     - 0.00
   * - release 1.0, run 25, same point
     - -0.23, -1.54, hold -0.02
     - -0.08, -0.33, hold +0.06

On the base outline the failing endpoints fall in four classes:

.. code-block:: none

   error_gen.mse_sample[*]      12 endpoints   -0.319
   feedback.dfe_win_rdata[*]     4 endpoints   -0.217
   feedback.pair_sum_i[*][*]     3 endpoints   -0.017
   feedback.dd_error_q[*]        2 endpoints   -0.001

The MSE sample is the path that commit 3631117 regroups. The DFE window's
read data is new in this run: the select from ``window.win_word`` fans out
through a string of six buffers of the smallest sizes, each at the fanout
limit of eight (2.8 ns from the clock pin), and the selected word then
crosses about 1.6 ns of repeated wire to its register. The window's read is
not time-critical in function, so commit e905ea2 answers it a clock after
the serve, from a copy of the tap number taken at the serve. Run 28 does not
carry it either.

The first round sized 79 cells and swapped pins on 84 on the base outline
and read -0.13 ns at its end, on wire-load models for the changed nets, with
the MSE sample still the worst endpoint. On the reduced outline it sized 53
cells, added two hold buffers and read +0.19 ns. Each round kept every spare
cell (4,890 and 4,830). Sign-off's parasitics of the first round's result
then read:

.. list-table::
   :header-rows: 1

   * - After the first round
     - Base
     - Reduced
   * - setup WNS, TNS (ns)
     - -0.38, -1.48
     - +0.03, 0
   * - hold WNS (ns)
     - +0.06
     - +0.04

On the base outline the reroute of 2,540 nets cost more than the sizing
gained, and the MSE sample stayed the worst endpoint. The reduced outline
met setup and hold after one round.

Sign-off
--------

The whole runs of ``make signoff`` judged ``base_eco2`` and ``reduced_eco2``:

.. code-block:: none

   FAIL  slack        29 of 30 items passed, 246 s
         fail setup/func/slow_1p08V_125C: -0.30873 ns (at least 0), error_gen.square_cross_i[1]_reg/Q to error_gen.mse_sample[7]_reg/D; 6 of 13732 endpoints miss, by 1.346 ns in all
   FAIL  rtl          5 of 6 items passed, 793 s
         fail registers: 61 of 6723 registers' next states differ from the RTL: feedback.dfe_win_done, error_gen.mse_sample[0], ...
   SIGNOFF FAIL rudbeckia_eq (not signed off): 27 passed; failed: rtl, slack, rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 28 passed; failed: rtl, rebuilt; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
   * - setup WNS, slow corner (ns)
     - -0.309 (the MSE sample only)
     - +0.094
   * - hold WNS, fast corner (ns)
     - +0.055
     - +0.015
   * - power, typical corner (mW, estimate)
     - 163.6
     - 160.8

``rtl`` fails because the checkout's RTL had moved on to commit e905ea2 (the
MSE sample's regrouping and the DFE window's later answer) while the run
judged the netlist of ef8f573. ``rebuilt`` fails because the committed views
are release 1.0's. Every other check passed on both outlines, among them
electrical with the ``test_mode`` tree and without an ECO round for the SRAM
pins, DRC with the kit's main rules and LVS with the spares and decap in
place, IR, antenna, the gate-level runs and equivalence. The reduced outline
met setup and hold after two ECO rounds; its hold of +0.015 ns is the
thinnest so far. The scan shift check and the reset X check passed on the
reduced outline.

Project checks
--------------

.. code-block:: none

   base:    SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (+0.048 ns slow, +0.006 ns fast), spare check FAIL
   reduced: SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (+0.030 ns slow, -0.010 ns fast), spare check FAIL,
            floorplan check FAIL (57.28% by the starting definition against 56%)

The spare check of commit b391e4c found no whole group, since run 28's
groups of the first plan have no delay cell. The reduced outline must be
derived again for release 1.1's netlist. Its pin comparison did not run,
because ``make signoff`` ran it in one make call after the floorplan check
(commit 0ebaca7 runs it apart).

Not done in this run
--------------------

No view of run 28 was written for release, no clean clone was used, and no
``--release`` run was made.
