# WIDE SRAM DERIVATIVE TESTBENCH
# Revision 1's bench copy on the derivative's RTL (revision 1's copy with the define
# PURSLANE_SNR_W256) and the cases in tests/cases/w256, in Verilator and in the four-state
# simulator. The wide SRAM's model files hold the check of every group write-back.
.PHONY: bench-w256 bench-four-state-w256 bench-w256-storm bench-w256-faults check-wide-model \
    bench-directed-w256

W256_DESIGN := design_w256.json

bench-w256: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(W256_DESIGN) $(BENCH_RUNS)

bench-four-state-w256: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(W256_DESIGN) --four-state $(BENCH_RUNS)

# The two runs outside the sign-off list (mk/bench.mk), in both simulators.
bench-directed-w256: $(REV1_SRC)/patched
	scripts/run_bench.sh --design $(W256_DESIGN) -j 2 $(DIRECTED_RUNS)
	scripts/run_bench.sh --design $(W256_DESIGN) --four-state -j 2 $(DIRECTED_RUNS)

# RANDOM STORMS OF CUT SYMBOLS
# A bench of its own, tb/wide_storm_tb.sv, drives random streams of symbols cut after 1 to 31
# tones or anywhere, one-tone symbols back to back and other lines' tone 0s, under phases of
# back-pressure, with some full symbols whose reports are stalled across the cut words. The
# write-back check, the RTL's assertions and the stream's packet framing judge it; the reports'
# contents are the sign-off bench's. Its design file is the derivative's with this bench and
# these runs, the last two of short symbols on few lines.
W256_STORM_DESIGN := build/bench/design_w256_storm.json
W256_STORM_RUNS := +test=storm1 +seed=1;+test=storm2 +seed=3 +full=10;\
    +test=storm3 +seed=5 +events=4000 +one=60 +anywhere=0 +other_line=30 +gap=20 +tone_gap=10;\
    +test=storm4 +seed=7 +events=4000 +one=50 +anywhere=0 +other_line=10 +gap=30 +tone_gap=10

$(W256_STORM_DESIGN): $(W256_DESIGN) mk/w256_bench.mk
	mkdir -p $(@D)
	W256_STORM_RUNS='$(W256_STORM_RUNS)' $(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"].update(top="wide_storm_tb", files=["tb/wide_storm_tb.sv"], \
	    plusargs=[" ".join(run.split()) for run in os.environ["W256_STORM_RUNS"].split(";")]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

bench-w256-storm: $(REV1_SRC)/patched $(W256_STORM_DESIGN)
	scripts/run_bench.sh --design $(W256_STORM_DESIGN) -j 4
	scripts/run_bench.sh --design $(W256_STORM_DESIGN) --four-state -j 4
	grep -h '^STORM' build/bench/design_w256_storm/verilator/logs/*.log

# THE WRITE-BACK CHECK ON DOCTORED COPIES
# Copies of the derivative's RTL, each of which the write-back check must stop: a controller that
# puts zeros in the other half (the sign-off runs' workload, in both simulators), a controller
# whose group read that misses the macro keeps the old capture, word stages that leave out one
# source of the other half (the write-back formed at the first stage, the line's last
# write-back, the write-back formed at the second), and one that takes the capture alone (the
# storms, and the back-pressure run with its cut events). The back-pressure run's events of the
# wide bank also stop the word stage without the second stage's source and three controllers:
# one whose write-back waits unless another is due or a read of its word meets it, one that
# serves the reads that reach the macro instead of those that miss it, and one whose capture
# takes the write pins when no read was served.
W256_FAULTS := build/bench/faults_w256
W256_BANK := $(REV1_SRC)/rtl/bank_wide.sv
W256_WORD := $(REV1_SRC)/rtl/wide_write_word.sv
W256_CHECK_SAYS := merges half [01] but puts
W256_ZERO_WORD := group_write_half ? {group_write_word[255:128], 128'\''d0} : {128'\''d0, group_write_word[127:0]}
W256_NO_WRITE0 := s/^  assign write_hit0 = .*/  assign write_hit0 = 1'\''b0;/
W256_NO_LAST := s/^    end else if (last_address == group_address) begin/    end else if (1'\''b0) begin/
W256_NO_WRITE1 := s/^  assign write_hit1 = .*/  assign write_hit1 = 1'\''b0;/
W256_WAITING := s/(!group_read_valid || write_due_next || group_write_address/(write_due_next || group_write_address/
W256_REACHED := s/^\(  assign read_served = group_read_valid && \)!read_now;$$/\1read_now;/
W256_INVERSE := s/^      serve_flag <= serve_pin;$$/      serve_flag <= !serve_pin;/
# design:copy[:four_state][:run], every run where none is named
W256_FAULT_RUNS := w256:bank_wide_zero:workload w256:bank_wide_zero:four_state:workload \
    w256:wide_write_word_capture:backpressure w256_storm:bank_wide_served w256_storm:wide_write_word_write0 \
    w256_storm:wide_write_word_last w256_storm:wide_write_word_write1 w256_storm:wide_write_word_capture \
    w256:wide_write_word_write1:backpressure w256:bank_wide_waiting:backpressure \
    w256:bank_wide_reached:backpressure w256:bank_wide_inverse:backpressure

bench-w256-faults: $(REV1_SRC)/patched $(W256_STORM_DESIGN)
	rm -rf $(W256_FAULTS)
	mkdir -p $(W256_FAULTS)
	sed 's/^      wdata_next = group_write_word;$$/      wdata_next = $(W256_ZERO_WORD);/' $(W256_BANK) > $(W256_FAULTS)/bank_wide_zero.sv
	sed 's/^      end else if (serve_flag) begin$$/      end else if (1'\''b0) begin/' $(W256_BANK) > $(W256_FAULTS)/bank_wide_served.sv
	sed '$(W256_WAITING)' $(W256_BANK) > $(W256_FAULTS)/bank_wide_waiting.sv
	sed '$(W256_REACHED)' $(W256_BANK) > $(W256_FAULTS)/bank_wide_reached.sv
	sed '$(W256_INVERSE)' $(W256_BANK) > $(W256_FAULTS)/bank_wide_inverse.sv
	sed '$(W256_NO_WRITE0)' $(W256_WORD) > $(W256_FAULTS)/wide_write_word_write0.sv
	sed '$(W256_NO_LAST)' $(W256_WORD) > $(W256_FAULTS)/wide_write_word_last.sv
	sed '$(W256_NO_WRITE1)' $(W256_WORD) > $(W256_FAULTS)/wide_write_word_write1.sv
	sed -e '$(W256_NO_WRITE0)' -e '$(W256_NO_LAST)' -e '$(W256_NO_WRITE1)' $(W256_WORD) > $(W256_FAULTS)/wide_write_word_capture.sv
	for copy in $(W256_FAULTS)/*.sv; do \
	    name=$$(basename $$copy .sv); original=$(REV1_SRC)/rtl/$${name%_*}.sv; \
	    ! cmp -s $$original $$copy || { echo "bench-w256-faults: $$copy is not changed"; exit 1; }; \
	    sed "s#\"$$original\"#\"$$copy\"#" $(W256_DESIGN) > $(W256_FAULTS)/design_w256_$$name.json; \
	    sed "s#\"$$original\"#\"$$copy\"#" $(W256_STORM_DESIGN) > $(W256_FAULTS)/design_w256_storm_$$name.json; \
	done
	set -e; \
	for case in $(W256_FAULT_RUNS); do \
	    design=design_$$(echo $$case | cut -d: -f1)_$$(echo $$case | cut -d: -f2); \
	    simulator=verilator; option=; runs=; \
	    case $$case in *:four_state:*) simulator=four_state; option=--four-state ;; esac; \
	    case $$case in w256:*) runs=$${case##*:} ;; esac; \
	    echo "== $$design $$simulator $${runs:-every run}"; \
	    ! scripts/run_bench.sh --design $(W256_FAULTS)/$$design.json $$option -j 4 $$runs > $(W256_FAULTS)/$$design.$$simulator.log 2>&1; \
	    grep -E ' (PASS|FAIL) ' $(W256_FAULTS)/$$design.$$simulator.log; \
	    logs=build/bench/$$design/$$simulator/logs; \
	    grep -h -m 1 '$(W256_CHECK_SAYS)' $$(for run in $${runs:-$$(ls $$logs)}; do echo $$logs/$${run%.log}.log; done) \
	        | head -n 1 | grep .; \
	done
	@echo "bench-w256-faults: the write-back check stopped every doctored copy"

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

test: check-wide-model bench-w256 bench-four-state-w256 bench-w256-storm bench-directed-w256
