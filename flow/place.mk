# placement
# The first placement, with the unit regions, diverges once the regions have finished (overflow
# 0.19, wirelength up 81% in ten iterations). At 0.55 the netlist of the level phase never
# recovered and ran to the iteration limit at four times the wirelength, -0.56 to -0.73 ns after
# placement repair with the resizer's changes dropped or smaller steps; at 0.60 the placer went
# back to its snapshot at overflow 0.125, as run 20 did at 0.55, and reached -0.26 ns (run 24).
export PLACE_DENSITY = 0.60
# The first placement stops at an overflow of 0.2. With release 1.1's netlist of commit 3631117 it
# did not go back to its snapshot: after iteration 390 its wirelength grew 3.7 times at an overflow
# of 0.22 and it ran on towards the iteration limit (CI of commit b391e4c). Runs that went back did
# so to about 0.195 (run 28), and the second placement spreads from there to 0.1 in any case.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
# The routability mode diverged here and stopped at 19% overflow, which legalization then moved
# cells up to 200 um to clear. Without it the placer converges to 10%.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/after_place_repair.tcl
# After the regions are released, areas above this density are spread. At 0.65 the loop's logic
# kept its timing better (-1.16 ns after repair, against -1.77 ns at 0.55) but global routing did
# not converge west of the decision region (run 10).
export SPREAD_DENSITY = 0.55
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03

