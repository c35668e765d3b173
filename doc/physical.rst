Rudbeckia-EQ physical design
============================

The block is a flat IHP SG13G2 layout of 3,886.08 x 971.46 um with six
two-port SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) in two rows. The tap
banks form the north row and the history banks the south row, one column for
each lane, and the logic of a lane fills the middle band between its two
banks. The feedback section, the error generator and the mode controller take
the east region beside the last lane. Samples enter on the west edge, symbols
leave on the east edge and the status outputs to the decoder leave on the
north edge over the east region. The register interface, the register clock
and the test ports are on the south edge of the east region, and ``clk`` enters
from the south in a gap between two history banks.

.. figure:: figures/run05_global_place.png

   Global placement of run 05. Cells show as their Metal1 pins (grey). The
   SRAM rows along the north and south edges show their supply pins
   (yellow), the keep-outs between banks are red and the unit regions blue.


Outline
-------

The outline is a 4:1 rectangle sized for 50% utilization, counted as
standard cells and macros over the core area. The cell area is the
synthesized logic at ``LANES`` = 3 with an allowance for what scan, the clock
tree and repair add later. The allowance was measured at global placement of
run 01, the four-lane netlist, where tie cells added 6.6% of the synthesized
logic and electrical repair (fanout, slew and capacitance) 32%. Another 6% is
left for the clock tree and timing repair.

The outline was sized on the netlist of the first frozen RTL (821,773 um2
of logic and 6,101 flip-flops), which came to 49.99% of the core below, and
was frozen with that RTL. The locked limits hold the die to at most
3,776,000 um2. The present netlist adds the level phase and the lock entry
counter and fits the same outline.

.. list-table:: Utilization by the starting definition, netlist of run 24 (``scripts/check_floorplan.py``)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized logic, without buffers and ties
     - 843,193
   * - scan swap, 6,287 flops at +14.52 um2 (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``)
     - 91,257
   * - ties, repair and clock tree, 45% of the synthesized logic
     - 379,437
   * - six SRAMs of 702.83 x 136.97 um
     - 577,600
   * - total
     - 1,891,487

The core is 3,855.36 x 963.90 um (8,032 sites of 0.48 um, 255 rows of 3.78
um), 3,716,181 um2, which puts the total at 50.90%, within the one point that
``scripts/check_floorplan.py`` allows. The die adds 15.36 um on the west and
east sides and 3.78 um on the north and south sides, so it is 3,886.08 x
971.46 um (3,775,151 um2). The core therefore starts at (15.36, 3.78) um, and
every x below is measured from the die's west edge and every y from its south
edge.

For the reduced outline the same total must come to 56%. The netlist of
commit fb8f47b (885,754 um2 of logic without buffers and ties, 6,743 flops,
run 36's synthesis) needs 907.74 um of core height at the same width. The
reduced core has 240 rows (907.20 um), which puts the total at 56.03%, the
nearest of any whole number of rows (239 rows give 56.27%, 241 rows 55.80%),
by the starting definition of ``scripts/check_floorplan.py`` on that
netlist's synthesis report. The north edge is therefore 56.70 um (15 rows)
lower than the base outline's, and the reduced die is 3,886.08 x 914.76 um
(3,554,831 um2). The tap row moves down with the north edge, and the history row, the
lanes' x positions, the keep-outs and the regions' x ranges stay as they are
(``flow/reduced.mk``).

Cells by unit
~~~~~~~~~~~~~

The flat netlist keeps a unit's name on its flip-flops only, so the cells are
counted by unit in a second synthesis of the same RTL with the same settings,
except that the hierarchy is kept (``SYNTH_HIERARCHICAL`` = 1 and
``SYNTH_MINIMUM_KEEP_SIZE`` = 0, so that every module stays).
``make unit_cells`` runs this synthesis and the flat one from one copy of the
RTL in ``build/units`` and writes the table below. It took about 2 minutes
on two threads in run 27. Logic cells are counted as in the run records:
every standard cell except buffers, delay gates (which are buffers by
function) and ties. The area is that of the cells' LEF sizes. Delay gates
are left out of the area as well, so the flat total is a little below the
synthesized logic that sizes the outline (842,380 against 843,193 um2 for
release 1.0). Each lane is a module of its own after elaboration, because
``LANE`` differs. The clock gates are counted apart from the units that hold
them, and the enable gates of the SRAM wrappers with their lane.

.. include:: unit_cells.rst

The table was written for the RTL that its caption names, with the added
pipeline stages of the error generator and the DFE update. The two syntheses
run by hand on the RTL of release 1.0 gave 63,328 logic cells and 6,287
flip-flops flat, as in run 25, and 64,403 logic cells and 6,332 flip-flops
with the hierarchy kept. The hierarchical netlist is about 2% larger because
nothing is optimized across a unit's ports. Flip-flops whose outputs have no
load at the top level stay (``dfe_start`` and ``sum_valid`` of lanes 0 and 1,
and the 41 shift outputs of lane 2, which feed no further lane), and constant
inputs such as lane 0's zero running sum are not folded into the unit.

The requirements estimate about 33,000 placed cells for four lanes, with no
breakdown by unit. The three lanes alone come to about 30,000 logic cells,
and the feedback section and the error generator to about 27,000 more. Each
lane forms one complex FFE product and one complex update product per clock,
each of them two Booth-coded products of 16 by 10 bits summed in carry-save
form, so a lane holds eight real multipliers with their adders, the running
sum, the shift and rounding by the step size, and the tap saturation. The add
that resolves the update product's carry-save halves is split over two stages
to level their depth. The product stage adds the low 12 bits and registers
them with their carry, and the next stage adds the high 13 bits with that
carry before the shift by the step size (design review P30). The
feedback section is the largest unit. It holds its eight complex taps and
their snapshot in 512 of its roughly 2,000 flip-flops, three complex product
units of eight partial products each for the feedback sum and the tap update,
the 1024-QAM slicer and the output register. The error generator forms the
output power, the CMA and RDE terms and the decision-directed error with
eighteen partial multipliers. Flip-flops are a tenth of the logic cells but
about 37% of their area (48.99 um2 each).

Macros
------

Lane ``l``'s banks stand at x = 15.36 + 732.96 ``l`` um. The pitch is the
bank width plus a 30 um gap, rounded up to the site grid, which leaves gaps of
30.13 um. The tap banks are flush with the north core edge in orientation R0,
so their pins, which all lie on one long side of the macro, face south. The
history banks are flush with the south core edge in orientation MX, so their
pins face north. Every lane therefore reads and writes both banks across its
own middle band, and the flops at the SRAM outputs sit just inside the band.

.. list-table:: SRAM placement
   :header-rows: 1

   * - Lane
     - x (um)
     - Tap bank (R0), y (um)
     - History bank (MX), y (um)
   * - 0
     - 15.36 to 718.19
     - 830.71 to 967.68
     - 3.78 to 140.75
   * - 1
     - 748.32 to 1,451.15
     - 830.71 to 967.68
     - 3.78 to 140.75
   * - 2
     - 1,481.28 to 2,184.11
     - 830.71 to 967.68
     - 3.78 to 140.75

The gaps between the banks of neighbouring lanes are hard placement
blockages, so the only cells near the macros are those in the middle band
(140.75 to 830.71 um, 689.96 um high). Metal1 to Metal3 are obstructed over
the whole macro and Metal4 between its supply pins, so signals cross an SRAM
row only on Metal5, between the supply straps.

The floorplan script finds the banks by master name and takes the lane from
the instance name (``lane[l].unit.tap_bank.macro``,
``lane[l].unit.history_bank.macro``), so it serves any lane count that fits.


Regions
-------

The flops of three groups of units are pulled into regions, found by
instance name. After synthesis only the flops carry their unit's name, so the
groups hold flops alone. The global placer keeps every cell outside a group
out of its region, so the units' logic gathers against the region's edge. In
run 08 it reached 76% of the area in a 200 um column west of the decision
region, and global routing could not clear the horizontal overflow there.
Once global placement has ended, the regions are therefore removed and the
placer runs again from where the cells stand, which spreads them to the
target density of 0.55 with the units' order kept (run 09). The regions are
never seen by legalization.

.. list-table:: Unit regions
   :header-rows: 1

   * - Region
     - Units
     - x (um)
     - y (um)
   * - ``input_fifo``
     - ``input_fifo``
     - 15.36 to 135.36
     - 140.75 to 830.71
   * - ``registers``
     - ``reg_bank``, ``modulus``
     - 1,984.11 to 2,184.11
     - 140.75 to 830.71
   * - ``decision``
     - ``feedback``, ``error_gen``, ``mode_ctrl``
     - 3,270.72 to 3,870.72
     - 3.78 to 967.68

The register bank and the modulus estimator are outside the six-clock
decision loop, so they take the east end of the last lane's band and leave the
east region to the loop. The east region is 1,686.61 um wide, much wider than
the loop needs, because three lanes fill less of a 4:1 outline than four. The
loop's logic is held to the 600 um at the east edge, beside the symbol pins
that its output registers drive. Spread over the whole east region, it put
0.15 pF on single gates inside the DFE and left the symbol registers about
1.5 mm from their pins (run 06). The long transfers are then the running sum
from the last lane and the error broadcast, each a whole clock between two
registers, and the on-time sample that the input FIFO sends to the level
watch in the modulus estimator, about 1.9 mm, into a register of its own
there, with the squares and their sum registered in the clocks after it.


Pins
----

Every pin lies on a routing track of its layer. West and east pins are placed
from the south edge, within the middle band and below the reduced outline's
tap row, so that the reduced outline keeps them where they are. Both outlines
centre them on the same band, taken from the base core (``BASE_CORE_AREA``).
North pins keep their x positions and order in the reduced outline and lie
on its north edge. ``scripts/compare_pins.py`` compares the final DEFs of the
two revisions and fails on any west, east or south pin that moved or changed
layer, a north pin with another x, a changed order or set of pins, or a base
west or east pin that reaches into the strip.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - west
     - Metal3
     - y = 326.76 to 494.76, 8.4 apart
   * - ``symbol_*`` (38 pins)
     - east
     - Metal3
     - y = 255.36 to 566.16, 8.4 apart
   * - ``status_lock``, ``status_mode``, ``status_mse``
     - north
     - Metal4
     - x = 2,224.32 to 2,291.52, 4.8 apart
   * - ``clk``, ``rst_n``
     - south
     - Metal4
     - x = 1,464.00 and 1,468.80, in the gap west of lane 2
   * - ``s_axi_*``, ``clk_reg``, ``reg_rst_n``, ``test_mode``,
       ``scan_enable``, ``scan_in``, ``scan_out`` (126 pins)
     - south
     - Metal4
     - x = 2,204.16 to 2,564.16, 2.88 apart

With an odd lane count no gap lies at the middle of the lane span. ``clk``
enters in the gap west of lane 2, which lies nearer the flops of the east
region.


Power grid
----------

The block has one supply. The SRAM array supply ``VDDARRAY!`` joins ``VDD``,
as do ``VDD!`` and the cells' ``VDD``.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the cell rows
     - 0.44
     - 3.78
   * - Metal5
     - east-west straps over each SRAM, ``VDD`` first, offset 5.3 um from
       the macro edge, ``VSS`` 8 um above it
     - 3.0
     - 20.0
   * - TopMetal1
     - north-south stripes over the whole die, ``VDD`` and ``VSS`` 4.0 um
       apart, the block's supply pins
     - 2.2
     - 50.4
   * - TopMetal2
     - none, it belongs to the top level
     -
     -

The rails reach TopMetal1 through via stacks where they cross a stripe. The
SRAM supply pins run north-south on Metal4. ``VDD!`` takes the third of the
bank nearest its pin edge, up to 47.05 um from that edge, and ``VDDARRAY!``
the rest, from 53.41 um. The 20 um strap pitch crosses both parts, and the
5.3 um offset keeps every ``VDD`` strap clear of both pin ends in both
orientations (the ends lie at 7.05 and 13.41 um modulo 20 in R0 and at 3.56
and 9.93 um in MX), so that no strap touches a pin without room for a via.
The top level feeds the block where its TopMetal2 straps cross the TopMetal1
stripes. The static drop limit is 3% on each rail.


Clocks
------

``clk`` (7.0 ns) enters at x = 1,464 um, near the middle of the 3,855 um core,
and its tree is to be balanced from there. The SRAM clock pins are to be
tapped ahead of the register leaves so that they see the clock about 0.5 ns
before the flops, which covers the macros' input hold and leaves the 5.3 ns
read path its room. ``clk_reg`` (14.0 ns, rising edges aligned with ``clk``)
has a small tree of its own in the south-east, to be built to ``clk``'s
insertion delay so that the two clocks' mean arrivals at their registers lie
within 0.2 ns at both corners.

Six clock gates (``sg13g2_slgcp_1`` behind ``eq_clock_gate``) cut the clock to
each lane's update path, to the DFE taps and their snapshot, and to the
register bank. Their test enable is ``test_mode``.

The tree is built by the flow's clock tree step with clusters of eight
sinks, the cells' fanout limit, and buffers every 100 um. The stage script
``flow/after_cts.tcl`` then works on the tree as built, in this order.

1. The tree builder hangs the clock gates on the SRAMs' tree, which shares
   only the clock port with the register tree. A path from a free register
   into a gated branch then has no common clock path, and the 5% derates
   count against the whole insertion delay at both ends: the DFE's tap
   updates lost 0.24 ns so at sign-off in run 17. Each ``clk`` gate
   therefore moves onto the register tree, on the branch of the free
   register nearest to it, at the deepest buffer output that leaves its own
   branch room to reach its target, and buffers ahead of its clock pin bring
   its registers to that target.
2. Buffers at the ``clk_reg`` root add delay until its mean arrival meets
   that of ``clk`` at the slow corner, and each SRAM clock pin moves up its
   branch of the tree, through buffers only, to the net whose arrival is
   nearest 0.5 ns ahead of the registers' mean.
3. The SDC is read again, so that the port budgets count from the built
   tree, and timing is repaired, with sizing and hold repair after it.

The SRAM clock pins are the only sinks clocked apart from the registers'
mean on purpose. No register is clocked early or late to lend time to a
path. Release 1.0 did so for the DFE's tap update and for registers that
still missed setup after repair, in this step and in a third ECO round
(design review P18, P19). Release 1.1 pipelines those paths in the RTL
instead, and the tree builder's own balancing is left as it is.

.. list-table:: Clock trees of run 25 (variant ``base_eco6``), sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` insertion, min, mean and max (ns)
     - 2.39, 2.65, 3.37
     - 1.05, 1.17, 1.47
   * - ``clk`` skew, 1st to 99th percentile (ns), useful skew included
     - 0.47
     - 0.21
   * - ``clk_reg`` mean insertion (ns)
     - 2.67
     - 1.16
   * - ``clk_reg`` mean minus ``clk`` mean (ns), limit 0.2
     - +0.018
     - -0.004
   * - SRAM clock pins ahead of the ``clk`` mean (ns)
     - 0.59 to 0.69
     - 0.28 to 0.32

``scripts/clock_report.tcl`` gives these figures for a database at one
corner, with sign-off's extracted parasitics. It fails when that corner's
SPEF is missing, when the two means are more than 0.2 ns apart, and, at the
slow corner, when an SRAM clock pin is less than 0.3 or more than 0.8 ns
ahead of the registers' mean.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, before the
power grid, and its scan enable joins ``scan_enable``. After global placement
the flops are stitched by location into eight chains. The ``clk`` flops are
cut into seven strips from west to east, one chain each, so that each chain
serves one stretch of the lanes and the east region. Chain 7 takes the
``clk_reg`` flops. Within a chain the flops are visited in columns 40 um wide,
up one column and down the next. The second stage of each reset synchronizer
follows its first stage, so no chain ends on a first stage and a first stage
drives only its own second stage. A ``sg13g2_buf_4`` at the last flop of each
chain drives its ``scan_out`` port, which the RTL ties low.

.. list-table:: Scan chains (run 27, after the clock tree)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 873 or 874, of them 12 to 40 spare (base) and 17 to 35 (reduced)
   * - 7
     - ``clk_reg``
     - 334, of them 5 spare


Spare cells and decap
---------------------

A late functional fix on the routed block changes only the metal, so it can
use only cells that are already placed. The block therefore carries groups of
unused gates and a flop, spread so that every flip-flop has a whole group on
its own clock within 150 um (Manhattan, cell centre to the farthest cell of
the group). A fix usually inverts, gates or selects a signal that a register
already feeds, adds a term to an enable, or adds a register stage, and the
group holds one cell for each of these.

.. list-table:: Content of a spare group
   :header-rows: 1

   * - Role (instance ``spare_NNN_ROLE``)
     - Cell
     - Use in a fix
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a new register stage or state bit, the cell of most of the block's flops
   * - ``buf``
     - ``sg13g2_buf_4``
     - drives a net that a fix lengthens or loads further
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - delays a short new path for hold (about 0.26 ns at the fast corner)
   * - ``mux``
     - ``sg13g2_mux2_2``
     - selects between an old and a new value
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - adds a term to an enable or a condition in one stage
   * - ``xor``
     - ``sg13g2_xor2_1``
     - conditional inversion, a compare bit or parity
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - gates a signal, or a synchronous clear in front of the flop
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - polarity
   * - ``ROLE_tie_PIN``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - one for each tied input (21 a group)

The gates that usually drive an existing net with several loads, possibly
across most of the 150 um, are of drive 2 and the buffer of drive 4. The
complex gates and the xor usually feed a single gate and take the smallest
size, and the xor has no other. The delay cell is there for hold. A new path
from a flop near the group through one gate into the group's flop has about
0.26 ns of hold slack at the fast corner (an estimate from the fast Liberty
with an ideal clock), which the uncertainty, the derates and the tail of the
tree's skew can use up. Each input has its
own tie cell beside the group and its own two-pin net
(``spare_NNN_ROLE_PIN``), so a change cuts one input free by removing one
short wire and leaves every other input tied. Outputs are left open. Gates
and ties are ``dont_touch``, so repair and ``remove_buffers`` never take
them. The flop stays free of ``dont_touch``, since the clock tree builder
stops on a ``dont_touch`` sink (ODB-0370). Repair may size it, which leaves
it as useful (one of the 163 on the base outline in run 27), and an ECO round
counts a sized flop as kept while it is still an ``sg13g2_sdfrbpq``. Any
other spare that is gone or has another cell stops the round.

The spare flop is a scan flop like every other flop of the block, so a fix
that uses it leaves the block fully scanned without touching a chain.

* Each group is built for one clock port, and its flop's clock pin is on
  that port, so the tree builder balances it as a sink of that clock.
* Its ``RESET_B`` is tied high by its own tie cell. Every flop of the block
  has its reset pin tied so, since the RTL resets synchronously through ``D``.
  A fix that needs a reset builds it into ``D`` with a gate of the group.
* ``D`` is tied low, and ``SCE`` is on the scan enable net of the nearest
  flop on the group's clock.
* ``flow/spares.tcl`` runs in ``flow/after_global_place.tcl`` before the
  stitch, which puts the spare flops on the chains by location like any flop
  (chain 7 for ``clk_reg``).

A new register must be on the clock and chain of its neighbours. Moving a
spare flop to the other clock is not a metal-only change: many leaf nets
already carry 8 sinks, the cells' fanout limit, the flop would stay on a
chain of its old clock, and the new crossing between the clocks would get no
lockup latch or hold repair. A change that needs a register behind one of the
six clock gates uses the flop of a group on the gate's free clock, with the
enable built into ``D``: the group's mux takes ``Q`` back on one input and the
new value on the other, and the gate's enable drives its select. No such
change has been made.

Placement
~~~~~~~~~

Groups stand on a lattice that ``flow/spares.tcl`` derives from the core and
the SRAMs, so it serves both outlines. The placeable area is two rectangles:
the band between the SRAM rows over the lanes, and the region east of the
SRAMs at full core height. Within each, rows of groups are at most a pitch
``p`` apart and groups twice ``p`` apart along a row, every other row shifted
by ``p``, so every point of the rectangle lies within ``p`` of a group centre.
These groups are on ``clk``, the clock of most flops. Each other clock gets
the same lattice over the box of its own flops (for ``clk_reg`` the register
bank), kept where one of its flops is in reach, and such a group moves up or
down by a group height where it would overlap a group on ``clk``.

A group is three rows, 32.64 um wide and 11.34 um high. The widest row holds
the flop, the buffer and the delay cell with their four ties. Its centre
stays half a group inside the rectangle. A flop on a long edge of the
rectangle is therefore at most ``p`` + 5.67 um from a centre, and the
farthest cell of the group another 16.32 + 5.67 um away.

Gates and ties are placed ``FIRM`` (``FIXED`` in DEF) as they are created, so
legalization, the tree, the SRAM antenna diodes and later diodes move none of
them. A group whose rows a macro's halo cuts moves to the nearest place that
rows cover whole. The flop stays movable for the tree builder and repair, and
the first detailed placement moved it by up to 20.6 um in the trial below.
With 25 um left for that, ``p`` is at most 150 - 25 - 16.32 - 2 x 5.67 =
97.34 um, and each rectangle takes the fewest rows that meet it.

.. list-table:: Spare groups, trial on run 27's placed databases
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - rows in the lane band, pitch (um)
     - 8, 96.9
     - 8, 84.5
   * - rows east of the SRAMs, pitch (um)
     - 11, 95.3
     - 10, 96.2
   * - groups in lanes 0, 1, 2 and east of the SRAMs
     - 36, 32, 32, 121
     - 36, 36, 36, 105
   * - groups on ``clk``, on ``clk_reg``
     - 205, 16
     - 203, 10
   * - groups, cells (of them ties)
     - 221, 7,072 (4,641)
     - 213, 6,816 (4,473)
   * - spare area (um2)
     - 74,182
     - 71,496
   * - utilization by the starting definition, without and with spares
     - 50.90%, 52.90%
     - 55.94%, 58.05%
   * - spare flops moved by detailed placement, count, mean and max (um)
     - 32, 6.2, 20.6
     - 57, 5.6, 15.1
   * - worst flop to a whole group on its clock, global placement (um)
     - 116.3 (``lane[1]``)
     - 117.0 (``reg_bank``, ``clk_reg``)
   * - the same after detailed placement (um)
     - 116.2 (``lane[1]``)
     - 115.9 (``feedback``)

The trial took a copy of run 27's ``3_3_place_gp.odb`` for each outline,
removed its spare cells and nets, ran ``flow/spares.tcl`` and
``detailed_placement`` on one or two threads, passed ``check_placement``, and
ran ``scripts/spare_distance.py`` on DEFs written before and after the
legalization. The copies keep run 27's chains, so the new spare flops are on
no chain, and nothing after detailed placement was run. The worst distance
after the tree and routing, and the new chain lengths, come with the next
run. The starting definition (``scripts/check_floorplan.py``) counts the
synthesized netlist, so the outline check is unchanged by the spares.

.. list-table:: Spare groups in the signed-off variants, run 30
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
   * - groups on ``clk``, on ``clk_reg``
     - 205, 18
     - 219, 14
   * - groups, cells (of them ties)
     - 223, 7,136 (4,683)
     - 233, 7,456 (4,893)
   * - spare area (um2)
     - 74,853
     - 78,210
   * - utilization by the starting definition, without and with spares
     - 51.70%, 53.71%
     - 55.86%, 58.13%
   * - worst flop to a whole group on its clock, final DEF (um)
     - 117.7 (``lane[2]``)
     - 115.7 (``reg_bank``, ``clk_reg``)

Every group was whole and unused at the end of both runs, every spare flop
was on a chain and shifted in the scan shift check, and the ECO rounds kept
every spare cell.

``scripts/spare_distance.py`` checks the rule. It finds every flip-flop by
its cell (``sg13g2_*df*``), its clock port by tracing ``CLK`` back through
buffers, inverters and clock gates, and every group by name. A group counts
only while it is whole and unused:

* every role is present with its cell (a flop of any drive),
* every tied input is on its own tie net, ``RESET_B`` on a ``tiehi`` and every
  other one on a ``tielo``,
* every gate output is open, and the flop's ``Q`` is open or on a chain (scan
  inputs and the scan output buffers, also through buffers and delay cells),
* the flop's ``CLK`` reaches a port that clocks functional flops, and its
  ``SCE`` reaches the port of their scan enable.

It fails when a flip-flop is more than 150 um from the farthest cell of the
nearest such group on its clock, when a flip-flop reaches no clock port, or
when the DEF cannot be read whole, and prints the worst flop, its distance and
the counts. CI runs it on the globally placed DEF (``scripts/ci_flow.sh``),
and ``make spare_check`` on the final DEF of the variant that sign-off judges.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is an ECO like any other. The frozen design's RTL and
scripts stay as they are, the RTL change is a patch in ``eco/``, and a script
of its own works on ``6_final.odb`` of the signed-off variant. It writes
``6_1_fill.odb`` with its SDC as a new ``FLOW_VARIANT``, and ``make
do-6_report do-gds`` then gives its views. The change has its own sign-off
configuration with a ``[frozen]`` table and the same limits, and a make target
inside ``make signoff``. The script takes these steps:

1. ``global_route -start_incremental``.
2. ``$inst setDoNotTouch 0`` on each spare gate that it uses, since OpenROAD
   refuses to disconnect or connect a pin of a ``dont_touch`` instance
   (ODB-0369, ODB-0370). The tie keeps ``dont_touch``, because its own pin
   does not change, and is left in place with an open output.
3. Each used input is disconnected from its tie net and connected to its new
   net, and each used output to its loads.
4. Hold at the fast corner is checked with the new wiring estimated. A short
   path takes the group's delay cell.
5. ``odb::dbWire_destroy`` on each net that changed, then ``global_route
   -end_incremental`` and ``detailed_route``.
6. ``repair_antennas -jumper_only``, which changes no base layer, another
   ``detailed_route``, and ``check_antennas``. ``make antenna_strict`` then
   runs on the variant's GDS. A violation that layer jumpers cannot clear
   rules out a metal-only change.
7. The roles used are written beside the script, one ``spare_NNN ROLE`` a
   line. ``spare_check`` on the variant reads that list (``--spent``), lists
   the used roles and the flops that have only groups with a used role within
   150 um, and does not fail on them. It still fails on a use that the list
   leaves out, on a listed role that is not in use, and on any flop without a
   group within 150 um that is whole apart from its listed roles.

The router also moves neighbouring nets and the clock trunks, whatever their
wire type, so a change routed this way touches wiring beyond its own nets.
Where masks must be held, the unchanged nets become special nets in a scratch
session from the DEF, and only the changed nets are routed.

A used spare flop keeps its place in its chain, so chain order, length and
shifting stay as they are. Capture at that bit and in the changed cone
change, so any pattern set and the expected data of the scan shift
simulation are built from the changed netlist, and ``make scan_sim`` runs on
the variant. A reset or enable for the new logic is tapped from a net with
fewer than 8 loads, or through the group's buffer, since 2,822 nets of run
27's routed base database already carry 8, the fanout limit that sign-off
checks.

``make metal_eco METAL_ECO=DIR`` runs ``flow/metal_eco.tcl`` on
``6_final.odb`` of ``FINAL_VARIANT`` and completes the new variant
``FINAL_VARIANT_NAME`` (``NAME`` being the folder's name) with the flow's
``do-6_report do-gds``. The folder holds ``change.tcl``, the edits as odb or
OpenROAD commands, and ``spent.txt``. Hold is timed on sign-off's
fast-corner parasitics of the start (``METAL_ECO_PARASITICS``). The script
takes the steps above, and it also stops before any routing in these cases:

* the change moves, swaps, adds or removes a cell (name, master, location,
  orientation and placement status of every instance are compared),
* a spare whose pins changed is not in ``spent.txt``, a listed role kept its
  pins, or a tie changed its net,
* a changed net with a driver and loads misses hold at the fast corner or has
  no constrained path.

Each changed net is timed from an estimate of its own: a star from the driver
with the kit's signal wire resistance, and the wire capacitance of the pins'
half perimeter, the least that routing can use. Every other net keeps its
extracted parasitics. Besides the changed nets, every net on an SRAM is routed
again, as in the timing ECO, to avoid DRT-1010. Before writing, the script
compares every instance again and fails on a routing violation, an antenna
violation, or a changed net left without wires. ``make metal_eco_spare_check``
runs the spare check on the variant's DEF with the change's list, and ``make
metal_eco_base_layers`` compares the two GDS files below Metal1
(``scripts/base_layers.py``).

For this kit the base layers are the front-end layers up to and including
Cont. Contacts lie only inside the cells, because signal routing starts on
Metal2 and reaches the Metal1 pins through Via1. Metal1 may change, since the
router lands Via1 and draws pin access on it. The marker layers that come
with the cells (boundaries, recognition and labels) are held as well. A layer
that the kit's layer table does not name, or that the script does not place
in one of these classes, fails the check.

``repair_antennas -jumper_only`` inserted no jumper on a database routed in
detail. On a copy of the trial's result, with the cumulative antenna ratio cut
to a tenth so that 3,271 nets violated, it reported the violations (GRT-0012)
and changed nothing, with every net routed and again with 40 of them stripped
of their wires after incremental global routing. An antenna violation after
routing therefore ends a metal-only change.

A trial ran the whole procedure on a copy of run 28's reduced outline
(``reduced_eco2/6_final.odb`` and sign-off's parasitics of that run), with a
change that leaves the logic as it is. ``spare_139_buf`` went between
``feedback.next_q[0][14]_reg/Q`` and one of its loads (``_247913_/A1``), and
the inverter pair ``spare_139_inv0`` and ``spare_139_inv1`` between
``feedback.next_i[0][5]_reg/Q`` and ``_182140_/A``. It ran on two threads:

.. code-block:: none

   make metal_eco OUTLINE=reduced METAL_ECO=DIR NUM_CORES=2

A second run gave the same routing, net for net.

.. list-table:: Metal-only trial on run 28's reduced_eco2
   :header-rows: 1

   * - Figure
     - Result
   * - nets changed or new
     - 8: 3 new, 2 with a new load, 3 tie nets left with the tie alone
   * - worst hold through a changed net, fast corner (estimate)
     - +0.148 ns (``feedback.next_q[0][14]`` into
       ``feedback.tap_q[2][14]_reg/SCD``), +0.321 to +0.354 ns on the new
       nets
   * - nets routed again
     - 2,232: 8 changed, 2,224 on SRAMs
   * - detailed routing
     - 47 min, 640 violations after the first pass, 0 after the fifth,
       5.5 GB
   * - nets routed differently from the start (DEF)
     - 285: 8 changed, 236 on SRAMs, 41 others
   * - ``check_antennas``, ``make antenna_strict``
     - 0 violations, 0 items in 31 rules (21 min)
   * - instances against the start
     - 261,179, none differs
   * - base layers against run 28's GDS
     - Activ, GatPoly, Cont, pSD, NWell and five marker layers, no
       difference (166 s)
   * - script, report and GDS steps
     - 63 min, 5.6 GB at most

The spare check failed on the variant as it fails on run 28's own DEF: run
28 has the first plan's groups, which lack the delay cell, so no group counts.
On copies of both DEFs with a delay cell and its tie added to each group, the
check with the list named the three spent roles, found 62 flip-flops with only
a spent group within 150 um, and failed on the 108 flip-flops that are beyond
150 um on the start too (170 without the list).

Each check was seen to fail. Changes that moved ``_247913_`` by two sites,
that also took ``spare_139_flop/D`` without listing it while listing an unused
NAND, or that drove a load from the spare buffer with its input left on the
tie, each stopped within 45 s, before routing. A use of a ``dont_touch`` gate
that the list leaves out stops in OpenROAD itself (ODB-0370). The base-layer
check failed on a copy of run 28's GDS with one ``sg13g2_buf_4`` moved by
0.48 um (75 differences on Activ, GatPoly, Cont and pSD).

Sign-off of the trial variant (timing, DRC, LVS, equivalence), ``make
scan_sim`` and setup at the slow corner were not run, and the trial is not
kept as a change. The ``[frozen]`` configuration and the target's place in
``make signoff`` come with the first real change.

Decap
~~~~~

``flow/decap.tcl`` fills every free gap of at least four sites with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` just before detailed routing
(``PRE_DETAIL_ROUTE_TCL``), so that the router sees their Metal1 supply
fingers, which reach to within 0.18 um of the cell edge. Release 1.0 placed
no decap, since decap placed after routing can break Metal1 spacing in this
kit. The rest of each gap, one to three sites, is left to the fill cells
after routing.

No sites are held back for later sizing. Each ECO round removes fill and
decap before its edits, places decap again after its detailed placement and
before it routes, and fills the rest after routing, so sizing and hold
buffers see every free site, and a metal-only change needs none.

.. list-table:: Decap in the signed-off variants, run 30
   :header-rows: 1

   * - Figure
     - Base, ``base_eco2``
     - Reduced, ``reduced_eco2``
   * - decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``)
     - 135,560 (116,695, 18,865)
     - 113,987 (96,168, 17,819)
   * - decap area (um2), share of the core
     - 1,619,034, 43.6%
     - 1,350,734, 39.3%

Before the ECO rounds, detailed routing saw 135,574 and 113,992 decap cells.
Each round removes decap and places it again around its changes.

The amount of decap is bounded from the charge that the block draws in one
clock. The bound below was worked on run 30's databases. Sign-off's power item on run 30's ``base_eco2`` and ``reduced_eco2``
gives 161.8 mW and 158.1 mW at the typical corner, an estimate from the
workload's activity without cell delays. Divided by the typical 1.2 V supply
and the 142.857 MHz clock of the specification's targets, this is the charge
per clock, and divided by the supply once more, the switched capacitance.

No document gives a dynamic supply budget. The slow corner's 1.08 V lies 10%
below nominal, and the specification's static limit allows 3% on each rail,
shared with the top level (integration notes, Supplies). At both limits, 4%
is left for the regulator and the droop together. A droop of 5% (60 mV)
within one clock is assumed, as is usual, and the rule of ten times the
switched capacitance, which is the same bound at 10%, is shown beside it.
Run 30's static drop inside the block was at most 0.10% on either rail
on the base outline and 0.16% on the reduced one.

The kit's standard-cell netlist gives ``sg13g2_decap_4`` an NMOS of 0.42 by
1.0 um and a PMOS of 1.0 by 1.0 um, each wired as a gate capacitor between
the rails, and ``sg13g2_decap_8`` twice that gate area. The oxide thickness
in the kit's MOS parameter file (2.24 nm NMOS, 1.97 nm PMOS) gives 24.0 and
48.0 fF per cell. A small-signal analysis of the two cells in ngspice with
the kit's MOS models gives 17.9 and 35.5 fF at the typical corner (1.2
V, 25 C) and 17.1 and 33.8 fF at the slow corner (1.08 V, 125 C). These are
lower because gate depletion and the depth of the channel charge add to the
oxide thickness, and they are used below. They agree with the input
capacitance of ``sg13g2_inv_1`` in the kit's typical Liberty, 11.9 fF per
um2 of gate against 12.6 fF for the decap.

Logic that does not switch in a clock also holds the supply. Its quiet nets
carry the rest of the 648 pF of wire (sign-off's typical parasitics, base)
and 636 pF of cell and macro inputs (the kit's typical Liberty files) after
the 386 pF that the switching power of 39.7 mW toggles in each clock. A
quiet net held high couples to ``VSS`` through the NMOS gates that it drives
and not through the PMOS gates, and the other way round. Half of its
capacitance is therefore counted, a rule of thumb. Cell internal nodes, the
N-well junctions and the SRAMs' own capacitance are left out, since neither
Liberty nor LEF gives them.

.. list-table:: Decap against one clock's charge, run 30 (estimates)
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - charge per clock (nC)
     - 0.944
     - 0.922
   * - switched capacitance (pF)
     - 786
     - 768
   * - needed for 10% droop, the rule of ten (nF)
     - 7.86
     - 7.68
   * - needed for 5% droop (nF)
     - 15.7
     - 15.4
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4`` cells
     - 116,695, 18,865
     - 96,168, 17,819
   * - decap area (um2) and share of the free sites
     - 1,619,034, 90.8%
     - 1,350,734, 89.3%
   * - decap capacitance, typical and slow (nF)
     - 4.48, 4.26
     - 3.73, 3.55
   * - intrinsic capacitance of quiet logic (nF)
     - 0.45
     - 0.43
   * - decap and intrinsic over switched capacitance
     - 6.3
     - 5.4
   * - droop if they alone supply one clock's charge
     - 16%
     - 18%

The switching is concentrated in the clock tree (44.6 mW, base), the flops
(43.3 mW) and the six SRAMs (38.0 mW), which together draw 78% of the power
within a few nanoseconds of each clock edge. The lanes' multipliers and the
rest of the combinational logic and buffers draw 35.8 mW. The SRAMs' typical
Liberty gives 26.0 pJ per read and 33.4 pJ per write at each port's clock.
Each tap bank draws 59.0 pJ a clock, one read and one write in every clock
as the specification describes (Feed-forward section, Tap update), and each
history bank 29.6 pJ.

.. list-table:: Power and decap by region, run 30 base (estimates)
   :header-rows: 1

   * - Region
     - Power (mW)
     - Clock tree and flops (mW)
     - SRAM (mW)
     - Decap (nF)
     - Decap over switched capacitance
   * - tap bank row
     - 25.3
     - 0
     - 25.3
     - 0
     - 0
   * - lane band
     - 69.6
     - 46.1
     - 0
     - 2.18
     - 6.5
   * - history bank row
     - 12.7
     - 0
     - 12.7
     - 0
     - 0
   * - east of the lanes
     - 54.1
     - 41.8
     - 0
     - 2.30
     - 8.7

The decap is not where the SRAM current is. The macros cover their rows and
the gaps between the banks hold no cells. A tap bank's 49 pC a clock
therefore reaches decap only through its Metal4 supply pins, the Metal5
straps and the TopMetal1 stripes. Within 50.4 um of a tap bank the decap is
1.1 to 1.5 times the switched capacitance of the bank and the logic beside
it (0.8 to 1.2 in the reduced outline), against 5.7 for the whole block.
Where more decap is needed, it is needed first along the tap banks' pin
edges.

The flow's decap is not too much by either rule. It gives about half of what
the rule of ten asks and a quarter of the 5% bound, and it already fills
nearly all free sites, so the outline cannot hold the rule's amount in
standard-cell decap. Whether it is enough cannot be known in the block. Both
bounds assume that the decap alone supplies a whole clock's charge, while
the top level's grid and package refill part of it within the clock at a
rate set by their inductance, which no document gives. Only a dynamic
analysis with the current's time profile and a model of the top level's
supply can settle it, and the project runs none (sign-off's IR item is
static). The flow keeps filling every free gap. Its cost is detailed routing
time (49 and 47 minutes on seven threads in run 30, which does not separate
the decap's share from that of the spares), 0.10 mW of gate leakage (base)
and the time that each ECO round spends removing and placing decap again.
Sizing is not limited, since each round removes the decap before its edits.

The figures are repeated by ``python3 scripts/decap_estimate.py`` from the
repository's root after both ``make signoff`` runs. It reads both final
databases through OpenROAD on one thread, the sign-off reports and the kit's netlist, models and Liberty
files, and runs ngspice on the two decap cells.

Results
~~~~~~~

Run 30 built both outlines with the spares and decap from a clean clone and
ran the whole sign-off run on the signed-off variants. LVS with the spares
and decap in place, equivalence with the RTL, DRC with the kit's main rules,
IR, antenna, the gate-level runs, electrical and slack passed on both, and
so did the base outline's strict antenna check and both spare checks. Detailed
routing took 49 and 47 minutes on seven threads (run 29: 57 and 55). Run 29
failed setup on both outlines for reasons that the spares and decap do not
enter (design review P29, P30). Run 27, the first placement with spares, and
run 28, the first whole run, are recorded in the runs folder. Run 31 built the release
commit 318d0ed again from a clean clone, and its databases equal run 30's
byte for byte.


Constraints
-----------

Each mode has its own SDC: ``constraints/func.sdc`` and
``constraints/shift.sdc``. The flow reads ``constraints/flow.sdc``, which is
``func`` with ``scan_enable`` left free, so that the scan enable is buffered
like any other net and the shift paths between flops get hold repair.
``test_mode`` stays at 0 there. Left free, it put the reset pins on every
flop's path through the reset bypass, and repair after the clock tree chased
those paths (run 09). The flow's SDC also bounds slew at 0.4 ns, since repair
otherwise sees only the cells' own limit of 2.5 ns and leaves long nets on
small drivers (run 11). Repair after placement and after global route keeps
a margin of 20% below it (``SLEW_MARGIN``), so it works to 0.32 ns, and the
ECO rounds keep 10% (0.36 ns). Port budgets count from the
mean clock arrival at the registers (``at_mean_arrival``), so they follow the
clock tree once it is built.

.. list-table:: Modes
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk``
     - 7.0 ns
     - 40.0 ns
   * - ``clk_reg``
     - 14.0 ns, rising edges aligned with ``clk``
     - 40.0 ns
   * - uncertainty
     - 0.21 ns setup, 0.05 ns hold
     - 0.21 ns setup, 0.05 ns hold
   * - derates
     - 5% early and late on cells and nets
     - 5% early and late on cells and nets
   * - case analysis
     - ``test_mode`` = 0, ``scan_enable`` = 0
     - ``test_mode`` = 1, ``scan_enable`` = 1
   * - drivers and loads
     - ``sg13g2_buf_4``, 20 fF on every port
     - ``sg13g2_buf_4``, 20 fF on every port

.. list-table:: Port delays in ``func`` (minimum 0 ns throughout)
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay (ns)
   * - ``sample_*`` inputs
     - ``clk``
     - 2.8
   * - ``symbol_*`` outputs
     - ``clk``
     - 3.15
   * - ``status_*`` outputs
     - ``clk``
     - 3.5
   * - ``s_axi_*`` inputs and outputs
     - ``clk_reg``
     - 7.0
   * - ``rst_n``, ``test_mode``, ``scan_enable``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.5
   * - ``reg_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 7.0

In ``shift`` every input and output has 10 ns on its clock: the scan ports
of chains 0 to 6, ``rst_n``, ``test_mode``, ``scan_enable``, ``sample_*``,
``symbol_*`` and ``status_*`` on ``clk``, and the ports of chain 7,
``reg_rst_n`` and ``s_axi_*`` on ``clk_reg``.

The resets come from the modem's reset controller on their own clocks, so
each is timed as an ordinary input of its clock with half a period from
outside, and the two-flop synchronizer inside is kept for assertion and
release on a known edge. The scan ports carry nothing in ``func`` and get half
a period of their chain's clock, like the resets. The SDCs hold no false path,
multicycle path or clock group, and the only exceptions are the case analyses
above.


Flow
----

The flow is ORFS, driven by the project's ``Makefile`` with seven threads
(``NUM_CORES``), so that both outlines can run side by side on fifteen
cores; the project's own checks write into a folder for each variant. The settings are in ``flow/config.mk`` and one file for
each stage (``synth.mk``, ``floorplan.mk``, ``place.mk``, ``cts.mk``,
``route.mk``), and the project's own Tcl is sourced from ORFS hooks. Each
stage reruns when the names or the content of its inputs change, not their
dates, through stamp files in ``build/stamps``.

.. list-table:: Flow steps
   :header-rows: 1

   * - Target
     - Step
     - Project scripts
   * - ``make synth``
     - Yosys with ``read_slang``, the ABC area script (which maps for delay),
       flat, slow corner, 7.0 ns target. Unpacked arrays and flip-flops are
       mapped first, so that every register keeps its RTL name and none is
       merged, dropped or recoded.
     - ``flow/synth.mk``, ``flow/synth_canonicalize.tcl``
   * - ``make floorplan``
     - outline, tracks, SRAMs, keep-outs, regions, pins, ABC buffers
       removed, scan swap, power grid
     - ``flow/floorplan.tcl``, ``flow/geometry.tcl``, ``flow/pins.tcl``,
       ``flow/make_tracks.tcl``, ``flow/scan_replace.tcl``, ``flow/pdn.tcl``
   * - ``make global_place``
     - timing-driven global placement at a density of 0.60 without the
       routability mode, regions released and a second placement from
       where the cells stand, scan enable buffered, the ``test_mode`` tree,
       spare groups, scan stitching
     - ``flow/after_global_place.tcl``, ``flow/test_mode_tree.tcl``,
       ``flow/spares.tcl``, ``flow/scan_stitch.tcl``
   * - ``make place``
     - electrical repair and detailed placement
     -
   * - ``make place_repair``
     - setup and hold repair, chains of repair buffers removed and sizing
       after them, shared SRAM enables buffered, detailed placement
     - ``flow/after_place_repair.tcl``, ``flow/rebuffer_chains.tcl``,
       ``flow/sram_enables.tcl``
   * - ``make cts``
     - clock trees, clock gates moved onto the register tree and balanced,
       ``clk_reg`` balanced to ``clk``, SRAM clock pins moved ahead, SDC read
       again, setup repair, chains of repair buffers removed and sizing
       after them, hold repair with a margin of 0.1 ns
     - ``flow/cts.mk``, ``flow/after_cts.tcl``, ``flow/rebuffer_chains.tcl``
   * - ``make global_route``
     - layer capacities, SRAM antenna diodes, global routing, electrical,
       setup and hold repair on global-route parasitics (from run 30),
       antenna repair, chains of repair buffers that carry only a scan
       shift cut to their head and their nets routed again
     - ``flow/route.mk``, ``flow/before_global_route.tcl``,
       ``flow/after_global_route.tcl``, ``flow/rebuffer_chains.tcl``
   * - ``make route``
     - decap in the free sites, detailed routing and filler cells
     - ``flow/route.mk``, ``flow/decap.tcl``
   * - ``make finish``
     - metal fill, final database, netlist and GDS
     -
   * - ``make eco``
     - removal of the delay chains that setup repair at global route
       strings (chains of three or more ``rebuffer`` cells with one load,
       in a box under 100 um, all but their head), then
       electrical, setup and hold repair on the routed database with the
       ``func`` SDC and the sign-off run's parasitics (``ECO_PARASITICS``),
       only new and resized cells moved, changed nets and the SRAMs' nets
       routed again, decap placed again before routing, then the finishing
       steps, as a variant of its own (``base_eco``). It sizes and swaps
       pins only, since with buffer moves among its moves it stopped on
       both outlines (RSZ-0074, runs 21 and 29).
     - ``flow/eco.tcl``, ``flow/delay_chains.tcl``
   * - ``make eco2``
     - a second round on the first one's result and sign-off's parasitics
       of it (``ECO2_PARASITICS``), sizing and pin swaps only, as the variant
       ``base_eco2``, which sign-off judges and the hand-off takes
     - ``flow/eco.tcl``
   * - ``make handoff``
     - hand-off views of the last round's variant (see the
       Rudbeckia-EQ integration notes)
     - ``flow/write_abstract.tcl``, ``flow/write_timing_model.tcl``
   * - ``make timing``
     - slack at both corners with placement parasitics
     - ``flow/report_timing.tcl``
   * - ``klayout -b -r flow/layout_image.py``
     - placement picture of a placed DEF
     - ``flow/layout_image.py``

With ``OUTLINE=reduced`` every target builds the reduced outline from
``flow/reduced.mk``, which takes ``flow/config.mk`` and sets the smaller core
and die. Its variant is ``reduced`` unless another is given. Its synthesis
step runs the base outline's synthesis (of ``BASE_VARIANT``) and copies the
netlist, so that both revisions are built from one netlist, and
``make signoff OUTLINE=reduced`` judges it with
``signoff/rudbeckia_eq_reduced.toml``, then holds its floorplan to 56%
(``make floorplan_check``) and compares its pins with the base outline's
(``make compare_pins``).

Both corners are loaded throughout: the slow one (1.08 V, 125 C, with the
SRAM's slow view) and the fast one (1.32 V, -40 C, with the SRAM's fast view
at -55 C, the nearest it has). Signals are routed on Metal2 to Metal5, and
Metal1 carries the cells' own pins.

CI runs ``scripts/ci_test.sh``. It starts the function checks, the model's
tests and the scripts' tests in the background and runs ``scripts/ci_flow.sh``
beside them, which runs the flow through global placement and stops on the
first failure of the checks below, on the placed database. The
timing-driven placer keeps about two of its seven threads busy, so the two
parts share the machine. CI fails if either part fails, and the function
checks' log is printed after the flow's. From a fresh clone with an empty
``HOME`` on an otherwise idle machine, CI took 19 min 12 s on commit
2cb242e, against 21 min 36 s on commit cf72138 with the parts one after
the other; the placed database was the same in both (the flow's hash of
``3_3_place_gp.odb``). On commit 2a5c7c8, whose first placement stops at an
overflow of 0.2, CI took 16 min 10 s from a fresh clone with an empty
``HOME``, while the ECO rounds of run 28 ran on the same machine.

.. list-table:: CI checks of the placed design
   :header-rows: 1

   * - Check
     - Fails on
   * - ``flow/ci_checks.tcl``, once for each mode's SDC
     - an SDC query that matches nothing, an unconstrained endpoint or input,
       an unclocked register or a loop, a macro that is not fixed, lies
       outside the die or off the manufacturing grid or overlaps another, a
       supply pin not on its supply net, and a supply net that
       ``check_power_grid`` finds open
   * - ``signoff run signoff/rudbeckia_eq.toml --early``
     - what sign-off's early run finds (written to ``build/signoff/ci_early``)
   * - ``scripts/check_floorplan.py``
     - an outline that is not 4:1 or more than one point from 50% by the
       definition above, more than 60% placed utilization, a macro in the wrong
       orientation, row or column, a gap between lanes outside 25 to 40 um or
       not blocked, a pin on the wrong edge, layer or stretch, routing layers
       other than Metal2 to Metal5, a supply shape on TopMetal2, and scan
       chains that are not eight, not on their clocks, not covering every
       flop or ending on a synchronizer's first stage. A miss whose key
       (``start_utilization_50`` for the base outline's target,
       ``start_utilization_56`` for the reduced one's) stands in
       ``signoff/pending`` is printed as
       ``MISS`` with its row and does not fail; a listed key that passes
       fails until its row is removed.
