# IDLE AGAINST FULL-LOAD POWER
# The placed netlist by default, with wires estimated from placement. The routed design takes
# POWER_NETLIST, POWER_DEF and POWER_SPEF (sign-off's final netlist and extracted parasitics).
# POWER_DESIGN names the design file whose bench, period and workload and idle runs are simulated.
.PHONY: power check-power-faults idle-tree check-idle-tree-faults

PYTHON ?= python3
POWER_NETLIST ?= $(B)/place/purslane_snr.v
POWER_DEF ?= $(B)/place/place.def
POWER_SPEF ?=
POWER_WORK ?= $(B)/power/$(if $(POWER_SPEF),final,place)
POWER_DESIGN ?= $(DESIGN)
# Placement writes the netlist and the chain list along with its DEF.
$(B)/place/purslane_snr.v $(B)/place/scan_chains.txt: $(B)/place/place.def

POWER_SOURCES := scripts/power_compare.py scripts/scan_flush.py flow/power.tcl tb/power_trace.sv \
    tb/purslane_snr_tb.sv $(foreach macro,$(MACROS),tb/macro/$(macro).sv) constraints/func.sdc $(POWER_DESIGN)

power: $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_SOURCES)
	mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/power_compare.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) --design $(POWER_DESIGN) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(POWER_WORK) > $(POWER_WORK)/report.txt 2>&1; \
	    status=$$?; cat $(POWER_WORK)/report.txt; exit $$status

# Two bad inputs, each taken from the last power run and its copy of the layout: the load
# window's activity given as idle, and idle activity whose design scope no pin can match.
POWER_FAULTS := $(B)/power/faults
POWER_LAST = --netlist $(POWER_WORK)/inputs/netlist.v --def $(POWER_WORK)/inputs/layout.def \
    $(if $(wildcard $(POWER_WORK)/inputs/parasitics.spef),--spef $(POWER_WORK)/inputs/parasitics.spef)
check-power-faults: $(POWER_SOURCES)
	test -s $(POWER_WORK)/workload.saif && test -s $(POWER_WORK)/idle.saif \
	    || { echo "check-power-faults: no activity in $(POWER_WORK), run make power first"; exit 1; }
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	! $(PYTHON) scripts/power_compare.py $(POWER_LAST) --work $(POWER_FAULTS)/load_as_idle \
	    --saif-load $(POWER_WORK)/workload.saif --saif-idle $(POWER_WORK)/workload.saif \
	    > $(POWER_FAULTS)/load_as_idle.txt 2>&1
	grep 'idle/load' $(POWER_FAULTS)/load_as_idle.txt | grep -q 'FAIL$$'
	tail -n 1 $(POWER_FAULTS)/load_as_idle.txt
	sed 's/(INSTANCE dut$$/(INSTANCE other/' $(POWER_WORK)/idle.saif > $(POWER_FAULTS)/idle_elsewhere.saif
	! $(PYTHON) scripts/power_compare.py $(POWER_LAST) --work $(POWER_FAULTS)/idle_elsewhere \
	    --saif-load $(POWER_WORK)/workload.saif --saif-idle $(POWER_FAULTS)/idle_elsewhere.saif \
	    > $(POWER_FAULTS)/idle_elsewhere.txt 2>&1
	grep -q 'covers .* of the pins' $(POWER_FAULTS)/idle_elsewhere.txt
	tail -n 1 $(POWER_FAULTS)/idle_elsewhere.txt
	@echo "check-power-faults: the comparison failed on both bad inputs"

# CLOCK-TREE BUFFERS SWITCHING IN IDLE
# Every buffer and inverter of both trees whose output toggles in the idle window of a power run
# (POWER_WORK, or a grade check's $(B)/power/final_GRADE), with its clock, level, branch,
# location, fanout and idle power, counted by branch. It reads that run's copies of the netlist
# and layout, its activity and power by instance, and holds the traced trees against the
# timer's clock cells of the run.
# With IDLE_BASELINE, an earlier layout's listing, a branch that switches in idle while all its
# buffers stand still there fails.
IDLE_BASELINE ?=
idle-tree: scripts/idle_tree.py scripts/power_compare.py scripts/scan_flush.py
	$(PYTHON) scripts/idle_tree.py --netlist $(POWER_WORK)/inputs/netlist.v --def $(POWER_WORK)/inputs/layout.def \
	    --saif $(POWER_WORK)/idle.saif --clock-cells $(POWER_WORK)/idle/clock_cells.txt \
	    --instances $(POWER_WORK)/idle/instances.txt --work $(POWER_WORK) --out $(POWER_WORK)/idle_tree.txt \
	    $(if $(IDLE_BASELINE),--baseline $(IDLE_BASELINE))

# Three bad inputs, each made from the same power run: no activity file, an activity file with a
# line that is no SAIF, and activity that lacks the root buffer of clk's tree.
IDLE_TREE_FAULTS := $(B)/power/idle_tree_faults
IDLE_TREE_LAST = --netlist $(POWER_WORK)/inputs/netlist.v --def $(POWER_WORK)/inputs/layout.def --work $(POWER_WORK)
check-idle-tree-faults: scripts/idle_tree.py
	test -s $(POWER_WORK)/idle.saif \
	    || { echo "check-idle-tree-faults: no activity in $(POWER_WORK), run make power first"; exit 1; }
	rm -rf $(IDLE_TREE_FAULTS)
	mkdir -p $(IDLE_TREE_FAULTS)
	! $(PYTHON) scripts/idle_tree.py $(IDLE_TREE_LAST) --saif $(IDLE_TREE_FAULTS)/none.saif \
	    > $(IDLE_TREE_FAULTS)/none.txt 2>&1
	grep -q 'none.saif does not exist' $(IDLE_TREE_FAULTS)/none.txt
	tail -n 1 $(IDLE_TREE_FAULTS)/none.txt
	sed '/(INSTANCE clkbuf_0_clk$$/a\      toggles of the root buffer' $(POWER_WORK)/idle.saif > $(IDLE_TREE_FAULTS)/unparsed.saif
	! $(PYTHON) scripts/idle_tree.py $(IDLE_TREE_LAST) --saif $(IDLE_TREE_FAULTS)/unparsed.saif \
	    > $(IDLE_TREE_FAULTS)/unparsed.txt 2>&1
	grep -q 'unparsed line' $(IDLE_TREE_FAULTS)/unparsed.txt
	tail -n 1 $(IDLE_TREE_FAULTS)/unparsed.txt
	sed '/(INSTANCE clkbuf_0_clk$$/,/^ *)$$/{/(Y /d}' $(POWER_WORK)/idle.saif > $(IDLE_TREE_FAULTS)/no_root.saif
	! $(PYTHON) scripts/idle_tree.py $(IDLE_TREE_LAST) --saif $(IDLE_TREE_FAULTS)/no_root.saif \
	    > $(IDLE_TREE_FAULTS)/no_root.txt 2>&1
	grep -q 'no entry for clkbuf_0_clk/Y' $(IDLE_TREE_FAULTS)/no_root.txt
	tail -n 1 $(IDLE_TREE_FAULTS)/no_root.txt
	@echo "check-idle-tree-faults: the listing failed on all three bad inputs"

# FAULTS OF REVISION 2'S POWER TARGETS
# Each check of revision 2's power targets must fail once on a bad input made from its own runs of
# one grade (GRADE, with the layout and revision 0's runs of that grade in place): the breakdown
# at the other grade's counted SRAM power, which no longer closes to the total, and with a bound
# below its own figure; the idle listing against a copy of itself in which its first branch that
# switches stands still; the comparison, on the same activity, with the standard cells' bound
# below their figure.
.PHONY: check-power-targets-faults

POWER_TARGET_FAULTS := $(B)/power/target_faults_$(GRADE)
POWER_TARGET_WORK := $(B)/power/final_$(GRADE)
OTHER_GRADE_1125 := 1250
OTHER_GRADE_1250 := 1125
BREAKDOWN_INPUTS = --before $(SIGNOFF_OUT_$(BASE_GRADE_$(GRADE))) $(B_purslane_snr)/final/$(TOP).v \
    --after $(SIGNOFF_OUT_$(GRADE)) $(B)/final/$(TOP).v

check-power-targets-faults: scripts/power_breakdown.py scripts/idle_tree.py scripts/power_compare.py
	test -n "$(BASE_GRADE_$(GRADE))" || { echo "check-power-targets-faults: $(GRADE) has no power targets"; exit 1; }
	test -s $(POWER_TARGET_WORK)/idle_tree.txt \
	    || { echo "check-power-targets-faults: no idle listing in $(POWER_TARGET_WORK), run make grade-checks first"; exit 1; }
	rm -rf $(POWER_TARGET_FAULTS)
	mkdir -p $(POWER_TARGET_FAULTS)
	! $(PYTHON) scripts/power_breakdown.py --grade $(OTHER_GRADE_$(BASE_GRADE_$(GRADE))) $(BREAKDOWN_INPUTS) \
	    > $(POWER_TARGET_FAULTS)/grade.txt 2>&1
	grep 'not power_mw less the counted SRAM power' $(POWER_TARGET_FAULTS)/grade.txt
	! $(PYTHON) scripts/power_breakdown.py --grade $(BASE_GRADE_$(GRADE)) --max-own 5.0 $(BREAKDOWN_INPUTS) \
	    > $(POWER_TARGET_FAULTS)/bound.txt 2>&1
	grep 'against at most 5.00 mW: FAIL' $(POWER_TARGET_FAULTS)/bound.txt
	awk 'table && !done && $$1 != "all" { field = ($$(NF) ~ /\./) ? NF - 1 : NF; \
	    if ($$field > 0) { $$field = 0; done = 1 } } \
	    /^branch +buffers +switching in idle/ { table = 1 } { print }' \
	    $(POWER_TARGET_WORK)/idle_tree.txt > $(POWER_TARGET_FAULTS)/baseline.txt
	! cmp -s $(POWER_TARGET_WORK)/idle_tree.txt $(POWER_TARGET_FAULTS)/baseline.txt
	! $(PYTHON) scripts/idle_tree.py --netlist $(POWER_TARGET_WORK)/inputs/netlist.v \
	    --def $(POWER_TARGET_WORK)/inputs/layout.def --saif $(POWER_TARGET_WORK)/idle.saif \
	    --work $(POWER_TARGET_WORK) --baseline $(POWER_TARGET_FAULTS)/baseline.txt > $(POWER_TARGET_FAULTS)/idle_tree.txt 2>&1
	grep 'none switches there' $(POWER_TARGET_FAULTS)/idle_tree.txt
	! $(PYTHON) scripts/power_compare.py $(DESIGN_OPTION) --netlist $(B)/final/$(TOP).v --def $(FINAL) \
	    --spef $(SIGNOFF_OUT_$(GRADE))/parasitics/TT.spef --sdc $(SDC_$(GRADE)) --period-ns $(PERIOD_$(GRADE)) \
	    --work $(POWER_TARGET_FAULTS)/compare --saif-load $(POWER_TARGET_WORK)/workload.saif \
	    --saif-idle $(POWER_TARGET_WORK)/idle.saif --max-load-mw 1.0 > $(POWER_TARGET_FAULTS)/compare.txt 2>&1
	grep 'standard-cell load power .* against at most 1.000 mW: FAIL' $(POWER_TARGET_FAULTS)/compare.txt
	@echo "check-power-targets-faults: every check of the power targets failed on its bad input"
