# Late change: ECO of the closed slice and reassembly of the top

# Patched sources, register list, closed databases and the ECO's folders
ECO_SLICE_SRC ?= $(ECO_SRC)
ECO_REGISTERS ?= eco/registers.txt
ECO_SLICE_START ?= build/tpg_slice/final.odb
# The closed slice's abstract, whose obstructions bound the ECO's routes
ECO_SLICE_ABSTRACT ?= build/tpg_slice/views/tpg_slice.lef
ECO_TOP_START ?= build/tpg_top
ECO_SLICE_DIR ?= $(ECO_DIR)/tpg_slice
ECO_TOP_DIR ?= $(ECO_DIR)/tpg_top
export ECO_REGISTERS

# Keep a stage's log in its folder, showing its progress lines and errors
define eco_progress
tee $(1)/logs/$(2).log | { grep --line-buffered -E '^(tpg_slice|tpg_top|synth|stamp|eco_change|eco_proof|Error|ERROR|\[ERROR)' || true; }
endef

# The closed slice's timing models, whose clock-tree figures bound the new registers' latency
ECO_CLOSED_VIEWS ?= $(patsubst %/,%,$(dir $(ECO_SLICE_ABSTRACT)))
ECO_CLOSED_MODELS := $(foreach corner,slow typ fast,$(ECO_CLOSED_VIEWS)/tpg_slice_$(corner).lib)
ECO_SLICE := LEVEL=tpg_slice BUILD_DIR=$(ECO_SLICE_DIR) ROUTE_INSIDE_LEF=$(ECO_SLICE_ABSTRACT) ECO_CLOSED_VIEWS=$(ECO_CLOSED_VIEWS)
ECO_SLICE_VIEWS := $(addprefix $(ECO_SLICE_DIR)/views/,tpg_slice.lef tpg_slice_slow.lib tpg_slice_typ.lib tpg_slice_fast.lib)
ECO_LIBERTY := $(foreach lib,$(LIB_SLOW),read_liberty -lib $(lib);)

.PHONY: eco-slice eco-slice-stages eco-top eco-top-stages eco-proof

# Run the slice's stages with the slice's settings, whatever LEVEL is
eco-slice:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc eco-slice-stages

eco-slice-stages: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE_DIR)/reports/eco_figures.txt \
  $(ECO_SLICE_DIR)/reports/eco_proof.txt $(ECO_SLICE_DIR)/reports/eco_clock.txt
	@test "$(LEVEL)" = tpg_slice || { echo "eco-slice: run with LEVEL=tpg_slice" >&2; exit 1; }

$(ECO_SLICE_DIR)/reports $(ECO_SLICE_DIR)/logs $(ECO_SLICE_DIR)/views $(ECO_TOP_DIR)/logs:
	mkdir -p $@

# Synthesis of the patched RTL with the flow's own script
$(ECO_SLICE_DIR)/synth.sha1: $(ECO_SLICE_SRC)/patched FORCE | $(ECO_SLICE_DIR)/reports $(ECO_SLICE_DIR)/logs
	@files=$$(cd $(ECO_SLICE_SRC) && python3 $(CURDIR)/flow/rtl_files.py tpg_slice) && \
	echo "$(call settings,$(SYNTH_SETTINGS))" | flow/stamp.sh $@ flow/synth.tcl $(CONFIG_FILES) \
	  $$(printf '$(ECO_SLICE_SRC)/%s ' $$files)

$(ECO_SLICE_DIR)/synth.v: $(ECO_SLICE_DIR)/synth.sha1
	@echo "== tpg_slice: synthesis of the patched RTL in $(ECO_SLICE_SRC)"
	@files=$$(cd $(ECO_SLICE_SRC) && python3 $(CURDIR)/flow/rtl_files.py tpg_slice) && \
	RTL_FILES="$$(printf '$(ECO_SLICE_SRC)/%s ' $$files)" $(ECO_SLICE) $(YOSYS) -c flow/synth.tcl 2>&1 | \
	  $(call eco_progress,$(ECO_SLICE_DIR),synth)

# Clock hook-up of the new registers: nearest (as in R19), gated (as in R20), tuned, or model (a
# trial); see Late change in the integration notes
ECO_CLOCK_HOOKUP ?= gated
# Buffer that repeats the data wire of a new register placed among its clock tree's registers
ECO_REPEATER ?= sg13g2_buf_8
# Clock tuning after the ECO's route (1 on, 0 off): the copied buffers of the ring's clock
# sized against their measured latency, with its candidate masters and rounds
ECO_CLOCK_TUNE ?= 0
ECO_TUNE_MASTERS ?= $(CTS_BUFFERS)
ECO_TUNE_ROUNDS ?= 2
export ECO_CLOCK_HOOKUP ECO_REPEATER ECO_CLOCK_TUNE ECO_TUNE_MASTERS ECO_TUNE_ROUNDS

# Cone copy, placement, clock and scan hook-up and routing on a copy of the closed database
ECO_CHANGE_SETTINGS := ECO_CLOCK_HOOKUP ECO_REPEATER ECO_CLOCK_TUNE ECO_TUNE_MASTERS ECO_TUNE_ROUNDS SCAN_FLOP_CELL FLOP_CELL TIE_HI TIE_LO DONT_USE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  CTS_BUFFERS CHANNEL_BUFFER ECO_SETUP_MARGIN TNS_END_PERCENT GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER \
  ANTENNA_CELL ANTENNA_MARGIN DRT_END_ITERATION MAX_ROUTING_LAYER SDC_MODE FLOW_MAX_TRANSITION EST_CAP_SCALE_SLOW \
  RC_SCALE_SLOW RC_SCALE_FAST

$(ECO_SLICE_DIR)/route.sha1: $(ECO_SLICE_DIR)/synth.v FORCE
	@echo "$(call settings,$(ECO_CHANGE_SETTINGS))" | flow/stamp.sh $@ $(ECO_SLICE_START) $(ECO_SLICE_ABSTRACT) $(ECO_SLICE_DIR)/synth.v \
	  $(ECO_REGISTERS) flow/eco_change.tcl flow/eco_change.py flow/eco_latency.tcl flow/eco_tune.tcl flow/eco_tune.py \
	  flow/clock_latency.tcl $(ECO_CLOSED_MODELS) \
	  $(ECO_CLOSED_VIEWS)/tpg_slice_slow.spef $(BACKEND_INPUTS)

$(ECO_SLICE_DIR)/route.odb: $(ECO_SLICE_DIR)/route.sha1
	@echo "== tpg_slice: cone copy on $(ECO_SLICE_START)"
	@cp $(ECO_SLICE_START) $(ECO_SLICE_DIR)/start.odb
	@$(ECO_SLICE) $(OPENROAD) flow/eco_change.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),eco_change)

# Timing ECO with the flow's margins, then fill, netlist, DEF and extraction, by the flow's own scripts
$(ECO_SLICE_DIR)/eco.sha1: $(ECO_SLICE_DIR)/route.odb FORCE
	@echo "$(call settings,$(ECO_SETTINGS))" | flow/stamp.sh $@ \
	  $(ECO_SLICE_DIR)/route.odb $(ECO_SLICE_ABSTRACT) flow/eco.tcl $(RCX_RULES) $(BACKEND_INPUTS)

$(ECO_SLICE_DIR)/eco.odb: $(ECO_SLICE_DIR)/eco.sha1
	@echo "== tpg_slice: timing ECO of the changed slice"
	@ECO_STEP=extract $(ECO_SLICE) $(OPENROAD) flow/eco.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),eco_extract)
	@ECO_STEP=repair $(ECO_SLICE) $(OPENROAD) flow/eco.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),eco)

$(ECO_SLICE_DIR)/final.sha1: $(ECO_SLICE_DIR)/eco.odb FORCE
	@echo "$(call settings,FILL_CELLS SDC_MODE)" | flow/stamp.sh $@ \
	  $(ECO_SLICE_DIR)/eco.odb flow/finish.tcl $(RCX_RULES) $(BACKEND_INPUTS)

$(ECO_SLICE_DIR)/final.odb: $(ECO_SLICE_DIR)/final.sha1
	@echo "== tpg_slice: fill, netlist, DEF and extraction of the changed slice"
	@$(ECO_SLICE) $(OPENROAD) flow/finish.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),final)

# Stream-out of the changed slice
$(ECO_SLICE_DIR)/gds.sha1: $(ECO_SLICE_DIR)/final.odb FORCE
	@echo "" | flow/stamp.sh $@ $(ECO_SLICE_DIR)/final.def flow/gds.py $(CONFIG_FILES) $(CELL_GDS) $(SRAM_GDS) $(MAP_FILE)

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/gds.sha1
	@echo "== tpg_slice: gds of the changed slice"
	@$(ECO_SLICE) python3 flow/gds.py 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),gds)

# Views of the changed slice, one session a corner
$(ECO_SLICE_DIR)/views/views.sha1: $(ECO_SLICE_DIR)/final.odb FORCE | $(ECO_SLICE_DIR)/views
	@echo "SDC_MODE=$(SDC_MODE)" | flow/stamp.sh $@ $(ECO_SLICE_DIR)/final.odb flow/views.tcl flow/common.tcl \
	  flow/config.mk flow/config_tpg_slice.mk $(SDC) $(RCX_RULES)

$(ECO_SLICE_DIR)/views/tpg_slice.lef: $(ECO_SLICE_DIR)/views/views.sha1
	@echo "== tpg_slice: abstract of the changed slice"
	@CORNER=lef STAGE=final $(ECO_SLICE) $(OPENROAD) flow/views.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),views_lef)

$(ECO_SLICE_DIR)/views/tpg_slice_%.lib: $(ECO_SLICE_DIR)/views/views.sha1
	@echo "== tpg_slice: timing model of the changed slice, $* corner"
	@CORNER=$* STAGE=final $(ECO_SLICE) $(OPENROAD) flow/views.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),views_$*)

# Clock latency of the new registers and insertion delays, one session a corner
$(ECO_SLICE_DIR)/reports/eco_clock.txt: $(ECO_SLICE_VIEWS) flow/eco_clock.tcl flow/clock_latency.tcl
	@for corner in slow typ fast; do \
	  echo "== tpg_slice: clock latency of the new registers, $$corner corner"; \
	  CORNER=$$corner $(ECO_SLICE) $(OPENROAD) flow/eco_clock.tcl 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),eco_clock_$$corner) || exit 1; \
	done
	@cat $(foreach corner,slow typ fast,$(ECO_SLICE_DIR)/reports/eco_clock_$(corner).txt) > $@.tmp && mv $@.tmp $@

# Figures of the change, with the frozen pins and outline
$(ECO_SLICE_DIR)/reports/eco_figures.txt: $(ECO_SLICE_DIR)/final.odb flow/eco_change_figures.py
	@echo "== tpg_slice: figures of the change"
	@python3 flow/eco_change_figures.py $(ECO_SLICE_DIR)/eco_change/start.def $(ECO_SLICE_DIR)/final.def \
	  "$(FILL_CELLS)" $@.tmp 2>&1 | $(call eco_progress,$(ECO_SLICE_DIR),figures)
	@mv $@.tmp $@

# Equivalence of the final netlist with the patched netlist, registers cut
ECO_PROOF_NETLIST ?= $(ECO_SLICE_DIR)/final.v
ECO_PROOF_DIR ?= $(ECO_SLICE_DIR)/proof

define eco_proof
	@echo "== tpg_slice: $(ECO_PROOF_NETLIST) against $(ECO_SLICE_DIR)/synth.v"
	@mkdir -p $(ECO_PROOF_DIR)
	@$(YOSYS) -q -p "$(ECO_LIBERTY) read_verilog $(ECO_SLICE_DIR)/synth.v; hierarchy -check -top tpg_slice; \
	  write_json $(ECO_PROOF_DIR)/gold.json"
	@$(YOSYS) -q -p "$(ECO_LIBERTY) read_verilog $(ECO_PROOF_NETLIST); hierarchy -check -top tpg_slice; \
	  write_json $(ECO_PROOF_DIR)/gate.json"
	@python3 flow/eco_change_proof.py --gold $(ECO_PROOF_DIR)/gold.json --gate $(ECO_PROOF_DIR)/gate.json \
	  --liberty $(firstword $(LIB_SLOW)) --work $(ECO_PROOF_DIR) | tee $(ECO_PROOF_DIR)/proof.log
endef

$(ECO_SLICE_DIR)/reports/eco_proof.txt: $(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/synth.v flow/eco_change_proof.py \
  flow/eco_change.py
	$(eco_proof)
	@cp $(ECO_PROOF_DIR)/proof.log $@

# Any other netlist against the patched one, such as a faulty copy
eco-proof: $(ECO_SLICE_DIR)/synth.v
	$(eco_proof)

# Reassembly of the top: its closed layout, read again with the changed slice's
# abstract, and streamed again with the changed slice
ECO_TOP_FILES := final.def final.v final.spef final_slow.spef final_fast.spef
ECO_TOP_CONFIG := flow/config.mk flow/config_tpg_top.mk
ECO_TOP := LEVEL=tpg_top BUILD_DIR=$(ECO_TOP_DIR) ECO_TOP_START=$(ECO_TOP_START) \
  SLICE_LEF=$(ECO_SLICE_DIR)/views/tpg_slice.lef

eco-top:
	@$(MAKE) --no-print-directory LEVEL=tpg_slice SDC=flow/sdc/tpg_slice.sdc eco-slice-stages
	@$(MAKE) --no-print-directory eco-top-stages

eco-top-stages: $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/copy.sha1: FORCE | $(ECO_TOP_DIR)/logs
	@echo "" | flow/stamp.sh $@ $(addprefix $(ECO_TOP_START)/,final.odb $(ECO_TOP_FILES)) \
	  $(ECO_SLICE_DIR)/views/tpg_slice.lef flow/eco_top.tcl flow/common.tcl $(ECO_TOP_CONFIG)

# Copy the top's files, so that they stay with the layout streamed from them,
# and read its DEF again with the changed slice's abstract
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/copy.sha1
	@echo "== tpg_top: closed layout from $(ECO_TOP_START), with the changed slice's abstract"
	@for file in $(ECO_TOP_FILES); do \
	  cp $(ECO_TOP_START)/$$file $(ECO_TOP_DIR)/$$file.tmp && mv $(ECO_TOP_DIR)/$$file.tmp $(ECO_TOP_DIR)/$$file || exit 1; \
	done
	@ECO_TOP_STEP=core $(ECO_TOP) $(OPENROAD) flow/eco_top.tcl 2>&1 | $(call eco_progress,$(ECO_TOP_DIR),eco_top_core)
	@ECO_TOP_STEP=reassemble $(ECO_TOP) $(OPENROAD) flow/eco_top.tcl 2>&1 | $(call eco_progress,$(ECO_TOP_DIR),eco_top)
	@test -s $@ || { echo "eco-top: no reassembled database" >&2; exit 1; }

$(ECO_TOP_DIR)/gds.sha1: $(ECO_TOP_DIR)/final.odb FORCE
	@echo "" | flow/stamp.sh $@ $(ECO_TOP_DIR)/final.def flow/gds.py $(ECO_TOP_CONFIG) $(CELL_GDS) $(SRAM_GDS) \
	  $(MAP_FILE) $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/views/tpg_slice.lef

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sha1
	@echo "== tpg_top: gds with the changed slice"
	@LEVEL=tpg_top BUILD_DIR=$(ECO_TOP_DIR) SLICE_LEF=$(ECO_SLICE_DIR)/views/tpg_slice.lef \
	  SLICE_GDS=$(ECO_SLICE_DIR)/final.gds python3 flow/gds.py 2>&1 | $(call eco_progress,$(ECO_TOP_DIR),gds)
