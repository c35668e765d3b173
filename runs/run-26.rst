Run 26: release 1.0, both outlines from a clean clone, and the release runs
==========================================================================

Run 26 took the whole flow of commit cc14682 through both outlines in a
fresh clone with an empty build folder and seven threads each:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

Both ``make signoff`` commands ran side by side after synthesis. The base
outline's took 4 h 1 min, with six ECO rounds, and the reduced outline's
3 h 29 min, with five. Both ended with exit status 0. The release runs
followed on the databases that they built, in the same clone:

.. code-block:: none

   signoff run signoff/rudbeckia_eq.toml --release --out build/signoff/release_rudbeckia_eq
   signoff run signoff/rudbeckia_eq_reduced.toml --release --out build/signoff/release_rudbeckia_eq-reduced

Commit cc14682 carries the RTL of commit c1374e1 and the flow of run 25
with its fifth and sixth ECO rounds. It adds two changes that touch no
database: ``make compare_pins`` waits for the base outline's final GDS, since
with both outlines side by side the reduced one ends first, and both
sign-off configurations take the signed-off variant (``base_eco6``,
``reduced_eco5``) as their default, so that a plain ``signoff run`` judges
the database that is handed off.

Same databases as run 25
------------------------

Every flow and ECO database that was compared, from the floorplan to
``6_final.odb`` and ``6_final.def`` of ``base_eco6`` and ``reduced_eco5``, is
byte for byte the one of run 25, whose first four rounds ran from a clean
clone and whose fifth and sixth rounds ran on its databases. The final GDS
and the SPEF of each corner differ from run 25's only in their date
records (a record-by-record comparison of the GDS with the dates of
``BGNLIB`` and ``BGNSTR`` left out, and ``diff`` of the SPEF). The stage and
ECO tables of run 25 therefore hold for this run too, and ``runs/signoff.csv``
as recorded here is unchanged. The committed views under ``views/`` equal the
ones that ``make handoff`` wrote here, byte for byte.

Sign-off
--------

The whole runs of ``make signoff`` (``--record``):

.. code-block:: none

   figures: ... power_mw=156.34 period_ns=7 setup_slack_ns=0.11974 hold_slack_ns=0.042062 timed_endpoints=25541 exceptions=4 ...
   SIGNOFF PASS rudbeckia_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: ... power_mw=153.82 period_ns=7 setup_slack_ns=0.14462 hold_slack_ns=0.057571 timed_endpoints=25541 exceptions=4 ...
   SIGNOFF PASS rudbeckia_eq-reduced: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's checks at the end of each (base first):

.. code-block:: none

   SCAN SHIFT PASS in 56 s
   RESET XCHECK PASS
   0 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: +0.018 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.004 ns (limit 0.200)
   clock report: PASS

   SCAN SHIFT PASS in 89 s
   RESET XCHECK PASS
   0 items in 31 rules
   ANTENNA STRICT PASS
   clk_reg mean minus clk mean: +0.033 ns (limit 0.200)
   clock report: PASS
   clk_reg mean minus clk mean: -0.001 ns (limit 0.200)
   clock report: PASS
   PASS utilization by the starting definition 55.94% (logic 843193 um2, 6287 flops, macros 577600 um2) is 56%
   PASS pin comparison: every west, east and south pin kept, 202 pins in all, north pins in order

The release runs:

.. code-block:: none

   signoff 1.6d: rudbeckia_eq (block, ihp-sg13g2); logs in build/signoff/release_rudbeckia_eq
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rudbeckia_eq: 30 passed; not applicable: lock, frozen, levels, faults
   signoff 1.6d: rudbeckia_eq-reduced (block, ihp-sg13g2); logs in build/signoff/release_rudbeckia_eq-reduced
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rudbeckia_eq-reduced: 30 passed; not applicable: lock, frozen, levels, faults

Every other check passed as well, 30 in each run, with the figures of the
runs above. ``lock`` was not applicable in the clone. ``signoff run --only lock`` passed
for both configurations in the working checkout, and so did ``signoff
lock``.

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
   * - utilization by the starting definition
     - 50.90%
     - 55.94%
   * - power, typical corner (mW, estimate)
     - 156.3
     - 153.8
   * - IR drop, VDD and VSS
     - 0.090%, 0.100%
     - 0.099%, 0.105%

Hand-off views
--------------

``make handoff`` wrote, in ``build/handoff/rudbeckia_eq/`` and
``build/handoff/rudbeckia_eq-reduced/`` (sizes in bytes, base and reduced):

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Reduced
   * - GDS, ``rudbeckia_eq.gds``
     - 112,749,670
     - 104,938,620
   * - LEF abstract, ``rudbeckia_eq.lef`` (committed)
     - 52,186
     - 52,187
   * - Liberty, slow, typical and fast (committed)
     - 164,127, 164,124, 164,127
     - 164,128, 164,126, 164,129
   * - synthesized netlist, ``rudbeckia_eq.synth.v``
     - 14,542,281
     - 14,542,281
   * - final netlist, ``rudbeckia_eq.v``, and with supplies, ``rudbeckia_eq.pg.v``
     - 9,798,334 and 12,556,060
     - 9,806,551 and 12,573,637
   * - SPEF, each corner
     - 85,415,942
     - 83,292,974
   * - SDC, ``func.sdc`` and ``shift.sdc``
     - 3,389 and 2,717
     - 3,389 and 2,717
   * - pin comparison (committed)
     -
     - 299

CI passed on commit cc14682 in 26 min 41 s, with both flows running beside
it on the same machine at a lower priority. Run with the system's
``python3`` first on its path, that CI stopped at the install of pytest,
which a Debian ``python3`` refuses to pip. Commit d89927e, after the release,
installs from the distribution or into a virtual environment; it changes no
built file. Its install steps were tried on their own: the first trial
installed ``python3-pytest`` from the distribution, and a second, with a
Python that had neither numpy nor pytest first on the path, built the
virtual environment. CI then passed on d89927e with the system's
``python3`` in 25 min 44 s, with pytest already installed by that trial.

Still open
----------

The open items of run 25 stand: ``test_mode`` is unbuffered from its port in
the flow and buffered only at the SRAM gates by the fifth round, the paths of
design review P18 and P19 still close by useful skew, the weak driver of P20
is still moved by the fourth round, and timing repair after the first round
sizes and swaps pins only because of RSZ-0074 (P24).

.. image:: layout.png
   :alt: routed layout of base_eco6, from the flow's final routing picture
