SHELL = /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES = 12
FLOW_VARIANT = base

RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)
comma := ,
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# content stamps
# A stage reruns when the names or content of its inputs change, not their dates, so that a
# kept build folder serves a fresh checkout.
define stamp
$(shell mkdir -p build/stamps/$(FLOW_VARIANT) && for f in $(2); do echo "$$f"; if [ -e "$$f" ]; then cat "$$f"; else echo "(missing)"; fi; done | sha1sum > build/stamps/$(FLOW_VARIANT)/$(1).new && \
  (cmp -s build/stamps/$(FLOW_VARIANT)/$(1).new build/stamps/$(FLOW_VARIANT)/$(1) || mv build/stamps/$(FLOW_VARIANT)/$(1).new build/stamps/$(FLOW_VARIANT)/$(1)))build/stamps/$(FLOW_VARIANT)/$(1)
endef

SYNTH_INPUTS = design.json $(RTL) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl constraints/flow.sdc constraints/func.sdc
FLOOR_INPUTS = flow/floorplan.mk flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl flow/make_tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/after_global_place.tcl
PLACE_REPAIR_INPUTS = flow/after_place_repair.tcl flow/sram_enables.tcl flow/rebuffer_chains.tcl
CTS_INPUTS = flow/cts.mk flow/after_cts.tcl flow/rebuffer_chains.tcl flow/endpoint_skew.tcl
ROUTE_INPUTS = flow/route.mk flow/before_global_route.tcl

.PHONY: synth floorplan global_place place place_repair cts global_route route finish timing

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_5_place_dp.odb
place_repair: $(RESULTS)/3_6_place_repair_timing.odb
cts: $(RESULTS)/4_cts.odb
global_route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.v: $(call stamp,synth,$(SYNTH_INPUTS))
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(call stamp,floorplan,$(FLOOR_INPUTS))
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place,$(PLACE_INPUTS))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# The clock tree step starts from 3_place.odb, so the repaired placement takes that name.
$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_5_place_dp.odb $(call stamp,place_repair,$(PLACE_REPAIR_INPUTS))
	$(ORFS) do-3_6_place_repair_timing
	cp $@ $(RESULTS)/3_place.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb $(call stamp,cts,$(CTS_INPUTS))
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,route,$(ROUTE_INPUTS))
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# timing repair on the routed database, as a variant of its own that the finishing steps complete
# The second round starts from the first one's result with sign-off's parasitics of that result.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_PARASITICS = build/signoff/rudbeckia_eq/parasitics
ECO_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO_VARIANT)
ECO2_VARIANT = $(FLOW_VARIANT)_eco2
ECO2_PARASITICS = build/signoff/rudbeckia_eq/parasitics
ECO2_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO2_VARIANT)
ECO3_VARIANT = $(FLOW_VARIANT)_eco3
ECO3_PARASITICS = build/signoff/rudbeckia_eq/parasitics
ECO3_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO3_VARIANT)
ECO4_VARIANT = $(FLOW_VARIANT)_eco4
ECO4_PARASITICS = build/signoff/rudbeckia_eq/parasitics
ECO4_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO4_VARIANT)
.PHONY: eco eco2 eco3 eco4
eco: $(ECO_RESULTS)/6_final.gds
eco2: $(ECO2_RESULTS)/6_final.gds
eco3: $(ECO3_RESULTS)/6_final.gds
eco4: $(ECO4_RESULTS)/6_final.gds

# start database, variant, parasitics, move sequence, rounds of useful skew, input slew of the
# repeaters to move (ns)
define eco_round
	mkdir -p build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2) build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(2) \
	  build/flow/logs/ihp-sg13g2/rudbeckia_eq/$(2)
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_synth.sdc build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2)/
	ECO_START=$(1) ECO_SDC=constraints/func.sdc ECO_RESULT=build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2)/5_route \
	  ECO_PARASITICS=$(3) ECO_SEQUENCE=$(4) ECO_SKEW_ROUNDS=$(5) ECO_REPEATER_SLEW=$(6) ECO_REPORTS=build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(2) \
	  FASTROUTE_TCL=flow/fastroute.tcl FILL_CELLS="$(shell grep FILL_CELLS flow/route.mk | cut -d= -f2)" \
	  DONT_USE_CELLS="$(shell $(ORFS) print-DONT_USE_CELLS | grep '^DONT_USE_CELLS:' | sed 's/^DONT_USE_CELLS: //')" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl 2>&1 | tee build/flow/logs/ihp-sg13g2/rudbeckia_eq/$(2)/5_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(call stamp,eco,flow/eco.tcl constraints/func.sdc \
  $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(RESULTS)/5_route.odb,$(ECO_VARIANT),$(ECO_PARASITICS),unbuffer$(comma)sizeup$(comma)swap$(comma)buffer)

# A second round crashed in buffer insertion (RSZ-0074) and in buffer removal (a segmentation
# fault in UnbufferMove) on the first round's result, so it sizes and swaps pins only.
$(ECO2_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.gds $(call stamp,eco2,flow/eco.tcl constraints/func.sdc \
  $(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO2_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(ECO_RESULTS)/5_route.odb,$(ECO2_VARIANT),$(ECO2_PARASITICS),sizeup$(comma)swap)

# The third round gives registers that still miss setup a later clock where their own outgoing
# paths have room (flow/eco_skew.tcl), then sizes and swaps pins.
$(ECO3_RESULTS)/5_route.odb: $(ECO2_RESULTS)/6_final.gds $(call stamp,eco3,flow/eco.tcl flow/eco_skew.tcl \
  flow/endpoint_skew.tcl constraints/func.sdc $(ECO3_PARASITICS)/slow_1p08V_125C.spef \
  $(ECO3_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(ECO2_RESULTS)/5_route.odb,$(ECO3_VARIANT),$(ECO3_PARASITICS),sizeup$(comma)swap,3)

# The fourth round moves each buffer on a failing path whose input slew is over 0.3 ns, and whose
# input net has no other load, to the middle of that net (flow/eco_repeaters.tcl), then sizes and
# swaps pins.
$(ECO4_RESULTS)/5_route.odb: $(ECO3_RESULTS)/6_final.gds $(call stamp,eco4,flow/eco.tcl flow/eco_repeaters.tcl \
  constraints/func.sdc $(ECO4_PARASITICS)/slow_1p08V_125C.spef $(ECO4_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(ECO3_RESULTS)/5_route.odb,$(ECO4_VARIANT),$(ECO4_PARASITICS),sizeup$(comma)swap,,0.3)

# the finishing steps of each round's variant
define eco_finish
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/flow/config.mk WORK_HOME=$$(CURDIR)/build/flow \
	  FLOW_VARIANT=$$($(1)_VARIANT) NUM_CORES=$$(NUM_CORES) do-finish do-gds
endef
$(foreach round,ECO ECO2 ECO3 ECO4,$(eval $(call eco_finish,$(round))))

TIMING_STAGE = 3_3_place_gp

timing:
	PLACED_DB=$(RESULTS)/$(TIMING_STAGE).odb openroad -exit -no_init -threads $(NUM_CORES) \
	  flow/report_timing.tcl 2>&1 | tee build/flow/timing_$(TIMING_STAGE).log

# checks that CI runs on every landing
.PHONY: test bench cases model_tests signoff
test: bench model_tests
	bash scripts/ci_flow.sh

bench:
	signoff run signoff/rudbeckia_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

model_tests:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	python3 model/gen_cases.py

# project checks outside the sign-off command
.PHONY: scan_sim scan_netlist xcheck
SCAN_STAGE = 6_final
SCAN_NETLIST = build/scan_sim/$(SCAN_STAGE).v

# any stage after stitching, for example SCAN_STAGE=3_6_place_repair_timing
scan_sim: scan_netlist
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --work build/scan_sim

# written from the stage's database as it stands, so that the check never starts the flow
scan_netlist:
	mkdir -p build/scan_sim
	printf 'read_db %s\nwrite_verilog -remove_cells {} %s\n' $(RESULTS)/$(SCAN_STAGE).odb $(SCAN_NETLIST) \
	  > build/scan_sim/write_netlist.tcl
	openroad -exit -no_init build/scan_sim/write_netlist.tcl > build/scan_sim/write_netlist.log 2>&1 \
	  || { tail -2 build/scan_sim/write_netlist.log; exit 1; }

xcheck:
	bash scripts/reset_xcheck.sh

# clock tree figures of the final database at both corners, with the sign-off run's parasitics
CLOCK_DB = $(RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/rudbeckia_eq
clock_report:
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  DB=$(CLOCK_DB) SDC=constraints/func.sdc CORNER=$$corner SPEF=$$spef \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl \
	    > build/clock_report_$$corner.log 2>&1; status=$$?; \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" build/clock_report_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# the whole sign-off from a clean checkout
# The routed design is extracted by the sign-off command, and four ECO rounds repair it, each on
# sign-off's parasitics of its start. The whole run and the project's own checks then judge the
# fourth round's variant.
PRE_ECO_OUT = build/signoff/pre_eco_$(FLOW_VARIANT)
ECO_OUT = build/signoff/eco_$(FLOW_VARIANT)
ECO2_OUT = build/signoff/eco2_$(FLOW_VARIANT)
ECO3_OUT = build/signoff/eco3_$(FLOW_VARIANT)
signoff: finish
	signoff run signoff/rudbeckia_eq.toml --only parasitics -D variant=$(FLOW_VARIANT) --out $(PRE_ECO_OUT)
	$(MAKE) --no-print-directory eco ECO_PARASITICS=$(PRE_ECO_OUT)/parasitics
	signoff run signoff/rudbeckia_eq.toml --only parasitics -D variant=$(ECO_VARIANT) --out $(ECO_OUT)
	$(MAKE) --no-print-directory eco2 ECO_PARASITICS=$(PRE_ECO_OUT)/parasitics ECO2_PARASITICS=$(ECO_OUT)/parasitics
	signoff run signoff/rudbeckia_eq.toml --only parasitics -D variant=$(ECO2_VARIANT) --out $(ECO2_OUT)
	$(MAKE) --no-print-directory eco3 ECO_PARASITICS=$(PRE_ECO_OUT)/parasitics ECO2_PARASITICS=$(ECO_OUT)/parasitics \
	  ECO3_PARASITICS=$(ECO2_OUT)/parasitics
	signoff run signoff/rudbeckia_eq.toml --only parasitics -D variant=$(ECO3_VARIANT) --out $(ECO3_OUT)
	$(MAKE) --no-print-directory eco4 ECO_PARASITICS=$(PRE_ECO_OUT)/parasitics ECO2_PARASITICS=$(ECO_OUT)/parasitics \
	  ECO3_PARASITICS=$(ECO2_OUT)/parasitics ECO4_PARASITICS=$(ECO3_OUT)/parasitics
	signoff run signoff/rudbeckia_eq.toml -D variant=$(ECO4_VARIANT) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) --no-print-directory scan_sim FLOW_VARIANT=$(ECO4_VARIANT) || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory clock_report FLOW_VARIANT=$(ECO4_VARIANT) || status=1; \
	  exit $$status

# feed points of the static drop analysis, from the floorplan's grid
power_sources: $(RESULTS)/2_floorplan.odb
	FLOORPLAN_DB=$< SOURCES_TOML=signoff/rudbeckia_eq.power.toml openroad -exit -no_init scripts/power_sources.tcl
