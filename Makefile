SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
RTL_DIR ?= rtl
NUM_CORES := 8

export BUILD_DIR := build/flow
export FLOW_HOME
KEYS := $(BUILD_DIR)/keys
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAMP := $(PYTHON) scripts/stamp.py
DONT_USE := $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' flow/settings.tcl)
SDC := constraints/icc_func.sdc constraints/icc_shift.sdc constraints/icc_common.sdc
COMMON := flow/open.tcl flow/settings.tcl

.PHONY: synth floorplan place timing check-floorplan ci-flow FORCE
FORCE:

$(BUILD_DIR) $(KEYS) $(LOGS) $(REPORTS):
	mkdir -p $@

# synthesis
ORFS_WORK := $(PROJECT_ROOT)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/icc/base
ORFS := env -u MAKEFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) RTL_DIR=$(abspath $(RTL_DIR)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

$(KEYS)/synth.key: FORCE | $(KEYS)
	@$(STAMP) $@ $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk \
	  "DONT_USE_CELLS=$(DONT_USE)" "FLOW_HOME=$(FLOW_HOME)"

$(BUILD_DIR)/1_synth.odb: $(KEYS)/synth.key | $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	COUNT_DB=$@ COUNT_REPORT=$(REPORTS)/1_synth_cells.txt $(OPENROAD) scripts/count_cells.tcl

synth: $(BUILD_DIR)/1_synth.odb

# own stages: name, script, input, output, other inputs
define stage
$(KEYS)/$(1).key: $(BUILD_DIR)/$(3) FORCE | $(KEYS)
	@$(STAMP) $$@ flow/$(2) $(COMMON) $(BUILD_DIR)/$(3) $(4)

$(BUILD_DIR)/$(1).odb: $(KEYS)/$(1).key | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(2) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,floorplan.tcl,1_synth.odb))
$(eval $(call stage,2_2_macros,macros.tcl,2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins.tcl,2_2_macros.odb))
$(eval $(call stage,3_pdn,pdn.tcl,2_3_pins.odb))
$(eval $(call stage,3_scan_swap,scan_swap.tcl,3_pdn.odb))
$(eval $(call stage,4_global_place,global_place.tcl,3_scan_swap.odb,$(SDC)))
$(eval $(call stage,4_scan_stitch,scan_stitch.tcl,4_global_place.odb))
$(eval $(call stage,5_detail_place,detail_place.tcl,4_scan_stitch.odb,$(SDC)))

floorplan: $(BUILD_DIR)/3_pdn.odb

# placed timing and size
$(KEYS)/place_reports.key: $(BUILD_DIR)/5_detail_place.odb FORCE | $(KEYS)
	@$(STAMP) $@ flow/report_timing.tcl scripts/count_cells.tcl $(COMMON) $(SDC) $(BUILD_DIR)/5_detail_place.odb

$(REPORTS)/5_detail_place_cells.txt: $(KEYS)/place_reports.key
	for mode in func shift; do \
	  TIMING_DB=5_detail_place.odb TIMING_MODE=$$mode $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/5_timing_$$mode.log; \
	done
	COUNT_DB=$(BUILD_DIR)/5_detail_place.odb COUNT_REPORT=$@ $(OPENROAD) scripts/count_cells.tcl

place: $(REPORTS)/5_detail_place_cells.txt
	cat $(REPORTS)/5_detail_place_func.summary.txt

timing: place

check-floorplan: $(BUILD_DIR)/5_detail_place.odb
	CHECK_DB=5_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# CI runs the flow through global placement and scan stitching, then fails on any of the flow checks.
ci-flow: $(BUILD_DIR)/4_scan_stitch.odb
	status=0; \
	for mode in func shift; do \
	  CHECK_DB=4_scan_stitch.odb CHECK_MODE=$$mode $(OPENROAD) scripts/check_flow.tcl 2>&1 \
	    | tee $(LOGS)/check_flow_$$mode.log || status=1; \
	done; \
	exit $$status

# checks of every landing
SIGNOFF_CONFIG := signoff/icc.toml

.PHONY: ci model-test function early check-placed
model-test:
	$(PYTHON) -m unittest discover -s model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_scan_stitch.odb --out build/signoff/early -j $(NUM_CORES)

check-placed: ci-flow
	CHECK_DB=4_scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_placed.log

ci: model-test function ci-flow early check-placed
