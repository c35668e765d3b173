Run 24: the netlist of the level phase through placement, and the ECO's buffer move
====================================================================================

The RTL of commit c1374e1 adds the level phase, its divider and square root,
and the lock entry counter. Synthesis gave 132,630 cells, 63,384 of them
logic without buffers and ties, and 6,287 flip-flops (6,101 before). By the
starting definition the netlist fills 50.90% of the frozen base core
(``scripts/check_floorplan.py`` on ``t24d``), so the base outline stays as
it is. The reduced outline is derived again at 232 rows, 55.94%.

Placement
---------

The first attempt used the committed placement settings in the working
checkout. The first global placement, the one with the unit regions, went
wrong after the last region had finished:

.. code-block:: none

   [INFO GPL-1016] Region 'decision' placement finished at iteration 344
         390 |   0.1943 |  5.872286e+06 |  +13.73% |  7.52e-08 |
         400 |   0.2526 |  1.065670e+07 |  +81.47% |  7.25e-08 |
        4960 |   0.2510 |  2.009765e+07 |   -0.42% |  6.80e-08 |

It was stopped at iteration 4,960, 35 minutes in, with the overflow at 0.25
and four times the wirelength of iteration 383. Run 20's log shows the same
jump at iteration 400 (+64.91%), where the placer's divergence check went
back to its snapshot at iteration 383 (``GPL-0999``) and finished at an
overflow of 0.0997. This netlist did not trip the check. Four variants were
then run to placement repair side by side, each on one idea:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - First placement
     - WNS after placement repair (ns)
     - TNS at the end of repair (ns)
   * - ``t24a``
     - resizer changes of the timing-driven iterations dropped (``GPL_KEEP_OVERFLOW`` 0)
     - went back to overflow 0.247
     - -0.56
     - -31.3
   * - ``t24b``
     - smaller steps (``MAX_PLACE_STEP_COEF`` 1.03)
     - iteration limit, overflow 0.25
     - -0.73
     - -12.6
   * - ``t24c``
     - both
     - went back to overflow 0.248
     - -0.44
     - -27.5
   * - ``t24d``
     - density 0.60 in place of 0.55
     - went back to overflow 0.125 at iteration 378
     - -0.26
     - -2.2

The second placement, without regions, recovers most of the wirelength in
every variant (2.94e6 um in ``t24b``, 2.92e6 um in ``t24d``, 2.83e6 um in
run 20), but only ``t24d`` keeps the timing within the -0.35 ns of the
placement target. Its worst endpoint after repair is
``feedback.scaled_b_re[16]``, the DFE update of review P18. The flow now
places at a density of 0.60 (``flow/place.mk``, commit 86093a3). The
divergence itself is not removed: it is the placer's own check that brings
the placement back.

RSZ-0074 in the ECO's buffer move
---------------------------------

The first ECO round of the reduced outline had stopped in setup repair in
run 21. The round was run again on run 23's routed reduced database with
its sign-off parasitics, in copies of ``flow/eco.tcl`` that stop after
repair:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28563/X' and net 'net28562' at grid (3222000, 471600): found route to 1 pins, expected 2

``net28562`` has two pins, the placement buffer ``place28563`` at x =
3,221.28 um and a ``sg13g2_nand3_1`` at x = 3,223.68 um in the same row.
Both lie in the global-routing cell of 7.2 um centred at the reported grid
point, so the net has no global route segment, and the buffer move builds
its tree from the global routes. 16,064 nets of that database have every pin
in one routing cell.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - the round as committed, ``unbuffer,sizeup,swap,buffer``
     - RSZ-0074 on ``net28562``
   * - without the unbuffer move
     - RSZ-0074 on ``net28562``
   * - incremental global route opened and closed before repair
     - RSZ-0074 on ``net28562``
   * - no global route open during repair, or no global routing command before it
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` as the first cell is resized
   * - the 16,064 nets marked dont_touch
     - ``ODB-0373 Attempt to connect iterm to dont_touch net``

No probe gave a round that both buffers and completes, so every round after
the first keeps to sizing and pin swaps, and so does the reduced outline's
first round (design review P24).

Not done
--------

The paths that runs 17 to 21 closed only by useful skew (review P18, the
DFE tap update, and P19, ``error_gen.err_q`` against ``part_low_q``) are
not changed at their cause in this revision, although the latency table has
room: every tap is updated by ``E_n + 16`` of the 18 clocks allowed, and the
DFE's landing at ``E_n + 8`` could move one clock without a visible change.
Both take a pipeline change in a unit that the level phase did not touch
(the DFE's six-phase product schedule, the error stage), with the model and
the bench along, and the revision was kept to the level phase and the lock
entry. The third ECO round's useful skew stays. The weak driver of review
P20 is left to the fourth ECO round as before.
