Run 09: first routed design and the first whole sign-off run
=============================================================

Run 09 (variant ``base``, commit cb9a62e with the feedback unit of fee80e1)
went from synthesis to GDS with the changes that run 08 called for. The
regions were released after global placement and the placer ran again from
where the cells stood, at the density of 0.55. The scan enable was held out
of the timing-driven placer's rebuffering, which had stopped on it with
RSZ-2008, and buffered after it. The clock tree step read the flow's SDC,
in which ``test_mode`` was still free.

Placement and clock tree
------------------------

The second placement left no 200 um square above 53% of cell area, against
76% in run 08. The loop's logic spread with it, and repair after detailed
placement started at -3.88 ns (TNS -289 ns) and ended at -1.77 ns, on the
DFE pair sum (-0.47 ns in run 07, where the logic was packed).

After the tree, 18 root buffers brought ``clk_reg`` to ``clk``'s mean at the
slow corner (2.69 and 2.73 ns with placement parasitics), and the SRAM clock
pins were moved to between 0.45 and 0.58 ns ahead of the registers' mean.
Repair then reported -2.03 ns on ``events.cmd_restore`` and a TNS of -2,363
ns, and made no progress. Read with the functional SDC, the same database
had -1.81 ns on the pair sum and a TNS of -125 ns, and ``events.cmd_restore``
met by 3.42 ns. The flow's SDC had left ``test_mode`` free, so the reset
bypass put ``rst_n`` on the path of every flop and repair chased those paths.
``constraints/flow.sdc`` now holds ``test_mode`` at 0.

Routing
-------

Global routing, with Metal3 at 75% of its tracks, converged at once with no
overflow, and 13 antenna diodes were added to the 516 placed at the SRAMs:

.. code-block:: none

   Metal2          279117        123421           44.22%             0 /  0 /  0
   Metal3          715556        230375           32.20%             0 /  0 /  0
   Metal4          657189         57680            8.78%             0 /  0 /  0
   Metal5          812934         27218            3.35%             0 /  0 /  0

Detailed routing on twelve threads took 16 minutes, from 8,435 violations
after the first pass to none after the fifth, and 18 more diodes with a
second routing left none (3.19 m of wire, 469,607 vias). Fill, the final
database and the GDS took 3 minutes.

Sign-off
--------

The whole ``signoff run`` of the routed design (``build/signoff/rudbeckia_eq``)
passed function (design, bench, coverage, mutants, gatesim), size, equiv,
placement, macros, grid, routing, antenna, power, IR, LVS, corners,
parasitics, clocks, sdc, constrained and exceptions, apart from the pending
rows that no longer had a failure under them. The misses:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -1.7476 ns (at least 0), feedback.high_iq[0][1]$_DFF_P_/Q to feedback.pair_sum_q[21]$_DFF_P_/D; 347 of 12011 endpoints miss, by 163 ns in all
   fail hold/func/fast_1p32V_m40C: -0.012381 ns (at least 0), scan_in[5] to feedback.factor_i[1][13]$_DFF_P_/SCD; 3 of 12011 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst place27123/A 2.902 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place27578/X 323.7 fF (at most 300), lane[0].unit.tap_bank.macro/B_DOUT[30] 84.9 fF (at most 64)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[4], scan_in[5], scan_in[6]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   fail unlisted/func: 660 crossings with no [[crossing]] entry: error_gen.st_disp[9] (clk) to reg_bank.s_axi_rdata[9] (clk_reg), ...
   fail outputs: 12 of 94 outputs differ from the RTL: symbol_hard_i[0], ...

The crossings were the synchronous pair ``clk`` and ``clk_reg``, now declared
related, and the unread inputs are the byte-address bits of the word-aligned
register map, now listed. The scan inputs get a buffer at the port in the
stitching, and placement repair keeps margins of 35% on load and 20% on
slew. The ``rtl`` check's random runs differ from the RTL on the hard
decisions, while the bench passes on the final netlist and ``equiv`` proves
it equal to the synthesized one. 345 registers of the RTL have no partner in
the netlist (``feedback.decision_i`` among them). The cause is not found.

The project's checks on the final database: the scan shift simulation passed
on all eight chains (799, 799, 800, 800, 799, 799, 800 and 282 flops, 36 s).
``scripts/clock_report.tcl`` with sign-off's extracted parasitics failed at
the slow corner:

.. code-block:: none

   clk      registers   5596  insertion min 2.256 mean 2.569 max 2.684 ns  skew 0.428 ns (0.281 ns between the 1st and 99th percentiles)
   clk_reg  registers    282  insertion min 2.807 mean 2.859 max 2.895 ns  skew 0.088 ns (0.087 ns between the 1st and 99th percentiles)
   clk_reg mean minus clk mean: +0.290 ns (limit 0.200)
   lane[1].unit.history_bank.macro/A_CLK is 0.292 ns ahead of the clk mean, outside 0.3 to 0.8 ns

At the fast corner it passed (+0.119 ns). Extraction put ``clk``'s mean
0.26 ns earlier than placement parasitics had, and the short ``clk_reg``
root hardly moved. The clock tree step now aims 0.25 ns lower for both
targets.

ECO
---

``make eco`` repaired hold on 113 nets of the routed database, and detailed
routing then stopped on wires that it read back from the database:

.. code-block:: none

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(647.175, 140.62) end=(647.52, 141.12), layer Metal2 on net net39

The ECO stage is therefore not in use. Its timing also disagreed with
sign-off (+0.34 ns of setup from its own extraction, against -1.75 ns), so it
must read sign-off's parasitics.
