# Testbench targets

PYTHON ?= python3
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 3

.PHONY: bench bench-lanes4 bench-selfcheck cases model-test

bench:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) --latency 45 --lanes 8

# The RTL package reads TSP_LANES, so the same bench checks the 4-lane build
bench-lanes4:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --latency 46 --lanes 4

# The bad_expect case has two wrong expected words, so the bench must fail on it
bench-selfcheck:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) \
		--runs +test=bad_expect --expect-fail

cases: model-test
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py $(BENCH_DIR)/cases
	diff -r -q $(BENCH_DIR)/cases tests/cases

model-test:
	$(PYTHON) model/test_tsp_model.py
