# REVISION 2 TESTBENCH
# Revision 1's runs on revision 2's copy (build/rev2/src) and the cases in tests/cases/rev2, in
# Verilator and in the four-state simulator. The SRAM's model files hold the monitors of each
# macro's clock: one bound into the macro model, which also runs in mutated copies and netlists,
# and one bound into the bank controller.
.PHONY: bench-rev2 bench-four-state-rev2 bench-rev2-faults bench-directed-rev2

REV2_DESIGN := design_rev2.json

bench-rev2: $(REV2_SRC)/patched
	scripts/run_bench.sh --design $(REV2_DESIGN) $(BENCH_RUNS)

bench-four-state-rev2: $(REV2_SRC)/patched
	scripts/run_bench.sh --design $(REV2_DESIGN) --four-state $(BENCH_RUNS)

# The two runs outside the sign-off list (mk/bench.mk), in both simulators. Revision 2's
# cut_after_close leaves out the storms of short cut symbols, on which the pin monitor stops the
# run for its run of chip-enable cycles.
bench-directed-rev2: $(REV2_SRC)/patched
	scripts/run_bench.sh --design $(REV2_DESIGN) -j 2 $(DIRECTED_RUNS)
	scripts/run_bench.sh --design $(REV2_DESIGN) --four-state -j 2 $(DIRECTED_RUNS)

test: bench-rev2 bench-four-state-rev2 bench-directed-rev2

# THE CLOCK MONITORS ON DOCTORED COPIES
# Copies of revision 2's bank controller, each of which the monitors must stop in both simulators,
# and the message of the check that stops it. The request check stops a chip-enable pin register
# that a request sets and nothing clears, and pin registers that drop every read. The monitor of
# the macro's pins, which also runs in mutated copies and netlists, stops the others: macro gates
# enabled by the request instead of the pin register, gates left open once initialisation is done
# and the reset is over (the idle run's first cycle after initialisation has an edge with the chip
# enable low), gates enabled by the write enable, a controller that takes a report read in every
# free slot whether or not one is asked for (its chip enable stays high), and one that does so in
# every other free slot. The edges of the last one come with their chip enable and their request,
# so that only the check of the idle run's measured interval sees them.
REV2_FAULTS := build/bench/faults_rev2
REV2_BANK := $(REV2_SRC)/rtl/bank_pair.sv
REV2_EDIT_never_clears := s/^      ce_pin <= ce_next;$$/      ce_pin <= ce_pin | ce_next;/
REV2_EDIT_reads_lost := s/^      ce_pin <= ce_next;$$/      ce_pin <= ce_next \& we_next;/
REV2_EDIT_gate_request := s/^    \.enable      (ce_pin\[\([01]\)\]),$$/    .enable      (ce_next[\1]),/
REV2_EDIT_gate_open := s/^    \.enable      (ce_pin\[\([01]\)\]),$$/    .enable      (ce_pin[\1] | (init_done \&\& !rst)),/
REV2_EDIT_gate_writes := s/^    \.enable      (ce_pin\[\([01]\)\]),$$/    .enable      (ce_pin[\1] \& we_pin[\1]),/
REV2_EDIT_idle_reads := s/^\(    assign report_take\[bank\] = \)report_read_valid && /\1/
REV2_EDIT_slot_reads := s/^\(    assign report_take\[bank\] = \)report_read_valid && /\1(report_read_valid || !busy[0]) \&\& /
# copy:run, and the monitor's message that must stop the run
REV2_FAULT_RUNS := never_clears:workload reads_lost:workload gate_request:workload gate_open:idle \
    gate_writes:workload idle_reads:idle slot_reads:idle
REV2_SAYS_never_clears := chip enable high at its pins with no request in the cycle before
REV2_SAYS_reads_lost := request with the chip enable low at its pins in the cycle after
REV2_SAYS_gate_request := macro clock edge with the chip enable low at its pins
REV2_SAYS_gate_open := macro clock edge with the chip enable low at its pins
REV2_SAYS_gate_writes := chip enable high at its pins with no macro clock edge
REV2_SAYS_idle_reads := chip enable high at its pins for 4 cycles in a row outside initialisation
REV2_SAYS_slot_reads := macro clock edge in the idle interval
REV2_FAULT_NAMES := $(foreach case,$(REV2_FAULT_RUNS),$(firstword $(subst :, ,$(case))))

bench-rev2-faults: $(REV2_SRC)/patched
	rm -rf $(REV2_FAULTS)
	mkdir -p $(REV2_FAULTS)
	$(foreach fault,$(REV2_FAULT_NAMES),sed '$(REV2_EDIT_$(fault))' $(REV2_BANK) > $(REV2_FAULTS)/$(fault).sv &&) true
	$(foreach fault,$(REV2_FAULT_NAMES),echo '$(REV2_SAYS_$(fault))' > $(REV2_FAULTS)/$(fault).says &&) true
	for fault in $(REV2_FAULT_NAMES); do \
	    ! cmp -s $(REV2_BANK) $(REV2_FAULTS)/$$fault.sv || { echo "bench-rev2-faults: $$fault.sv is not changed"; exit 1; }; \
	    sed "s#\"$(REV2_BANK)\"#\"$(REV2_FAULTS)/$$fault.sv\"#" $(REV2_DESIGN) > $(REV2_FAULTS)/design_rev2_$$fault.json; \
	done
	set -e; \
	for case in $(REV2_FAULT_RUNS); do \
	    fault=$${case%%:*}; run=$${case#*:}; \
	    message=$$(cat $(REV2_FAULTS)/$$fault.says); \
	    for simulator in verilator four_state; do \
	        option=; [ $$simulator = four_state ] && option=--four-state; \
	        echo "== $$fault $$simulator $$run"; \
	        if scripts/run_bench.sh --design $(REV2_FAULTS)/design_rev2_$$fault.json $$option $$run \
	            > $(REV2_FAULTS)/$$fault.$$simulator.log 2>&1; then \
	            echo "bench-rev2-faults: $$run passed on $$fault.sv"; exit 1; \
	        fi; \
	        grep -E ' (PASS|FAIL) ' $(REV2_FAULTS)/$$fault.$$simulator.log; \
	        grep -m 1 'BENCH FAIL' build/bench/design_rev2_$$fault/$$simulator/logs/$$run.log | grep -F "$$message"; \
	    done; \
	done
	@echo "bench-rev2-faults: the clock monitors stopped every doctored copy in both simulators"
