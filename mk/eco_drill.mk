# METAL-ONLY ECO DRILL
# A copy of the final layout in which the stage moves part of one net's fanout behind a spare
# buffer. It checks the stage and its sign-off; the release layout stays build/final.
.PHONY: eco-drill signoff-eco-drill check-eco-faults

ECO_DRILL := build/eco_drill
ECO_DRILL_DEF := $(ECO_DRILL)/$(TOP).def
ECO_DRILL_GDS := $(ECO_DRILL)/$(TOP).gds

eco-drill: $(ECO_DRILL_GDS)

$(ECO_DRILL_DEF): export ECO_EDITS := eco/drill_spare_buffer.txt
$(ECO_DRILL_DEF): $(FINAL) $(LAYOUT_COMMON) flow/eco_metal.tcl eco/drill_spare_buffer.txt
	$(call layout_stage,eco_drill,$(FINAL_DB),eco_metal)
	grep -E '^eco' $(ECO_DRILL)/log.txt
	cat build/final/reports/slack.txt $(ECO_DRILL)/reports/slack.txt

$(ECO_DRILL_GDS): $(ECO_DRILL_DEF) tools/stream_gds.tcl tools/tools.mk
	GDS_DB=$(ECO_DRILL)/$(TOP).odb GDS_OUT=$@ $(GDS_RUN) > $(ECO_DRILL)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DRILL)/gds.log; rm -f $@; exit 1; }
	test -s $@

# The drill's own sign-off: the layout against the release's, routing, timing and the decks.
signoff-eco-drill: $(ECO_DRILL_GDS)
	signoff run signoff/$(TOP)_eco_drill.toml --only frozen,equiv,routing,slack,electrical,drc,lvs \
	    --out build/signoff_eco_drill

# The stage must stop on a moved cell: a copy of it moves one of the edited cells after the edits,
# and must fail there without writing a database.
ECO_FAULTS := $(ECO_DRILL)/faults
check-eco-faults: $(FINAL)
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)/flow
	cp flow/*.tcl $(ECO_FAULTS)/flow/
	sed -i '/^# CELLS AFTER THE EDITS/i [$$block findInst u_config_regs._1966_] setLocation 0 0' $(ECO_FAULTS)/flow/eco_metal.tcl
	! FLOW_DB=$(FINAL_DB) FLOW_SDC=constraints/func.sdc FLOW_OUT=$(ECO_FAULTS) ECO_EDITS=eco/drill_spare_buffer.txt \
	    $(LAYOUT_RUN) $(ECO_FAULTS)/flow/eco_metal.tcl > $(ECO_FAULTS)/log.txt 2>&1
	grep 'eco: cell u_config_regs._1966_ was' $(ECO_FAULTS)/log.txt
	test ! -e $(ECO_FAULTS)/$(TOP).odb
	@echo "check-eco-faults: the stage stopped on a moved cell"
