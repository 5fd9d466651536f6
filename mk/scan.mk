# SCAN FLUSH
# The placed netlist by default; the routed one with SCAN_NETLIST=<final netlist>.
.PHONY: scan-flush check-scan-faults

PYTHON ?= python3
SCAN_NETLIST ?= $(B)/place/purslane_snr.v
SCAN_CHAINS ?= $(B)/place/scan_chains.txt
SCAN_WORK ?= $(B)/scan/$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))
# Placement writes the netlist and the chain list along with its DEF.
$(B)/place/purslane_snr.v $(B)/place/scan_chains.txt: $(B)/place/place.def

SCAN_SOURCES := scripts/scan_flush.py tb/scan_flush_tb.sv $(foreach macro,$(MACROS),tb/macro/$(macro).sv)

scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	$(PYTHON) scripts/scan_flush.py run $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK)

# Each fault is planted in a copy of the netlist. A cut link and links exchanged between two
# chains must fail the flush itself; two neighbours exchanged within a chain still shift, so only
# the trace against the chain list can catch them.
SCAN_FAULTS := $(B)/scan/faults
check-scan-faults: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	rm -rf $(SCAN_FAULTS)
	mkdir -p $(SCAN_FAULTS)
	for fault in cut cross order; do \
	    $(PYTHON) scripts/scan_flush.py doctor $$fault $(SCAN_NETLIST) $(SCAN_FAULTS)/$$fault.v \
	        --chains $(SCAN_CHAINS) --work $(SCAN_FAULTS) || exit 1; \
	    ! $(PYTHON) scripts/scan_flush.py run $(SCAN_FAULTS)/$$fault.v --chains $(SCAN_CHAINS) \
	        --work $(SCAN_FAULTS)/$$fault > $(SCAN_FAULTS)/$$fault.log 2>&1 || { cat $(SCAN_FAULTS)/$$fault.log; exit 1; }; \
	    grep -E 'FAIL|scan_flush:' $(SCAN_FAULTS)/$$fault.log; \
	done
	grep -q '^SCAN FLUSH FAIL' $(SCAN_FAULTS)/cut.log
	grep -q '^SCAN FLUSH FAIL' $(SCAN_FAULTS)/cross.log
	grep -q '^ *2 .*FAIL differs' $(SCAN_FAULTS)/order.log
	@echo "check-scan-faults: the flush failed on every planted chain fault"
