# Tonale-TPG implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= tpg_slice
THREADS ?= 4
SDC_MODE ?= merged
SDC ?= flow/sdc/$(LEVEL).sdc
# Slice views come from its latest database, so that a later target never
# writes them again from the placed slice
VIEWS_FROM ?= $(if $(wildcard build/tpg_slice/final.odb),final,place)
MODES := func shift

# The top's settings that every level's placement stamps list, empty unless
# the level's settings give them, so that the slice built from the top's make
# reads them as its own make does
export CODE_PORT_CELL :=
export CODE_PORT_ROWS :=

include flow/config.mk
CONFIG_FILES := flow/config.mk $(LEVEL_CONFIG)
# Settings of a level's ECO stage alone, in a file of their own that only the
# ECO stage's stamp reads, so that changing them reruns the ECO and not the route.
# Their defaults stand here, so that a level without such a file never takes
# another level's values from the environment of the make that called it.
export ECO_CLOCK_TAPS :=
export ECO_SECOND_ROUND := 0
export ECO2_SETUP_MARGIN :=
export ECO2_HOLD_MARGIN :=
ECO_CONFIG := $(wildcard flow/eco_$(LEVEL).mk)
ifneq ($(ECO_CONFIG),)
include $(ECO_CONFIG)
endif
# and those of its second ECO stage, read by that stage's stamp alone
ECO2_CONFIG := $(wildcard flow/eco2_$(LEVEL).mk)
ifneq ($(ECO2_CONFIG),)
include $(ECO2_CONFIG)
endif

BUILD_DIR := build/$(LEVEL)
export LEVEL THREADS SDC SDC_MODE BUILD_DIR PLATFORM_DIR

YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
RTL_FILES := python3 flow/rtl_files.py $(LEVEL)

# Show a stage's own progress lines and every error, keep the rest in its log
define progress
tee $(BUILD_DIR)/logs/$(1).log | { grep --line-buffered -E '^($(LEVEL)|synth|stamp|Error|ERROR|\[ERROR)' || true; }
endef

# Values of the named variables, hashed with a stage's inputs
settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: all synth floorplan pdn global_place place views ci-place check-place clean FORCE
.PHONY: cts route eco final gds all-levels

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png $(foreach mode,$(MODES),$(BUILD_DIR)/reports/place_$(mode).rpt)
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/views:
	mkdir -p $@

# Slice views ahead of the top
ifeq ($(LEVEL),tpg_top)
SLICE_VIEWS := slice-views
endif

.PHONY: slice-views
slice-views:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc views

# Synthesis
SYNTH_SETTINGS := ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO DONT_USE LIB_SLOW BLACK_BOX_LIBS

$(BUILD_DIR)/synth.sha1: $(SLICE_VIEWS) FORCE | $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@files=$$($(RTL_FILES)) && \
	echo "$(call settings,$(SYNTH_SETTINGS))" | flow/stamp.sh $@ flow/synth.tcl $(CONFIG_FILES) $(BLACK_BOX_LIBS) $$files

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha1
	@echo "== $(LEVEL): synth"
	@RTL_FILES="$$($(RTL_FILES))" $(YOSYS) -c flow/synth.tcl 2>&1 | $(call progress,synth)

# Floorplan, with the slice's views at the top
FLOORPLAN_SETTINGS_tpg_slice := DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y SRAM_CHANNEL SRAM_HALO
FLOORPLAN_SETTINGS_tpg_top := SPINE_WIDTH STRIP_HEIGHT NORTH_GAP SLICE_HALO STRIP_WINDOW \
  TM1_WIDTH TM1_SPACING TM1_PITCH TM1_OFFSET PIN_STRAP_CLEARANCE
FLOORPLAN_SETTINGS := $(FLOORPLAN_SETTINGS_$(LEVEL)) TRACK_X TRACK_Y TIE_SEPARATION SDC_MODE
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/scan.tcl flow/common.tcl $(CONFIG_FILES) \
  $(PIN_FILE) $(SDC)
ifeq ($(LEVEL),tpg_top)
FLOORPLAN_INPUTS += $(SLICE_LEF) $(SLICE_LIB_SLOW)
endif

$(BUILD_DIR)/floorplan.sha1: $(BUILD_DIR)/synth.v FORCE
	@echo "$(call settings,$(FLOORPLAN_SETTINGS))" | flow/stamp.sh $@ $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha1
	@echo "== $(LEVEL): floorplan"
	@$(OPENROAD) flow/floorplan.tcl 2>&1 | $(call progress,floorplan)

# Power grid
PDN_SETTINGS_tpg_top := TM1_WIDTH TM1_SPACING TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_SPACING TM2_PITCH TM2_OFFSET
PDN_SETTINGS := $(PDN_SETTINGS_$(LEVEL))

$(BUILD_DIR)/pdn.sha1: $(BUILD_DIR)/floorplan.odb FORCE
	@echo "$(call settings,$(PDN_SETTINGS))" | flow/stamp.sh $@ $(BUILD_DIR)/floorplan.odb flow/pdn.tcl flow/common.tcl $(CONFIG_FILES)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha1
	@echo "== $(LEVEL): pdn"
	@$(OPENROAD) flow/pdn.tcl 2>&1 | $(call progress,pdn)

# Global placement
PLACE_SETTINGS := PLACE_DENSITY SETUP_MARGIN TNS_END_PERCENT SDC_MODE MAX_ROUTING_LAYER \
  FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW CODE_PORT_CELL CODE_PORT_ROWS

$(BUILD_DIR)/global_place.sha1: $(BUILD_DIR)/pdn.odb FORCE
	@echo "$(call settings,$(PLACE_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/common.tcl $(CONFIG_FILES) $(SDC)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.sha1
	@echo "== $(LEVEL): global_place"
	@$(OPENROAD) flow/global_place.tcl 2>&1 | $(call progress,global_place)

# Repair, detailed placement and timing repair
$(BUILD_DIR)/place.sha1: $(BUILD_DIR)/global_place.odb FORCE
	@echo "$(call settings,$(PLACE_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/global_place.odb flow/place.tcl flow/common.tcl $(CONFIG_FILES) $(SDC)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sha1
	@echo "== $(LEVEL): place"
	@$(OPENROAD) flow/place.tcl 2>&1 | $(call progress,place)

# Timing of the placed design in each mode, one session a mode
$(BUILD_DIR)/reports/place_%.rpt: $(BUILD_DIR)/place.odb flow/report.tcl
	@echo "== $(LEVEL): place timing, $* mode"
	@STAGE=place SDC_MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | $(call progress,report_place_$*)

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.py
	@echo "== $(LEVEL): layout picture"
	@STAGE=place python3 flow/image.py 2>&1 | $(call progress,image)

# Picture of a built stage, in any folder, without building it
# (make LEVEL=tpg_top BUILD_DIR=build/eco/tpg_top SLICE_LEF=... picture)
PICTURE_STAGE ?= final
.PHONY: picture
picture:
	@test -f $(BUILD_DIR)/$(PICTURE_STAGE).def || { echo "picture: no $(BUILD_DIR)/$(PICTURE_STAGE).def" >&2; exit 1; }
	@STAGE=$(PICTURE_STAGE) python3 flow/image.py

# Stages after placement read both corners, and the top reads the slice's views of both
BACKEND_INPUTS := flow/corners.tcl flow/common.tcl $(CONFIG_FILES) $(SDC)
ifeq ($(LEVEL),tpg_top)
BACKEND_INPUTS += $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
endif

# Clock tree, then setup and hold repair with the clocks propagated
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  SRAM_CLOCK_LEAD LEGAL_PAD_SITES SETUP_MARGIN HOLD_MARGIN TNS_END_PERCENT SDC_MODE MAX_ROUTING_LAYER \
  CTS_SINK_SLEW FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW

$(BUILD_DIR)/cts.sha1: $(BUILD_DIR)/place.odb FORCE
	@echo "$(call settings,$(CTS_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/place.odb flow/cts.tcl flow/sram_clock.tcl $(BACKEND_INPUTS)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha1
	@echo "== $(LEVEL): cts"
	@$(OPENROAD) flow/cts.tcl 2>&1 | $(call progress,cts)

# Global route, repair, antennas and detailed route
ROUTE_SETTINGS := GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER CHANNEL_BUFFER REPAIR_MARGIN ANTENNA_CELL ANTENNA_ITERATIONS \
  ANTENNA_MARGIN DRT_END_ITERATION SETUP_MARGIN ROUTE_HOLD_MARGIN TNS_END_PERCENT SDC_MODE MAX_ROUTING_LAYER \
  ROUTE_VIOLATIONS_TO_ECO ROUTE_OVERFLOW_LIMIT FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW

$(BUILD_DIR)/route.sha1: $(BUILD_DIR)/cts.odb FORCE
	@echo "$(call settings,$(ROUTE_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/cts.odb flow/route.tcl flow/channels.tcl $(BACKEND_INPUTS)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha1
	@echo "== $(LEVEL): route"
	@$(OPENROAD) flow/route.tcl 2>&1 | $(call progress,route)

# Timing ECO on the extracted routed database
ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_MARGIN ECO_RULES_ROUND FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW ROUTE_VIOLATIONS_TO_ECO GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER \
  ANTENNA_CELL ANTENNA_MARGIN DRT_END_ITERATION TNS_END_PERCENT SDC_MODE MAX_ROUTING_LAYER RC_SCALE_SLOW RC_SCALE_FAST

$(BUILD_DIR)/eco.sha1: $(BUILD_DIR)/route.odb FORCE
	@echo "$(call settings,$(ECO_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/route.odb flow/eco.tcl $(RCX_RULES) $(BACKEND_INPUTS) $(ECO_CONFIG)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sha1
	@echo "== $(LEVEL): eco"
	@ECO_STEP=extract $(OPENROAD) flow/eco.tcl 2>&1 | $(call progress,eco_extract)
	@ECO_STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | $(call progress,eco)
	@if [ "$(ECO_RULES_ROUND)" = 1 ]; then \
	  ECO_STEP=extract ECO_ROUND=rules $(OPENROAD) flow/eco.tcl 2>&1 | $(call progress,rules_extract) && \
	  ECO_STEP=repair ECO_ROUND=rules $(OPENROAD) flow/eco.tcl 2>&1 | $(call progress,rules); \
	fi

# Second timing ECO on the first one's routed result, where the level asks for it
ECO2_SETTINGS := ECO2_SETUP_MARGIN ECO2_HOLD_MARGIN FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW ROUTE_VIOLATIONS_TO_ECO \
  GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER ANTENNA_CELL ANTENNA_MARGIN DRT_END_ITERATION TNS_END_PERCENT \
  SDC_MODE MAX_ROUTING_LAYER RC_SCALE_SLOW RC_SCALE_FAST

$(BUILD_DIR)/eco2.sha1: $(BUILD_DIR)/eco.odb FORCE
	@echo "$(call settings,$(ECO2_SETTINGS))" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/eco.odb flow/eco2.tcl $(RCX_RULES) $(BACKEND_INPUTS) $(ECO2_CONFIG)

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2.sha1
	@echo "== $(LEVEL): eco2"
	@ECO_STEP=extract $(OPENROAD) flow/eco2.tcl 2>&1 | $(call progress,eco2_extract)
	@ECO_STEP=repair $(OPENROAD) flow/eco2.tcl 2>&1 | $(call progress,eco2)

# Fill, final database, netlist and DEF, and extracted timing, from the last ECO stage
FINAL_FROM := $(if $(filter 1,$(ECO_SECOND_ROUND)),eco2,eco)
export FINAL_FROM

$(BUILD_DIR)/final.sha1: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	@echo "$(call settings,FILL_CELLS SDC_MODE)" | flow/stamp.sh $@ \
	  $(BUILD_DIR)/$(FINAL_FROM).odb flow/finish.tcl $(RCX_RULES) $(BACKEND_INPUTS)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sha1
	@echo "== $(LEVEL): final"
	@$(OPENROAD) flow/finish.tcl 2>&1 | $(call progress,final)

# Stream-out from the final DEF and the cells' layouts, with the slice's own at the top
GDS_INPUTS := $(BUILD_DIR)/final.odb flow/gds.py $(CONFIG_FILES) $(CELL_GDS) $(SRAM_GDS) $(MAP_FILE)
ifeq ($(LEVEL),tpg_top)
GDS_INPUTS += $(SLICE_GDS) $(SLICE_LEF)
SLICE_LAYOUT := slice-gds
endif

.PHONY: slice-gds
slice-gds:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc gds

$(BUILD_DIR)/gds.sha1: $(BUILD_DIR)/final.odb $(SLICE_LAYOUT) FORCE
	@echo "" | flow/stamp.sh $@ $(GDS_INPUTS)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sha1
	@echo "== $(LEVEL): gds"
	@python3 flow/gds.py 2>&1 | $(call progress,gds)

# Slice to GDS, its views from the final database, then the top to GDS
all-levels:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc gds
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc VIEWS_FROM=final views
	@$(MAKE) --no-print-directory LEVEL=tpg_top BUILD_DIR=build/tpg_top SDC=flow/sdc/tpg_top.sdc VIEWS_FROM=final gds

# Slice views for the top, one session a corner
VIEWS_DIR := build/tpg_slice/views
VIEWS := $(VIEWS_DIR)/tpg_slice.lef $(VIEWS_DIR)/tpg_slice_slow.lib \
  $(VIEWS_DIR)/tpg_slice_typ.lib $(VIEWS_DIR)/tpg_slice_fast.lib

views: $(VIEWS)

$(VIEWS_DIR)/views.sha1: build/tpg_slice/$(VIEWS_FROM).odb FORCE | $(VIEWS_DIR)
	@test "$(LEVEL)" = tpg_slice || { echo "views: run with LEVEL=tpg_slice" >&2; exit 1; }
	@echo "VIEWS_FROM=$(VIEWS_FROM) SDC_MODE=$(SDC_MODE)" | flow/stamp.sh $@ \
	  build/tpg_slice/$(VIEWS_FROM).odb flow/views.tcl flow/common.tcl flow/config.mk flow/config_tpg_slice.mk $(SDC) $(RCX_RULES)

$(VIEWS_DIR)/tpg_slice.lef: $(VIEWS_DIR)/views.sha1
	@echo "== tpg_slice: abstract"
	@CORNER=lef STAGE=$(VIEWS_FROM) $(OPENROAD) flow/views.tcl 2>&1 | $(call progress,views_lef)

$(VIEWS_DIR)/tpg_slice_%.lib: $(VIEWS_DIR)/views.sha1
	@echo "== tpg_slice: timing model, $* corner"
	@CORNER=$* STAGE=$(VIEWS_FROM) $(OPENROAD) flow/views.tcl 2>&1 | $(call progress,views_$*)

# Slice through global placement, with the placement and constraint checks
ci-place:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc check-place

check-place: $(BUILD_DIR)/global_place.odb
	@echo "== $(LEVEL): placement checks"
	@scripts/check_place.sh $(BUILD_DIR)/global_place.odb

# Floorplan and scan targets, and a faulty copy that they must reject
.PHONY: check-targets check-targets-fault
check-targets: $(BUILD_DIR)/global_place.odb
	@echo "== $(LEVEL): floorplan and scan targets"
	@scripts/check_targets.sh $(BUILD_DIR)/global_place.odb

check-targets-fault: $(BUILD_DIR)/global_place.odb
	@echo "== $(LEVEL): target check on a faulty copy"
	@CHECK_ODB=$(BUILD_DIR)/global_place.odb FAULT_ODB=$(BUILD_DIR)/fault_targets.odb \
	  $(OPENROAD) scripts/check_targets_fault.tcl > $(BUILD_DIR)/logs/check_targets_fault.log 2>&1
	@scripts/check_targets.sh $(BUILD_DIR)/fault_targets.odb > $(BUILD_DIR)/logs/check_targets_fault.txt || true
	@if grep -E 'FAIL.*orientation.* R0' $(BUILD_DIR)/logs/check_targets_fault.txt; then \
	  echo "check_targets: the faulty copy is rejected"; \
	else \
	  echo "check_targets: FAIL the faulty copy passed"; exit 1; \
	fi
ifeq ($(LEVEL),tpg_top)
	@echo "== $(LEVEL): target check on a copy with a top flop ahead of the slices"
	@FAULT_KIND=scan_order CHECK_ODB=$(BUILD_DIR)/global_place.odb FAULT_ODB=$(BUILD_DIR)/fault_scan_order.odb \
	  $(OPENROAD) scripts/check_targets_fault.tcl > $(BUILD_DIR)/logs/check_scan_order_fault.log 2>&1
	@scripts/check_targets.sh $(BUILD_DIR)/fault_scan_order.odb > $(BUILD_DIR)/logs/check_scan_order_fault.txt || true
	@if grep -E "FAIL chain 4 passes slices 0 to 3, then the top's flops" $(BUILD_DIR)/logs/check_scan_order_fault.txt; then \
	  echo "check_targets: the faulty copy is rejected"; \
	else \
	  echo "check_targets: FAIL the faulty copy passed"; exit 1; \
	fi
endif

clean:
	rm -rf $(BUILD_DIR)

# Testbench targets
include tb/bench.mk

# The project's own sign-off scripts
include scripts/signoff/checks.mk

# Late change: patched sources, the slice's ECO and the top's reassembly
include eco/eco.mk
include eco/bench.mk
include eco/flow.mk

# Hand-off views of the released databases
include flow/handoff.mk

# Short global route of the placed top, summed by region, to judge a floorplan
# (make LEVEL=tpg_top BUILD_DIR=build/trial STRIP_HEIGHT=... route-trial)
TRIAL_ITERATIONS ?= 30
.PHONY: route-trial
route-trial: $(BUILD_DIR)/place.odb
	@test "$(LEVEL)" = tpg_top || { echo "route-trial: run with LEVEL=tpg_top" >&2; exit 1; }
	@echo "== $(LEVEL): trial global route, $(TRIAL_ITERATIONS) rounds"
	@TRIAL_ODB=$(BUILD_DIR)/place.odb TRIAL_OUT=$(BUILD_DIR)/trial TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) \
	  $(OPENROAD) flow/route_trial.tcl > $(BUILD_DIR)/logs/route_trial.log 2>&1
	@grep -A10 'Final congestion report' $(BUILD_DIR)/logs/route_trial.log
	@python3 flow/congestion_regions.py $(BUILD_DIR)/trial/congestion.rpt \
	  $$(awk '/^ *SIZE/ {print $$2, $$4; exit}' $(SLICE_LEF)) $(SPINE_WIDTH) $(STRIP_HEIGHT)

# The top's side of the slices' main clock ports against their budgets, a
# measurement on a built checkpoint (PORT_STAGE, final by default)
PORT_STAGE ?= final
.PHONY: port-budgets
port-budgets:
	@test "$(LEVEL)" = tpg_top || { echo "port-budgets: run with LEVEL=tpg_top" >&2; exit 1; }
	@test -f $(BUILD_DIR)/$(PORT_STAGE).odb || { echo "port-budgets: $(BUILD_DIR)/$(PORT_STAGE).odb is not built" >&2; exit 1; }
	@STAGE=$(PORT_STAGE) $(OPENROAD) scripts/port_budgets.tcl > $(BUILD_DIR)/logs/port_budgets.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/logs/port_budgets.log; exit 1; }
	@grep '^port_budgets:' $(BUILD_DIR)/logs/port_budgets.log

# Full sign-off: both levels built to their GDS, the late change's ECO of the
# slice and the top's reassembly, the sign-off command on each of the four
# configurations, then the project's own scripts and flat timing of the
# reassembled top; every part runs, and any failure fails (flow/signoff.sh).
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := tpg_slice tpg_slice_eco tpg_top tpg_top_eco
.PHONY: signoff signoff-release
signoff:
	@THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  flow/signoff.sh

# Release bars on each configuration. They compare the figures with
# runs/signoff.csv, and the sign-off command refuses --record with --release,
# so the release is 'make signoff SIGNOFF_FLAGS=--record', then this target.
# The slices run side by side, then the tops; the tops read the slices'
# reports of 'make signoff'.
RELEASE_OUT := build/release
signoff-release:
	@mkdir -p $(RELEASE_OUT)
	@for pair in "tpg_slice tpg_slice_eco" "tpg_top tpg_top_eco"; do \
	  for config in $$pair; do \
	    echo "== $$config: signoff run --release"; \
	    signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$$config \
	      > $(RELEASE_OUT)/$$config.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(tail -1 $(RELEASE_OUT)/$$config.log); \
	  echo "signoff-release: $$config: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$config";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-release: FAIL$$failed (logs in $(RELEASE_OUT))"; exit 1; fi; \
	echo "signoff-release: PASS, four configurations with the release bars"

# Continuous integration: function, placement of the slice, early sign-off
CI_OUT := build/ci
.PHONY: ci ci-function ci-early

ci: ci-function ci-place
	@$(MAKE) --no-print-directory LEVEL=tpg_slice BUILD_DIR=build/tpg_slice SDC=flow/sdc/tpg_slice.sdc check-targets check-targets-fault
	@$(MAKE) --no-print-directory ci-early
	@echo "ci: function, slice placement, targets, faulty targets, slice early and top early"
	@echo "ci: 6 passed, 0 failed"

ci-function:
	@echo "== ci: lock, design, bench, coverage and mutants of tpg_top"
	signoff run signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/tpg_top_function

ci-early:
	@echo "== ci: early sign-off of tpg_slice on its global placement"
	signoff run signoff/tpg_slice.toml --early build/tpg_slice/global_place.odb -j $(THREADS) --out $(CI_OUT)/tpg_slice_early
	@echo "== ci: tpg_top synthesis with the slice's views"
	@$(MAKE) --no-print-directory LEVEL=tpg_top BUILD_DIR=build/tpg_top SDC=flow/sdc/tpg_top.sdc synth
	@echo "== ci: early sign-off of tpg_top on its netlist"
	signoff run signoff/tpg_top.toml --early build/tpg_top/synth.v -j $(THREADS) --out $(CI_OUT)/tpg_top_early

