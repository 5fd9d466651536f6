# WIDE SRAM DERIVATIVE TESTBENCH
# Revision 1's bench copy on the derivative's RTL (revision 1's copy with the define
# PURSLANE_SNR_W256) and the cases in tests/cases/w256, in Verilator and in the four-state
# simulator. The wide SRAM's model files hold the check of every group write-back.
.PHONY: bench-w256 bench-four-state-w256 bench-w256-faults check-wide-model

W256_DESIGN := design_w256.json

bench-w256: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(W256_DESIGN) $(BENCH_RUNS)

bench-four-state-w256: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(W256_DESIGN) --four-state $(BENCH_RUNS)

# THE WRITE-BACK CHECK ON DOCTORED COPIES
# The bench on copies of the derivative's RTL in which every write-back carries zeros in its other
# half (the controller), or takes the other half from the word captured at the group's read alone
# (the word stage, as if no write-back of that word could come between a group's read and its
# own). The check must stop the named runs of each with its message, in both simulators for the
# first.
W256_FAULTS := build/bench/faults_w256
W256_ZERO_LINE := ^      wdata_next = group_write_word;$$
W256_ZERO_WORD := group_write_half ? {group_write_word[255:128], 128'\''d0} : {128'\''d0, group_write_word[127:0]}
W256_CHECK_SAYS := merges half [01] but puts

bench-w256-faults: $(REV1_SRC)/patched
	rm -rf $(W256_FAULTS)
	mkdir -p $(W256_FAULTS)
	sed 's/$(W256_ZERO_LINE)/      wdata_next = $(W256_ZERO_WORD);/' $(REV1_SRC)/rtl/bank_wide.sv > $(W256_FAULTS)/bank_wide_zero.sv
	! cmp -s $(REV1_SRC)/rtl/bank_wide.sv $(W256_FAULTS)/bank_wide_zero.sv
	sed 's#"$(REV1_SRC)/rtl/bank_wide.sv"#"$(W256_FAULTS)/bank_wide_zero.sv"#' $(W256_DESIGN) > $(W256_FAULTS)/design_w256_zero.json
	sed -e "s/^  assign write_hit = .*/  assign write_hit = 1'b0;/" -e "s/^  assign last_hit = .*/  assign last_hit = 1'b0;/" \
	    $(REV1_SRC)/rtl/wide_write_word.sv > $(W256_FAULTS)/wide_write_word_capture.sv
	test $$(diff $(REV1_SRC)/rtl/wide_write_word.sv $(W256_FAULTS)/wide_write_word_capture.sv | grep -c '^>') -eq 2
	sed 's#"$(REV1_SRC)/rtl/wide_write_word.sv"#"$(W256_FAULTS)/wide_write_word_capture.sv"#' $(W256_DESIGN) \
	    > $(W256_FAULTS)/design_w256_capture.json
	set -e; \
	for case in zero:verilator:workload zero:four_state:workload capture:verilator:backpressure; do \
	    fault=$${case%%:*}; run=$${case##*:}; simulator=$$(echo $$case | cut -d: -f2); \
	    option=$$([ $$simulator = four_state ] && echo --four-state || true); \
	    ! scripts/run_bench.sh --design $(W256_FAULTS)/design_w256_$$fault.json $$option $$run; \
	    grep -m 1 '$(W256_CHECK_SAYS)' build/bench/design_w256_$$fault/$$simulator/logs/$$run.log; \
	done
	@echo "bench-w256-faults: the write-back check stopped every doctored copy's runs"

# THE WIDE SRAM'S MODEL
# Its own test in both simulators, then on a copy whose write ORs the data into the word, as the
# kit's model does, which must fail in both.
WIDE_MODEL := tb/macro/fakeram7_256x256.sv
WIDE_MODEL_TEST := tb/macro/fakeram7_model_tb.sv
WIDE_MODEL_WORK := build/bench/wide_model

check-wide-model:
	rm -rf $(WIDE_MODEL_WORK)
	mkdir -p $(WIDE_MODEL_WORK)
	sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= mem[addr_in] | wd_in;/' $(WIDE_MODEL) > $(WIDE_MODEL_WORK)/or_on_write.sv
	! cmp -s $(WIDE_MODEL) $(WIDE_MODEL_WORK)/or_on_write.sv
	set -e; \
	for model in $(WIDE_MODEL) $(WIDE_MODEL_WORK)/or_on_write.sv; do \
	    name=$$(basename $$model .sv); \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module fakeram7_model_tb \
	        -Mdir $(WIDE_MODEL_WORK)/$$name $$model $(WIDE_MODEL_TEST) > $(WIDE_MODEL_WORK)/$$name.build.log 2>&1; \
	    $(WIDE_MODEL_WORK)/$$name/Vfakeram7_model_tb > $(WIDE_MODEL_WORK)/$$name.verilator.log 2>&1 || true; \
	    printf '%s\n' $$model $(WIDE_MODEL_TEST) > $(WIDE_MODEL_WORK)/$$name.f; \
	    tools/four_state_sim.sh $(WIDE_MODEL_WORK)/$$name.f fakeram7_model_tb > $(WIDE_MODEL_WORK)/$$name.four_state.log 2>&1 || true; \
	done
	grep -h '^PASS fakeram7 model' $(WIDE_MODEL_WORK)/fakeram7_256x256.verilator.log $(WIDE_MODEL_WORK)/fakeram7_256x256.four_state.log
	for log in $(WIDE_MODEL_WORK)/or_on_write.verilator.log $(WIDE_MODEL_WORK)/or_on_write.four_state.log; do \
	    ! grep -q '^PASS' $$log && grep -q -i 'error' $$log || { echo "check-wide-model: $$log does not fail"; exit 1; }; \
	done
	@echo "check-wide-model: the model passed in both simulators and the copy that ORs on write failed in both"

test: check-wide-model bench-w256 bench-four-state-w256
