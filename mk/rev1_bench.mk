# REVISION 1 TESTBENCH
# The copy's bench (tb/ with eco/rev1/bench.patch) on the copy's RTL and the cases in
# tests/cases/rev1, in Verilator and in the four-state simulator.
.PHONY: bench-rev1 bench-four-state-rev1 bench-rev1-faults bench-directed-rev1

REV1_DESIGN := design_rev1.json

bench-rev1: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(REV1_DESIGN) $(BENCH_RUNS)

bench-four-state-rev1: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(REV1_DESIGN) --four-state $(BENCH_RUNS)

# The two runs outside the sign-off list (mk/bench.mk), in both simulators.
bench-directed-rev1: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(REV1_DESIGN) -j 2 $(DIRECTED_RUNS)
	scripts/run_bench.sh --design $(REV1_DESIGN) --four-state -j 2 $(DIRECTED_RUNS)

# The bench on doctored copies of revision 1's RTL, and on revision 0's RTL, each of which must
# fail the named runs: REPORT_BUSY taken from the report gate's enable (it reads 1 in reset),
# without the reset mask (it reads 1 at the edge at which the internal reset asserts), without
# rpt_tvalid (it falls while the last beat waits on the stream), and PARAMS without REVISION.
# Revision 0's RTL never sets STATUS [2].
REV1_FAULTS := build/bench/faults_rev1
REV1_BUSY_LINE := ^  assign report_busy = report_active & ~rst;$$
REV1_PARAMS_LINE := read_data = {20'd0, REVISION, 8'(LINES)};

bench-rev1-faults: $(REV1_SRC)/patched
	rm -rf $(REV1_FAULTS)
	mkdir -p $(REV1_FAULTS)
	sed 's/$(REV1_BUSY_LINE)/  assign report_busy = report_clock_enable;/' \
	    $(REV1_SRC)/rtl/report_engine.sv > $(REV1_FAULTS)/report_engine_enable.sv
	sed 's/$(REV1_BUSY_LINE)/  assign report_busy = report_active;/' \
	    $(REV1_SRC)/rtl/report_engine.sv > $(REV1_FAULTS)/report_engine_unmasked.sv
	sed "s/$(REV1_BUSY_LINE)/  assign report_busy = ((|waiting) | (state != IDLE) | (credit != CREDIT_BITS'(FIFO_DEPTH))) \& ~rst;/" \
	    $(REV1_SRC)/rtl/report_engine.sv > $(REV1_FAULTS)/report_engine_stream.sv
	sed "s/$(REV1_PARAMS_LINE)/read_data = 32'(LINES);/" \
	    $(REV1_SRC)/rtl/config_regs.sv > $(REV1_FAULTS)/config_regs_params.sv
	for fault in enable unmasked stream; do \
	    ! cmp -s $(REV1_SRC)/rtl/report_engine.sv $(REV1_FAULTS)/report_engine_$$fault.sv || exit 1; \
	    sed 's#"$(REV1_SRC)/rtl/report_engine.sv"#"$(REV1_FAULTS)/report_engine_'$$fault'.sv"#' \
	        $(REV1_DESIGN) > $(REV1_FAULTS)/design_rev1_$$fault.json; \
	done
	! cmp -s $(REV1_SRC)/rtl/config_regs.sv $(REV1_FAULTS)/config_regs_params.sv
	sed 's#"$(REV1_SRC)/rtl/config_regs.sv"#"$(REV1_FAULTS)/config_regs_params.sv"#' \
	    $(REV1_DESIGN) > $(REV1_FAULTS)/design_rev1_params.json
	sed 's#"$(REV1_SRC)/rtl/#"rtl/#' $(REV1_DESIGN) > $(REV1_FAULTS)/design_rev1_revision0.json
	for fault in enable unmasked stream params revision0; do \
	    ! cmp -s $(REV1_DESIGN) $(REV1_FAULTS)/design_rev1_$$fault.json || exit 1; \
	done
	set -e; \
	for case in enable:reset_compute enable:busy_reset unmasked:busy_reset stream:report_busy stream:busy_stall \
	    params:config revision0:report_busy; do \
	    fault=$${case%%:*}; run=$${case#*:}; \
	    ! scripts/run_bench.sh --design $(REV1_FAULTS)/design_rev1_$$fault.json -j 4 $$run; \
	    grep -q 'BENCH FAIL' build/bench/design_rev1_$$fault/verilator/logs/$$run.log; \
	done
	@echo "bench-rev1-faults: every doctored copy and revision 0 failed its runs"

test: bench-rev1 bench-four-state-rev1 bench-directed-rev1
