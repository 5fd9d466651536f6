# HAND-OFF VIEWS
# The abstract, timing models, netlist, parasitics, constraints and GDS of the final layout, for
# chip integration, read back and held to that layout.
.PHONY: views check-views-faults release-views

PYTHON ?= python3
VIEWS := $(B)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LAYOUT := $(B)/final/purslane_snr
VIEW_CORNERS := SS FF TT
# The constraints written with the layout's own: the 1.25 GHz grade's for the four-line block
# and its revisions 1 and 2, which get the 1.125 GHz grade's in a session of their own, and the
# 1.125 GHz ones for the derivatives.
BOTH_GRADES := purslane_snr purslane_snr_rev1 purslane_snr_rev2
VIEW_LAYOUT_SDC := $(if $(filter $(BOTH_GRADES),$(LEVEL)),purslane_snr_1250.sdc,purslane_snr.sdc)
VIEW_SDCS := $(sort $(VIEWS)/purslane_snr.sdc $(VIEWS)/$(VIEW_LAYOUT_SDC))
VIEW_FILES := $(VIEWS)/purslane_snr.lef $(VIEWS)/purslane_snr.v $(VIEW_SDCS) \
    $(VIEWS)/purslane_snr.gds \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/purslane_snr_$(corner).lib $(VIEWS)/purslane_snr_$(corner).spef)

views: $(VIEWS)/check.txt

# CONSTRAINTS FOR THE TIMING MODELS
# A timing model written with the ports' driving cell counts it into every arc from the clock
# port, so the models are written without it and the integration SDC gets it back. The models
# are written with the layout's own constraints, those of the 1.25 GHz grade; the 1.125 GHz
# grade's constraints are written for integration in a session of their own.
$(VIEWS_WORK)/views.sdc $(VIEWS_WORK)/drivers.sdc &: $(LAYOUT_SDC) scripts/views_sdc.py
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/views_sdc.py $(LAYOUT_SDC) $(VIEWS_WORK)/views.sdc $(VIEWS_WORK)/drivers.sdc

$(VIEWS_WORK)/views_1125.sdc $(VIEWS_WORK)/drivers_1125.sdc &: constraints/func.sdc scripts/views_sdc.py
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/views_sdc.py constraints/func.sdc $(VIEWS_WORK)/views_1125.sdc $(VIEWS_WORK)/drivers_1125.sdc

# ONE SESSION A CORNER
# With several corners in one session, every timing model takes the slow corner's delays.
VIEW_INPUTS := $(VIEWS_LAYOUT).gds $(VIEWS_WORK)/views.sdc $(VIEWS_WORK)/drivers.sdc flow/views.tcl

# The writer's stamp on the first line of the abstract, the timing models and the constraints is
# dropped, so that the committed views name no tool and stay equal across its versions.
define view_session
	FLOW_DB=$(VIEWS_LAYOUT).odb FLOW_OUT=$(VIEWS) VIEW_CORNER=$(1) VIEW_SDC=$(VIEWS_WORK)/views.sdc \
	    VIEW_DRIVERS=$(VIEWS_WORK)/drivers.sdc VIEW_SDC_OUT=$(VIEWS)/$(VIEW_LAYOUT_SDC) \
	    $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1).log; rm -f $(2); exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(VIEWS_WORK)/$(1).log || { rm -f $(2); exit 1; }
	for view in $(filter %.lib %.lef %.sdc,$(2)); do sed -i '1{/generated-by: /d}' $$view || exit 1; done
endef

# The slow session also writes the views that have no corner.
VIEWS_SLOW := $(VIEWS)/purslane_snr_SS.lib $(VIEWS)/purslane_snr_SS.spef $(VIEWS)/purslane_snr.lef \
    $(VIEWS)/purslane_snr.v $(VIEWS)/$(VIEW_LAYOUT_SDC)
$(VIEWS_SLOW) &: $(VIEW_INPUTS)
	$(call view_session,SS,$(VIEWS_SLOW))

# The four-line block's 1.125 GHz constraints, with port budgets counted on the same slow-corner tree.
ifneq ($(filter $(BOTH_GRADES),$(LEVEL)),)
$(VIEWS)/purslane_snr.sdc: $(VIEW_INPUTS) $(VIEWS_WORK)/views_1125.sdc $(VIEWS_WORK)/drivers_1125.sdc | $(VIEWS)/purslane_snr_SS.lib
	FLOW_DB=$(VIEWS_LAYOUT).odb FLOW_OUT=$(VIEWS) VIEW_CORNER=SS VIEW_SDC=$(VIEWS_WORK)/views_1125.sdc \
	    VIEW_DRIVERS=$(VIEWS_WORK)/drivers_1125.sdc VIEW_SDC_OUT=$@ VIEW_CONSTRAINTS_ONLY=1 \
	    $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/SS_1125.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/SS_1125.log; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(VIEWS_WORK)/SS_1125.log || { rm -f $@; exit 1; }
	sed -i '1{/generated-by: /d}' $@
endif

$(VIEWS)/purslane_snr_%.lib $(VIEWS)/purslane_snr_%.spef: $(VIEW_INPUTS)
	$(call view_session,$*,$(VIEWS)/purslane_snr_$*.lib $(VIEWS)/purslane_snr_$*.spef)

# Each session holds the whole layout, so they run one after another.
$(VIEWS)/purslane_snr_FF.lib: | $(VIEWS)/purslane_snr_SS.lib
$(VIEWS)/purslane_snr_TT.lib: | $(VIEWS)/purslane_snr_FF.lib

$(VIEWS)/purslane_snr.gds: $(VIEWS_LAYOUT).gds
	mkdir -p $(VIEWS)
	cp $< $@

# READ-BACK
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(VIEWS_LAYOUT).def \
    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --netlist $(VIEWS)/purslane_snr.v \
    $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS)/purslane_snr_$(corner).spef) --openroad $(OPENROAD)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS)/purslane_snr_$(corner).lib)

$(VIEWS)/check.txt: $(VIEW_FILES) $(VIEWS_LAYOUT).def scripts/check_views.py scripts/check_views.tcl scripts/layout.py
	$(VIEW_CHECK) --lef $(VIEWS)/purslane_snr.lef $(VIEW_LIBS) --work $(VIEWS_WORK)/check > $@ 2>&1 \
	    || { cat $@; rm -f $@; exit 1; }
	cat $@

# Each fault is planted in a copy of one view, and the read-back must fail on it: a supply pin
# off M9, a signal pin on another layer, a clock pin not marked as a clock, an input turned
# into an output, and the slow and fast models exchanged. At a level that must drop in for
# another, the drop-in check must fail on an abstract with one pin moved and on one a row taller
# than that one's; at the four-line block, the comparison with release 1.7's products must fail
# on a sum changed in one place.
VIEW_FAULTS := $(VIEWS)/faults
check-views-faults: $(VIEWS)/check.txt
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)
	sed '/^  PIN VDD/,/^  END VDD/s/LAYER M9/LAYER M8/' $(VIEWS)/purslane_snr.lef > $(VIEW_FAULTS)/supply.lef
	sed '/^  PIN rpt_tvalid/,/^  END rpt_tvalid/s/LAYER M4/LAYER M5/' $(VIEWS)/purslane_snr.lef > $(VIEW_FAULTS)/pin.lef
	sed '/pin("clk")/,/clock : true/{/clock : true/d}' $(VIEWS)/purslane_snr_SS.lib > $(VIEW_FAULTS)/clock.lib
	sed '/pin("rpt_tready")/,/direction/s/direction : input/direction : output/' \
	    $(VIEWS)/purslane_snr_SS.lib > $(VIEW_FAULTS)/direction.lib
	! $(VIEW_CHECK) --lef $(VIEW_FAULTS)/supply.lef $(VIEW_LIBS) --work $(VIEW_FAULTS)/work > $(VIEW_FAULTS)/supply.txt 2>&1
	grep 'supply pin VDD' $(VIEW_FAULTS)/supply.txt
	! $(VIEW_CHECK) --lef $(VIEW_FAULTS)/pin.lef $(VIEW_LIBS) --work $(VIEW_FAULTS)/work > $(VIEW_FAULTS)/pin.txt 2>&1
	grep 'pin rpt_tvalid has shapes' $(VIEW_FAULTS)/pin.txt
	! $(VIEW_CHECK) --lef $(VIEWS)/purslane_snr.lef --lib SS=$(VIEW_FAULTS)/clock.lib \
	    --lib FF=$(VIEWS)/purslane_snr_FF.lib --work $(VIEW_FAULTS)/work > $(VIEW_FAULTS)/clock.txt 2>&1
	grep 'SS Liberty marks' $(VIEW_FAULTS)/clock.txt
	! $(VIEW_CHECK) --lef $(VIEWS)/purslane_snr.lef --lib SS=$(VIEW_FAULTS)/direction.lib \
	    --lib FF=$(VIEWS)/purslane_snr_FF.lib --work $(VIEW_FAULTS)/work > $(VIEW_FAULTS)/direction.txt 2>&1
	grep 'pin rpt_tready is output in the SS Liberty' $(VIEW_FAULTS)/direction.txt
	! $(VIEW_CHECK) --lef $(VIEWS)/purslane_snr.lef --lib SS=$(VIEWS)/purslane_snr_FF.lib \
	    --lib FF=$(VIEWS)/purslane_snr_SS.lib --work $(VIEW_FAULTS)/work > $(VIEW_FAULTS)/corners.txt 2>&1
	grep 'late clock-to-output of rpt_tdata' $(VIEW_FAULTS)/corners.txt
ifneq ($(DROPIN),)
	sed '/^  PIN tone_valid$$/,/^  END tone_valid/s/RECT  0 /RECT  0.5 /' $(VIEWS)/purslane_snr.lef > $(VIEW_FAULTS)/moved_pin.lef
	! $(PYTHON) scripts/check_dropin.py $(VIEW_FAULTS)/moved_pin.lef --release $(DROPIN) \
	    > $(VIEW_FAULTS)/moved_pin.txt 2>&1
	grep 'pin tone_valid differs' $(VIEW_FAULTS)/moved_pin.txt
	sed 's/^  SIZE 204.768 BY 151.2 ;/  SIZE 204.768 BY 153.36 ;/' $(VIEWS)/purslane_snr.lef > $(VIEW_FAULTS)/taller.lef
	! $(PYTHON) scripts/check_dropin.py $(VIEW_FAULTS)/taller.lef --release $(DROPIN) \
	    > $(VIEW_FAULTS)/taller.txt 2>&1
	grep 'outline 204.768 x 153.36 um, not' $(VIEW_FAULTS)/taller.txt
endif
ifeq ($(LEVEL),purslane_snr)
	sed '/purslane_snr_FF.lib$$/{s/^0/1/;t;s/^./0/}' $(RELEASED) > $(VIEW_FAULTS)/released.sha256
	! sha256sum --check $(VIEW_FAULTS)/released.sha256 > $(VIEW_FAULTS)/released.txt 2>&1
	grep 'purslane_snr_FF.lib: FAILED' $(VIEW_FAULTS)/released.txt
endif
	@echo "check-views-faults: every check failed on its planted fault"

# KEPT VIEWS
# The abstract, the timing models and the constraints of the release layout are kept in views/
# (the two-line derivative's in views/l2/, revision 1's in views/rev1/, the derivative with wide
# SRAMs' in views/w256/, revision 2's in views/rev2/), and every whole sign-off holds them equal to
# the ones just built. This copies the built ones there after a change of the layout.
KEPT_VIEWS := purslane_snr.lef $(notdir $(VIEW_SDCS)) $(foreach corner,$(VIEW_CORNERS),purslane_snr_$(corner).lib)

release-views: $(VIEWS)/check.txt
	mkdir -p $(KEPT)
	for view in $(KEPT_VIEWS); do cp $(VIEWS)/$$view $(KEPT)/$$view || exit 1; done
	cd $(VIEWS) && sha256sum purslane_snr.gds purslane_snr.v $(foreach corner,$(VIEW_CORNERS),purslane_snr_$(corner).spef)
