# TESTBENCH
.PHONY: bench bench-long bench-poppy

bench:
	scripts/run_bench.sh $(BENCH_RUNS)

bench-long:
	scripts/run_bench.sh long

bench-poppy:
	scripts/run_bench.sh --poppy $(BENCH_RUNS)

test: bench bench-long bench-poppy
