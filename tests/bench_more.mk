# Bench runs beside tb/bench.mk's, which stays as the specification gives it

BENCH_ALSO_LIST := +test=reset%+seed=2 +test=reset%+seed=3
BENCH_ALSO_RUNS := $(foreach run,$(BENCH_ALSO_LIST),"$(subst %, ,$(run))")
BENCH_LIST = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", "%") for r in json.load(open("design.json"))["bench"]["plusargs"]))') $(BENCH_ALSO_LIST)

.PHONY: bench-also bench-period bench-stall-selfcheck queue-stall-mutants bench-sram-watch \
	bench-reset-selfcheck

# Sign-off takes at most 12 runs, so design.json lists the queue stall case
# and the reset_assert case, and the second and third reset seeds run here, at
# 8 and at 4 lanes
bench-also:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) --latency 45 --lanes 8 \
		--runs $(BENCH_ALSO_RUNS)
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --latency 46 --lanes 4 --runs $(BENCH_ALSO_RUNS)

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

# Runs with the SRAM pin watchers bound
#
# tb/tsp_tb.sv holds the watcher, which judges when A_MEN, A_WEN, A_REN,
# A_ADDR and A_DIN move, and tells the bench which access each reset of
# reset_assert met. Sign-off refuses a bench that binds into the design, so
# the bind is written here into a folder of links to the sources, whose
# design file adds it to the bench's files. The runs give +sram_watch, which
# makes the bench require one watcher on each SRAM.
SRAM_BIND := bind RM_IHPSG13_1P_512x64_c2_bm_bist tsp_sram_watch sram_watch \
  (.enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .data(A_DIN));
BENCH_DESIGN = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  design["bench"]["files"] += sys.argv[3:]; json.dump(design, open(sys.argv[2], "w"), indent=2)'
WATCHED_RUNS = $(foreach run,$(BENCH_LIST),"$(subst %, ,$(run)) +sram_watch")

# Make folder $(1) of links to the sources, with $(2) as the reset synchronizer
define bench_root
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@for item in tb model tests; do ln -s $(CURDIR)/$$item $(1)/$$item; done
	@for file in rtl/*.sv; do ln -s $(CURDIR)/$$file $(1)/$$file; done
	@ln -sf $(CURDIR)/$(2) $(1)/rtl/tsp_reset_sync.sv
	@printf '%s\n' '// SRAM pin watchers' '$(SRAM_BIND)' > $(1)/sram_bind.sv
endef

# Every run of design.json and of BENCH_ALSO_LIST with the watchers, at 8 and
# at 4 lanes and at both grades' periods
SRAM_WATCH_ROOT := $(BENCH_DIR)/sram_watch_root
SRAM_WATCH_RUN = cd $(SRAM_WATCH_ROOT) && $(PYTHON) tb/run_bench.py --threads $(BENCH_THREADS)

bench-sram-watch: design_140.json
	$(call bench_root,$(SRAM_WATCH_ROOT),rtl/tsp_reset_sync.sv)
	@for design in design.json design_140.json; do \
	  echo "bench-sram-watch: $$design"; \
	  $(BENCH_DESIGN) $$design $(SRAM_WATCH_ROOT)/design.json sram_bind.sv && \
	  ($(SRAM_WATCH_RUN) --folder lanes8 --latency 45 --lanes 8 --runs $(WATCHED_RUNS)) && \
	  ($(SRAM_WATCH_RUN) --folder lanes4 --define TSP_LANES=4 --latency 46 --lanes 4 \
	    --runs $(WATCHED_RUNS)) || exit 1; \
	done

# reset_assert must fail on the reset synchronizer of release 1.7, whose
# asynchronous clear moved the SRAM pins, afe_ready and the east outputs
# between clock edges: with the watchers on an SRAM pin, and without them, as
# sign-off runs it, on tp_valid. Each at 8 and at 4 lanes and at both grades'
# periods.
RESET_CHECK_ROOT := $(BENCH_DIR)/reset_async_root
RESET_CHECK_RUN = cd $(RESET_CHECK_ROOT) && $(PYTHON) tb/run_bench.py --threads $(BENCH_THREADS) \
  --expect-fail

bench-reset-selfcheck: design_140.json
	$(call bench_root,$(RESET_CHECK_ROOT),tests/checks/reset_sync_async.sv)
	@for design in design.json design_140.json; do \
	  echo "bench-reset-selfcheck: $$design, with the watchers"; \
	  $(BENCH_DESIGN) $$design $(RESET_CHECK_ROOT)/design.json sram_bind.sv && \
	  ($(RESET_CHECK_RUN) --folder watched8 --runs "+test=reset_assert +sram_watch" \
	    --expect-message "SRAM changes") && \
	  ($(RESET_CHECK_RUN) --folder watched4 --define TSP_LANES=4 --runs "+test=reset_assert +sram_watch" \
	    --expect-message "SRAM changes") || exit 1; \
	  echo "bench-reset-selfcheck: $$design, without the watchers"; \
	  $(BENCH_DESIGN) $$design $(RESET_CHECK_ROOT)/design.json && \
	  ($(RESET_CHECK_RUN) --folder plain8 --runs +test=reset_assert --expect-message "tp_valid changes") && \
	  ($(RESET_CHECK_RUN) --folder plain4 --define TSP_LANES=4 --runs +test=reset_assert \
	    --expect-message "tp_valid changes") || exit 1; \
	done
