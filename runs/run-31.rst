Run 31: release 1.1 from a clean clone, with its views in place
=============================================================

Run 31 took the whole flow of commit 318d0ed, release 1.1, through both
outlines in a fresh clone with an empty build folder and seven threads each,
as run 26 did for release 1.0:

.. code-block:: none

   make synth
   make signoff SIGNOFF_FLAGS=--record
   make signoff OUTLINE=reduced SIGNOFF_FLAGS=--record

Both ``make signoff`` commands ran side by side after synthesis (1 min 37 s).
Commit 318d0ed has the RTL and flow of commit adb4c5f, which run 30 built,
with content stamps that leave out a SPEF's date line, and the views that
run 30 wrote.

The reduced outline's ``make signoff`` passed in one piece: SIGNOFF PASS and
every project check, in 3 h 47 min, exit status 0.

The base outline's ``make signoff`` built every stage, both ECO rounds and
the views in one piece (3 h 24 min). Its whole sign-off run was then ended by
the kernel's out-of-memory killer (7.0 GB) about 18 minutes in, after ``lvs``
had passed, because the reduced outline's release run and strict antenna
check had been started beside it. The last command of the recipe, the whole
run and the project checks, was then run again on its own in the same clone,
on the same databases (``make signoff`` itself was not run again, see
below):

.. code-block:: none

   signoff run signoff/rudbeckia_eq.toml -D variant=base_eco2 --out build/signoff/rudbeckia_eq --record
   make scan_sim FLOW_VARIANT=base_eco2; make xcheck; make antenna_strict FLOW_VARIANT=base_eco2
   make clock_report FLOW_VARIANT=base_eco2; make spare_check

They took 50 min and ended with status 0. The release runs followed on the
databases of this run: the reduced one beside the base outline's first whole
run, the base one after the second, beside its strict antenna check:

.. code-block:: none

   signoff run signoff/rudbeckia_eq_reduced.toml --release --out build/signoff/release_rudbeckia_eq-reduced
   signoff run signoff/rudbeckia_eq.toml --release --out build/signoff/release_rudbeckia_eq

Same databases as run 30
------------------------

Every flow database that was compared is byte for byte the one of run 30:
``3_place.odb``, ``4_cts.odb`` and ``5_2_route.odb`` of both outlines, and
``6_final.odb`` of ``base_eco``, ``base_eco2``, ``reduced_eco`` and
``reduced_eco2``, and the ``6_final.def`` of ``reduced_eco2``. The final GDS
of ``base_eco2`` and ``reduced_eco2`` differ from run 30's only in the dates
of their ``BGNLIB`` and ``BGNSTR`` records (a record-by-record comparison:
10,173,952 and 9,848,574 records, none other differs). The synthesized
netlist differs only in the clone's folder name in its source attributes,
and ``5_1_grt.odb`` is 28 bytes shorter on the base outline and 64 on the
reduced one, where one list holds one entry fewer (1,758 against 1,759, and
3,242 against 3,243), with the global route's log the same line for line
(paths and times left out); the detailed routes that follow are equal again.
Which list it is was not traced. The views written by ``make handoff`` in this run equal the committed ones byte
for byte, abstracts and timing models of both outlines. The stage and ECO
tables of run 30 therefore hold for this run, and ``runs/signoff.csv``, as
both ``--record`` runs wrote it, is unchanged.

Sign-off
--------

The whole runs (``--record``), base first, as run again on its own:

.. code-block:: none

   PASS  rebuilt      4 of 4 items passed, 0 s
   figures: ... power_mw=161.76 period_ns=7 setup_slack_ns=0.10782 hold_slack_ns=0.047234 timed_endpoints=27175 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS  rebuilt      4 of 4 items passed, 0 s
   figures: ... power_mw=158.05 period_ns=7 setup_slack_ns=0.085079 hold_slack_ns=0.008735 timed_endpoints=27195 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rudbeckia_eq-reduced: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's checks:

.. code-block:: none

   base:    SCAN SHIFT PASS in 65 s, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (clk_reg mean minus clk mean -0.033 ns slow, -0.038 ns fast),
            spare check PASS (223 whole groups, 7,136 cells, worst flop 117.7 um, lane[2].unit.partial_i[20])
   reduced: SCAN SHIFT PASS in 67 s, RESET XCHECK PASS, ANTENNA STRICT PASS (0 items in 31 rules),
            clock report PASS (clk_reg mean minus clk mean +0.023 ns slow, -0.011 ns fast),
            spare check PASS (233 whole groups, 7,456 cells, worst flop 115.7 um, reg_bank.limits[10] on clk_reg),
            floorplan check PASS (55.86% by the starting definition), pin comparison PASS (202 pins)

The release runs (26 min for the reduced outline, 24 min for the base
one), with ``rebuilt`` and ``record`` passing in each:

.. code-block:: none

   SIGNOFF PASS rudbeckia_eq-reduced: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rudbeckia_eq: 30 passed; not applicable: lock, frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
     - Release 1.0 (run 26)
   * - setup WNS, slow corner (ns)
     - +0.108
     - +0.085
     - +0.120, +0.145
   * - hold WNS, fast corner (ns)
     - +0.047
     - +0.009
     - +0.042, +0.058
   * - power, typical corner (mW, estimate)
     - 161.8
     - 158.1
     - 156.3, 153.8

The reasons why setup and hold lie below release 1.0's are those of run 30's
record. Run 30's timing-only runs on each round's result give the reduced
outline +0.117 / +0.007 ns before the rounds, +0.141 / +0.008 ns after the
first and +0.085 / +0.009 ns after the second (setup at the slow corner, hold
at the fast one), and the base outline +0.003 / +0.027, +0.092 / +0.047 and
+0.108 / +0.047 ns.

.. image:: layout-run-31.png
   :alt: routed reduced outline of run 31, reduced_eco2, with fill and decap in every free site

What went wrong
---------------

The out-of-memory kill was the run's own doing: the reduced outline's
release run (about 7 GB, with its router and DRC jobs beside it) was started
while the base outline's whole run and the reduced outline's strict antenna
check ran. A whole sign-off run and a release run are not to run side by
side on this machine's 47 GB; run 30 lost a release run the same way.

``make signoff`` was first started again on the base outline, and ran the
first ECO round again on databases that had not changed. The cause was in
the Makefile: the rounds' content stamps name the parasitics that they read,
and the default of those names was the whole run's folder, while ``make
signoff`` calls each round with the folder of its own extraction. Every new
``make signoff`` therefore stamped the rounds with the other names and ran
both again, however equal the databases. That rerun was stopped, and the
recipe's last command was run on its own as above. The defaults are now the
folders of the rounds' own extractions (commit 2c06103). On run 30's build,
once a first make with the new Makefile had written both stamps, two more,
called as the top level and as the round's sub-make, left them as they
were, and the old Makefile rewrote them on each call. Commit 2c06103 changes no database, so the
release stays at commit 318d0ed.
