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
``build/handoff/rudbeckia_eq-reduced/``. ``make signoff`` ends with the same
step. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rudbeckia_eq.gds``
     - layout, with the SRAMs' and cells' own layouts merged in
   * - ``rudbeckia_eq.lef``
     - abstract: outline, pins, and every routing layer blocked over the
       block (``write_abstract_lef -bloat_occupied_layers``)
   * - ``rudbeckia_eq.v``, ``rudbeckia_eq.pg.v``
     - final netlist without fill, and the same with supply connections
   * - ``rudbeckia_eq_CORNER.spef``
     - parasitics that the sign-off run extracted, for the slow, typical and
       fast corners
   * - ``rudbeckia_eq_CORNER.lib``
     - timing model of each corner (``write_timing_model``)
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode
   * - ``pin_comparison.txt``
     - reduced outline only: the comparison of its pins with the base
       outline's (``scripts/compare_pins.py``)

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
   * - reduced
     - 3,886.08 x 884.52
     - 3,855.36 x 876.96 at (15.36, 3.78)

Pins lie on Metal3 on the west and east edges and on Metal4 on the north and
south edges. Their positions are tabulated in the section Pins of the
Rudbeckia-EQ physical design document. Every signal is routed on Metal1 to
Metal5, and the abstract blocks Metal1 to TopMetal1 over the whole block.
TopMetal2 is left to the top level.

The abstract carries no antenna areas. The block's input pins have no diode
of their own: the gate behind each sees the metal inside the block, up to a
cumulative ratio of 201.4 on the reduced outline's ``sample_valid`` under
the project's strict antenna check (runs 22 and 23). The top level's wiring into an
input pin therefore needs its own diode or a driver joined at or below the
pin's layer, and its antenna check should see the block's GDS.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are TopMetal1
stripes, 2.2 um wide, that run north-south over the whole core. A ``VDD`` and a
``VSS`` stripe with 6.2 um between their centres form a pair, and the pairs
repeat every 50.4 um. The top level must join them from
TopMetal2. The static drop analysis assumes TopMetal2 straps that run
east-west with one ``VDD`` and one ``VSS`` strap in every 100 um of height,
``VDD`` at 25 um and ``VSS`` at 75 um within each 100 um, and feeds the block
where they cross its stripes (``signoff/rudbeckia_eq.power.toml`` and
``signoff/rudbeckia_eq_reduced.power.toml``). The specification's limit of 3%
a rail is shared with the top level, whose own drop adds to the block's.

Clocks and resets
-----------------

``clk`` enters on the south edge in the gap west of lane 2. ``clk_reg`` must
be ``clk`` divided by two at the top level with its rising edges aligned to
those of ``clk``, because the block times the two as one synchronous pair.
Inside the block the ``clk_reg`` tree is built to the insertion delay of the
``clk`` tree, so that the mean arrivals at the registers differ by at most
0.2 ns. The top level must therefore deliver the two pins with the same
arrival, and any skew between them counts against the transfers between the
two clocks.

.. list-table:: Mean clock insertion delay at the registers, extracted
   :header-rows: 1

   * - Clock
     - Base, slow (ns)
     - Base, fast (ns)
     - Reduced, slow (ns)
     - Reduced, fast (ns)
   * - ``clk``
     - 2.785
     - 1.233
     - 2.683
     - 1.183
   * - ``clk_reg``
     - 2.832
     - 1.231
     - 2.609
     - 1.135

The base figures are those of run 20 and the reduced ones those of run 21.

``rst_n`` and ``reg_rst_n`` are synchronized inside the block. Their minimum
lengths and the behaviour of each port while the logic behind it is in reset
are given in the Rudbeckia-EQ specification, section Clocks and resets, and in the
Rudbeckia-EQ interface document, section Ports.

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
load. ``test_mode`` is held static in both modes and presents about 0.9 pF
at the slow corner (in the timing model), because it reaches the reset
synchronizers and the clock gates across the whole block.

Test
----

Scan shift runs at 25 MHz with ``scan_enable`` high and ``test_mode`` high.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``clk_reg``. Every tester
input and output has 10 ns of the 40 ns shift period.
