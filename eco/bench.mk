# Testbench of the late change

ECO_BENCH_SRC := build/eco/src
ECO_BENCH_OUT := build/eco_bench
ECO_FROZEN_TREE := $(ECO_BENCH_OUT)/frozen

# Frozen runs that shift 84 bits through the ring, which now has 120 stages
ECO_FROZEN_RING_RUNS := test=workload test=frame_fields test=ring_reset test=config_phase \
  test=alignment test=bank_wait test=ties_zero,seed=2 test=resets test=ring_access \
  test=frac_wrap test=fold_range test=detail_carry

.PHONY: eco-bench eco-bench-frozen

# Run the patched bench on the patched RTL
eco-bench: eco-src
	python3 $(ECO_BENCH_SRC)/tb/run_bench.py --design eco/tpg_top_eco.json --jobs 3 \
	  --out $(ECO_BENCH_OUT)/top

# Run the committed bench on the patched RTL, with the files of the late change's design. The
# frozen script builds on four jobs, so it is held to three processors.
eco-bench-frozen: eco-src
	@echo "== eco: frozen bench on the patched RTL in $(ECO_FROZEN_TREE)"
	@rm -rf $(ECO_FROZEN_TREE) && mkdir -p $(ECO_FROZEN_TREE)/src
	@cp -r $(ECO_BENCH_SRC)/rtl $(ECO_FROZEN_TREE)/src/
	@git archive HEAD tb model | tar -x -C $(ECO_FROZEN_TREE)/src
	@git show HEAD:design.json > $(ECO_FROZEN_TREE)/design_frozen.json
	@jq --slurpfile frozen $(ECO_FROZEN_TREE)/design_frozen.json \
	  '.files |= map(sub("^build/eco/src/"; "")) | .model = $$frozen[0].model | .bench = $$frozen[0].bench' \
	  eco/tpg_top_eco.json > $(ECO_FROZEN_TREE)/src/design.json
	@cd $(ECO_FROZEN_TREE)/src && { taskset -c 0-2 python3 tb/run_bench.py --out ../out || true; } \
	  | tee ../runs.log
	@mismatches=0; \
	for run in $$(jq -r '.bench.plusargs[] | split(" ") | map(ltrimstr("+")) | join(",")' \
	    $(ECO_FROZEN_TREE)/src/design.json); do \
	  line=$$(grep -E "^bench: $$run seed [0-9]+ (PASS|FAIL)" $(ECO_FROZEN_TREE)/runs.log || true); \
	  status=$$(echo "$$line" | awk '{print $$5}'); \
	  expected=PASS; reason="uses neither the ring nor an error"; \
	  if [[ " $(ECO_FROZEN_RING_RUNS) " == *" $$run "* ]]; then \
	    expected=FAIL; reason="uses the ring"; \
	  fi; \
	  if [[ "$$status" == "$$expected" ]]; then verdict=expected; else verdict=UNEXPECTED; mismatches=$$((mismatches + 1)); fi; \
	  echo "eco-bench-frozen: $$run $${status:-MISSING}, $$verdict ($$reason)"; \
	  if [[ "$$status" == FAIL ]]; then echo "  $$(echo "$$line" | sed -E 's/.* FAIL \((.*)\) in .*/\1/')"; fi; \
	done; \
	echo "eco-bench-frozen: $$mismatches runs differ from their expected result"; \
	test $$mismatches -eq 0
