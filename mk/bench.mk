# TESTBENCH
.PHONY: bench bench-long bench-four-state

bench:
	scripts/run_bench.sh $(BENCH_RUNS)

bench-long:
	scripts/run_bench.sh long

bench-four-state:
	scripts/run_bench.sh --four-state $(BENCH_RUNS)

test: bench bench-long bench-four-state
