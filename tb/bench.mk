# Testbench targets

.PHONY: bench bench-one bench-build model-check

BENCH_OUT ?= build/bench

bench:
	python3 tb/run_bench.py --out $(BENCH_OUT)

bench-one:
	@test -n "$(TEST)" || { echo "bench-one: set TEST=name"; exit 1; }
	python3 tb/run_bench.py --out $(BENCH_OUT) $(TEST)

bench-build:
	python3 tb/run_bench.py --out $(BENCH_OUT) --build-only

model-check:
	mkdir -p $(BENCH_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Mdir $(BENCH_OUT)/model_obj \
	  --top-module tpg_model_check -o model_check model/tpg_model.sv tb/tpg_model_check.sv \
	  > $(BENCH_OUT)/model_check_build.log 2>&1 || { tail -n 20 $(BENCH_OUT)/model_check_build.log; exit 1; }
	$(BENCH_OUT)/model_obj/model_check | tee $(BENCH_OUT)/model_check.log
	grep -q "^MODEL PASS" $(BENCH_OUT)/model_check.log
