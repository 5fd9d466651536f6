# REVISION 1
# Revision 1 is the released four-line layout changed in metal only. Its RTL and bench are a copy
# of the released ones with the patches of eco/rev1 applied in name order, under build/rev1/src;
# the released files stay as they are, so revision 0 rebuilds byte-equal.
.PHONY: rev1-src

REV1 := build/rev1
REV1_SRC := $(REV1)/src
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED := $(shell find rtl tb -type f | sort)

rev1-src: $(REV1_SRC)/patched

$(REV1_SRC)/patched: $(REV1_PATCHES) $(REV1_COPIED) mk/rev1.mk
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do \
	    patch -s -p1 -d $(REV1_SRC) --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@
	find $(REV1_SRC) -type f -exec touch -r $@ {} +

# The copy's files come from the rule above, which gives them the marker's time, so that the
# synthesis that reads them is not run again at every call.
$(addprefix $(REV1_SRC)/,$(REV1_COPIED)): $(REV1_SRC)/patched ;

# REVISION 1 LAYOUT
# The release's routed database, build/final, changed in metal only by the metal-only ECO stage:
# the edit list wires spare gates into the read-data register's bits 2 and 8. The new and
# touched nets are routed on M2 to M6 while every other net is held with its wires, so that V6
# and every layer above it keep the release's wires, vias and fill. The edits join the report
# stream's valid net, which runs on M6; with M5 as the top layer the router moved its via to M6. The comparison of the two
# DEFs on those layers, and any violation that the route leaves, fail the stage. No layout stage
# of the flow runs for this level.
.PHONY: rev1-edits rev1-layout rev1-slack

REV1_FINAL := $(REV1)/final
REV1_DEF := $(REV1_FINAL)/$(TOP).def
REV1_DB := $(REV1_FINAL)/$(TOP).odb
REV1_GDS := $(REV1_FINAL)/$(TOP).gds
REV1_LAYOUT_SDC := constraints/func_1250.sdc
REV1_LAYERS := M2-M6
REV1_HELD_FROM := V6
RELEASE_DEF := build/final/$(TOP).def
RELEASE_DB := build/final/$(TOP).odb

# Other levels build the release layout through the flow.
ifneq ($(LEVEL),purslane_snr)
$(RELEASE_DEF):
	$(MAKE) --no-print-directory LEVEL=purslane_snr final
endif

# EDIT LIST
REV1_EDITS ?= $(REV1)/edits.txt

# The resynthesised copy comes from the synthesis rule at revision 1's level.
ifneq ($(LEVEL),purslane_snr_rev1)
$(REV1)/synth/$(TOP).v: $(REV1_SRC)/patched design_rev1.json tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory LEVEL=purslane_snr_rev1 synth
endif

rev1-edits: $(REV1_EDITS)

# The edits come from a comparison of the release netlist with the resynthesised copy's, and
# use the spare cells that the final stage lists.
$(REV1)/edits.txt: $(RELEASE_DEF) $(REV1)/synth/$(TOP).v scripts/eco_rev1_edits.py
	mkdir -p $(REV1)
	$(PYTHON) scripts/eco_rev1_edits.py --release-netlist build/final/$(TOP).v --release-def $(RELEASE_DEF) \
	    --rev1-netlist $(REV1)/synth/$(TOP).v --spares build/final/spare_cells.txt --out $@ \
	    --report $(REV1)/edits_report.txt > $(REV1)/edits.log 2>&1 \
	    || { tail -20 $(REV1)/edits.log; rm -f $@; exit 1; }
	grep '^#' $@

# ECO STAGE
rev1-layout: $(REV1_GDS)

$(REV1_DEF): export ECO_EDITS := $(REV1_EDITS)
$(REV1_DEF): export ECO_LAYERS := $(REV1_LAYERS)
# The router's own commands for the layer range and the wiring check
$(REV1_DEF): export FLOW_ECO_ROUTE := tools/eco_route.tcl
$(REV1_DEF): $(RELEASE_DEF) $(REV1_LAYOUT_SDC) flow/read_corners.tcl flow/scan_controls.tcl flow/reports.tcl \
    flow/path_report.tcl flow/clock_arrival.tcl flow/eco_metal.tcl tools/eco_route.tcl $(REV1_EDITS) \
    scripts/check_held_layers.py
	mkdir -p $(REV1_FINAL)
	FLOW_DB=$(RELEASE_DB) FLOW_SDC=$(REV1_LAYOUT_SDC) FLOW_OUT=$(REV1_FINAL) \
	    $(LAYOUT_RUN) flow/eco_metal.tcl > $(REV1_FINAL)/log.txt 2>&1 \
	    || { tail -20 $(REV1_FINAL)/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(REV1_FINAL)/log.txt || { rm -f $@; exit 1; }
	grep -E '^eco' $(REV1_FINAL)/log.txt
	test ! -s $(REV1_FINAL)/reports/route_drc.rpt \
	    || { echo "rev1: the route left violations, see $(REV1_FINAL)/reports/route_drc.rpt"; rm -f $@; exit 1; }
	$(PYTHON) scripts/check_held_layers.py $(RELEASE_DEF) $@ --held-from $(REV1_HELD_FROM) \
	    --report $(REV1_FINAL)/held_layers.txt || { rm -f $@ $(REV1_DB); exit 1; }
	cat build/final/reports/slack.txt $(REV1_FINAL)/reports/slack.txt

$(REV1_GDS): $(REV1_DEF) tools/stream_gds.tcl tools/tools.mk
	GDS_DB=$(REV1_DB) GDS_OUT=$@ $(GDS_RUN) > $(REV1_FINAL)/gds.log 2>&1 \
	    || { tail -20 $(REV1_FINAL)/gds.log; rm -f $@; exit 1; }
	test -s $@

# SLACK AT THE ECO'S PINS
# The spares' pins, the other moved pins and the drivers of the nets that gain a load, on the
# release and revision 1's database, with each grade's functional constraints, and the new
# nets' length and layers.
REV1_SLACK_DIR := $(REV1)/slack
REV1_GRADE_SDC_1125 := constraints/func.sdc
REV1_GRADE_SDC_1250 := constraints/func_1250.sdc
REV1_SLACK := $(foreach grade,1125 1250,$(REV1_SLACK_DIR)/release_$(grade).txt $(REV1_SLACK_DIR)/rev1_$(grade).txt)
REV1_SLACK_INPUTS := $(REV1_EDITS) flow/read_corners.tcl flow/scan_controls.tcl $(REV1_GRADE_SDC_1125) $(REV1_GRADE_SDC_1250) \
    scripts/eco_rev1_slack.tcl

rev1-slack: $(REV1_SLACK)

define rev1_slack
	mkdir -p $(REV1_SLACK_DIR)
	FLOW_DB=$(1) FLOW_SDC=$(REV1_GRADE_SDC_$(2)) ECO_EDITS=$(REV1_EDITS) ECO_SLACK=$@ \
	    $(LAYOUT_RUN) scripts/eco_rev1_slack.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(basename $@).log || { rm -f $@; exit 1; }
	sed '/^pin /,$$d' $@
endef

$(REV1_SLACK_DIR)/release_%.txt: $(RELEASE_DEF) $(REV1_SLACK_INPUTS)
	$(call rev1_slack,$(RELEASE_DB),$*)

$(REV1_SLACK_DIR)/rev1_%.txt: $(REV1_DEF) $(REV1_SLACK_INPUTS)
	$(call rev1_slack,$(REV1_DB),$*)

# FAULTS OF THE HELD-LAYER COMPARISON
# The comparison must fail on a copy of revision 1's DEF in which the end of one M6 wire of a
# signal net moved by 1 nm, and on one without one V5 via of a signal net.
.PHONY: check-rev1-faults

REV1_HELD_FAULTS := $(REV1)/faults
REV1_HELD_CHECK = $(PYTHON) scripts/check_held_layers.py $(RELEASE_DEF) $(1) --held-from $(REV1_HELD_FROM)

check-rev1-faults: $(REV1_DEF) check-rev1-edits-faults
	rm -rf $(REV1_HELD_FAULTS)
	mkdir -p $(REV1_HELD_FAULTS)
	awk '!done && /^ +NEW M6 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { $$8 = $$8 + 1; done = 1 } { print }' \
	    $(REV1_DEF) > $(REV1_HELD_FAULTS)/moved_wire.def
	awk '!done && /^ +NEW M5 \( [0-9]+ [0-9]+ \) VIA56$$/ { done = 1; next } { print }' $(REV1_DEF) > $(REV1_HELD_FAULTS)/removed_via.def
	for fault in moved_wire removed_via; do \
	    ! cmp -s $(REV1_DEF) $(REV1_HELD_FAULTS)/$$fault.def || { echo "check-rev1-faults: $$fault.def is not changed"; exit 1; }; \
	    ! $(call REV1_HELD_CHECK,$(REV1_HELD_FAULTS)/$$fault.def) > $(REV1_HELD_FAULTS)/$$fault.txt 2>&1 \
	        || { echo "check-rev1-faults: the comparison passed $$fault.def"; exit 1; }; \
	done
	grep -E '^M6 +[0-9]+ +[0-9]+ +1 +1 +1  yes$$' $(REV1_HELD_FAULTS)/moved_wire.txt
	grep -E '^V5 +[0-9]+ +[0-9]+ +1 +0 +1  yes$$' $(REV1_HELD_FAULTS)/removed_via.txt
	grep -h '^held layers CHANGED' $(REV1_HELD_FAULTS)/moved_wire.txt $(REV1_HELD_FAULTS)/removed_via.txt
	@echo "check-rev1-faults: the held-layer comparison failed on each doctored DEF"

# VIEWS
# Revision 1's hand-off views come from mk/views.mk at its level, into build/rev1/views, and
# release-views keeps them in views/rev1. Revision 1 drops in for revision 0, so its abstract
# must equal revision 0's kept one.
.PHONY: rev1-views

rev1-views:
	$(MAKE) --no-print-directory LEVEL=purslane_snr_rev1 views
	cmp views/purslane_snr.lef $(REV1)/views/purslane_snr.lef

# FAULTS OF THE EDIT LIST'S CHECK
# The generator must stop, with no list written, on a revision 1 netlist in which one more
# register (the read-data register's bit 3, whose D pin takes bit 4's next state) changed, and on
# its own result with one reused net exchanged for its inverse.
.PHONY: check-rev1-edits-faults

REV1_EDITS_FAULTS := $(REV1)/edits_faults
REV1_EDITS_RUN = $(PYTHON) scripts/eco_rev1_edits.py --release-netlist build/final/$(TOP).v --release-def $(RELEASE_DEF) \
    --spares build/final/spare_cells.txt --report /dev/null

check-rev1-edits-faults: $(RELEASE_DEF) $(REV1)/synth/$(TOP).v scripts/eco_rev1_edits.py
	rm -rf $(REV1_EDITS_FAULTS)
	mkdir -p $(REV1_EDITS_FAULTS)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    pin = lambda bit: re.search(r"axil_rdata\[" + bit + r"\]\$$\S+\s*\((.*?)\);", text, re.S); \
	    d4 = re.search(r"\.D\(([^()]*)\)", pin("4").group(1)).group(1); \
	    block = pin("3"); changed = re.sub(r"\.D\([^()]*\)", lambda m: ".D(" + d4 + ")", block.group(0)); \
	    open(sys.argv[2], "w").write(text[:block.start()] + changed + text[block.end():])' \
	    $(REV1)/synth/$(TOP).v $(REV1_EDITS_FAULTS)/register.v
	! cmp -s $(REV1)/synth/$(TOP).v $(REV1_EDITS_FAULTS)/register.v
	! $(REV1_EDITS_RUN) --rev1-netlist $(REV1_EDITS_FAULTS)/register.v --out $(REV1_EDITS_FAULTS)/register.txt \
	    > $(REV1_EDITS_FAULTS)/register.log 2>&1
	test ! -e $(REV1_EDITS_FAULTS)/register.txt
	grep 'axil_rdata\[3\]' $(REV1_EDITS_FAULTS)/register.log | tail -n 1
	! $(REV1_EDITS_RUN) --rev1-netlist $(REV1)/synth/$(TOP).v --fault term --out $(REV1_EDITS_FAULTS)/term.txt \
	    > $(REV1_EDITS_FAULTS)/term.log 2>&1
	test ! -e $(REV1_EDITS_FAULTS)/term.txt
	grep 'differs from revision 1' $(REV1_EDITS_FAULTS)/term.log | tail -n 1
	@echo "check-rev1-edits-faults: the generator stopped on both faults with no list"
