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

Not done in this run
--------------------

The record is written while the ECO rounds run. Setup and hold on sign-off's
parasitics, the sign-off run and the project's checks are given below when
they are known.
