Run 25: the level phase's netlist through both outlines, and a fifth ECO round for the SRAM pins
================================================================================================

Run 25 took the netlist of the level phase (RTL of commit c1374e1, flow of
commit 86093a3) through both outlines in a fresh clone of commit 5442a15,
with an empty build folder and seven threads each, on a new machine:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

Both ``make signoff`` commands ran side by side after synthesis, and each
took 3 h 52 min. Synthesis gave 132,624 cells, 63,328 of them logic without
buffers and ties, and 6,287 flip-flops.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Base: WNS, TNS, hold (ns)
     - Reduced: WNS, TNS, hold (ns)
   * - placement repair
     - -0.26, -2.24, +0.01
     - -0.05, -0.05, 0.00
   * - clock tree, after repair
     - +0.12, 0, +0.10
     - +0.13, 0, +0.10
   * - global route
     - overflow 0
     - overflow 0
   * - detailed route
     - 0 violations
     - 0 violations

The ECO rounds' logs open with the slack on sign-off's parasitics of their
start:

.. list-table::
   :header-rows: 1

   * - Round
     - Base: WNS, TNS, hold (ns)
     - Reduced: WNS, TNS, hold (ns)
   * - first, from the routed design
     - -0.23, -1.54, -0.02
     - -0.08, -0.33, +0.06
   * - second
     - -0.22, -1.74, +0.04
     - -0.37, -4.29, +0.06
   * - third
     - -0.10, -0.23, +0.04
     - +0.10, 0, +0.06
   * - fourth
     - 0.00, 0, +0.04
     - +0.16, 0, +0.06
   * - fifth (reduced outline only)
     -
     - +0.12, 0, +0.06

On the reduced outline the first round's reroute cost 0.29 ns, which the
second round won back. Its third and fourth rounds opened with nothing to
repair. They were kept, so that the rounds stay those of the committed
recipe.

Sign-off
--------

The whole run failed on the SRAM pins only:

.. code-block:: none

   figures: ... setup_slack_ns=0.11361 hold_slack_ns=0.042062 timed_endpoints=25541 ...
   FAIL  electrical   15 of 19 items passed, 276 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst lane[2].unit.history_bank.macro/A_MEN 0.6363 ns (at most 0.5952), lane[0].unit.history_bank.macro/A_MEN 0.6142 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lane[0].unit.tap_bank.macro/B_DOUT[3] 64.24 fF (at most 64)
   SIGNOFF FAIL rudbeckia_eq (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   figures: ... setup_slack_ns=0.14488 hold_slack_ns=0.058184 timed_endpoints=25541 ...
   FAIL  electrical   17 of 19 items passed, 254 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst lane[0].unit.history_bank.macro/B_MEN 0.6398 ns (at most 0.5952), lane[0].unit.history_bank.macro/A_MEN 0.6246 ns (at most 0.5952)
   SIGNOFF FAIL rudbeckia_eq-reduced (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The shift mode repeated the same items. The project's checks passed on
both outlines: scan shift through all eight chains, the reset X check, the
strict antenna check with no item (the reduced outline's ``sample_valid``
no longer reaches the rule's ratio), the clock report, and on the reduced
outline the floorplan check (55.94%) and the pin comparison.

Cause
-----

Each SRAM enable comes from a gate that forces it off in test mode, such as
``_251021_`` (``sg13g2_nor2b_1``) with ``test_mode`` on its A input. The
``test_mode`` net is driven straight from its port and runs over the whole
block with 207 loads and 1.05 pF, most of it wire. The flow holds it by
case analysis, so repair passes over it, and its edge reaches 1.76 to
2.16 ns at these gates. STA still carries that edge through the gate, which
drives only 15 fF:

.. code-block:: none

   lane[2].unit.history_bank.macro/A_MEN slew 0.636298
   slew after disabling A: 0.290374

The ECO rounds' electrical repair saw the pins and changed nothing
(``Nets repaired 6``, no cell resized or added), since a driver's own load
was not the cause. The loaded output, ``B_DOUT[3]`` of lane 0's tap bank,
drives its first repeater 222 um away, with 55 fF of wire and 9 fF of pins.

Fix
---

The fifth ECO round now runs on both outlines (commit 8e3bf5e). Besides
the SRAM clock pins that lead by more than 0.75 ns, it buffers ``test_mode``
at each gate that drives an SRAM pin (``sg13g2_buf_1`` beside the gate), and
gives each SRAM output loaded within 5% of its 64 fF limit an
``sg13g2_buf_4`` beside the pin (``flow/eco_sram_pins.tcl``). A scratch
session on the base outline's final database found nine gates and one
output.

Fifth and sixth rounds
----------------------

The new rounds were run on run 25's databases in a second clone that
shares its build folder, since a whole ``make signoff`` from a clean clone
would not have ended within the session. Each ran as ``make eco5`` (and
``make eco6``) with ``-o`` on the previous round's GDS, so that make took the
earlier rounds as built, followed by the extraction, ``make handoff``, the
whole sign-off run with ``--record`` and the project's checks, as in the
recipe of ``make signoff``. The reduced outline's fifth round was run again
from its fourth round with the new steps.

.. code-block:: none

   base, fifth round:
   sram clock lane[2].unit.history_bank.macro/A_CLK: 0.764 ns ahead of the clk mean, buffer sram_clock_delay_0 added
   sram clock lane[2].unit.history_bank.macro/B_CLK: 0.763 ns ahead of the clk mean, buffer sram_clock_delay_1 added
   sram gates: test_mode buffered at 9 gates
   sram output lane\[0\].unit.tap_bank.macro/B_DOUT[3]: 64.2 fF, buffer sram_output_0 added
   reduced, fifth round:
   sram clocks: 0 pins delayed
   sram gates: test_mode buffered at 9 gates
   sram outputs: 0 pins buffered

On the reduced outline the fifth round passed the whole run. On the base
outline electrical passed, but its routing left lane 2's tap update short:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 191 s
   FAIL  slack        29 of 30 items passed, 193 s
         fail setup/func/slow_1p08V_125C: -0.013671 ns (at least 0), lane[2].unit.update_re_sum[1]_reg/Q to lane[2].unit.scaled_i[20]_reg/D; 7 of 12799 endpoints miss, by 0.03363 ns in all
   SIGNOFF FAIL rudbeckia_eq (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The round itself had found nothing to repair (+0.11 ns on the fourth
round's parasitics, 3 cells resized and 104 pins swapped). Its routing of
2,447 nets, every SRAM net among them, took this 6.4 ns adder path of lane
2 from at least +0.11 ns to -0.014 ns. A sixth round on the base outline (commit 6b460b7), sizing
and pin swaps on the fifth round's parasitics, opened at -0.01 ns (TNS
-0.03 ns), resized 1 cell and swapped pins on 111, and the whole run passed:

.. code-block:: none

   figures: ... power_mw=156.34 period_ns=7 setup_slack_ns=0.11974 hold_slack_ns=0.042062 timed_endpoints=25541 ...
   SIGNOFF PASS rudbeckia_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=153.82 period_ns=7 setup_slack_ns=0.14462 hold_slack_ns=0.057571 timed_endpoints=25541 ...
   SIGNOFF PASS rudbeckia_eq-reduced: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco6``
     - Reduced, ``reduced_eco5``
   * - setup WNS, slow corner (ns)
     - +0.120
     - +0.145
   * - hold WNS, fast corner (ns)
     - +0.042
     - +0.058
   * - standard cells without fill
     - 91,911 (1,266,455 um2)
     - 92,223 (1,270,466 um2)
   * - cells and macros over the core
     - 49.6%
     - 54.7%
   * - power, typical corner (mW, estimate)
     - 156.3
     - 153.8
   * - IR drop, VDD and VSS
     - 0.090%, 0.100%
     - 0.099%, 0.105%

The project's checks passed on both final databases (base first):

.. code-block:: none

   SCAN SHIFT PASS in 76 s
   RESET XCHECK PASS
   0 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: +0.018 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.004 ns (limit 0.200)
   clock report: PASS

   SCAN SHIFT PASS in 67 s
   RESET XCHECK PASS
   0 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: +0.033 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.001 ns (limit 0.200)
   clock report: PASS
   PASS utilization by the starting definition 55.94% (logic 843193 um2, 6287 flops, macros 577600 um2) is 56%
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

At the slow corner the SRAM clock pins lead the ``clk`` mean by 0.59 to
0.69 ns on the base outline, where the fifth round took lane 2's history
bank from 0.764 to 0.627 and 0.643 ns, and by 0.55 to 0.72 ns on the reduced
outline.

``lock`` was not applicable in the clones, and ``signoff run --only lock``
passed for both configurations in the working checkout. ``make handoff``
wrote the views of ``base_eco6`` and ``reduced_eco5`` before each whole run,
and ``signoff run --only rebuilt`` passed for both configurations (4 of 4
items each) once the abstracts and timing models were committed under
``views/``.

Not done
--------

The whole ``make signoff`` of the present flow, with the fifth round on
both outlines and the sixth on the base outline, has not yet run in one
piece from a clean clone. The ECO rounds are deterministic at a pinned
thread count (runs 22 and 23 reproduced runs 20 and 21 byte for byte), so
it is expected to rebuild these databases, but that is not yet shown.
``test_mode`` is still unbuffered from its port in the flow. The fix at the
flow's level, a buffer tree on the port after the floorplan, was not made,
since it changes every stage and this run's databases with it. The paths
of design review P18 and P19 still close by useful skew, and the weak driver
of P20 is still moved by the fourth round (see run 24).

.. image:: layout.png
   :alt: routed layout of base_eco6, from the flow's final routing picture
