# Bench runs beside tb/bench.mk's, which stays as the specification gives it

BENCH_ALSO_LIST := +test=reset%+seed=3
BENCH_ALSO_RUNS := $(subst %, ,$(BENCH_ALSO_LIST))
BENCH_LIST = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", "%") for r in json.load(open("design.json"))["bench"]["plusargs"]))') $(BENCH_ALSO_LIST)

.PHONY: bench-also bench-period bench-stall-selfcheck queue-stall-mutants

# Sign-off takes at most 12 runs, so design.json lists the queue stall case
# and the third reset seed runs here, at 8 and at 4 lanes
bench-also:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) --latency 45 --lanes 8 \
		--runs "$(BENCH_ALSO_RUNS)"
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --latency 46 --lanes 4 --runs "$(BENCH_ALSO_RUNS)"

# Every run at the 140 MHz grade's period, at 8 and at 4 lanes. The runner
# takes the period from the design file in its folder, so the runs start in
# a folder whose design file is the grade's and whose sources are these.
BENCH_PERIOD_ROOT := $(BENCH_DIR)/period_root

bench-period: design_140.json
	@rm -rf $(BENCH_PERIOD_ROOT) && mkdir -p $(BENCH_PERIOD_ROOT)
	@for item in rtl tb model tests; do ln -s $(abspath $$item) $(BENCH_PERIOD_ROOT)/$$item; done
	@cp design_140.json $(BENCH_PERIOD_ROOT)/design.json
	cd $(BENCH_PERIOD_ROOT) && $(PYTHON) tb/run_bench.py --folder lanes8 --threads $(BENCH_THREADS) --latency 45 \
		--lanes 8 --runs $(foreach run,$(BENCH_LIST),"$(subst %, ,$(run))")
	cd $(BENCH_PERIOD_ROOT) && $(PYTHON) tb/run_bench.py --folder lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --latency 46 --lanes 4 \
		--runs $(foreach run,$(BENCH_LIST),"$(subst %, ,$(run))")

# bad_queue_stall expects STATUS.QUEUE_STALL clear after a queue stall, which
# the bench must report as the case against its own count of stalls
bench-stall-selfcheck:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) \
		--runs +test=bad_queue_stall --expect-fail --expect-message "the case expects QUEUE_STALL"
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --runs +test=bad_queue_stall --expect-fail \
		--expect-message "the case expects QUEUE_STALL"

# Every mutant of STATUS.QUEUE_STALL's RTL lines must fail the queue_stall
# case, at 8 and at 4 lanes. The clear-wins mutants are answered by
# tests/proofs/queue_stall.sby instead (make queue-stall-proof).
queue-stall-mutants:
	$(PYTHON) tests/mutants/queue_stall_mutants.py --lanes 8 --threads 1 --jobs $(MUTANT_JOBS) \
		--folder $(BENCH_DIR)/queue_stall_mutants8
	$(PYTHON) tests/mutants/queue_stall_mutants.py --lanes 4 --threads 1 --jobs $(MUTANT_JOBS) \
		--folder $(BENCH_DIR)/queue_stall_mutants4
