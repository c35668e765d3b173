export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES = 8
FLOW_VARIANT = base

RESULTS = build/flow/results/ihp-sg13g2/rudbeckia_eq/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOOR_FILES = flow/config.mk flow/geometry.tcl flow/floorplan.tcl flow/pins.tcl flow/make_tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl constraints/func.sdc

.PHONY: synth floorplan global_place place place_repair cts route finish timing

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
place_repair: $(RESULTS)/3_6_place_repair_timing.odb

$(RESULTS)/1_synth.v: design.json $(RTL) flow/synth.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(FLOOR_FILES)
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/after_global_place.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

cts route finish:
	@echo "make $@: the flow ends at placement with timing repair (make place_repair); $@ is not scripted yet" >&2
	@exit 1

TIMING_STAGE = 3_3_place_gp

timing:
	PLACED_DB=$(RESULTS)/$(TIMING_STAGE).odb openroad -exit -no_init -threads $(NUM_CORES) \
	  flow/report_timing.tcl 2>&1 | tee build/flow/timing_$(TIMING_STAGE).log

# checks that CI runs on every landing
.PHONY: test bench cases model_tests signoff
test: bench model_tests
	bash scripts/ci_flow.sh

bench:
	signoff run signoff/rudbeckia_eq.toml --only lock,design,bench,mutants --out build/signoff/ci_function

model_tests:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	python3 model/gen_cases.py

# the whole sign-off; every stage after placement is still open
signoff:
	signoff run signoff/rudbeckia_eq.toml --out build/signoff/rudbeckia_eq
