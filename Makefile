SHELL = /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# threads of every OpenROAD step, pinned so that a run repeats exactly; seven lets both outlines run
# side by side on fifteen cores
NUM_CORES = 7

# outline: base, or reduced, the revision that gives up a strip along the north edge
OUTLINE = base
FLOW_VARIANT = $(OUTLINE)
FLOW_CONFIG_base = flow/config.mk
FLOW_CONFIG_reduced = flow/reduced.mk
FLOW_CONFIG = $(FLOW_CONFIG_$(OUTLINE))
SIGNOFF_NAME_base = rudbeckia_eq
SIGNOFF_NAME_reduced = rudbeckia_eq-reduced
SIGNOFF_CONFIG_base = signoff/rudbeckia_eq.toml
SIGNOFF_CONFIG_reduced = signoff/rudbeckia_eq_reduced.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(OUTLINE))
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME_$(OUTLINE))

RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)
comma := ,
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# content stamps
# A stage reruns when the names or content of its inputs change, not their dates, so that a
# kept build folder serves a fresh checkout. A SPEF's *DATE line is left out, since otherwise an
# extraction repeated on an unchanged database reruns every ECO round (run 30).
define stamp
$(shell mkdir -p build/stamps/$(FLOW_VARIANT) && for f in $(2); do echo "$$f"; if [ -e "$$f" ]; then sed '/^\*DATE /d' "$$f"; else echo "(missing)"; fi; done | sha1sum > build/stamps/$(FLOW_VARIANT)/$(1).new && \
  (cmp -s build/stamps/$(FLOW_VARIANT)/$(1).new build/stamps/$(FLOW_VARIANT)/$(1) || mv build/stamps/$(FLOW_VARIANT)/$(1).new build/stamps/$(FLOW_VARIANT)/$(1)))build/stamps/$(FLOW_VARIANT)/$(1)
endef

SYNTH_INPUTS = design.json $(RTL) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl constraints/flow.sdc constraints/func.sdc
FLOOR_INPUTS = flow/floorplan.mk flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl flow/make_tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl constraints/func.sdc
FLOOR_INPUTS += $(filter-out flow/config.mk,$(FLOW_CONFIG))
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/after_global_place.tcl flow/test_mode_tree.tcl \
  flow/spares.tcl
PLACE_REPAIR_INPUTS = flow/after_place_repair.tcl flow/sram_enables.tcl flow/rebuffer_chains.tcl
CTS_INPUTS = flow/cts.mk flow/after_cts.tcl flow/rebuffer_chains.tcl
ROUTE_INPUTS = flow/route.mk flow/before_global_route.tcl flow/after_global_route.tcl flow/rebuffer_chains.tcl
DETAIL_ROUTE_INPUTS = flow/decap.tcl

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

# The reduced outline takes the base outline's netlist and starts at the floorplan.
BASE_VARIANT = base
ifeq ($(OUTLINE),reduced)
BASE_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(BASE_VARIANT)
BASE_REPORTS = build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(BASE_VARIANT)
$(RESULTS)/1_synth.v: $(call stamp,synth,$(SYNTH_INPUTS))
	$(MAKE) --no-print-directory synth OUTLINE=base FLOW_VARIANT=$(BASE_VARIANT)
	mkdir -p $(RESULTS) build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)
	cp $(BASE_RESULTS)/1_synth.odb $(BASE_RESULTS)/1_synth.sdc $(BASE_RESULTS)/1_2_yosys.v $(RESULTS)/
	cp $(BASE_REPORTS)/synth_stat.txt build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)/
	cp $(BASE_RESULTS)/1_synth.v $@
else
$(RESULTS)/1_synth.v: $(call stamp,synth,$(SYNTH_INPUTS))
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@
endif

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

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call stamp,detail_route,$(DETAIL_ROUTE_INPUTS))
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# timing repair on the routed database, as a variant of its own that the finishing steps complete
# Each round repairs on sign-off's parasitics of its start, the second on those of the first
# round's result. The defaults are the folders that make signoff extracts them to, so that every
# make that reads this file stamps the rounds with the same names: with the whole run's folder as
# the default, each new make signoff stamped them anew and ran both rounds again (run 31).
# sign-off's parasitics before the rounds, after the first and after the second (make signoff)
PRE_ECO_OUT = build/signoff/pre_eco_$(FLOW_VARIANT)
ECO_OUT = build/signoff/eco_$(FLOW_VARIANT)
FINAL_OUT = build/signoff/final_$(FLOW_VARIANT)
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_PARASITICS = $(PRE_ECO_OUT)/parasitics
ECO_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO_VARIANT)
ECO2_VARIANT = $(FLOW_VARIANT)_eco2
ECO2_PARASITICS = $(ECO_OUT)/parasitics
ECO2_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(ECO2_VARIANT)
.PHONY: eco eco2
eco: $(ECO_RESULTS)/6_final.gds
eco2: $(ECO2_RESULTS)/6_final.gds

# the variant that sign-off judges and the hand-off takes
FINAL_VARIANT = $(ECO2_VARIANT)
FINAL_RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(FINAL_VARIANT)

# start database, variant, parasitics, move sequence
define eco_round
	mkdir -p build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2) build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(2) \
	  build/flow/logs/ihp-sg13g2/rudbeckia_eq/$(2)
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_synth.sdc build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2)/
	ECO_START=$(1) ECO_SDC=constraints/func.sdc ECO_RESULT=build/flow/results/ihp-sg13g2/rudbeckia_eq/$(2)/5_route \
	  ECO_PARASITICS=$(3) ECO_SEQUENCE=$(4) ECO_REPORTS=build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(2) \
	  FASTROUTE_TCL=flow/fastroute.tcl FILL_CELLS="$(shell grep FILL_CELLS flow/route.mk | cut -d= -f2)" \
	  DONT_USE_CELLS="$(shell $(ORFS) print-DONT_USE_CELLS | grep '^DONT_USE_CELLS:' | sed 's/^DONT_USE_CELLS: //')" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl 2>&1 | tee build/flow/logs/ihp-sg13g2/rudbeckia_eq/$(2)/5_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# The first round repairs the setup and hold misses that sign-off's parasitics show on the routed
# design (the pre-ECO parasitics run), once the delay chains of setup repair at global route are
# gone (flow/delay_chains.tcl). It stopped in setup repair (RSZ-0074) on the reduced outline
# in run 21, with and without buffer insertion, and on the base outline in run 29: the global route
# of a placement buffer's output net reached only some of its loads. The round sizes and swaps
# pins only.
ECO_SEQUENCE_base = sizeup$(comma)swap
ECO_SEQUENCE_reduced = sizeup$(comma)swap
$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(call stamp,eco,flow/eco.tcl flow/delay_chains.tcl constraints/func.sdc \
  $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(RESULTS)/5_route.odb,$(ECO_VARIANT),$(ECO_PARASITICS),$(ECO_SEQUENCE_$(OUTLINE)))

# The second round repairs what the first round's own parasitics show: the nets that the first
# round changes are timed on wire-load models there, which read 0.26 to 0.29 ns optimistic
# (design review P16). It crashed in buffer insertion (RSZ-0074) and in buffer removal (a
# segmentation fault in UnbufferMove) on a first round's result, so it sizes and swaps pins only.
$(ECO2_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.gds $(call stamp,eco2,flow/eco.tcl flow/delay_chains.tcl constraints/func.sdc \
  $(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO2_PARASITICS)/fast_1p32V_m40C.spef)
	$(call eco_round,$(ECO_RESULTS)/5_route.odb,$(ECO2_VARIANT),$(ECO2_PARASITICS),sizeup$(comma)swap)

# the finishing steps of each round's variant
define eco_finish
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/$$(FLOW_CONFIG) WORK_HOME=$$(CURDIR)/build/flow \
	  FLOW_VARIANT=$$($(1)_VARIANT) NUM_CORES=$$(NUM_CORES) do-finish do-gds
endef
$(foreach round,ECO ECO2,$(eval $(call eco_finish,$(round))))

# metal-only change on the signed-off variant, as a variant of its own that the finishing steps
# complete: METAL_ECO is the change's folder with change.tcl and spent.txt, and names the variant
METAL_ECO =
METAL_ECO_VARIANT = $(FINAL_VARIANT)_$(notdir $(patsubst %/,%,$(METAL_ECO)))
METAL_ECO_HOME = build/flow
METAL_ECO_START = $(FINAL_RESULTS)
METAL_ECO_PARASITICS = $(FINAL_OUT)/parasitics
METAL_ECO_RESULTS = $(METAL_ECO_HOME)/results/ihp-sg13g2/rudbeckia_eq/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS = $(METAL_ECO_HOME)/reports/ihp-sg13g2/rudbeckia_eq/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(METAL_ECO_HOME)/logs/ihp-sg13g2/rudbeckia_eq/$(METAL_ECO_VARIANT)
.PHONY: metal_eco metal_eco_spare_check metal_eco_base_layers
metal_eco:
	@test -n "$(METAL_ECO)" || { echo "metal_eco: set METAL_ECO to the change's folder"; exit 1; }
	$(MAKE) --no-print-directory $(METAL_ECO_RESULTS)/6_final.gds

# The netlist is the start's. Equivalence of a functional change needs the patched RTL's netlist
# in its place.
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_START)/6_final.odb $(METAL_ECO)/change.tcl $(METAL_ECO)/spent.txt \
  flow/metal_eco.tcl
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	cp $(METAL_ECO_START)/1_synth.v $(METAL_ECO_START)/1_synth.sdc $(METAL_ECO_RESULTS)/
	METAL_ECO_START=$(METAL_ECO_START)/6_final.odb METAL_ECO_SDC=$(METAL_ECO_START)/6_final.sdc \
	  METAL_ECO_PARASITICS=$(METAL_ECO_PARASITICS) METAL_ECO_CHANGE=$(METAL_ECO) METAL_ECO_RESULTS=$(METAL_ECO_RESULTS) \
	  METAL_ECO_REPORTS=$(METAL_ECO_REPORTS) FASTROUTE_TCL=flow/fastroute.tcl \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO_LOGS)/5_metal_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(METAL_ECO_HOME)) \
	  FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(NUM_CORES) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc

# the spare check on the change's variant, with the roles it used
metal_eco_spare_check:
	python3 scripts/spare_distance.py $(METAL_ECO_RESULTS)/6_final.def --spent $(METAL_ECO)/spent.txt

# every layer below Metal1 of the change's GDS against the start's
metal_eco_base_layers:
	$(PYTHON_EXE) scripts/base_layers.py $(METAL_ECO_START)/6_final.gds $(METAL_ECO_RESULTS)/6_final.gds

TIMING_STAGE = 3_3_place_gp

timing:
	PLACED_DB=$(RESULTS)/$(TIMING_STAGE).odb openroad -exit -no_init -threads $(NUM_CORES) \
	  flow/report_timing.tcl 2>&1 | tee build/flow/timing_$(TIMING_STAGE).log

# checks that CI runs on every landing
.PHONY: test bench cases model_tests script_tests signoff
# the function checks and tests run beside the flow (scripts/ci_test.sh)
test:
	bash scripts/ci_test.sh

bench:
	signoff run signoff/rudbeckia_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

model_tests:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

script_tests:
	python3 -m pytest -q -p no:cacheprovider scripts/test_compare_pins.py scripts/test_antenna_report.py \
	  scripts/test_spare_distance.py scripts/test_base_layers.py

cases:
	python3 model/gen_cases.py

# project checks outside the sign-off command
.PHONY: scan_sim scan_netlist xcheck antenna_strict
SCAN_STAGE = 6_final
SCAN_WORK = build/scan_sim/$(FLOW_VARIANT)
SCAN_NETLIST = $(SCAN_WORK)/$(SCAN_STAGE).v

# any stage after stitching, for example SCAN_STAGE=3_6_place_repair_timing
scan_sim: scan_netlist
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --work $(SCAN_WORK)

# written from the stage's database as it stands, so that the check never starts the flow
scan_netlist:
	mkdir -p $(SCAN_WORK)
	printf 'read_db %s\nwrite_verilog -remove_cells {} %s\n' $(RESULTS)/$(SCAN_STAGE).odb $(SCAN_NETLIST) \
	  > $(SCAN_WORK)/write_netlist.tcl
	openroad -exit -no_init $(SCAN_WORK)/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1 \
	  || { tail -2 $(SCAN_WORK)/write_netlist.log; exit 1; }

# antenna ratios of the stage's GDS by a stricter copy of the kit's deck, which also sees the nets
# into the srams and from the input pins (about 25 minutes on one thread)
antenna_strict:
	bash scripts/antenna_strict.sh $(RESULTS)/6_final.gds build/antenna/$(FLOW_VARIANT)

xcheck:
	XCHECK_WORK=build/xcheck/$(OUTLINE) bash scripts/reset_xcheck.sh

# every flip-flop of the signed-off variant within 150 um of a whole, unused spare group
.PHONY: spare_check
spare_check:
	python3 scripts/spare_distance.py $(FINAL_RESULTS)/6_final.def

# logic cells by unit (doc/unit_cells.rst), from a synthesis that keeps the hierarchy beside a flat one
# Both read one copy of the RTL, taken first, so that an edit during the run cannot make them differ.
UNITS_WORK = build/units
UNITS_REPORTS = $(UNITS_WORK)/flow/reports/ihp-sg13g2/rudbeckia_eq
UNITS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(UNITS_WORK)/flow NUM_CORES=2 VERILOG_FILES="$(addprefix $(CURDIR)/$(UNITS_WORK)/source/,$(RTL))"
.PHONY: unit_cells
unit_cells:
	rm -rf $(UNITS_WORK)
	mkdir -p $(UNITS_WORK)/source
	cp --parents $(RTL) $(UNITS_WORK)/source/
	{ git rev-parse --short HEAD && git diff --name-only HEAD -- $(RTL); } > $(UNITS_WORK)/revision.txt
	$(UNITS_ORFS) FLOW_VARIANT=hierarchical SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys
	$(UNITS_ORFS) FLOW_VARIANT=flat do-yosys-canonicalize do-yosys
	python3 scripts/unit_cells.py $(UNITS_REPORTS)/hierarchical/synth_stat.txt $(UNITS_REPORTS)/flat/synth_stat.txt \
	  --revision $(UNITS_WORK)/revision.txt --out doc/unit_cells.rst

# clock tree figures of the final database at both corners, with the sign-off run's parasitics
CLOCK_DB = $(RESULTS)/6_final.odb
clock_report:
	mkdir -p build/clock_report
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  [ -n "$$spef" ] || { echo "clock report: FAIL, no $$corner SPEF in $(SIGNOFF_OUT)/parasitics"; exit 1; }; \
	  DB=$(CLOCK_DB) SDC=constraints/func.sdc CORNER=$$corner SPEF=$$spef \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl \
	    > build/clock_report/$(FLOW_VARIANT)_$$corner.log 2>&1; status=$$?; \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components" build/clock_report/$(FLOW_VARIANT)_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# worst register paths between clk and clk_reg at both corners, with the sign-off run's parasitics,
# and how late or early clk_reg can reach its pin against clk
CROSSING_DB = $(RESULTS)/6_final.odb
.PHONY: crossing_report
crossing_report:
	mkdir -p build/crossing_report
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  [ -n "$$spef" ] || { echo "crossing report: FAIL, no $$corner SPEF in $(SIGNOFF_OUT)/parasitics"; exit 1; }; \
	  DB=$(CROSSING_DB) SDC=constraints/func.sdc CORNER=$$corner SPEF=$$spef \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/crossing_report.tcl \
	    > build/crossing_report/$(FLOW_VARIANT)_$$corner.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components" build/crossing_report/$(FLOW_VARIANT)_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# the whole sign-off from a clean checkout
# The routed design is extracted by the sign-off command, and two ECO rounds repair it, each on
# sign-off's parasitics of its start. The hand-off views of the last round's variant are written
# before the whole run, so that it compares the committed views with them, and the whole run and
# the project's own checks then judge that variant.
# for example --record, to renew runs/signoff.csv
SIGNOFF_FLAGS =
signoff: finish
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) --out $(PRE_ECO_OUT)
	$(MAKE) --no-print-directory eco
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT) --out $(ECO_OUT)
	$(MAKE) --no-print-directory eco2
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FINAL_VARIANT) --out $(FINAL_OUT)
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=$(FINAL_OUT)/parasitics
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory scan_sim FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory antenna_strict FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	  $(MAKE) --no-print-directory clock_report FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	  $(MAKE) --no-print-directory crossing_report FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	  $(MAKE) --no-print-directory spare_check || status=1; \
	  $(if $(filter reduced,$(OUTLINE)),$(MAKE) --no-print-directory floorplan_check || status=1; $(MAKE) --no-print-directory compare_pins || status=1;) \
	  exit $$status

# feed points of the static drop analysis, from the floorplan's grid
power_sources: $(RESULTS)/2_floorplan.odb
	FLOORPLAN_DB=$< SOURCES_TOML=signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).power.toml openroad -exit -no_init scripts/power_sources.tcl

# the reduced outline's floorplan and pins, against the base outline's
FLOORPLAN_CHECK_base =
FLOORPLAN_CHECK_reduced = --config flow/floorplan.mk --config flow/reduced.mk --target 0.56 --aspect 0
.PHONY: floorplan_check compare_pins handoff
floorplan_check:
	mkdir -p build/floorplan_check
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_3_place_gp.odb build/floorplan_check/$(FLOW_VARIANT).def \
	  > build/floorplan_check/$(FLOW_VARIANT).tcl
	openroad -exit -no_init build/floorplan_check/$(FLOW_VARIANT).tcl > build/floorplan_check/$(FLOW_VARIANT).log 2>&1 \
	  || { tail -2 build/floorplan_check/$(FLOW_VARIANT).log; exit 1; }
	python3 scripts/check_floorplan.py build/floorplan_check/$(FLOW_VARIANT).def $(FLOORPLAN_CHECK_$(OUTLINE)) \
	  --synth-stat build/flow/reports/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)/synth_stat.txt

PINS_BASE = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(BASE_VARIANT)_eco2/6_final.def
# When both outlines run side by side, the reduced one ends first: wait for the base outline's final
# GDS, which its flow writes after the DEF, for at most PINS_WAIT_MIN minutes, and fail after that.
PINS_WAIT_MIN = 150
compare_pins:
	mkdir -p $(HANDOFF)
	@for i in $$(seq $$(( $(PINS_WAIT_MIN) * 2 ))); do test -e $(dir $(PINS_BASE))6_final.gds && break; \
	  test $$i -eq 1 && echo "compare_pins: waiting for $(dir $(PINS_BASE))6_final.gds"; sleep 30; done; \
	  test -e $(dir $(PINS_BASE))6_final.gds || { echo "compare_pins: no $(dir $(PINS_BASE))6_final.gds after $(PINS_WAIT_MIN) minutes"; exit 1; }
	{ echo "generated by make compare_pins OUTLINE=reduced (scripts/compare_pins.py)"; \
	  python3 scripts/compare_pins.py $(PINS_BASE) $(FINAL_RESULTS)/6_final.def; } | tee $(HANDOFF)/pin_comparison.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# hand-off views of the signed-off variant: GDS, abstract, netlists, the sign-off run's SPEF, a
# timing model for each corner and the constraints by mode
HANDOFF = build/handoff/$(SIGNOFF_NAME_$(OUTLINE))
HANDOFF_PARASITICS = $(SIGNOFF_OUT)/parasitics
STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
CORNER_LIBS_slow_1p08V_125C = $(STDCELL_LIBS)_slow_1p08V_125C.lib $(SRAM_LIBS)_slow_1p08V_125C.lib
CORNER_LIBS_typ_1p20V_25C = $(STDCELL_LIBS)_typ_1p20V_25C.lib $(SRAM_LIBS)_typ_1p20V_25C.lib
CORNER_LIBS_fast_1p32V_m40C = $(STDCELL_LIBS)_fast_1p32V_m40C.lib $(SRAM_LIBS)_fast_1p32V_m55C.lib
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
define timing_model
cp $(HANDOFF_PARASITICS)/$(1).spef $(HANDOFF)/rudbeckia_eq_$(1).spef
	FINAL_DB=$(FINAL_RESULTS)/6_final.odb VIEWS=$(HANDOFF) CORNER=$(1) MODEL_SDC=constraints/model.sdc \
	  CORNER_SPEF=$(HANDOFF)/rudbeckia_eq_$(1).spef CORNER_LIBS="$(CORNER_LIBS_$(1))" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/write_timing_model.tcl \
	  > $(HANDOFF)/timing_model_$(1).log 2>&1 || { tail -3 $(HANDOFF)/timing_model_$(1).log; exit 1; }
	
endef
handoff:
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/rudbeckia_eq.gds
	cp $(RESULTS)/1_synth.v $(HANDOFF)/rudbeckia_eq.synth.v
	FINAL_DB=$(FINAL_RESULTS)/6_final.odb VIEWS=$(HANDOFF) openroad -exit -no_init flow/write_abstract.tcl \
	  > $(HANDOFF)/write_abstract.log 2>&1 || { tail -3 $(HANDOFF)/write_abstract.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),$(call timing_model,$(corner)))
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
