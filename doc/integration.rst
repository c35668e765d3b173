Rudbeckia-EQ integration notes
==============================

Rudbeckia-EQ is delivered as a hard block in two revisions built from one
netlist. The base outline is used at the top level until the decoder's new
code rate is approved. The reduced outline then gives up a strip along the
north edge to the decoder. Both revisions have the same ports, the same
function and the same timing budgets, and every west, east and south pin is
at the same position on the same layer in both. North pins keep their order
and x positions and move down with the edge.

Views
-----

``make handoff`` writes the views of the signed-off variant into
``build/handoff/rudbeckia_eq/``, and ``make handoff OUTLINE=reduced`` into
``build/handoff/rudbeckia_eq-reduced/``. ``make signoff`` writes them from
the last ECO round's database before its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``rudbeckia_eq.gds``
     - layout, with the SRAMs' and cells' own layouts merged in
     - the flow's final stage
   * - ``rudbeckia_eq.lef``
     - abstract: outline, pins, and every routing layer blocked over the
       block
     - ``write_abstract_lef -bloat_occupied_layers``
       (``flow/write_abstract.tcl``)
   * - ``rudbeckia_eq.synth.v``
     - synthesized netlist, before scan insertion
     - Yosys, the flow's synthesis stage
   * - ``rudbeckia_eq.v``, ``rudbeckia_eq.pg.v``
     - final netlist without fill, and the same with supply connections
     - ``write_verilog`` (``flow/write_abstract.tcl``)
   * - ``rudbeckia_eq_CORNER.spef``
     - parasitics of the slow, typical and fast corners
     - the sign-off command's extraction
   * - ``rudbeckia_eq_CORNER.lib``
     - timing model of each corner
     - ``write_timing_model`` (``flow/write_timing_model.tcl``)
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode
     - copied from ``constraints/``
   * - ``pin_comparison.txt``
     - reduced outline only: the comparison of its pins with the base
       outline's
     - ``scripts/compare_pins.py`` (``make compare_pins OUTLINE=reduced``)

The abstracts, the timing models and the pin comparison of both revisions
are also committed under ``views/``, as generated files that name their
generator in their first line, so that the top level can run its flow from
a checkout. The sign-off run compares each committed abstract and timing
model with the one just built and fails where they differ. GDS, netlists and
SPEF are only built. The committed views are run 35's, on the RTL of
commit 74a4911, which is not signed off. They are not views of the RTL
freeze of commit fb8f47b, which restarts the snapshot counter at the
SNAPSHOT that starts an entry trial and synthesizes to another netlist, and
whose reduced outline has 240 rows: a clean-clone run of that freeze
compares its own views with them and fails ``rebuilt`` until its views are
committed. The base abstract is unchanged from release 1.2, and the
committed reduced one has the outline of 241 rows. The figures below are run 35's
where a table names it, and release 1.2's where it names runs 32 and 33.
Release 1.2's views (commit bb23ee2), on the RTL of commit 2d9cd6e, were
written in run 32 and equal those that run 33 built from a clean clone of
the release commit, as its sign-off runs' ``rebuilt`` check found. Release 1.0's
views (commit cc14682) are those of run 26, whose record gives each file's
size.

Each timing model is written in an OpenROAD session of its own with only
that corner's Liberty and SPEF loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output delays. The models are
written from ``constraints/model.sdc``, which has the two clocks, the 5% OCV
derates and the functional case analysis, and no clock uncertainty, driving
cell, load or port budget, since the top level applies its own. A driving
cell in that file would be counted into every arc. The fast model uses the
SRAM's fast view at -55 C, the only fast view that the kit has, as sign-off
does.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
   * - base
     - 3,886.08 x 971.46
     - 3,855.36 x 963.90 at (15.36, 3.78)
   * - reduced, release 1.0
     - 3,886.08 x 884.52
     - 3,855.36 x 876.96 at (15.36, 3.78)
   * - reduced, releases 1.1 and 1.2
     - 3,886.08 x 899.64
     - 3,855.36 x 892.08 at (15.36, 3.78)
   * - reduced, commit 74a4911 (the committed views, run 35)
     - 3,886.08 x 918.54
     - 3,855.36 x 910.98 at (15.36, 3.78)
   * - reduced, the RTL freeze of commit fb8f47b (``flow/reduced.mk``)
     - 3,886.08 x 914.76
     - 3,855.36 x 907.20 at (15.36, 3.78)

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - Metal3
     - 21
     - ``sample_valid``, ``sample_i``, ``sample_q``
   * - east
     - Metal3
     - 38
     - ``symbol_*``
   * - north
     - Metal4
     - 15
     - ``status_lock``, ``status_mode``, ``status_mse``
   * - south
     - Metal4
     - 128
     - ``clk``, ``rst_n``, ``clk_reg``, ``reg_rst_n``, ``s_axi_*``,
       ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``

Their positions are tabulated in the section Pins of the Rudbeckia-EQ
physical design document. The reduced outline keeps every west, east and
south pin at the same position on the same layer, and its north pins keep
their order and x positions and move down with the edge, by 86.94 um in
release 1.0, 71.82 um in releases 1.1 and 1.2, 52.92 um in the committed
views of commit 74a4911, and 56.70 um for the RTL freeze of commit
fb8f47b. West
and east pins lie in a band that both outlines share. The committed pin
comparison (``views/rudbeckia_eq-reduced/pin_comparison.txt``) is the check
of this for the signed-off databases.

Every signal is routed on Metal1 to Metal5, and the abstract blocks Metal1
to TopMetal1 over the whole block. TopMetal2 is left to the top level.

The abstract carries no antenna areas. The block's input pins have no diode
of their own, and the gate behind each sees the metal inside the block. The
project's strict antenna check finds no net over the rule's ratio of 200 in
either revision (run 26), but the top level's wiring into an input pin adds
to that metal. It therefore needs its own diode or a driver joined at or
below the pin's layer, and the top level's antenna check should see the
block's GDS.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are TopMetal1
stripes, 2.2 um wide, that run north-south over the whole core. A ``VDD`` and a
``VSS`` stripe with 6.2 um between their centres form a pair, and the pairs
repeat every 50.4 um. The top level must join them from TopMetal2.

The static drop analysis assumes TopMetal2 straps that run east-west with one
``VDD`` and one ``VSS`` strap in every 100 um of height, ``VDD`` at 25 um and
``VSS`` at 75 um within each 100 um, and feeds the block where they cross its
stripes (``signoff/rudbeckia_eq.power.toml`` and
``signoff/rudbeckia_eq_reduced.power.toml``, written by ``make
power_sources``). The specification's limit of 3% a rail is shared with the
top level, whose own drop adds to the block's.

.. list-table:: Static drop inside the block, at those feed points (run 35)
   :header-rows: 1

   * - Revision
     - ``VDD``
     - ``VSS``
     - Left to the top level
   * - base
     - 0.13%
     - 0.09%
     - 2.87%
   * - reduced
     - 0.13%
     - 0.11%
     - 2.87%

The drop rests on the power estimate below and on the SRAMs' abstracts,
whose internal grid is not modelled, so it is an estimate.

Clocks and resets
-----------------

``clk`` enters on the south edge in the gap west of lane 2. ``clk_reg`` must
be ``clk`` divided by two at the top level, with its rising edges aligned to
rising edges of ``clk``, because the block times the two as one synchronous
pair. Taken from a divider's register, ``clk_reg`` rises on a rising edge of
``clk`` and lags it by the divider's clock-to-output delay, which counts
against the transfers between the two clocks in either direction. Inside the
block the ``clk_reg`` tree is built to the insertion delay of the ``clk``
tree, so that the mean arrivals at the registers differ by at most 0.2 ns.

A lag of ``clk_reg`` at its pin against ``clk`` is taken from the hold slack
of the paths from ``clk`` registers to ``clk_reg`` registers and from the
setup slack of the paths back, and a lead from the other two. The paths
share no clock path, so a skew at the pins moves each of them by its full
amount. The block tolerates the lag and lead below at both corners, and the
top level must keep the skew between the two pins within the smaller of
them. They are the worst slacks of these paths on sign-off's parasitics
(``make crossing_report`` on run 35's ``base_eco2`` and ``reduced_eco2``),
with the clock uncertainty and the 5% OCV derates of
``constraints/func.sdc`` in. The block tolerates a lag of 0.277 ns and a
lead of 0.272 ns on the base outline, both at the fast corner, and a lag of
0.294 ns (slow corner) and a lead of 0.236 ns (fast corner) on the reduced
one (release 1.2: 0.28 ns either way on the base outline, a lag of 0.31 ns
and a lead of 0.37 ns on the reduced one).

.. list-table:: Clock arrival and skew tolerance, extracted (run 35, ``make clock_report`` and ``make crossing_report``)
   :header-rows: 1

   * - Figure
     - Base, slow (ns)
     - Base, fast (ns)
     - Reduced, slow (ns)
     - Reduced, fast (ns)
   * - ``clk`` mean insertion delay
     - 2.925
     - 1.291
     - 2.917
     - 1.294
   * - ``clk_reg`` mean insertion delay
     - 2.888
     - 1.258
     - 2.913
     - 1.271
   * - ``clk_reg`` mean minus ``clk`` mean
     - -0.037
     - -0.033
     - -0.004
     - -0.023
   * - hold slack, ``clk`` to ``clk_reg``
     - 0.766
     - 0.277
     - 0.778
     - 0.300
   * - setup slack, ``clk_reg`` to ``clk``
     - 1.199
     - 4.618
     - 0.294
     - 4.229
   * - setup slack, ``clk`` to ``clk_reg``
     - 2.589
     - 5.170
     - 2.558
     - 5.138
   * - hold slack, ``clk_reg`` to ``clk``
     - 0.909
     - 0.272
     - 0.758
     - 0.236
   * - lag of ``clk_reg`` tolerated
     - 0.766
     - 0.277
     - 0.294
     - 0.300
   * - lead of ``clk_reg`` tolerated
     - 0.909
     - 0.272
     - 0.758
     - 0.236

The worst paths are the read data of the status registers and the
window acknowledge into ``s_axi_rdata`` (``clk`` to ``clk_reg``), and the
configuration and window request registers into the core's copies and the
command registers (``clk_reg`` to ``clk``).

``rst_n`` and ``reg_rst_n`` are synchronized inside the block by two flops
of their own clock, and every flop is reset through its D input. A reset
therefore acts from the second edge after it is first sampled low, and the
logic runs from the second edge after it is first sampled high. In test mode
the synchronizers are bypassed.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports while in reset
   * - ``rst_n``
     - 3 ``clk`` cycles
     - ``sample_*`` ignored, ``symbol_valid`` low, ``status_*`` at their
       reset values, tap window accesses answered with SLVERR, other register
       accesses served
   * - ``reg_rst_n``
     - 3 ``clk_reg`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` low, and a transfer in progress
       dropped without a response. The core keeps running under the
       configuration's reset values.

What each reset clears and keeps is given in the Rudbeckia-EQ specification,
section Clocks and resets.

Timing budgets
--------------

The block is closed against the specification's budgets, each measured from
the mean arrival of the port's clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ns)
   * - ``sample_*``
     - ``clk``
     - 2.8 input
   * - ``symbol_*``
     - ``clk``
     - 3.15 output
   * - ``status_*``
     - ``clk``
     - 3.5 output
   * - ``s_axi_*``
     - ``clk_reg``
     - 7.0 input and output
   * - ``rst_n``, ``test_mode``, ``scan_enable``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.5
   * - ``reg_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 7.0

Inputs are closed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF
load. ``test_mode`` is held static in both modes. It drives the root buffer
of its tree inside the block, and the committed timing models of run 35 give
it 0.0103 pF (base) and 0.0100 pF (reduced) at the slow corner, and
0.0110 pF and 0.0108 pF at the fast corner (release 1.2: 0.0108 pF and
0.0117 pF at the slow corner, 0.0115 pF and 0.0121 pF at the fast one).

Test
----

Scan shift runs at 25 MHz with ``scan_enable`` high and ``test_mode`` high.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``clk_reg``. Every tester
input and output has 10 ns of the 40 ns shift period.


Late changes
------------

From release 1.1, both revisions carry spare cells and decap, so that a
functional fix after the base layers are made needs new metal masks only.
The spares stand in groups of ten gates and a scan flop, each input on its
own tie cell and each output open, spread so that every flip-flop has a whole group on its own
clock within 150 um. Their instance names begin with ``spare_``, and they
appear in the netlists as unconnected cells. The spare flops are on the scan
chains like any other flop. The Rudbeckia-EQ physical design document,
section Spare cells and decap, gives the content of a group, the rules and
the procedure of a metal-only change.

.. list-table:: Spares and decap, as the flow placed them (release 1.2, runs 32 and 33)
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - spare groups, cells, area (um2)
     - 219, 7,008, 73,510
     - 233, 7,456, 78,210
   * - decap cells, area (um2)
     - 135,328, 1,615,190
     - 113,886, 1,350,491

A metal-only change keeps the pins and the abstract. It rewires inside the
outline on Metal1 to Metal5 and their vias, and no pin, supply stripe or
cell moves. ``make metal_eco`` stops on any moved or changed cell, and
``make metal_eco_base_layers`` compares every layer up to Cont with the
signed-off GDS. The abstract blocks Metal1 to TopMetal1 over the whole block, so
it is the same after the change, which the sign-off run's comparison of the
built abstract with the committed one shows. The change delivers a new GDS,
netlists, SPEF and timing models, and the top level takes them without a
change to its floorplan.


What was not checked
--------------------

DRC is run with the kit's main rules. Its extra rules are left out, as a
release run leaves them out above 10,000 cells, and its density rules are
not run, since the block has no metal fill and the top level fills the die.
LVS compares every pin of every instance with the final database and takes
each SRAM as a black box, whose pins are compared and whose insides are the
kit's.
The power figure is an estimate at the typical corner, from the switching of
the ``workload`` bench run without cell delays, and the static drop rests on
it. The timing models hold the block's arcs at each corner from the signed-off
parasitics and leave out clock uncertainty and port budgets, which the top
level applies.
