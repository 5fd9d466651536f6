# IDLE AGAINST FULL-LOAD POWER
# The placed netlist by default, with wires estimated from placement. The routed design takes
# POWER_NETLIST, POWER_DEF and POWER_SPEF (sign-off's final netlist and extracted parasitics).
.PHONY: power check-power-faults

PYTHON ?= python3
POWER_NETLIST ?= $(B)/place/purslane_snr.v
POWER_DEF ?= $(B)/place/place.def
POWER_SPEF ?=
POWER_WORK ?= $(B)/power/$(if $(POWER_SPEF),final,place)
# Placement writes the netlist and the chain list along with its DEF.
$(B)/place/purslane_snr.v $(B)/place/scan_chains.txt: $(B)/place/place.def

POWER_SOURCES := scripts/power_compare.py scripts/scan_flush.py flow/power.tcl tb/power_trace.sv \
    tb/purslane_snr_tb.sv tb/macro/fakeram_256x128.sv constraints/func.sdc $(DESIGN)

power: $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_SOURCES)
	mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/power_compare.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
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
