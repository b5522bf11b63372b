SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
RTL_DIR ?= rtl
# Thread counts, pinned, since a run repeats exactly only at a fixed count: 1.0's stages with 8 (as in runs R5 and
# R8) and everything of the ECO with 12 (as in run R8).
NUM_CORES := 8
ECO_CORES := 12

# The compact derivative (release 2.0) runs this same flow with a settings file of its own, read after
# flow/settings.tcl by flow/variant.tcl, in a build folder of its own: its targets (make compact and the rest, below)
# call make with VARIANT=compact. With no VARIANT, every command and stage key is that of 1.0 and 1.1.
VARIANT ?=
ifeq ($(VARIANT),compact)
VARIANT_SETTINGS := flow/compact.tcl
export BUILD_DIR := build/compact/flow
LAYOUT_TARGET := icc-compact
VIEWS_RELEASE := release 2.0, icc-compact, compact derivative of 1.1 on a 226.8 x 90.72 um outline
else ifeq ($(VARIANT),)
export BUILD_DIR := build/flow
LAYOUT_TARGET := icc
else
$(error unknown VARIANT $(VARIANT))
endif
VARIANT_RUN := $(if $(VARIANT_SETTINGS),flow/variant.sh $(VARIANT_SETTINGS))
export FLOW_HOME
KEYS := $(BUILD_DIR)/keys
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

OPENROAD := $(VARIANT_RUN) openroad -exit -no_init -threads $(NUM_CORES)
# n under make -n. A recipe line that calls make runs under make -n as well, so the sign-off in such a line only
# prints itself then; stamps run under make -n too, so that a dry run lists only the stages whose inputs changed.
DRY_RUN := $(if $(filter-out -%,$(firstword $(MAKEFLAGS))),$(findstring n,$(firstword $(MAKEFLAGS))))
STAMP := STAMP_DRY_RUN=$(DRY_RUN) $(PYTHON) scripts/stamp.py
DONT_USE := $(shell sed -n 's/^set dont_use_cells {\(.*\)}/\1/p' flow/settings.tcl)
SDC := constraints/icc_func.sdc constraints/icc_shift.sdc constraints/icc_common.sdc
COMMON := flow/open.tcl flow/settings.tcl $(if $(VARIANT_SETTINGS),$(VARIANT_SETTINGS) flow/variant.tcl flow/variant.sh)

.PHONY: synth floorplan place timing check-floorplan ci-flow cts route final check-clock-tree FORCE
FORCE:

$(BUILD_DIR) $(KEYS) $(LOGS) $(REPORTS):
	mkdir -p $@

# synthesis
ORFS_WORK := $(PROJECT_ROOT)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/icc/base
ORFS := env -u MAKEFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) RTL_DIR=$(abspath $(RTL_DIR)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(SYNTH_SETTINGS)

ifeq ($(VARIANT),compact)
# The derivative's netlist is the synthesized 1.1 netlist: the synthesis of the patched source (make eco-synth),
# which the derivative's targets run first.
$(BUILD_DIR)/1_synth.odb: build/eco/flow/1_synth.odb | $(BUILD_DIR) $(LOGS) $(REPORTS)
	cp build/eco/flow/1_synth.v $(BUILD_DIR)/1_synth.v
	cp $< $@
	COUNT_DB=$@ COUNT_REPORT=$(REPORTS)/1_synth_cells.txt $(OPENROAD) scripts/count_cells.tcl
else
$(KEYS)/synth.key: FORCE | $(KEYS)
	+@$(STAMP) $@ $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk \
	  "DONT_USE_CELLS=$(DONT_USE)" "FLOW_HOME=$(FLOW_HOME)" $(SYNTH_SETTINGS)

$(BUILD_DIR)/1_synth.odb: $(KEYS)/synth.key | $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	COUNT_DB=$@ COUNT_REPORT=$(REPORTS)/1_synth_cells.txt $(OPENROAD) scripts/count_cells.tcl
endif

synth: $(BUILD_DIR)/1_synth.odb

# own stages: name, script, input, other inputs, and a second script that the derivative runs on the stage's output
define stage
$(KEYS)/$(1).key: $(BUILD_DIR)/$(3) FORCE | $(KEYS)
	+@$(STAMP) $$@ flow/$(2) $(COMMON) $(BUILD_DIR)/$(3) $(4) $(5)

$(BUILD_DIR)/$(1).odb: $(KEYS)/$(1).key | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(2) 2>&1 | tee $(LOGS)/$(1).log
	$(if $(5),$(OPENROAD) $(5) 2>&1 | tee $(LOGS)/$(1)_$(notdir $(basename $(5))).log)
endef

# The derivative orders each strip's scan chain by clock leaf once the tree is built (doc/plan.rst, Compact
# derivative).
SCAN_ORDER := $(if $(VARIANT),flow/scan_order.tcl)

$(eval $(call stage,2_1_floorplan,floorplan.tcl,1_synth.odb))
$(eval $(call stage,2_2_macros,macros.tcl,2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins.tcl,2_2_macros.odb))
$(eval $(call stage,3_pdn,pdn.tcl,2_3_pins.odb))
$(eval $(call stage,3_scan_swap,scan_swap.tcl,3_pdn.odb))
$(eval $(call stage,4_global_place,global_place.tcl,3_scan_swap.odb,$(SDC)))
$(eval $(call stage,4_scan_stitch,scan_stitch.tcl,4_global_place.odb))
$(eval $(call stage,5_detail_place,detail_place.tcl,4_scan_stitch.odb,$(SDC)))
$(eval $(call stage,6_1_clock_tree,cts.tcl,5_detail_place.odb,$(SDC),$(SCAN_ORDER)))
$(eval $(call stage,6_cts,cts_repair.tcl,6_1_clock_tree.odb,$(SDC)))
$(eval $(call stage,7_global_route,global_route.tcl,6_cts.odb,$(SDC)))
$(eval $(call stage,8_detail_route,detail_route.tcl,7_global_route.odb))
$(eval $(call stage,9_eco,eco.tcl,8_detail_route.odb,$(SDC) $(BUILD_DIR)/8_detail_route.spef))

# The ECO reads parasitics extracted in a session of its own.
$(BUILD_DIR)/8_detail_route.spef: $(BUILD_DIR)/8_detail_route.odb flow/extract.tcl
	EXTRACT_DB=8_detail_route.odb $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log

$(KEYS)/9_eco.key: $(BUILD_DIR)/8_detail_route.spef

floorplan: $(BUILD_DIR)/3_pdn.odb

# placed timing and size
$(KEYS)/place_reports.key: $(BUILD_DIR)/5_detail_place.odb FORCE | $(KEYS)
	+@$(STAMP) $@ flow/report_timing.tcl scripts/count_cells.tcl $(COMMON) $(SDC) $(BUILD_DIR)/5_detail_place.odb

$(REPORTS)/5_detail_place_cells.txt: $(KEYS)/place_reports.key
	for mode in func shift; do \
	  TIMING_DB=5_detail_place.odb TIMING_MODE=$$mode $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/5_timing_$$mode.log; \
	done
	COUNT_DB=$(BUILD_DIR)/5_detail_place.odb COUNT_REPORT=$@ $(OPENROAD) scripts/count_cells.tcl

place: $(REPORTS)/5_detail_place_cells.txt
	cat $(REPORTS)/5_detail_place_func.summary.txt

timing: place

# timing after each later stage, both modes at the slow and fast corners
define stage_reports
$(KEYS)/$(1)_reports.key: $(BUILD_DIR)/$(1).odb FORCE | $(KEYS)
	+@$$(STAMP) $$@ flow/report_timing.tcl $(COMMON) $(SDC) $(BUILD_DIR)/$(1).odb

$(REPORTS)/$(1)_timing.txt: $(KEYS)/$(1)_reports.key | $(LOGS) $(REPORTS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    TIMING_DB=$(1).odb TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner $(OPENROAD) flow/report_timing.tcl 2>&1 \
	      | tee $(LOGS)/$(1)_timing_$$$${mode}_$$$$corner.log | sed -n '/^worst slack max/,/^failing hold/p' \
	      | sed "s/^/$$$$mode $$$$corner  /"; \
	  done; \
	done > $$@.partial
	mv $$@.partial $$@
endef

$(eval $(call stage_reports,6_cts))
$(eval $(call stage_reports,7_global_route))
$(eval $(call stage_reports,8_detail_route))
$(eval $(call stage_reports,9_eco))

cts: $(REPORTS)/6_cts_timing.txt
	cat $<
	$(MAKE) check-clock-tree CLOCK_DB=6_cts.odb

# pix_clk insertion delay and skew at the slow corner, over every register and SRAM clock pin
CLOCK_DB ?= final.odb
CHECK_BUILD ?= $(BUILD_DIR)
CHECK_LOGS := $(CHECK_BUILD)/logs
check-clock-tree: $(CHECK_BUILD)/$(CLOCK_DB)
	BUILD_DIR=$(CHECK_BUILD) CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/check_clock_tree.log

route: $(REPORTS)/8_detail_route_timing.txt
	cat $<

# final database, netlist, DEF, GDS and picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ROUTE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(KEYS)/final.key: $(BUILD_DIR)/9_eco.odb FORCE | $(KEYS)
	+@$(STAMP) $@ flow/final.tcl $(COMMON) $(BUILD_DIR)/9_eco.odb

$(BUILD_DIR)/final.odb: $(KEYS)/final.key | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# stream: build folder, GDS, log folder
define stream
	mkdir -p $(1)/klayout
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout/asap7.lyt --lef-files $(ROUTE_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=icc -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(2) \
	  -rd tech_file=$(1)/klayout/asap7.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3)/final_gds.log
endef

# The derivative's GDS is written with the dates of its library and cell records at zero, so that its MD5 repeats
# from run to run; scripts/gds_checksum.py gives the same dateless MD5 for any GDS.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	$(call stream,$(BUILD_DIR),$(if $(VARIANT),$(@:.gds=.dated.gds),$@),$(LOGS))
	$(if $(VARIANT),$(PYTHON) scripts/gds_checksum.py $(@:.gds=.dated.gds) --zero-dates $@ \
	  | tee $(LOGS)/final_gds_checksum.txt)
	$(if $(VARIANT),rm $(@:.gds=.dated.gds))

# the routed picture shows M4 and M5 alone, with the video bus between the SRAM groups and the pins of every edge,
# in two sizes
$(BUILD_DIR)/routed.png: $(BUILD_DIR)/final.odb scripts/layout_image.tcl scripts/layout_view.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.5 IMAGE_WIRES=1 IMAGE_LAYERS="M4 M5" IMAGE_DB=final.odb IMAGE_FILE=$@ \
	  $(VARIANT_RUN) openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/routed_image.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.2 IMAGE_WIRES=1 IMAGE_LAYERS="M4 M5" IMAGE_DB=final.odb \
	  IMAGE_FILE=$(BUILD_DIR)/routed_large.png $(VARIANT_RUN) openroad -no_init -exit scripts/layout_image.tcl \
	  >> $(LOGS)/routed_image.log 2>&1

check-gds: $(CHECK_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_gds.py $(CHECK_BUILD)/final.gds $(CHECK_BUILD)/final.def 2>&1 \
	  | tee $(CHECK_LOGS)/check_gds.log

final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/routed.png $(REPORTS)/9_eco_timing.txt
	cat $(REPORTS)/9_eco_timing.txt
	$(MAKE) check-clock-tree CLOCK_DB=final.odb

check-floorplan: $(BUILD_DIR)/5_detail_place.odb
	LAYOUT_TARGET=$(LAYOUT_TARGET) CHECK_DB=5_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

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

.PHONY: ci model-test gds-test function early check-placed
model-test:
	$(PYTHON) -m unittest discover -s model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_scan_stitch.odb --out build/signoff/early -j $(NUM_CORES)

check-placed: ci-flow
	LAYOUT_TARGET=$(LAYOUT_TARGET) CHECK_DB=4_scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_placed.log

gds-test:
	$(PYTHON) -m unittest discover -s tests/gds

ci: model-test gds-test function eco-function ci-flow early check-placed

# hand-off views: netlist, parasitics, abstract and layout, then the constraints of each mode and one timing model a
# corner, each in an openroad process of its own
VIEWS_DB ?= final.odb
VIEWS_GDS ?= $(CHECK_BUILD)/$(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_OPENROAD := $(VARIANT_RUN) openroad -exit -no_init -threads 4
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: views check-models check-pins

$(CHECK_BUILD)/keys/views.key: $(CHECK_BUILD)/$(VIEWS_DB) $(VIEWS_GDS) FORCE
	+@$(STAMP) $@ flow/views.tcl flow/views_sdc.tcl flow/views_lib.tcl constraints/icc_views.sdc $(COMMON) $(SDC) \
	  $(CHECK_BUILD)/$(VIEWS_DB) $(VIEWS_GDS) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(if $(VIEWS_RELEASE),scripts/views_header.py scripts/gds_checksum.py "VIEWS_RELEASE=$(VIEWS_RELEASE)")

$(VIEWS_DIR)/icc_ff.lib: $(CHECK_BUILD)/keys/views.key
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(CHECK_LOGS)
	export BUILD_DIR=$(CHECK_BUILD) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR); \
	$(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(CHECK_LOGS)/views.log; \
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/icc.gds;) \
	cp $(CHECK_BUILD)/scan_chains.txt $(VIEWS_DIR)/icc_scan_chains.txt; \
	for mode in func shift; do \
	  VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(CHECK_LOGS)/views_$$mode.log; \
	done; \
	for corner in ss tt ff; do \
	  VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views_lib.tcl 2>&1 | tee $(CHECK_LOGS)/views_$$corner.log; \
	done
	$(if $(VIEWS_RELEASE),$(PYTHON) scripts/views_header.py $(VIEWS_DIR) "$(VIEWS_RELEASE)")

views: $(VIEWS_DIR)/icc_ff.lib

check-models: views
	VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit scripts/check_models.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/check_models.log

check-pins: views
	$(PYTHON) scripts/check_pins.py $(VIEWS_DIR)/icc.lef $(VIEWS_DIR)/icc.v $(TECH_LEF) 2>&1 \
	  | tee $(CHECK_LOGS)/check_pins.log

# own checks of the final layout
FINAL_DB := $(CHECK_BUILD)/final.odb
CHECKS_DIR ?= build/checks

.PHONY: checks check-gds check-scan check-fourstate check-vt check-layout check-link signoff
check-scan: $(FINAL_DB)
	SCAN_WORK=$(CHECKS_DIR)/scan SCAN_CHAINS=$(CHECK_BUILD)/scan_chains.txt tests/scan/run.sh $(FINAL_DB) 2>&1 \
	  | tee $(CHECK_LOGS)/check_scan.log

# The four-state check names its RTL apart from RTL_DIR, which the checks' sub-make must not change: with it, 1.0's
# synthesis key would see the patched RTL and rebuild the released flow.
FOURSTATE_RTL ?= $(RTL_DIR)
check-fourstate:
	mkdir -p $(CHECK_LOGS)
	FOURSTATE_WORK=$(CHECKS_DIR)/fourstate tests/fourstate/run.sh $(FOURSTATE_RTL) 2>&1 | tee $(CHECK_LOGS)/check_fourstate.log

check-vt: $(FINAL_DB)
	BUILD_DIR=$(CHECK_BUILD) VT_DB=$(FINAL_DB) $(OPENROAD) scripts/check_vt.tcl 2>&1 | tee $(CHECK_LOGS)/check_vt.log

FLOORPLAN_REPORT ?= $(CHECK_BUILD)/reports/floorplan.txt
check-layout: $(FINAL_DB)
	BUILD_DIR=$(CHECK_BUILD) CHECK_DB=final.odb FLOORPLAN_REPORT=$(FLOORPLAN_REPORT) LAYOUT_TARGET=$(LAYOUT_TARGET) \
	  $(OPENROAD) \
	  scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/check_layout.log

# the abutted link in both modes, each corner in a session of its own
check-link: $(FINAL_DB)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    BUILD_DIR=$(CHECK_BUILD) LINK_DB=$(FINAL_DB) LINK_SPEF=$(CHECK_BUILD)/final.spef LINK_MODE=$$mode \
	      LINK_CORNER=$$corner $(OPENROAD) scripts/check_link.tcl 2>&1 \
	      | tee $(CHECK_LOGS)/check_link_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

checks:
	status=0; \
	for check in check-gds check-scan check-fourstate check-clock-tree check-vt check-layout check-link check-models \
	  check-pins; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# the whole sign-off: every check of the command in both modes, then the own checks
SIGNOFF_OUT := build/signoff/icc

# configuration, output folder, log, threads
define signoff_run
$(if $(DRY_RUN),echo "dry run: signoff run $(1) --out $(2)",signoff run $(1) --out $(2) -j $(4) \
  $(if $(RECORD),--record) 2>&1 | tee $(3))
endef

# The own checks of both databases come first, since they write the views, whose header names the commit and any
# change in the tree; --record then changes runs/signoff.csv.
signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/routed.png $(REPORTS)/9_eco_timing.txt
	status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(LOGS)/signoff.log,$(NUM_CORES)) || status=1; \
	$(call signoff_run,$(ECO_CONFIG),$(ECO)/signoff/icc-clamp,$(ECO_LOGS)/signoff.log,$(ECO_CORES)) || status=1; \
	exit $$status

# release 1.1: the output clamp, as an ECO on the released routed database
# The ECO's synthesis runs this file again with the ECO's build folder, where only the synthesis rules are wanted.
ifneq ($(BUILD_DIR),build/eco/flow)
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_KEYS := $(ECO_FLOW)/keys
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG := signoff/icc_clamp.toml
ECO_OPENROAD := BUILD_DIR=$(ECO_FLOW) openroad -exit -no_init -threads $(ECO_CORES)
RELEASED := $(BUILD_DIR)/final.odb

.PHONY: eco-source eco-synth eco eco-function eco-checks eco-signoff eco-views eco-frozen

# patched copy of the sources, with a design description that names it
$(ECO)/source.key: FORCE
	+@$(STAMP) $@ $(ECO_PATCHES) eco/design.py design.json $(sort $(wildcard rtl/*.sv)) tb/icc_tb.sv \
	  model/icc_model.py model/test_icc_model.py

$(ECO)/design.json: $(ECO)/source.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	$(PYTHON) eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.partial
	mv $@.partial $@

eco-source: $(ECO)/design.json

eco-function: eco-source
	$(PYTHON) -m unittest discover -s $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO)/signoff/function -j $(NUM_CORES)

# the patched RTL with the settings of 1.0, but mapped by ABC's delay script at half the period
ECO_SYNTH_SETTINGS := ABC_AREA=1 ABC_CLOCK_PERIOD_IN_PS=420
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_FLOW) RTL_DIR=$(ECO_SRC)/rtl SYNTH_SETTINGS="$(ECO_SYNTH_SETTINGS)" \
	  NUM_CORES=$(ECO_CORES)

$(ECO_FLOW)/1_synth.v: eco-synth

# changed registers and their cones
$(ECO_KEYS)/cones.key: $(ECO_FLOW)/1_synth.v FORCE
	+@$(STAMP) $@ eco/cone_diff.py $(BUILD_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/cones.json: $(ECO_KEYS)/cones.key
	mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) eco/cone_diff.py --old $(BUILD_DIR)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --simulate 5120 --out $@ --report $(ECO_FLOW)/reports/cones.txt

ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

$(ECO_KEYS)/1_netlist.key: $(ECO_FLOW)/cones.json $(RELEASED) FORCE
	+@$(STAMP) $@ eco/netlist.tcl eco/lists.tcl $(COMMON) $(ECO_FLOW)/cones.json $(RELEASED) $(BUILD_DIR)/scan_chains.txt $(SDC)

$(ECO_FLOW)/1_netlist.odb: $(ECO_KEYS)/1_netlist.key
	mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	ECO_RELEASED=$(RELEASED) $(ECO_OPENROAD) eco/netlist.tcl 2>&1 | tee $(ECO_LOGS)/1_netlist.log

# routing of the changed nets in the database, against every other wire fixed
ECO_ROUTE := eco/route.sh eco/route.tcl eco/lists.tcl eco/new_violations.py

$(ECO_FLOW)/released_drc.rpt: $(RELEASED) eco/check_drc.tcl eco/check_drc.sh eco/lists.tcl
	NUM_CORES=$(ECO_CORES) eco/check_drc.sh $(RELEASED) $@

$(ECO_KEYS)/2_route.key: $(ECO_FLOW)/1_netlist.odb $(ECO_FLOW)/released_drc.rpt FORCE
	+@$(STAMP) $@ $(ECO_ROUTE) $(COMMON) $(ECO_FLOW)/1_netlist.odb $(ECO_FLOW)/released_drc.rpt

$(ECO_FLOW)/2_route.odb: $(ECO_KEYS)/2_route.key
	BUILD_DIR=$(ECO_FLOW) NUM_CORES=$(ECO_CORES) eco/route.sh 2 1_netlist.odb 1_touched.txt 1_added.txt 2>&1 \
	  | tee $(ECO_LOGS)/2_route.log

# The router's checker on the four strips after each routing stage, against the released database's markers. The
# router does not check one fixed shape against another, so a cell under or beside a fixed wire shows only here, and
# stops the flow before extraction. After the first stage, a marker between a cell and a net that is no clock net is
# left to the second: the repair lists that net to be routed again (reports/2_route_mend.txt).
ECO_CHECK_DRC := eco/check_drc.sh eco/check_drc.tcl eco/lists.tcl eco/new_violations.py eco/unseen_violations.py

# stage, then the mend list that the second stage's check writes beside its report
define route_check
	NUM_CORES=$(ECO_CORES) eco/check_drc.sh $(ECO_FLOW)/$(1)_route.odb $(ECO_FLOW)/reports/$(1)_route_drc_all.rpt
	$(PYTHON) eco/unseen_violations.py $(ECO_FLOW)/released_drc.rpt $(ECO_FLOW)/reports/$(1)_route_drc_all.rpt \
	  $(ECO_FLOW)/reports/$(1)_route_drc_all.rpt.clock_nets $(ECO_FLOW)/reports/$(1)_route_check.txt.partial $(2)
	mv $(ECO_FLOW)/reports/$(1)_route_check.txt.partial $(ECO_FLOW)/reports/$(1)_route_check.txt
endef

# The mend list is a target of the first stage's check with its report, so that a folder whose report predates the
# list runs the check again instead of stopping the repair's stamp on a missing input.
$(ECO_FLOW)/reports/2_route_check.txt $(ECO_FLOW)/reports/2_route_mend.txt &: $(ECO_FLOW)/2_route.odb \
  $(ECO_FLOW)/released_drc.rpt $(ECO_CHECK_DRC)
	$(call route_check,2,$(ECO_FLOW)/reports/2_route_mend.txt)

$(ECO_FLOW)/reports/3_route_check.txt: $(ECO_FLOW)/3_route.odb $(ECO_FLOW)/released_drc.rpt $(ECO_CHECK_DRC)
	$(call route_check,3)

$(ECO_FLOW)/2_route.spef: $(ECO_FLOW)/2_route.odb $(ECO_FLOW)/reports/2_route_check.txt flow/extract.tcl
	EXTRACT_DB=2_route.odb $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/2_extract.log

# timing repair of the new cells on extracted parasitics, and routing of the nets that it changed
$(ECO_KEYS)/3_repair.key: $(ECO_FLOW)/2_route.odb $(ECO_FLOW)/2_route.spef $(ECO_FLOW)/reports/2_route_mend.txt FORCE
	+@$(STAMP) $@ eco/repair.tcl $(ECO_ROUTE) $(COMMON) $(SDC) $(ECO_FLOW)/2_route.odb $(ECO_FLOW)/2_route.spef \
	  $(ECO_FLOW)/reports/2_route_mend.txt

$(ECO_FLOW)/3_route.odb: $(ECO_KEYS)/3_repair.key
	$(ECO_OPENROAD) eco/repair.tcl 2>&1 | tee $(ECO_LOGS)/3_repair.log
	if [ -s $(ECO_FLOW)/3_reroute.txt ]; then \
	  BUILD_DIR=$(ECO_FLOW) NUM_CORES=$(ECO_CORES) eco/route.sh 3 3_repair.odb 3_reroute.txt 3_repaired.txt 2>&1 \
	    | tee $(ECO_LOGS)/3_route.log; \
	else \
	  cp $(ECO_FLOW)/3_repair.odb $@; \
	fi

# fill, DEF, netlist and parasitics
# the last setup misses at SS, closed by flavor swaps that move no cell and no wire
$(ECO_FLOW)/3_route.spef: $(ECO_FLOW)/3_route.odb $(ECO_FLOW)/reports/3_route_check.txt flow/extract.tcl
	EXTRACT_DB=3_route.odb $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/3_extract.log

$(ECO_KEYS)/4_swap.key: $(ECO_FLOW)/3_route.odb $(ECO_FLOW)/3_route.spef FORCE
	+@$(STAMP) $@ eco/swap.tcl eco/lists.tcl $(COMMON) $(SDC) $(ECO_FLOW)/3_route.odb $(ECO_FLOW)/3_route.spef

$(ECO_FLOW)/4_swap.odb: $(ECO_KEYS)/4_swap.key
	$(ECO_OPENROAD) eco/swap.tcl 2>&1 | tee $(ECO_LOGS)/4_swap.log

$(ECO_KEYS)/final.key: $(ECO_FLOW)/4_swap.odb FORCE
	+@$(STAMP) $@ eco/final.tcl $(COMMON) $(ECO_FLOW)/4_swap.odb

$(ECO_FLOW)/final.odb: $(ECO_KEYS)/final.key
	$(ECO_OPENROAD) eco/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	$(call stream,$(ECO_FLOW),$@,$(ECO_LOGS))

$(ECO_FLOW)/routed.png: $(ECO_FLOW)/final.odb scripts/layout_image.tcl scripts/layout_view.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_FLOW) IMAGE_RESOLUTION=0.2 IMAGE_WIRES=0 \
	  IMAGE_DB=final.odb IMAGE_FILE=$@ IMAGE_HIGHLIGHT=$(ECO_FLOW)/added_cells.txt \
	  openroad -no_init -exit scripts/layout_image.tcl > $(ECO_LOGS)/routed_image.log 2>&1

# timing of the ECO database as routed, both modes at the slow and fast corners, a session each
$(ECO_FLOW)/reports/final_timing.txt: $(ECO_FLOW)/final.odb flow/report_timing.tcl
	for mode in func shift; do \
	  for corner in slow fast; do \
	    TIMING_DB=final.odb TIMING_MODE=$$mode TIMING_CORNER=$$corner $(ECO_OPENROAD) \
	      flow/report_timing.tcl 2>&1 | tee $(ECO_LOGS)/final_timing_$${mode}_$$corner.log \
	      | sed -n '/^worst slack max/,/^failing hold/p' | sed "s/^/$$mode $$corner  /"; \
	  done; \
	done > $@.partial
	mv $@.partial $@

eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/routed.png $(ECO_FLOW)/reports/final_timing.txt
	cat $(ECO_FLOW)/reports/final_timing.txt

# the removed cells that the ECO's frozen placement allows, from the ECO stage's report
eco-frozen: $(ECO_FLOW)/1_netlist.odb
	$(PYTHON) eco/frozen.py $(ECO_FLOW)/reports/netlist.txt $(RELEASED) > signoff/icc_clamp.frozen.toml

ECO_CHECKS := CHECK_BUILD=$(ECO_FLOW) CHECKS_DIR=$(ECO)/checks FOURSTATE_RTL=$(ECO_SRC)/rtl VIEWS_DIR=$(ECO)/views \
  FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt NUM_CORES=$(ECO_CORES)

eco-checks: eco
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-views: eco
	$(MAKE) --no-print-directory check-models check-pins $(ECO_CHECKS)

eco-signoff: eco
	status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	$(call signoff_run,$(ECO_CONFIG),$(ECO)/signoff/icc-clamp,$(ECO_LOGS)/signoff.log,$(ECO_CORES)) || status=1; \
	exit $$status
endif

# release 2.0: the compact derivative icc-compact, the function of 1.1 on a 226.8 x 90.72 um outline, built from the
# synthesized 1.1 netlist by the flow above with flow/compact.tcl (VARIANT=compact) in build/compact
ifeq ($(VARIANT),)
COMPACT := build/compact
COMPACT_CORES := 8
COMPACT_CONFIG := signoff/icc_compact.toml
COMPACT_LOGS := $(COMPACT)/flow/logs
COMPACT_MAKE := $(MAKE) --no-print-directory VARIANT=compact NUM_CORES=$(COMPACT_CORES) CHECKS_DIR=$(COMPACT)/checks \
  VIEWS_DIR=$(COMPACT)/views FOURSTATE_RTL=$(ECO_SRC)/rtl

.PHONY: compact-synth compact-place compact-ci-flow compact-early compact-route compact compact-checks compact-views \
  compact-signoff

compact-synth: eco-synth

# placed timing and size, then the global routing stage's timing: where the floorplan is judged
compact-place: compact-synth
	$(COMPACT_MAKE) place check-floorplan

compact-route: compact-synth
	$(COMPACT_MAKE) $(COMPACT)/flow/reports/7_global_route_timing.txt
	cat $(COMPACT)/flow/reports/7_global_route_timing.txt

# CI: the derivative through global placement and scan stitching with the flow and floorplan checks, then the sign-off
# command's early checks on that database
compact-ci-flow: compact-synth
	status=0; \
	$(COMPACT_MAKE) ci-flow || status=1; \
	$(COMPACT_MAKE) check-placed || status=1; \
	exit $$status

compact-early: compact-ci-flow
	signoff run $(COMPACT_CONFIG) --early $(COMPACT)/flow/4_scan_stitch.odb --out $(COMPACT)/signoff/early \
	  -j $(COMPACT_CORES)

ci: compact-early

compact: compact-synth
	$(COMPACT_MAKE) final

compact-checks: compact
	$(COMPACT_MAKE) checks

compact-views: compact
	$(COMPACT_MAKE) check-models check-pins

compact-signoff: compact
	status=0; \
	$(COMPACT_MAKE) checks || status=1; \
	$(call signoff_run,$(COMPACT_CONFIG),$(COMPACT)/signoff/icc-compact,$(COMPACT_LOGS)/signoff.log,$(COMPACT_CORES)) \
	  || status=1; \
	exit $$status
endif
