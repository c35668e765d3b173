Run 29: release 1.1 from a clean clone, short of setup in both outlines
======================================================================

Run 29 took commit c61999f (RTL of commit e905ea2, the reduced outline
derived again for the 1.1 netlist) through both outlines in a fresh clone
with an empty build folder and seven threads each:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

The base outline's first ECO round stopped in setup repair with RSZ-0074 on
``net25253`` ("found route to 2 pins, expected 3"), the fault of design
review P24. Commit 7ba8057 makes that round size and swap pins only, as the
reduced outline's first round already did. The clone took the commit with
``git pull``, and ``make signoff`` ran again. Every stage before the ECO
rounds kept its content stamp, so only the rounds and what follows them ran
again. The reduced outline's ``make signoff`` took 3 h 34 min, and the base
outline's ran 1 h 48 min to the failed round and 1 h 53 min from there.

Synthesis gave 134,785 cells, 64,249 logic cells without buffers and ties,
and 6,641 flip-flops, the figures of ``make unit_cells`` at commit c8a701b.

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
     - 13, 224 (205, 19)
     - 15, 231 (219, 12)
   * - electrical repair after placement
     - 13.6 min
     - 14.7 min
   * - setup after placement repair (ns)
     - 0.00
     - 0.00
   * - setup and hold after the clock tree (ns)
     - +0.04, +0.10
     - +0.07, +0.10
   * - global route overflow, wirelength (um)
     - 0, 5,286,657
     - 0, 5,027,162
   * - decap before detailed routing, cells and area (um2)
     - 135,271, 1,614,803
     - 113,456, 1,343,930
   * - detailed route
     - 57 min, 0 violations
     - 55 min, 0 violations

After the clock tree both outlines read better than in run 28 (-0.05 and
-0.03 ns), with no class short.

ECO rounds
----------

Sign-off's parasitics of the routed designs read much worse than the
placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - Setup WNS, TNS (ns)
     - Base
     - Reduced
   * - after the clock tree, placement parasitics
     - +0.04, 0
     - +0.07, 0
   * - routed, before the rounds
     - -0.31, -8.05
     - -0.09, -0.30
   * - after the first round
     - -0.32, -3.36
     - -0.12, -0.17
   * - after the second round (sign-off)
     - -0.213, -1.657
     - -0.053, -0.053

Before the rounds the base outline missed on 13 classes, among them:

.. code-block:: none

   mode_ctrl.unlock_counter[*]      8 endpoints   -0.312
   feedback.factor_i[*][*]          1 endpoint    -0.263
   error_gen.mse_sample[*]         12 endpoints   -0.223
   feedback.stepped_i[*][*]         3 endpoints   -0.214
   feedback.sum_q[*]                3 endpoints   -0.183
   lane[*].unit.scaled_q[*]        10 endpoints   -0.181

The first round sized 219 cells and swapped pins on 209 (reduced: 73 and
102), and routed 3,073 nets again (2,572). It cleared every base class but
three, and the scaled tap update of lane 1 got worse:

.. code-block:: none

   lane[*].unit.scaled_q[*]        15 endpoints   -0.316
   feedback.sum_q[*]                3 endpoints   -0.144
   feedback.sum_i[*]                1 endpoint    -0.046

The second round sized 29 cells and swapped pins on 180 (reduced: 21 and
105). Each round kept every spare cell (7,168 and 7,392) and found no hold
miss.

Causes
------

Setup after the tree is read with the flow's placement parasitics, and these
are short of the sign-off extraction. On the base outline's routed database,
the wire capacitance of a sample of 1,714 nets (every 37th signal net) is
11% higher in sign-off's extraction than in the placement estimate (median
ratio 1.105, tenth percentile 0.76, ninetieth 1.47), and the worst path
(``mode_ctrl.unlock_counter[10]``) loses 0.56 ns over 32 stages, most of it
at the outputs of placement buffers of drive 1 that drive seven or eight
loads. The repair after the tree therefore stops at +0.04 ns on paths that
are -0.3 ns once extracted.

The scaled tap update of lane 1 (the carry-save resolve of the update
product and its shift by the step, ``eq_lane``) is the same logic in every
lane, but the three lanes place it differently:

.. code-block:: none

   lane 0   slack +0.716 ns   path spans x 359 to 833 um,  1,021 um of Manhattan length
   lane 1   slack -0.181 ns   path spans x 836 to 1365 um, 1,403 um
   lane 2   slack +0.312 ns   path spans x 1539 to 2004 um,  878 um

The stage is about 45 gates deep, and in lane 1 its cells spread over 530
um, so it depends on wire. Sizing alone cannot recover it, and the first
round's reroute cost it 0.13 ns more. The reduced outline's last miss,
``feedback.difference_i[33]`` (-0.053 ns), is the feedback unit's difference
after a string of placement buffers on single loads.

A probe then ran the flow's global route on a copy of the base outline's
tree database with repair switched on (``SKIP_INCREMENTAL_REPAIR=0``, four
threads). Its global-route parasitics read -0.34 ns before repair, within
0.03 ns of the extraction, and repair took 293 s to reach -0.243 ns, with
lane 1's scaled update again the worst endpoint. Repair at
global route therefore sees the misses that the tree's repair misses, but it
cannot close the lane 1 stage either.

Repair at global route, continued
---------------------------------

After commit ce54b7c turned repair at global route on, both outlines were
taken from run 29's tree databases through global routing with repair,
detailed routing and the finishing steps, in variants of their own
(``grt29``, ``grt29r``) on six threads each. The reduced outline routed
clean (0 violations) and its sign-off parasitics read, before any ECO round:

.. code-block:: none

   worst slack max -0.55
   tns max -0.55
   lane[*].unit.sum_out_q[*]_reg/SCD     1 endpoint   -0.549

Every functional endpoint met setup (run 29 before its rounds: -0.09 ns over
four classes). The one miss is a scan shift path, from
``lane[2].unit.sum_out_i[1]_reg/Q`` to the next flop's ``SCD``, on which the
repair at global route strung more than 30 ``rebuffer*`` buffers of drive 1.
The flow removes such chains after placement repair and after the tree
(``flow/rebuffer_chains.tcl``) but not yet after global routing. The base
outline's probe reached 0 routing violations and was stopped in its last
reroute, at the end of the session, before extraction.

Sign-off
--------

The whole runs of ``make signoff`` judged ``base_eco2`` and
``reduced_eco2``:

.. code-block:: none

   FAIL  slack        29 of 30 items passed, 113 s
         fail setup/func/slow_1p08V_125C: -0.21255 ns (at least 0), lane[1].unit.update_im_carry[0]_reg/Q to lane[1].unit.scaled_q[3]_reg/D; 15 of 13731 endpoints miss, by 1.657 ns in all
   SIGNOFF FAIL rudbeckia_eq (not signed off): 27 passed; failed: slack, rebuilt; not applicable: lock, frozen, levels, faults, record

   FAIL  slack        29 of 30 items passed, 158 s
         fail setup/func/slow_1p08V_125C: -0.052514 ns (at least 0), feedback.feedback_i[3]_reg/Q to feedback.difference_i[33]_reg/D; 1 of 13738 endpoints miss, by 0.05251 ns in all
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 27 passed; failed: slack, rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` fails because the committed views are release 1.0's. Only the
base outline's abstract equals the built one, since its die is unchanged.
Every other item passed on both outlines, ``rtl`` and ``equiv`` among them,
as did electrical (with the ``test_mode`` tree and no ECO round for it),
DRC, LVS with spares and decap, IR, antenna and the gate-level runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
   * - setup WNS, slow corner (ns)
     - -0.213 (lane 1's scaled tap update)
     - -0.053 (one endpoint)
   * - hold WNS, fast corner (ns)
     - +0.031
     - +0.048
   * - placed cells, cell area (um2)
     - 99,167, 1,360,078
     - 98,893, 1,356,747
   * - power, typical corner (mW, estimate)
     - 163.1
     - 159.7
   * - IR drop, worst rail
     - 0.11%
     - 0.14%

Hold on the base outline (+0.031 ns) is below release 1.0's +0.042 ns,
within the flow's hold margin of 0.03 ns.

Project checks
--------------

.. code-block:: none

   base:    SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (+0.010 ns slow, -0.017 ns fast),
            spare check PASS (224 whole groups, worst flop 116.2 um, input_fifo on clk)
   reduced: SCAN SHIFT PASS, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (-0.006 ns slow, -0.025 ns fast),
            spare check PASS (231 whole groups, worst flop 112.7 um, reg_bank on clk_reg),
            floorplan check PASS (56.11% by the starting definition), pin comparison PASS (202 pins)

Every scan chain shifted in both outlines, the spare flops on it included
(6,865 scan flops on the base outline, 224 of them spare, and 6,872 on the
reduced one, 231 of them spare).

.. image:: layout-run-29.png
   :alt: routed base outline of run 29, base_eco2, with fill and decap in every free site

What is left
------------

Release 1.1 is not signed off. The next run needs the lane's scaled tap
update fixed at its cause. A register between the resolve and the shift
moves the last port B write to edge ``E_n + 18``, which must first be held
against the 18 clocks that the requirements allow, and the specification,
the model and the bench take it before the RTL. Placement that keeps each
lane's update logic together is the other way. Timing repair at global route,
which read the extraction's slack within 0.03 ns here, should then replace
part of what the ECO rounds do.
