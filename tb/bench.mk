# Testbench targets

PYTHON ?= python3
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 3
MUTANT_JOBS ?= 12

.PHONY: bench bench-lanes4 bench-selfcheck cases model-test clip-mutants row-clipped-mutants

bench:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) --latency 45 --lanes 8

# The RTL package reads TSP_LANES, so the same bench checks the 4-lane build
bench-lanes4:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes4 --threads $(BENCH_THREADS) \
		--define TSP_LANES=4 --latency 46 --lanes 4

# The bad cases have wrong expected words, so the bench must fail on each: two
# in bad_expect, in bad_clip_reset tag bit 4 left set on the first row after a reset,
# and in bad_row_clipped STATUS.ROW_CLIPPED clear after a clipped word. In
# bad_id_part an ID line expects block identifier 0x545351, and the bench
# must fail on the part field. The ID check's other bad inputs (an RTL
# revision other than the model's, old whole ID lines, a revision byte in an
# ID line, no revision file, a revision file that the model refuses) each
# fail with their own message.
bench-selfcheck:
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) \
		--runs +test=bad_expect +test=bad_clip_reset +test=bad_row_clipped --expect-fail
	$(PYTHON) tb/run_bench.py --folder $(BENCH_DIR)/lanes8 --threads $(BENCH_THREADS) \
		--runs +test=bad_id_part --expect-fail --expect-message "ID readback: part field"
	$(PYTHON) tests/checks/bench_id_bad.py --folder $(BENCH_DIR)/id_bad

# tests/cases holds the bench's cases alone: every file there is the
# model's, byte for byte, and every case that the model writes is there
cases: model-test
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py $(BENCH_DIR)/cases
	@status=0; \
	for file in $(BENCH_DIR)/cases/* tests/cases/*; do \
	  name=$$(basename $$file); \
	  cmp -s $(BENCH_DIR)/cases/$$name tests/cases/$$name || { echo "cases: $$name differs or is missing"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "cases: tests/cases matches the model"; exit $$status

model-test:
	$(PYTHON) model/test_tsp_model.py

# Every single-point mutant of the clip flag's RTL lines must fail the
# clipping or clip_reset case, at 8 and at 4 lanes
clip-mutants:
	$(PYTHON) tests/mutants/clip_mutants.py --lanes 8 --threads 1 --jobs $(MUTANT_JOBS) --folder $(BENCH_DIR)/clip_mutants8
	$(PYTHON) tests/mutants/clip_mutants.py --lanes 4 --threads 1 --jobs $(MUTANT_JOBS) --folder $(BENCH_DIR)/clip_mutants4

# Every mutant of STATUS.ROW_CLIPPED's RTL lines must fail the row_clipped or
# clip_reset case, at 8 and at 4 lanes
row-clipped-mutants:
	$(PYTHON) tests/mutants/row_clipped_mutants.py --lanes 8 --threads 1 --jobs $(MUTANT_JOBS) \
		--folder $(BENCH_DIR)/row_clipped_mutants8
	$(PYTHON) tests/mutants/row_clipped_mutants.py --lanes 4 --threads 1 --jobs $(MUTANT_JOBS) \
		--folder $(BENCH_DIR)/row_clipped_mutants4
