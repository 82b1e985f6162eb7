# Hand-off views

# Released databases: the late change's outputs, or the closed levels with HANDOFF_RELEASE=closed
HANDOFF_RELEASE ?= eco
ifeq ($(HANDOFF_RELEASE),eco)
HANDOFF_SLICE ?= build/eco/tpg_slice
HANDOFF_TOP ?= build/eco/tpg_top
else ifeq ($(HANDOFF_RELEASE),closed)
HANDOFF_SLICE ?= build/tpg_slice
HANDOFF_TOP ?= build/tpg_top
else
$(error handoff: HANDOFF_RELEASE must be eco or closed, not '$(HANDOFF_RELEASE)')
endif
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3

HANDOFF_LEVELS := tpg_slice tpg_top
HANDOFF_SOURCE_tpg_slice = $(HANDOFF_SLICE)
HANDOFF_SOURCE_tpg_top = $(HANDOFF_TOP)
HANDOFF_SDC_tpg_slice := flow/sdc/tpg_slice.sdc
HANDOFF_SDC_tpg_top := flow/sdc/tpg_top.sdc
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Write the timing models in the flow's merged mode, which holds neither
# test_mode nor scan_en, because one model serves both sign-off modes
HANDOFF_MODEL_MODE := merged

HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := flow/handoff.tcl flow/common.tcl flow/config.mk
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff_upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  _slow.spef _fast.spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# Parasitics of a level at a corner, extracted here at nominal RC and scaled
# to maximum and minimum RC, so that the views do not rest on the flow's SPEFs
handoff_spef_slow = $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
handoff_spef_typ = $(HANDOFF_WORK)/$(1)_typ.spef
handoff_spef_fast = $(HANDOFF_DIR)/$(1)/$(1)_fast.spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef_$(corner),$(1)))

# Environment of a level's sessions, in which the top reads the slice's hand-off models
handoff_env = LEVEL=$(1) BUILD_DIR=$(HANDOFF_SOURCE_$(1)) SDC=$(HANDOFF_SDC_$(1)) THREADS=$(HANDOFF_THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(call handoff_upper,$(corner))=$(call handoff_spef_$(corner),$(1)) \
  SLICE_LIB_$(call handoff_upper,$(corner))=$(HANDOFF_DIR)/tpg_slice/tpg_slice_$(corner).lib)
handoff_slice_libs = $(if $(filter tpg_top,$(1)),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tpg_slice/tpg_slice_%.lib))

# Keep a session's log and show its progress lines and errors
handoff_progress = tee $(HANDOFF_LOGS)/$(1).log | { grep --line-buffered -E '^(tpg_slice|tpg_top|stamp|Error|ERROR|\[ERROR)' || true; }

.PHONY: handoff

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(HANDOFF_STAMPS) $(HANDOFF_LOGS) $(HANDOFF_WORK):
	@mkdir -p $@

# Copy a released file: level, view suffix, released file name
# Every view that is written removes the manifest, which only a complete and
# checked hand-off writes again.
define handoff_copy
HANDOFF_FROM_$(1)$(2) = $(HANDOFF_SOURCE_$(1))/$(3)

$(HANDOFF_STAMPS)/$(1)$(2).sha1: FORCE | $(HANDOFF_STAMPS)
	@echo "" | flow/stamp.sh $$@ $(HANDOFF_SOURCE_$(1))/$(3)

$(HANDOFF_DIR)/$(1)/$(1)$(2): $(HANDOFF_STAMPS)/$(1)$(2).sha1 | $(HANDOFF_DIR)/$(1)
	@echo "== handoff: $(1)$(2) from $(HANDOFF_SOURCE_$(1))/$(3)"
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@cp $(HANDOFF_SOURCE_$(1))/$(3) $$@.tmp
	@test -s $$@.tmp || { echo "handoff: $(HANDOFF_SOURCE_$(1))/$(3) is empty" >&2; exit 1; }
	@mv $$@.tmp $$@
endef

# Write views in an OpenROAD session: level, view files (the first names the
# stamp and the log), view kind, settings, inputs that the hand-off makes, and
# the other inputs
define handoff_session
$(HANDOFF_STAMPS)/$(notdir $(firstword $(2))).sha1: $(5) FORCE | $(HANDOFF_STAMPS)
	@echo "$(4)" | flow/stamp.sh $$@ $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SCRIPTS) $(5) $(6)

$(2) &: $(HANDOFF_STAMPS)/$(notdir $(firstword $(2))).sha1 | $(sort $(patsubst %/,%,$(dir $(2)))) $(HANDOFF_LOGS)
	@echo "== handoff: $(notdir $(2)) from $(HANDOFF_SOURCE_$(1))/final.odb"
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@$(call handoff_env,$(1)) HANDOFF_VIEW=$(3) HANDOFF_OUTPUT=$(firstword $(2)) $(4) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | $(call handoff_progress,$(notdir $(firstword $(2))))
endef

# Inputs of a timing model and of a mode's constraints: level, corner or mode
handoff_model_made = $(filter %_$(2).lib,$(call handoff_slice_libs,$(1))) $(call handoff_spef_$(2),$(1))
handoff_model_inputs = $(HANDOFF_SDC_$(1)) /opt/signoff/sdc.tcl $(LIB_$(call handoff_upper,$(2)))
handoff_mode_made = $(call handoff_slice_libs,$(1)) $(call handoff_spefs,$(1))
handoff_mode_inputs = $(HANDOFF_SDC_$(1)) /opt/signoff/sdc.tcl $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)

# Sources of the written views, for the manifest
handoff_model_from = $(HANDOFF_SOURCE_$(1))/final.odb with $(if $(filter typ,$(2)),nominal RC,$(1)_$(2).spef)
handoff_spef_from = $(HANDOFF_SOURCE_$(1))/final.odb, extracted and scaled by $(RC_SCALE_$(call handoff_upper,$(2)))
handoff_mode_from = $(HANDOFF_SDC_$(1)) in mode $(2), timed on $(HANDOFF_SOURCE_$(1))/final.odb

# Abstract, parasitics at three corners, a timing model per corner and constraints per mode
define handoff_level
HANDOFF_FROM_$(1).lef = $(HANDOFF_SOURCE_$(1))/final.odb
$(call handoff_session,$(1),$(HANDOFF_DIR)/$(1)/$(1).lef,lef,,,)

HANDOFF_FROM_$(1)_slow.spef = $(call handoff_spef_from,$(1),slow)
HANDOFF_FROM_$(1)_fast.spef = $(call handoff_spef_from,$(1),fast)
$(call handoff_session,$(1),$(call handoff_spef_typ,$(1)) $(call handoff_spef_slow,$(1)) $(call handoff_spef_fast,$(1)),extract,RC_SCALE_SLOW=$(RC_SCALE_SLOW) RC_SCALE_FAST=$(RC_SCALE_FAST),,$(RCX_RULES) $(LIB_TYP))

$(foreach corner,$(if $(filter tpg_top,$(1)),,$(HANDOFF_CORNERS)),
HANDOFF_FROM_$(1)_$(corner).lib = $(call handoff_model_from,$(1),$(corner))
$(call handoff_session,$(1),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib,lib,CORNER=$(corner) SDC_MODE=$(HANDOFF_MODEL_MODE),$(call handoff_model_made,$(1),$(corner)),$(call handoff_model_inputs,$(1),$(corner))))

$(foreach mode,$(HANDOFF_MODES),
HANDOFF_FROM_$(1)_$(mode).sdc = $(call handoff_mode_from,$(1),$(mode))
$(call handoff_session,$(1),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc,sdc,SDC_MODE=$(mode),$(call handoff_mode_made,$(1)),$(call handoff_mode_inputs,$(1))))
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(level),.gds,final.gds))\
  $(eval $(call handoff_copy,$(level),.v,final.v))\
  $(eval $(call handoff_level,$(level))))

# Timing models of the top, timed flat with its slices on the hand-off's own
# netlists and parasitics: corner
# The slices' models leave their clock trees out of the top's clock-tree
# paths, so the top's model is written from the flat netlist instead.
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_flat_made = $(HANDOFF_DIR)/tpg_top/tpg_top.v $(HANDOFF_DIR)/tpg_slice/tpg_slice.v \
  $(call handoff_spef_$(1),tpg_top) $(call handoff_spef_$(1),tpg_slice)
handoff_flat_inputs = flow/handoff_top.tcl flow/flat_top.tcl $(HANDOFF_SDC_tpg_top) /opt/signoff/sdc.tcl \
  $(LIB_$(call handoff_upper,$(1)))
handoff_flat_env = CORNER=$(1) SDC=$(HANDOFF_SDC_tpg_top) SDC_MODE=$(HANDOFF_MODEL_MODE) \
  FLAT_TOP_NETLIST=$(HANDOFF_DIR)/tpg_top/tpg_top.v FLAT_SLICE_NETLIST=$(HANDOFF_DIR)/tpg_slice/tpg_slice.v \
  FLAT_TOP_SPEF=$(call handoff_spef_$(1),tpg_top) FLAT_SLICE_SPEF=$(call handoff_spef_$(1),tpg_slice)

define handoff_flat_model
HANDOFF_FROM_tpg_top_$(1).lib = tpg_top.v and tpg_slice.v timed flat with $(if $(filter typ,$(1)),work/)tpg_top_$(1).spef and $(if $(filter typ,$(1)),work/)tpg_slice_$(1).spef

$(HANDOFF_STAMPS)/tpg_top_$(1).lib.sha1: $(call handoff_flat_made,$(1)) FORCE | $(HANDOFF_STAMPS)
	@echo "$(call handoff_flat_env,$(1))" | flow/stamp.sh $$@ $(call handoff_flat_made,$(1)) $(call handoff_flat_inputs,$(1))

$(HANDOFF_DIR)/tpg_top/tpg_top_$(1).lib: $(HANDOFF_STAMPS)/tpg_top_$(1).lib.sha1 | $(HANDOFF_DIR)/tpg_top $(HANDOFF_LOGS)
	@echo "== handoff: tpg_top_$(1).lib, flat from tpg_top.v and tpg_slice.v"
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@$(call handoff_flat_env,$(1)) HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_STA) flow/handoff_top.tcl 2>&1 | $(call handoff_progress,tpg_top_$(1).lib)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat_model,$(corner))))

# List every view with its size, sha1 and source, and fail on one that is missing or empty
handoff_entry = test -s $(1) || { echo "handoff: FAIL $(1) is missing or empty" >&2; \
  rm -f $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR)/MANIFEST.txt.tmp; exit 1; }; \
  printf '%-26s %10s  %s  %s\n' $(notdir $(1)) $$(stat -c %s $(1)) $$(sha1sum < $(1) | cut -c1-40) \
  '$(HANDOFF_FROM_$(notdir $(1)))' >> $(HANDOFF_DIR)/MANIFEST.txt.tmp;

handoff: $(HANDOFF_VIEWS)
	@echo "== handoff: checking $(words $(HANDOFF_VIEWS)) views"
	@printf 'Tonale-TPG hand-off views\n\nReleased databases\n  tpg_slice  %s\n  tpg_top    %s\n' \
	  $(HANDOFF_SLICE) $(HANDOFF_TOP) > $(HANDOFF_DIR)/MANIFEST.txt.tmp
	@$(foreach level,$(HANDOFF_LEVELS),printf '\n%s/\n' $(level) >> $(HANDOFF_DIR)/MANIFEST.txt.tmp; \
	  $(foreach view,$(call handoff_views,$(level)),$(call handoff_entry,$(view))))
	@if cmp -s $(HANDOFF_DIR)/MANIFEST.txt.tmp $(HANDOFF_DIR)/MANIFEST.txt; then \
	  rm $(HANDOFF_DIR)/MANIFEST.txt.tmp; \
	else \
	  mv $(HANDOFF_DIR)/MANIFEST.txt.tmp $(HANDOFF_DIR)/MANIFEST.txt; \
	fi
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views, $$(du -ch $(HANDOFF_VIEWS) | tail -1 | cut -f1), listed in $(HANDOFF_DIR)/MANIFEST.txt"

# Top models against flat timing of the same netlists and parasitics
MODEL_CHECK_THREADS ?= 4
MODEL_CHECK_FAULT_DIR := build/checks/models_fault
model_check_env = MODEL_CHECK_HANDOFF=$(HANDOFF_DIR) MODEL_CHECK_THREADS=$(MODEL_CHECK_THREADS)

.PHONY: check-models check-models-fault

check-models:
	@echo "== tpg_top: hand-off timing models against flat timing"
	@mkdir -p build/checks
	@$(model_check_env) scripts/signoff/model_check.sh 2>&1 | tee build/checks/models.log

# Move the typical model's latest clk tree path by 0.2 ns in a copy
check-models-fault:
	@echo "== tpg_top: hand-off typical model with the clk tree path 0.2 ns late"
	@mkdir -p $(MODEL_CHECK_FAULT_DIR)
	@python3 scripts/signoff/model_fault.py $(HANDOFF_DIR)/tpg_top/tpg_top_typ.lib $(MODEL_CHECK_FAULT_DIR)/tpg_top_typ.lib
	$(call expect_failure,model_check,$(model_check_env) MODEL_CHECK_MODELS=$(MODEL_CHECK_FAULT_DIR) MODEL_CHECK_CORNERS=typ \
	  MODEL_CHECK_WORK=$(MODEL_CHECK_FAULT_DIR) scripts/signoff/model_check.sh,build/checks/models_fault.log,^model_check: FAIL typ max_tree clk rise model .* diff \+0\.2,1)
