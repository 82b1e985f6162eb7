# Testbench targets

.PHONY: bench bench-one bench-build model-check

bench:
	python3 tb/run_bench.py

bench-one:
	@test -n "$(TEST)" || { echo "bench-one: set TEST=name"; exit 1; }
	python3 tb/run_bench.py $(TEST)

bench-build:
	python3 tb/run_bench.py --build-only

model-check:
	mkdir -p build/bench
	verilator --binary --timing -j 4 -Wno-fatal -Mdir build/bench/model_obj \
	  --top-module tpg_model_check -o model_check model/tpg_model.sv tb/tpg_model_check.sv \
	  > build/bench/model_check_build.log 2>&1 || { tail -n 20 build/bench/model_check_build.log; exit 1; }
	build/bench/model_obj/model_check | tee build/bench/model_check.log
	grep -q "^MODEL PASS" build/bench/model_check.log
