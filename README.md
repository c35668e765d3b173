# Rudbeckia-EQ

Rudbeckia-EQ is the adaptive equalizer for one polarization of a 1024-QAM
microwave backhaul modem. It filters T/2-spaced complex samples with an
18-tap fractionally spaced feed-forward equalizer in three lanes and an
8-tap decision-feedback equalizer, and delivers one equalized symbol every
six clocks (23.8 Mbaud at 142.857 MHz). It measures the input level, acquires
blind with constant-modulus error, moves to radius-directed error as the eye
opens, and switches to decision-directed adaptation with the feedback section
engaged after lock. Loss of lock restores the last-locked taps or falls back
to blind acquisition. An AXI4-Lite register bank configures and observes the
block. It is implemented flat in IHP SG13G2 with six two-port 256x32 SRAMs,
in two revisions of one netlist: the base outline, and a reduced outline
that gives up a strip along the north edge to the decoder and keeps every
west, east and south pin and the x positions of the north pins.

![routed layout of the base outline, run 26](runs/layout.png)

**Status: release 1.2 (commit bb23ee2) passed `make signoff` with SIGNOFF
PASS and every project check on both outlines, and is not signed off while
two of its targets stay listed as missed in `signoff/pending`:
`start_utilization_50` (the frozen base die reads 51.77% by the starting
definition against the 50% it was sized for) and `acquisition_early_ray`
(the channel of design review S2, a half-amplitude echo one symbol early,
never locked).** Run 33 took release 1.2 through `make signoff` on both
outlines in a clean clone with an empty build folder: both passed in one
piece, and `signoff run --release` passed for both configurations on their
databases. Release 1.2 has the RTL of commit 2d9cd6e, which declares a loss
of lock that keeps the output on the grid, which release 1.1 never did:
`MSE_LEVELS` resets to `lock_enter` and `unlock_level` 34 (were 36 and 48),
since an output with wrong decisions on the grid averages an MSE of about
43. `mu_rde` resets to 12 (was 14), so that every acquisition of seeds 0 to
2,999 at 3 dB above nominal locks within the 10,000 symbols of the
specification, and the initial spike moves to tap `4 * LANES` (tap 12 of
18), which leaves six symbols of span for a pre-cursor echo. The clock
report fails without extracted parasitics, and a crossing report gives the
skew between `clk` and `clk_reg` that the block tolerates. Run 33's
databases are byte for byte those of run 32, which first laid this RTL out,
so the figures below name both runs where they are release 1.2's.

The RTL in the tree is newer than release 1.2 and is not signed off. Its
RTL freeze is commit fb8f47b. Its level watch measures the input level again
in BLIND and RDE when a block of 256 symbols departs by more than 3 dB from
the level of the last level phase, so that a loss declared inside a deep
fade no longer leads to a LOCK at the gain measured in the fade. In LOCK the
watch follows the level while the MSE is below `lock_enter`, so a change of
level that DD follows keeps LOCK and the step size follows the input power,
and a moved level is a loss only with the MSE at `lock_enter` or above. RDE
that qualifies for LOCK starts an entry trial of DD, which returns to RDE
with the taps of RDE when it meets the loss rule and reports LOCK after
`trial_limit` symbols without a loss, so that a LOCK entered at the edge of
`lock_enter` is no longer lost at once. The SNAPSHOT that starts an entry
trial restarts the snapshot counter, as every SNAPSHOT does, so a forced
restore out of an entry trial no longer brings the next periodic SNAPSHOT
early. An RDE that runs out of `rde_limit`
returns to BLIND with its taps, and every INIT that starts a level phase sets
the MSE and dispersion averages back to their reset values. The early ray
channel then meets the limit that the specification gives it, the first
LOCK after a deep fade holds on every noise sequence tried at both lane
counts, and `acquisition_early_ray` is off `signoff/pending` for this RTL;
the early ray still misses the nominal channel's 10,000 symbols, a listed
miss of the bench and the model tests. After a rise of level in LOCK the
MSE is higher than after an acquisition at the new level (design review
L17), within bounds that the specification now gives. The bench, coverage,
mutant and model runs of this RTL are described in the verification
document.

No layout of this RTL freeze has finished, and it is not signed off. Run
36 took it through both outlines from a clean clone, with the reduced
outline derived again for its netlist (240 rows, 56.03% by the starting
definition) and a first ECO round that removes the delay chains that
setup repair at global route strings (`flow/delay_chains.tcl`); it had not
finished when this was written, and its record gives where it stood. The
last layout that finished is release 1.2's, commit bb23ee2. The committed
views are run 35's, of the RTL of commit 74a4911, which is not signed off
either. Release 1.3 is to be this RTL freeze once both `make signoff` runs
pass from a clean clone with its views committed; this RTL is not released.
The ECO rounds (`flow/eco.tcl` with `flow/delay_chains.tcl`) and the
metal-only change procedure (`flow/metal_eco.tcl`) are stages that run at
every commit; the tree holds no ECO patch or change folder tied to one
layout.

## Releases

| Release | Commit | Run | Change from the previous release |
|---|---|---|---|
| 1.0 | cc14682 | 26 | first release: RTL of commit c1374e1, six ECO rounds on the base outline and five on the reduced one |
| 1.1 | 318d0ed | 30, 31 | spare cells and decap in both outlines, a buffer tree on `test_mode`, the DFE tap update and the error generator's last stage pipelined (design review P18, P19), the lanes' update add split over two stages (P30), repair at global route (P29), two ECO rounds in place of six, a reduced outline of 236 rows, and the metal-only change procedure |
| 1.2 | bb23ee2 | 32, 33 | RTL of commit 2d9cd6e: loss of lock declared with the output on the grid (`lock_enter` and `unlock_level` 34), `mu_rde` 12 for acquisition at 3 dB above nominal, the initial spike at tap 12 of 18; the clock report without a fallback to placement estimates and the crossing report of the skew between `clk` and `clk_reg`; both outlines need both ECO rounds |

## Targets and results

The figures are release 1.2's where the last column names runs 32 and 33:
run 32 built them from a clean clone of commit 3f794f0, and run 33 built the
same databases, byte for byte, from a clean clone of the release commit
bb23ee2 (the flow, the ECO rounds and the whole sign-off run on `base_eco2`
and `reduced_eco2`). The other figures are release 1.1's (runs 30 and 31).

| Target | Requirement | Base outline | Reduced outline | Run |
|---|---|---|---|---|
| core clock, setup | 7.0 ns at slow, 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty, extracted parasitics | WNS +0.179 ns | WNS +0.165 ns | 32, 33 |
| hold | fast corner, 0.05 ns uncertainty | +0.058 ns | +0.027 ns | 32, 33 |
| placement timing | within 5% of the period at the slow corner (-0.35 ns) | 0.00 ns after placement repair | -0.01 ns | 33 |
| throughput | one symbol every 6 clocks | 6.000 clocks per symbol | the same netlist | bench `workload`, 32, 33 |
| acquisition | LOCK within 10,000 symbols and MSE below 16 after 1,000 more, 6 dB below to 3 dB above nominal | LOCK at 565 to 9,101 symbols over seeds 0 to 2,999 at each of -6, 0 and +3 dB, settled MSE at most 11 (`model/acquisition_spread.py`); in the bench, LOCK at 1,132 to 3,349 symbols and settled MSE 7 to 8; a half-amplitude echo one symbol early is a listed miss | the same netlist | model, bench, 32, 33 |
| early ray acquisition | the specification's limit for that channel: a symbol in LOCK with the MSE below 16 within 300,000 symbols | the model of commit 74a4911, whose logic the RTL freeze changes only after a forced restore out of an entry trial: 55,408 to 153,923 symbols at three lanes over seeds 0 to 119 and 40,730 to 61,731 at four over seeds 0 to 47 (model test `test_early_ray_locks_within_its_limit`), 81,840 in the bench; release 1.2 never locked on it | the same netlist | model, bench |
| change of level in LOCK | the specification's: at up to 0.5 dB per 1,000 symbols every symbol stays in LOCK, and 1,000 symbols on the MSE is below 16 after a fall or a rise of up to 3 dB and below 24 after a rise of up to 6 dB | the model of commit 74a4911, as above: met in 144 model runs of nine changes at both lane counts (model test `test_a_change_of_level_that_dd_follows_keeps_lock`), and in the bench's rise of 5.5 dB (MSE 17) and fall of 4.5 dB (MSE 5); the model of commit 8a21930 missed 16 of the 18 runs of seed 0 at three lanes | the same netlist | model, bench |
| cells | about 33,000 placed | 99,369 placed standard cells (1,357,207 um2), 7,008 of them spare, with tree, repair and antenna diodes, fill and decap left out; 64,095 logic cells synthesized, 6,575 of them flip-flops, `LANES` = 3 | 98,681 placed standard cells (1,350,821 um2), 7,456 of them spare | 32, 33 |
| utilization | 50% base, 56% reduced, by the starting definition | 51.77% without spares: a listed miss (`signoff/pending`), since the frozen die is not grown (release 1.1: 51.70%); 52.1% placed | 55.94% without spares, within the floorplan check's tolerance of 56% (release 1.1: 55.86%); 56.1% placed | 33, `make floorplan_check` |
| outline | 4:1, die at most 3,776,000 um2; reduced north edge moved down | die 3,886.08 x 971.46 um (3,775,171 um2) | die 3,886.08 x 899.64 um (3,496,073 um2), 236 rows | 31 |
| pins | reduced: west, east and south kept exactly, north in order at their x | the reference | all 202 signal pins as required | 31, `make compare_pins` |
| latencies | every tap updated within 18 clocks, DFE loop within 6 | 17 and 6 clocks by construction, checked against the model in every bench run | the same netlist | bench |
| clock pair | clk and clk_reg means within 0.2 ns at both corners | +0.038 ns at slow, -0.009 ns at fast | +0.043 ns at slow, +0.002 ns at fast | 32, 33, `scripts/clock_report.tcl` |
| power | reported | 163.6 mW, an estimate: typical corner, activity of the `workload` bench run without cell delays | 159.7 mW, an estimate as for the base outline | 32, 33 |
| IR drop | 3% per rail | 0.15% on VDD, 0.10% on VSS, static, fed at the assumed TopMetal2 crossings | 0.21% on VDD, 0.12% on VSS | 32, 33 |
| scan | eight chains that shift | all eight shift | all eight shift | 32, 33, `scripts/scan_shift_sim.py` |
| clock skew at the pins | tolerated lag and lead of `clk_reg` against `clk`, given to the top level | 0.28 ns either way, at the fast corner | a lag of 0.31 ns and a lead of 0.37 ns, at the fast corner | 32, 33, `make crossing_report` |

Synthesis gave 68,093 logic cells at four lanes and 58,191 at three (run 02),
both far above the estimate of 33,000, so three lanes were chosen as the
nearer. The previous RTL, signed off at commit 7c8fbdf, gave setup +0.079 ns
and hold +0.041 ns on the base outline (run 20) and +0.135 ns and +0.035 ns
on the reduced one (run 21), from 61,282 logic cells and 6,101 flip-flops.

## What is closed and open

In release 1.0:

| Class | State |
|---|---|
| setup, hold | pass on both outlines (run 26) |
| electrical | passes on both outlines after the fifth ECO round, which buffers `test_mode` at the gates that drive the SRAM enables and the one SRAM output loaded over its limit (run 26) |
| DRC, LVS, antenna, IR | pass (run 26); DRC with the kit's main rules, LVS with the SRAM as a black box |
| antenna, strict deck | `make antenna_strict` finds nothing on either outline (run 26) |
| release | both `make signoff` runs pass from a clean clone of commit cc14682, and `signoff run --release` passes on their databases for both configurations, with the committed views equal to the built ones (run 26) |
| ECO rounds | timing repair after the first round sizes and swaps pins only, and so does the reduced outline's first round: the buffer move stops with RSZ-0074 on a two-pin net whose pins lie in one global-routing cell, a fault of the tool (design review P24) |
| paths closed by skew | the DFE tap update (P18) and `error_gen.err_q` against `part_low_q` (P19) still close by useful skew, although the latency table has room to pipeline them; the weak driver of P20 is still moved by the fourth round rather than by the flow's repair settings |
| listed weaknesses | the lower end of the input range leaves 0.24% of headroom on the tap word (design review L11); one mutant of the mutant check, an inverted `force_copy`, survives, since no input sequence can show it (verification plan, Mutants) |
| `test_mode` | unbuffered from its port in the flow, since it is held by case analysis; the fifth ECO round buffers it only where it reaches the SRAM enables |

In release 1.1:

| Class | State |
|---|---|
| paths closed by skew | gone: the DFE tap update, the feedback sum, the error generator's last stage and its MSE sample are pipelined or regrouped in the RTL, within the 18 clocks allowed, and no register is clocked late (runs 27 to 29) |
| closure | reached in `make signoff` on both outlines from clean clones of commit adb4c5f (run 30) and of the release commit 318d0ed (run 31): base setup +0.108 ns and hold +0.047 ns, reduced setup +0.085 ns and hold +0.009 ns; the base setup and both reduced figures lie below release 1.0's +0.120, +0.145 and +0.058 ns (causes in run 30's record); in run 31 the reduced outline passed in one piece, and the base outline's whole sign-off run passed when run again on its own after an out-of-memory kill; both release runs pass |
| ECO rounds | two on each outline, sizing and pin swaps only, each on sign-off's parasitics of its start; the base outline needs them (+0.003 ns before, +0.108 ns after), the reduced outline does not (+0.117 ns before, +0.141 after the first round, +0.085 after the second, run 30's timing runs), and a round that runs only on a report's miss is not written |
| restarting `make signoff` | up to commit 318d0ed a second `make signoff` ran both ECO rounds again on unchanged databases, since the rounds' stamps named another parasitics folder at the top level than in the round; commit 2c06103 makes the names agree and changes no database (run 31's record) |
| repair at global route | global-route parasitics read the extraction far closer than the clock tree step's placement parasitics (design review P29), so the flow repairs there; with it and the split add of P30, the routed designs met setup before any ECO round (+0.003 and +0.117 ns, run 30) |
| SRAM clock pins | still moved ahead of the registers by the clock tree step's own script, not by the tree builder's settings |
| `test_mode`, shared SRAM enable, P20 | buffer trees built by the flow's repair; nets held to 0.4 ns of slew; no ECO round for them (runs 29 and 30); SRAM outputs at most 46.4 fF of their 64 fF limit at sign-off in run 29 |
| spare cells | 223 groups on the base outline and 233 on the reduced one, every flop within 150 um of a whole group on its own clock on the final DEF, every spare flop on a chain (run 30) |
| metal-only change | `make metal_eco` with a change folder, the spare check with the spent roles and a comparison of the base layers; tried on a copy of run 28's reduced outline with a change that keeps the logic; no jumper repair of antennas in the installed OpenROAD, so an antenna violation after routing rules a change out (design review T6, T7) |
| decap | 135,560 and 113,987 cells in every free gap of four sites or more before detailed routing (run 30); an estimate on run 30 bounds the amount at about half of the usual rule of ten times the switched capacitance, and a dynamic analysis is not run (T10) |
| utilization | the frozen base outline reads 51.70% by the starting definition against the 50% it was sized for: a listed miss (`signoff/pending`), since the die is not grown; the reduced outline, derived again for the 1.1 netlist at 236 rows (die 3,886.08 x 899.64 um), reads 55.86% with the split add, about one row below its 56% and within its floorplan check's tolerance, so it was not derived again (run 30) |
| global placement | the first placement stops at an overflow of 0.2, after it failed to go back to its snapshot on one netlist of release 1.1 |
| release views | written by `make handoff` in run 30 and committed; run 31's equal them byte for byte |

In release 1.2 (RTL of commit 2d9cd6e, runs 32 and 33):

| Class | State |
|---|---|
| loss of lock | declared with the output on the grid: a 3 dB step and a deep fade in LOCK are lost within 148 to 227 symbols in the model on 16 seeds, and the bench and model tests of the change of level pass |
| acquisition | every one of seeds 0 to 2,999 at -6, 0 and +3 dB locks within 10,000 symbols with the settled MSE below 16 (`model/acquisition_spread.py`) |
| early ray | the channel of design review S2, a half-amplitude echo one symbol early, does not lock within the acquisition limit on any seed tried: a listed miss (`signoff/pending`), judged by a bench segment and a strict xfail of the model tests |
| sign-off | in run 32 both whole runs of `make signoff` failed only `rebuilt`, on release 1.1's timing models; with run 32's models committed, run 33's `make signoff` passed in one piece on both outlines from a clean clone of the release commit, every project check included, and both release runs passed; the base outline's release run passed when run again on its own after an out-of-memory kill beside the reduced one |
| ECO rounds | both outlines need them now: the reduced outline missed setup by 0.12 ns before them and the base outline met it by 0.04 ns |

After release 1.2 (the RTL freeze of commit fb8f47b, not signed off; run 35 laid out the RTL of commit 74a4911, and run 36, unfinished, the freeze):

| Class | State |
|---|---|
| level watch | a block of 256 symbols whose input level lies more than 3 dB from `L_ref` measures again in BLIND and RDE with an INIT; in LOCK it is a loss of lock only with the MSE at `lock_enter` or above; the deep fade with `CTRL.restore` clear returns to LOCK at the input's gain on every one of seeds 0 to 299 at both lane counts, within the return limit of 11,520 symbols after the fade, with the first LOCK held and the MSE below 16 1,000 symbols on (model), and on seeds 1, 4 and 267 in the bench |
| level follow | in LOCK each block's level becomes `L_ref` and sets `g` and the step offset, while the MSE is below `lock_enter`; changes of level at up to 0.5 dB per 1,000 symbols keep every symbol in LOCK with no loss declared in 144 model runs of nine changes, and in the bench's rise of 5.5 dB and fall of 4.5 dB (segments 2 and 3 of `acquire_high`) |
| rise of level in LOCK | a listed weakness (design review L17): the FFE's response above the signal band keeps the gain of the acquisition's spike, so 1,000 symbols after a rise of more than 3 dB the MSE is 12 to 21 in the model, within the specification's bound of 24 for rises of up to 6 dB ending at most 1 dB above nominal; faster or larger changes are losses that return as after a step |
| entry trial | RDE that qualifies takes a snapshot and runs DD in TRIAL; the trial fails back to RDE with those taps on the loss rule, or reports LOCK after `trial_limit` symbols, which every acquisition takes in addition (512 in the test cases) |
| statistics after an INIT | every INIT that starts a level phase sets the MSE and dispersion averages back to their reset values, so that BLIND enters RDE on the new taps' dispersion, as after reset |
| snapshot counter | restarted by every SNAPSHOT, the one that starts an entry trial included, so that after a forced restore out of an entry trial the next periodic SNAPSHOT comes `snap_interval` decisions into LOCK (bench case `forced`, model test at both lane counts) |
| RDE run out | an RDE that reaches `rde_limit` returns to BLIND with its taps; only BLIND that runs out starts again from the spike |
| early ray | locks within the specification's 300,000 symbols on seeds 0 to 119 at three lanes (55,408 to 153,923 symbols) and 0 to 47 at four (40,730 to 61,731); the nominal channel's 10,000 symbols remain a listed miss on it |
| acquisition | every one of seeds 0 to 699 at 3 dB above nominal locks within 10,000 symbols with the settled MSE below 16 (model test), and every one of seeds 0 to 2,999 at -6, 0 and +3 dB, with LOCK at 1,077 to 9,613 symbols and a settled MSE of at most 11 (`model/acquisition_spread.py`) |
| layout | run 35 (commit 74a4911, a clean clone): setup +0.193 ns and hold +0.038 ns on the base outline and +0.294 ns and +0.026 ns on the reduced one after both ECO rounds; both whole sign-off runs failed only `rebuilt`, on run 34's timing models, and the reset X check failed on a forward reference. Run 36 (the RTL freeze of commit fb8f47b): unfinished, see its record |
| open in the flow | setup repair at global route strings delay chains of up to 46 buffers, which the first ECO round now removes (run 36: the base outline's worst path from -0.31 to +0.02 ns on placement parasitics; the round has not yet finished on a routed database); on the base outline of run 36 detailed routing left one antenna violation after each pass and routed the whole design again for each repair, which is not yet understood |
| reduced outline | derived again for the netlist of the RTL freeze: 240 rows (die 3,886.08 x 914.76 um), 56.03% by the starting definition (241 rows give 55.80%), run 36's synthesis |

The top level's TopMetal2 straps are assumed to run east-west with one VDD
and one VSS strap in every 100 um of height. The IR analysis is fed where
they cross the block's TopMetal1 stripes (`signoff/rudbeckia_eq.power.toml`,
generated by `scripts/power_sources.tcl`). The views for chip integration
and how they are made are described in the Rudbeckia-EQ integration notes.

## Tools

The project needs `signoff`, the sign-off command, together with OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 PDK, and ngspice for the decap
estimate. `build/` is written by the
flow and is not committed.

## Commands

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants, the model's tests and the tests of the project's scripts, beside the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make signoff` | synthesis, the flow to GDS, two ECO rounds (`make eco`, `make eco2`), each on sign-off's parasitics of its start, the hand-off views, the whole sign-off run, then the scan shift simulation, the reset X check, the strict antenna check, the clock report, the crossing report and the spare check |
| `make signoff OUTLINE=reduced` | the same for the reduced outline from the base outline's netlist, with the same two ECO rounds, and the floorplan check and the pin comparison at the end |
| `make spare_check` | every flip-flop of the signed-off variant within 150 um of a whole spare group on its own clock (`scripts/spare_distance.py`) |
| `make unit_cells` | logic cells, flip-flops and area by unit (`doc/unit_cells.rst`) |
| `signoff run signoff/rudbeckia_eq.toml --release`, and the same with `signoff/rudbeckia_eq_reduced.toml` | the release run on each revision's signed-off database, after `make signoff` |
| `make handoff` | GDS, abstract, netlists, SPEF, a timing model of each corner and the SDC of the signed-off variant, in `build/handoff/` |
| `make finish` | the flow from synthesis to GDS (`make place_repair`, `cts`, `global_route` and `route` stop earlier) |
| `make floorplan_check`, `make compare_pins` | the floorplan targets of either outline on its global placement, and the pins of the reduced outline against the base outline's |
| `make scan_sim`, `make xcheck`, `make clock_report`, `make antenna_strict` | the project's own checks on their own |
| `make crossing_report` | worst setup and hold slack of the register paths from `clk` to `clk_reg` and back at both corners, on sign-off's parasitics, and how late or early `clk_reg` can reach its pin against `clk` (`scripts/crossing_report.tcl`) |
| `make timing` | slack of a placed database (`TIMING_STAGE`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make power_sources` | regenerates the IR feed points from the floorplan |
| `make metal_eco METAL_ECO=DIR` | a metal-only change on the signed-off variant (`flow/metal_eco.tcl`), with `make metal_eco_spare_check` and `make metal_eco_base_layers` on its variant |
| `python3 scripts/decap_estimate.py` | the decap amount against one clock's charge, from both signed-off variants and their sign-off runs |

`make test` is the test command that CI runs. The flow runs on seven
threads (`NUM_CORES`), so that `make signoff` and `make signoff
OUTLINE=reduced` can run side by side on fifteen cores once `make synth` has
run. In run 25, synthesis took 2 minutes, each outline's flow to GDS about 95
minutes, each ECO round about 18 with 5 more for its finishing steps, each
extraction about 4, the whole sign-off run about 20 and the strict antenna
check about 20. In run 26 `make signoff` took 4 h 1 min on the base outline
and 3 h 29 min on the reduced one, side by side. In run 29, with spares and
decap, global placement took 10 minutes, electrical repair after it 14,
detailed routing 57, each ECO round about 22 with 7 more for its finishing
steps, and `make signoff OUTLINE=reduced` 3 h 34 min. In run 30, with
repair at global route, global routing took 8 minutes and detailed routing
49, and `make signoff` took 3 h 38 min on the base outline. In run 33, side by side again, it took 3 h 37 min on the base outline
and 3 h 22 min on the reduced one, with two ECO rounds on each.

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
| `views/` | committed abstracts, timing models and the pin comparison, generated by `make handoff` |
| `runs/` | run table and run records |
