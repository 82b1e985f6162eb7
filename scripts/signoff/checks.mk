# Own sign-off checks

# Latest database of a level: final once routed, else placed
check_stage = $(if $(wildcard build/$(1)/final.odb),final,place)
CHECK_STAGE ?= $(call check_stage,$(LEVEL))
CHECK_SLICE_STAGE ?= $(call check_stage,tpg_slice)
TM2_INPUT ?= $(if $(wildcard build/$(LEVEL)/final.gds),build/$(LEVEL)/final.gds,build/$(LEVEL)/$(CHECK_STAGE).odb)
ESTIMATE ?= 0
check_env = CHECK_STAGE=$(CHECK_STAGE) CHECK_SLICE_STAGE=$(CHECK_SLICE_STAGE) ESTIMATE=$(ESTIMATE)
comma := ,

# Run a target again at the top, with the top's settings
at_top = $(MAKE) --no-print-directory LEVEL=tpg_top SDC=flow/sdc/tpg_top.sdc $(1)

# Require a script to fail on a faulty copy with the expected message.
# Arguments: name, command, log, pattern, count of matching lines.
define expect_failure
	@mkdir -p build/checks
	@status=0; $(2) 2>&1 | tee $(3) || status=$$?; \
	if [ "$$status" -eq 0 ]; then \
	  echo "$(1): FAIL the faulty copy passed"; exit 1; \
	fi; \
	found=$$(grep -c -E '$(4)' $(3) || true); \
	if [ "$$found" -lt $(5) ]; then \
	  echo "$(1): FAIL the faulty copy failed without the expected message ($$found of $(5) lines match '$(4)')"; exit 1; \
	fi; \
	echo "$(1): the faulty copy is rejected as expected"
endef

.PHONY: check-scan check-scan-fault check-scan-eco check-scan-eco-fault check-reset-x check-reset-x-fault check-flat-timing check-flat-timing-fault check-flat-timing-eco \
  check-tm2 check-tm2-fault check-channels check-channels-fault check-outline check-outline-fault \
  own-checks own-checks-fault

# Scan shift through every chain of a level
check-scan:
	@echo "== $(LEVEL): scan shift simulation"
	@$(check_env) scripts/signoff/scan_shift.sh

check-scan-fault:
	@echo "== $(LEVEL): scan shift simulation on a broken chain"
	$(call expect_failure,scan_shift,$(check_env) SCAN_FAULT=1 scripts/signoff/scan_shift.sh,build/checks/scan_$(LEVEL)_fault.log,^scan_shift: FAIL chain 1$(comma),1)

# Scan shift through the ECO'd slice and the top reassembled with it
scan_eco_env = CHECK_STAGE=final CHECK_SLICE_STAGE=final SCAN_LEVEL_DIR=build/eco/$(LEVEL) SCAN_SLICE_DIR=build/eco/tpg_slice \
  SCAN_WORK_DIR=build/checks/scan_eco_$(LEVEL) SCAN_ECO_LOG=build/eco/tpg_slice/logs/eco_change.log

check-scan-eco:
	@echo "== $(LEVEL): scan shift simulation with the ECO'd slice"
	@$(scan_eco_env) scripts/signoff/scan_shift.sh

check-scan-eco-fault:
	@echo "== $(LEVEL): scan shift simulation on a broken chain with the ECO'd slice"
	$(call expect_failure,scan_shift,$(scan_eco_env) SCAN_FAULT=1 scripts/signoff/scan_shift.sh,build/checks/scan_eco_$(LEVEL)_fault.log,^scan_shift: FAIL chain 1$(comma),1)

# Resets from an unknown state, on the RTL and on the top's netlists
check-reset-x:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: four-state reset simulation"
	@$(check_env) scripts/signoff/reset_x.sh rtl
	@$(check_env) scripts/signoff/reset_x.sh netlist
else
	@$(call at_top,$@)
endif

check-reset-x-fault:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: four-state reset simulation with a flop out of reset"
	$(call expect_failure,reset_x,RESET_FAULT=1 scripts/signoff/reset_x.sh rtl,build/checks/reset_x_fault.log,^reset_x: FAIL .* unknown in,1)
else
	@$(call at_top,$@)
endif

# Flat timing of the top with its slices
check-flat-timing:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: flat timing"
	@$(check_env) scripts/signoff/flat_timing.sh
else
	@$(call at_top,$@)
endif

# Flat timing of the reassembled top with the ECO'd slice
check-flat-timing-eco:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: flat timing with the ECO'd slice"
	@CHECK_STAGE=final CHECK_SLICE_STAGE=final ESTIMATE=0 FLAT_SLICE_DIR=build/eco/tpg_slice \
	  FLAT_WORK_DIR=build/checks/flat_eco scripts/signoff/flat_timing.sh
else
	@$(call at_top,$@)
endif

check-flat-timing-fault:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: flat timing with clk at 1 ns"
	$(call expect_failure,flat_timing,$(check_env) FLAT_CLK_PERIOD=1.0 scripts/signoff/flat_timing.sh,build/checks/flat_timing_fault.log,^flat_timing: FAIL (func|shift) +(slow|fast) +setup,4)
else
	@$(call at_top,$@)
endif

# Spacing beside wide TopMetal2 lines
check-tm2:
	@echo "== $(LEVEL): TopMetal2 spacing"
	@scripts/signoff/tm2_spacing.sh $(TM2_INPUT)

# Plant the fault at the top, where the grid has TopMetal2 straps
check-tm2-fault:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: TopMetal2 spacing on a widened strap"
	$(call expect_failure,tm2_spacing,TM2_FAULT=1 scripts/signoff/tm2_spacing.sh $(TM2_INPUT),build/checks/tm2_fault.log,^tm2_spacing: FAIL gap 4.00 um,1)
else
	@$(call at_top,$@)
endif

# Channels between the slices
check-channels:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: slice channels"
	@scripts/signoff/channels.sh build/tpg_top/$(CHECK_STAGE).odb
else
	@$(call at_top,$@)
endif

check-channels-fault:
ifeq ($(LEVEL),tpg_top)
	@echo "== tpg_top: slice channels with a slice moved apart"
	$(call expect_failure,channels,CHANNELS_FAULT=1 scripts/signoff/channels.sh build/tpg_top/$(CHECK_STAGE).odb,build/checks/channels_fault.log,^channels: FAIL .* no cells$(comma) over 50,1)
else
	@$(call at_top,$@)
endif

# Slice outline on the routed database: near 2:1, and 52% utilization within a point
check-outline:
ifeq ($(LEVEL),tpg_slice)
	@echo "== tpg_slice: outline and utilization after routing"
	@CHECK_UTILIZATION="51.0 53.0" scripts/check_targets.sh build/tpg_slice/$(CHECK_STAGE).odb
else
	@$(MAKE) --no-print-directory LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc $@
endif

check-outline-fault:
ifeq ($(LEVEL),tpg_slice)
	@echo "== tpg_slice: outline check on a copy with a third of the cells removed"
	@FAULT_KIND=outline CHECK_ODB=build/tpg_slice/$(CHECK_STAGE).odb FAULT_ODB=build/tpg_slice/fault_outline.odb \
	  $(OPENROAD) scripts/check_targets_fault.tcl > build/tpg_slice/logs/check_outline_fault.log 2>&1
	$(call expect_failure,check_targets,CHECK_UTILIZATION="51.0 53.0" scripts/check_targets.sh build/tpg_slice/fault_outline.odb,build/checks/outline_fault.log,^check_targets: FAIL utilization,1)
else
	@$(MAKE) --no-print-directory LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc $@
endif

# Every check at every level it applies to, going on after a failure
OWN_CHECKS := "LEVEL=tpg_slice check-outline" "LEVEL=tpg_top check-targets" "LEVEL=tpg_slice check-scan" "LEVEL=tpg_top check-scan" "LEVEL=tpg_top check-reset-x" \
  "LEVEL=tpg_top check-flat-timing" "LEVEL=tpg_top check-tm2" "LEVEL=tpg_slice check-tm2" "LEVEL=tpg_top check-channels"

own-checks own-checks-fault:
	@failed=""; \
	for item in $(OWN_CHECKS); do \
	  set -- $$item; \
	  target=$$2; \
	  [ "$@" = own-checks-fault ] && target=$$2-fault; \
	  level=$${1#LEVEL=}; \
	  $(MAKE) --no-print-directory LEVEL=$$level SDC=flow/sdc/$$level.sdc $$target || failed="$$failed $$level:$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL$$failed"; exit 1; fi; \
	echo "$@: PASS"
