# METAL-ONLY ECO DRILL
# A copy of the final layout in which the stage moves part of one net's fanout behind a spare
# buffer. It checks the stage and its sign-off; the release layout stays build/final.
.PHONY: eco-drill signoff-eco-drill eco-drill-slack check-eco-faults clean-eco-drill

ECO_DRILL := build/eco_drill
ECO_DRILL_DEF := $(ECO_DRILL)/$(TOP).def
ECO_DRILL_GDS := $(ECO_DRILL)/$(TOP).gds

eco-drill: $(ECO_DRILL_GDS)

# The edit list comes from a query on the final database, so that it holds for whatever layout
# the flow builds: one high-fanout net with slack in hand and a free spare BUFx4 beside a cluster
# of its loads.
ECO_DRILL_EDITS := $(ECO_DRILL)/edits.txt

$(ECO_DRILL_EDITS): $(FINAL) $(LAYOUT_COMMON) scripts/eco_drill_edits.tcl
	mkdir -p $(ECO_DRILL)
	FLOW_DB=$(FINAL_DB) FLOW_SDC=$(LAYOUT_SDC) ECO_EDITS=$@ \
	    $(LAYOUT_RUN) scripts/eco_drill_edits.tcl > $(ECO_DRILL)/edits.log 2>&1 \
	    || { tail -20 $(ECO_DRILL)/edits.log; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(ECO_DRILL)/edits.log || { rm -f $@; exit 1; }
	grep '^#' $@

$(ECO_DRILL_DEF): export ECO_EDITS := $(ECO_DRILL_EDITS)
$(ECO_DRILL_DEF): $(FINAL) $(LAYOUT_COMMON) flow/eco_metal.tcl $(ECO_DRILL_EDITS)
	$(call layout_stage,eco_drill,$(FINAL_DB),eco_metal)
	grep -E '^eco' $(ECO_DRILL)/log.txt
	cat build/final/reports/slack.txt $(ECO_DRILL)/reports/slack.txt

$(ECO_DRILL_GDS): $(ECO_DRILL_DEF) tools/stream_gds.tcl tools/tools.mk
	GDS_DB=$(ECO_DRILL)/$(TOP).odb GDS_OUT=$@ $(GDS_RUN) > $(ECO_DRILL)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DRILL)/gds.log; rm -f $@; exit 1; }
	test -s $@

# The drill's own sign-off at both grades, each with its configuration and folder: the layout
# against the release's, routing, timing and the decks. Then the slack at the drill's pins.
ECO_DRILL_CONFIG_1125 := signoff/$(TOP)_eco_drill.toml
ECO_DRILL_CONFIG_1250 := signoff/$(TOP)_eco_drill_1250.toml
ECO_DRILL_SIGNOFF_1125 := build/signoff_eco_drill
ECO_DRILL_SIGNOFF_1250 := build/signoff_eco_drill_1250

signoff-eco-drill: $(ECO_DRILL_GDS)
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(ECO_DRILL_CONFIG_$(grade)) --only frozen,equiv,routing,slack,electrical,drc,lvs \
	    --out $(ECO_DRILL_SIGNOFF_$(grade)) || status=1;) \
	$(MAKE) --no-print-directory eco-drill-slack || status=1; \
	exit $$status

# SLACK AT THE DRILL'S PINS
# The source net's driver, its kept and moved loads and the spare's pins, on the final and the
# drill's database, with each grade's functional constraints.
ECO_DRILL_SLACK_DIR := $(ECO_DRILL)/slack
ECO_DRILL_SLACK := $(foreach grade,$(GRADES),$(ECO_DRILL_SLACK_DIR)/final_$(grade).txt $(ECO_DRILL_SLACK_DIR)/drill_$(grade).txt)
ECO_DRILL_SLACK_INPUTS := $(ECO_DRILL_EDITS) $(LAYOUT_COMMON) $(SDC_1125) $(SDC_1250) scripts/eco_drill_slack.tcl

eco-drill-slack: $(ECO_DRILL_SLACK)

define eco_drill_slack
	mkdir -p $(ECO_DRILL_SLACK_DIR)
	FLOW_DB=$(1) FLOW_SDC=$(SDC_$(2)) ECO_EDITS=$(ECO_DRILL_EDITS) ECO_SLACK=$@ \
	    $(LAYOUT_RUN) scripts/eco_drill_slack.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(basename $@).log || { rm -f $@; exit 1; }
	sed -n '1,8p' $@
endef

$(ECO_DRILL_SLACK_DIR)/final_%.txt: $(FINAL) $(ECO_DRILL_SLACK_INPUTS)
	$(call eco_drill_slack,$(FINAL_DB),$*)

$(ECO_DRILL_SLACK_DIR)/drill_%.txt: $(ECO_DRILL_DEF) $(ECO_DRILL_SLACK_INPUTS)
	$(call eco_drill_slack,$(ECO_DRILL)/$(TOP).odb,$*)

# FAULTS
# The stage must stop on a moved cell: a copy of it moves the first load cell of the drill's
# list after the edits, and must fail there without writing a database. The name goes to the
# copy through the environment, since layout names can hold brackets and backslashes.
# It must also stop without writing a database on each copy of the drill's list with one fault.
# Before the first edit, with nothing changed: the new net's name mistyped in the first moved
# load's line, that load's instance name mistyped, its pin name in lower case, its line without
# the net, the new net's net line left out, that line twice, and a net line for the source net,
# which exists. After the edits: the spare's output line left out, which leaves the new net
# with loads and no driver, the first moved load cut instead of connected, which leaves its pin
# open, and a net line for a net that no line uses.
ECO_FAULTS := $(ECO_DRILL)/faults
ECO_LIST_FAULTS := net instance pin garbled undeclared twice existing undriven open unused
ECO_SWAP := function swap(s) { return substr(s, 1, length(s) - 2) substr(s, length(s), 1) substr(s, length(s) - 1, 1) }
ECO_FIRST_LOAD := !done && $$1 == "connect" && $$2 !~ /^spare_/

check-eco-faults: $(FINAL) $(ECO_DRILL_EDITS)
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)/flow
	cp flow/*.tcl $(ECO_FAULTS)/flow/
	sed -i '/^# CELLS AFTER THE EDITS/i [$$block findInst $$::env(ECO_FAULT_CELL)] setLocation 0 0' $(ECO_FAULTS)/flow/eco_metal.tcl
	cell=$$(awk '$$1 == "connect" && $$2 !~ /^spare_/ { print $$2; exit }' $(ECO_DRILL_EDITS)); \
	test -n "$$cell" || { echo "check-eco-faults: no load cell in $(ECO_DRILL_EDITS)"; exit 1; }; \
	! FLOW_DB=$(FINAL_DB) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(ECO_FAULTS) ECO_EDITS=$(ECO_DRILL_EDITS) ECO_FAULT_CELL="$$cell" \
	    $(LAYOUT_RUN) $(ECO_FAULTS)/flow/eco_metal.tcl > $(ECO_FAULTS)/log.txt 2>&1 || exit 1; \
	grep -F "eco: cell $$cell was" $(ECO_FAULTS)/log.txt
	test ! -e $(ECO_FAULTS)/$(TOP).odb
	awk '$(ECO_SWAP) $(ECO_FIRST_LOAD) { $$4 = swap($$4); done = 1 } { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/net.txt
	awk '$(ECO_SWAP) $(ECO_FIRST_LOAD) { $$2 = swap($$2); done = 1 } { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/instance.txt
	awk '$(ECO_FIRST_LOAD) { $$3 = tolower($$3); done = 1 } { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/pin.txt
	awk '$(ECO_FIRST_LOAD) { $$4 = ""; done = 1 } { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/garbled.txt
	awk '$$1 != "net"' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/undeclared.txt
	awk '{ print } $$1 == "net" { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/twice.txt
	awk '{ print } $$1 == "connect" && $$2 ~ /^spare_/ && $$3 == "A" { print "net " $$4 }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/existing.txt
	awk '!($$1 == "connect" && $$2 ~ /^spare_/ && $$3 == "Y")' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/undriven.txt
	awk '$(ECO_FIRST_LOAD) { $$0 = "cut " $$2 " " $$3; done = 1 } { print }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/open.txt
	awk '{ print } $$1 == "net" { print "net " $$2 "_unused" }' $(ECO_DRILL_EDITS) > $(ECO_FAULTS)/unused.txt
	for fault in $(ECO_LIST_FAULTS); do \
	    ! cmp -s $(ECO_DRILL_EDITS) $(ECO_FAULTS)/$$fault.txt || { echo "check-eco-faults: $$fault.txt is the drill's list"; exit 1; }; \
	    ! FLOW_DB=$(FINAL_DB) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(ECO_FAULTS)/$$fault ECO_EDITS=$(ECO_FAULTS)/$$fault.txt \
	        $(LAYOUT_RUN) flow/eco_metal.tcl > $(ECO_FAULTS)/$$fault.log 2>&1 || { echo "check-eco-faults: the stage passed $$fault.txt"; exit 1; }; \
	    test ! -e $(ECO_FAULTS)/$$fault/$(TOP).odb || exit 1; \
	done
	grep -E "^eco: line [0-9]+ .*: no net [^ ]+, and no net line above makes it$$" $(ECO_FAULTS)/net.log
	grep -E "^eco: line [0-9]+ .*: no instance [^ ]+$$" $(ECO_FAULTS)/instance.log
	grep -E "^eco: line [0-9]+ .*: .* has no pin [^ ]+$$" $(ECO_FAULTS)/pin.log
	grep -E "^eco: line [0-9]+ .*: cannot read it$$" $(ECO_FAULTS)/garbled.log
	grep -E "^eco: line [0-9]+ .*: net [^ ]+ is made twice$$" $(ECO_FAULTS)/twice.log
	grep -E "^eco: line [0-9]+ .*: net [^ ]+ exists already$$" $(ECO_FAULTS)/existing.log
	for fault in net instance pin garbled twice existing; do \
	    grep -E "eco: stopped on 1 of [0-9]+ edit lines of .*, nothing changed" $(ECO_FAULTS)/$$fault.log || exit 1; \
	done
	grep -m 1 -E "^eco: line [0-9]+ .*: no net $$(awk '$$1 == "net" { print $$2; exit }' $(ECO_DRILL_EDITS)), and no net line above makes it$$" \
	    $(ECO_FAULTS)/undeclared.log
	grep -E "eco: stopped on [0-9]+ of [0-9]+ edit lines of .*, nothing changed" $(ECO_FAULTS)/undeclared.log
	grep -E "eco: net [^ ]+ has [0-9]+ loads and 0 drivers after the edits" $(ECO_FAULTS)/undriven.log
	grep -E "eco: input pin [^ ]+ is left open" $(ECO_FAULTS)/open.log
	grep -E "eco: net [^ ]+, made by line [0-9]+, has no load" $(ECO_FAULTS)/unused.log
	@echo "check-eco-faults: the stage stopped on a moved cell and on each faulty edit list"

# The faults of the hand-off views' target run these too.
check-views-faults: check-eco-faults

# clean takes the 1.25 GHz drill's sign-off too.
clean: clean-eco-drill
clean-eco-drill:
	rm -rf $(ECO_DRILL_SIGNOFF_1250)
