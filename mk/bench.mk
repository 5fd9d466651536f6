# TESTBENCH
.PHONY: bench bench-long bench-four-state bench-l2 bench-long-l2 bench-four-state-l2 \
    bench-four-state-l2-faults signoff-bench-l2 bench-directed bench-directed-l2

bench:
	scripts/run_bench.sh $(BENCH_RUNS)

bench-long:
	scripts/run_bench.sh long

bench-four-state:
	scripts/run_bench.sh --four-state $(BENCH_RUNS)

# THE TWO-LINE DERIVATIVE
# The same bench on design_l2.json: its RTL define PURSLANE_SNR_LINES=2 and its cases in
# tests/cases/l2, in Verilator and in the four-state simulator.
L2_DESIGN := design_l2.json

bench-l2:
	scripts/run_bench.sh --design $(L2_DESIGN) $(BENCH_RUNS)

bench-long-l2:
	scripts/run_bench.sh --design $(L2_DESIGN) long

bench-four-state-l2:
	scripts/run_bench.sh --design $(L2_DESIGN) --four-state $(BENCH_RUNS)

# The derivative's part of CI's sign-off: the bench with its coverage and mutants.
signoff-bench-l2:
	signoff run signoff/purslane_snr_l2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci_l2

# The four-state runs, once on each of two doctored copies of the derivative's RTL in which a
# two-entry array is indexed by the 2-bit tone_line (the active-line test) or by the line
# field of a register address (the read multiplexer). Each copy must fail.
L2_FAULTS := build/bench/faults_l2
bench-four-state-l2-faults:
	rm -rf $(L2_FAULTS)
	mkdir -p $(L2_FAULTS)
	sed 's/line_enabled\[tone_line_q\]/cfg_enable[tone_line_q]/' rtl/symbol_tracker.sv > $(L2_FAULTS)/symbol_tracker.sv
	! cmp -s rtl/symbol_tracker.sv $(L2_FAULTS)/symbol_tracker.sv
	sed 's#"rtl/symbol_tracker.sv"#"$(L2_FAULTS)/symbol_tracker.sv"#' $(L2_DESIGN) > $(L2_FAULTS)/design_l2_tone.json
	sed "s/^    read_data = '0;\$$/&\n    if (read_address[11:7] == 5'b00010) read_data = 32'(cfg_enable[read_address[6:5]]);/" \
	    rtl/config_regs.sv > $(L2_FAULTS)/config_regs.sv
	! cmp -s rtl/config_regs.sv $(L2_FAULTS)/config_regs.sv
	sed 's#"rtl/config_regs.sv"#"$(L2_FAULTS)/config_regs.sv"#' $(L2_DESIGN) > $(L2_FAULTS)/design_l2_register.json
	for fault in tone register; do \
	    ! scripts/run_bench.sh --design $(L2_FAULTS)/design_l2_$$fault.json --four-state -j 4 || exit 1; \
	    grep -q 'BENCH FAIL' build/bench/design_l2_$$fault/four_state/logs/*.log || exit 1; \
	done
	@echo "bench-four-state-l2-faults: the four-state runs failed on both doctored copies"

# RUNS OUTSIDE THE SIGN-OFF LISTS
# Every level's cases hold two runs that no design file lists, run by name in both simulators:
# a SYNC_INDEX load written while rst_n alone holds the compute domain in reset, and symbols cut
# short right after a close. Revisions 1 and 2 and the derivative with wide SRAMs run them from
# their own makefiles.
DIRECTED_RUNS := sync_load_reset cut_after_close

bench-directed:
	scripts/run_bench.sh -j 2 $(DIRECTED_RUNS)
	scripts/run_bench.sh --four-state -j 2 $(DIRECTED_RUNS)

bench-directed-l2:
	scripts/run_bench.sh --design $(L2_DESIGN) -j 2 $(DIRECTED_RUNS)
	scripts/run_bench.sh --design $(L2_DESIGN) --four-state -j 2 $(DIRECTED_RUNS)

test: bench bench-long bench-four-state bench-l2 bench-long-l2 bench-four-state-l2 bench-directed \
    bench-directed-l2
