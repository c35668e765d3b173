# Rudbeckia-EQ

Rudbeckia-EQ is the adaptive equalizer for one polarization of a 1024-QAM
microwave backhaul modem. It filters T/2-spaced complex samples with an
18-tap fractionally spaced feed-forward equalizer in three lanes and an
8-tap decision-feedback equalizer, and delivers one equalized symbol every
six clocks (23.8 Mbaud at 142.857 MHz). It acquires blind with
constant-modulus error, moves to radius-directed error as the eye opens, and
switches to decision-directed adaptation with the feedback section engaged
after lock. Loss of lock restores the last-locked taps or falls back to blind
acquisition. An AXI4-Lite register bank configures and observes the block.
It is implemented flat in IHP SG13G2 with six two-port 256x32 SRAMs, in two
revisions of one netlist: the base outline, and a reduced outline that gives
up a strip along the north edge to the decoder and keeps every west, east
and south pin and the x positions of the north pins.

![routed layout, run 20, variant r20_eco4](runs/layout.png)

**Status: the RTL has reopened, and the new netlist is not yet signed off.
The last signed-off commit is 7c8fbdf: both revisions passed `signoff run`
(SIGNOFF PASS) with the project's own checks in runs 20 to 23, and the
tables below give its figures.** The RTL now measures the input level before
it adapts and sets the initial spike and the step size from it, so that the
block acquires from 6 dB below to 3 dB above nominal (design review P23),
and it enters LOCK only after 64 symbols in a row below `lock_enter` (P5).
The model's tests by input level and the bench runs `acquire_low`,
`acquire_high` and `lock_dip` pass, with every other bench run, coverage and
the mutants. The new netlist comes to 63,384 logic cells (6,287 flip-flops)
and 50.90% of the frozen base outline by the starting definition; the
reduced outline is derived again for it at 232 rows, 55.94% (run 24).

The previous revision, commit 7c8fbdf: the base outline is routed, repaired
in four ECO rounds and judged by a whole `signoff run` (run 20, variant
`r20_eco4`): setup with 0.079 ns to spare at the slow corner, hold with
0.041 ns at the fast one. The reduced outline re-implements the same netlist
from the floorplan on in a core 102.06 um lower, at 55.91% by the starting
definition, and is repaired in five ECO rounds (run 21, variant `r21_eco5`):
setup +0.135 ns, hold +0.035 ns. Its west, east and south pins are exactly
those of the base outline, and its north pins keep their order and x
positions (`scripts/compare_pins.py`). Runs 22 and 23 rebuilt both revisions
from fresh clones with an empty build folder and gave the same databases.
DRC passes with the kit's main rules; the extra rule decks are left out, as a
release run leaves them out over 10,000 cells.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| core clock, setup | 7.0 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | WNS +0.079 ns, no failing endpoint of 12,427, extracted parasitics | run 20 |
| hold | fast corner, 0.05 ns uncertainty | +0.041 ns | run 20 |
| placement timing | within 5% of the period at the slow corner (-0.35 ns) | -0.22 ns, TNS -1.00 ns after placement repair, placement parasitics | runs 18 and 20 |
| throughput | one symbol every 6 clocks | 6.000 clocks per symbol | bench `workload`, run 20 |
| cells | about 33,000 placed | 90,041 placed standard cells (1,247,342 um2) with tree, repair and antenna diodes, fill left out (61,282 logic cells synthesized, 6,101 of them flip-flops), `LANES` = 3 | run 20 |
| utilization | 50%, cells and macros over the core | 49.1% placed; 49.99% by the starting definition | run 20 |
| outline | 4:1 east-west, sized for 50% | die 3,886.08 x 971.46 um (3,775,151 um2), core 3,855.36 x 963.90 um | runs 18 to 20 |
| latencies | every tap updated within 18 clocks, DFE loop within 6 | 16 and 6 clocks by construction, checked in every bench run against the model | bench |
| power | reported | 157.6 mW, an estimate: typical corner, activity of the `workload` run without cell delays | run 20 |
| IR drop | 3% per rail | 0.09% on VDD and on VSS, static, fed at the assumed TopMetal2 crossings | run 20 |
| clock pair | clk and clk_reg means within 0.2 ns at both corners | +0.047 ns at slow, -0.002 ns at fast (extracted) | run 20, `scripts/clock_report.tcl` |
| scan | eight chains that shift | all eight shift | run 20, `scripts/scan_shift_sim.py` |
| reduced outline | 56% by the starting definition, kept pins | see below | run 21 |

Runs 22 and 23 gave every figure of these tables again, from a clean checkout.

The reduced outline, from the same netlist:

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock, setup | as the base outline | WNS +0.135 ns, extracted parasitics | run 21 |
| hold | as the base outline | +0.035 ns | run 21 |
| utilization | 56% by the starting definition | 55.91% (228 rows, the nearest whole number); 55.1% placed | run 21 |
| outline | north edge moved down | die 3,886.08 x 869.40 um (3,378,558 um2), core 3,855.36 x 861.84 um | run 21 |
| pins | west, east and south kept exactly, north in order at their x | all 202 signal pins as required | run 21, `make compare_pins` |
| clock pair | means within 0.2 ns | -0.074 ns at slow, -0.048 ns at fast | run 21 |
| IR drop | 3% per rail | 0.09% on VDD and on VSS | run 21 |
| power | reported | 158.0 mW, an estimate as for the base outline | run 21 |

Synthesis gave 68,093 logic cells at four lanes and 58,191 at three (run 02),
both far above the estimate of 33,000, so three lanes were chosen as the
nearer. The lanes' multipliers and the shared DFE products take most of the
area. Since run 15 synthesis keeps every register of the RTL, which adds
222 flip-flops that it used to merge or drop.

## What is open

| Class | State |
|---|---|
| setup | passes, +0.079 ns at the slow corner (run 20), +0.135 ns on the reduced outline (run 21) |
| hold | passes, +0.041 ns at the fast corner (run 20), +0.035 ns on the reduced outline (run 21) |
| electrical | passes (runs 20 and 21) |
| DRC | passes with the main rules (runs 20 and 21); the extra rule decks are not run |
| LVS, antenna, IR | pass (runs 20 to 22; LVS with the SRAM as a black box) |
| antenna, strict deck | the project's stricter copy of the kit's deck (`make antenna_strict`) finds nothing on the base outline, and on the reduced outline one net, `sample_valid` from its west pin to a hold buffer 106 um in, at a cumulative ratio of 201.4 against the rule's 200, within the allowance of 220 (runs 22 and 23) |
| closure | the netlist of the level phase is not yet taken through both outlines to sign-off; the tables give commit 7c8fbdf |
| other | ECO rounds after the first size and swap pins only, and on the reduced outline the first round too: the buffer move stops with RSZ-0074 on a two-pin net whose pins lie in one global-routing cell, a fault of the tool that no change of the round's order removed (runs 17, 21 and 24) |

The top level's TopMetal2 straps are assumed to run east-west with one VDD
and one VSS strap in every 100 um of height. The IR analysis is fed where
they cross the block's TopMetal1 stripes (`signoff/rudbeckia_eq.power.toml`,
generated by `scripts/power_sources.tcl`).

Run 20 rebuilt run 19 on a new machine from the committed files: `make
place_repair FLOW_VARIANT=r20 NUM_CORES=8`, `make finish FLOW_VARIANT=r20
NUM_CORES=7` and `make signoff FLOW_VARIANT=r20` on twelve threads, which then
ran three ECO rounds; every figure of run 19 came out the same. The fourth
round was run as `make eco4 FLOW_VARIANT=r20 NUM_CORES=8`, on the sign-off
parasitics of `r20_eco3`, and `signoff run signoff/rudbeckia_eq.toml -D
variant=r20_eco4 --record` judged it. `make signoff` now takes all four
rounds, and runs 22 and 23 ran it whole on seven threads.

Run 22 ran, in a fresh clone of commit 8cfeb37, `make synth`, then `make
signoff` and `make signoff OUTLINE=reduced` side by side on seven threads
each; the base outline took 2 h 58 min and the reduced one 3 h 09 min. Its
databases are those of runs 20 and 21 (see the run record). Run 23 did the
same in a fresh clone of commit 85034e3, whose `make signoff` also runs the
strict antenna check: 3 h 23 min and 3 h 32 min, with the same databases.

Run 21 built the reduced outline from run 20's netlist: `make place_repair
OUTLINE=reduced FLOW_VARIANT=r21 BASE_VARIANT=r20 NUM_CORES=8`, `make finish`
and `make signoff` with the same variables on twelve threads, the fifth
round by `make eco5`, and the whole run and the project's checks by their
own targets (see the run record). The reduced outline's feed points are in
`signoff/rudbeckia_eq_reduced.power.toml`.

`make handoff` (with `OUTLINE=reduced` for the reduced outline) writes the
views for chip integration: GDS, LEF abstract, netlists, the sign-off run's
SPEF, a timing model of each corner, the SDC by mode and, for the reduced
outline, the pin comparison. The Rudbeckia-EQ integration notes describe
them. Both revisions' views were written again by runs 22 and 23, from the
same databases as runs 20 and 21.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, physical design, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tb/` | self-checking testbench |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings by stage and the Tcl scripts of each stage |
| `scripts/` | the project's own checks and the CI flow |
| `signoff/` | sign-off configuration and open items |
| `runs/` | run table and run records |

## Tools

The project needs `signoff`, the sign-off command, together with OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and the IHP SG13G2 PDK. `build/` is written by the flow and is not
committed.

## Commands

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants, the model's tests, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make finish` | the whole flow from synthesis to GDS (`make place_repair`, `cts`, `global_route`, `route` stop earlier) |
| `make signoff` | the flow to GDS, four ECO rounds (`make eco` to `make eco4`), each on sign-off's parasitics of its start, the whole sign-off run on the fourth round's variant, then the scan shift simulation, the reset X check, the strict antenna check, the clock report and the hand-off views |
| `make signoff OUTLINE=reduced` | the same for the reduced outline from the base outline's netlist (`BASE_VARIANT`), with its floorplan check and the pin comparison at the end |
| `make handoff` | GDS, abstract, netlists, SPEF and a timing model of each corner, and the SDC, of the signed-off variant, in `build/handoff/` |
| `make floorplan_check`, `make compare_pins` | the floorplan targets of either outline on its global placement, and the pins of the reduced outline against the base outline's |
| `make scan_sim`, `make xcheck`, `make clock_report`, `make antenna_strict` | the project's own checks on their own |
| `make timing` | slack of a placed database (`TIMING_STAGE`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make power_sources` | regenerates the IR feed points from the floorplan |

`make test` is the test command that CI runs. It includes the tests of the
pin comparison script and of the strict antenna check's judge, with the
whole antenna check on a bad layout (`make script_tests`). The flow runs on seven
threads (`NUM_CORES`) unless told otherwise, so that `make signoff` and
`make signoff OUTLINE=reduced` can run side by side on fifteen cores once
`make synth` has run. In run 22, with both outlines side by side from an
empty build folder, synthesis took 5 minutes, each outline's flow from the
floorplan to GDS about 85 minutes, each ECO round with its parasitics and
finishing steps about 16, the whole sign-off run about 20, and the whole
`make signoff` about three hours; `make antenna_strict`, which `make
signoff` runs too, adds 20 to 25 minutes on one thread (run 23).
