# Late change: the frozen sources, patched in a copy

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := design.json $(wildcard designs/*.json rtl/*/*.v tb/*.sv tb/*.svh tb/*.py tb/*.mk tb/cells/*.v model/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.sha1: FORCE
	@mkdir -p $(ECO_DIR)
	@echo "" | flow/stamp.sh $@ $(ECO_PATCHES) $(ECO_FROZEN)

# Copy the frozen sources and apply every patch of eco/ in name order
$(ECO_SRC)/patched: $(ECO_DIR)/src.sha1
	@echo "== eco: patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_FROZEN) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@
