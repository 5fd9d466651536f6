.PHONY: check-wide-model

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

test: check-wide-model
