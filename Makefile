include tools/tools.mk
include mk/bench.mk

.DEFAULT_GOAL := all

TOP := purslane_snr
PYTHON := python3

# LEVELS
# Two levels are built from the same RTL: the four-line block, purslane_snr, and the two-line
# derivative, purslane_snr_l2, whose design file sets the define PURSLANE_SNR_LINES=2. Each has its
# design file, build folder, layout constraints, core and speed grades. LEVEL picks the one that a
# target builds or checks; the four-line block is the default, and its products keep the paths
# of its releases. A third level, purslane_snr_rev1, is revision 1 of the four-line block: the
# patched copy's synthesis and the release layout changed in metal only (mk/rev1.mk). It has no
# layout flow of its own. The fourth, purslane_snr_w256, is the derivative with one 256 x 256
# SRAM a line, built from revision 1's patched copy with the define PURSLANE_SNR_W256 in its
# design file, in the four-line block's die. The fifth, purslane_snr_rev2, is revision 2 of the
# four-line block: revision 1's copy with a clock gate for each SRAM macro (mk/rev2.mk), laid out
# again by the flow in revision 0's die. CI's flow runs cover the four levels with a layout
# flow, and the sign-off all five.
LEVEL ?= purslane_snr
LAYOUT_LEVELS := purslane_snr purslane_snr_l2 purslane_snr_w256 purslane_snr_rev2
SIGNOFF_LEVELS := $(LAYOUT_LEVELS) purslane_snr_rev1

DESIGN_purslane_snr := design.json
DESIGN_purslane_snr_l2 := design_l2.json
DESIGN_purslane_snr_rev1 := design_rev1.json
DESIGN_purslane_snr_w256 := design_w256.json
DESIGN_purslane_snr_rev2 := design_rev2.json
B_purslane_snr := build
B_purslane_snr_l2 := build/l2
B_purslane_snr_rev1 := build/rev1
B_purslane_snr_w256 := build/w256
B_purslane_snr_rev2 := build/rev2
# The four-line layouts are closed at the faster grade's period and signed off at both grades;
# the derivatives are closed and signed off at 1.125 GHz.
LAYOUT_SDC_purslane_snr := constraints/func_1250.sdc
LAYOUT_SDC_purslane_snr_l2 := constraints/func.sdc
LAYOUT_SDC_purslane_snr_rev1 := constraints/func_1250.sdc
LAYOUT_SDC_purslane_snr_w256 := constraints/func.sdc
LAYOUT_SDC_purslane_snr_rev2 := constraints/func_1250.sdc
GRADES_purslane_snr := 1125 1250
GRADES_purslane_snr_l2 := l2
GRADES_purslane_snr_rev1 := rev1_1125 rev1_1250
GRADES_purslane_snr_w256 := w256
GRADES_purslane_snr_rev2 := rev2_1125 rev2_1250
# Core width and height in um, fixed figures chosen for 53% starting utilisation (doc/plan.rst,
# Floorplan): release 1.1's core for the four-line block, the two-line derivative's own, and
# the four-line block's for the derivative with wide SRAMs and for revision 2, which drop in for it.
CORE_purslane_snr := 200.448 146.88
CORE_purslane_snr_l2 := 150.336 112.32
CORE_purslane_snr_w256 := $(CORE_purslane_snr)
CORE_purslane_snr_rev2 := $(CORE_purslane_snr)
# The channel between facing macros in um, from the plan (Floorplan).
CHANNEL_purslane_snr := 14.04
CHANNEL_purslane_snr_l2 := 14.04
CHANNEL_purslane_snr_w256 := 31.5
CHANNEL_purslane_snr_rev2 := $(CHANNEL_purslane_snr)
# The derivative with wide SRAMs keeps its controllers' flip-flops in their channels through the
# scan swap; the released levels were placed with them free.
CHANNEL_FLOPS_purslane_snr_w256 := 1
# The derivative with wide SRAMs fills a die fixed by the drop-in rule, so synthesis builds it at
# high effort for area, which keeps its starting utilisation within 53 +- 1%; the other levels
# build at the default effort and goal.
SYNTH_OPTIONS_purslane_snr_w256 := -effort high -goal area
# Where a level sets a limit in ps, a port register later than that after the mean arrival of
# its clock at the slow corner climbs one tree buffer in the ECO stage (flow/eco.tcl); the
# clocks check allows 5% of the period (44.45 ps at 1.125 GHz). The released levels' port
# registers stood within 13 ps of the mean on their routed trees, and they keep their layouts.
PORT_LIMIT_purslane_snr_w256 := 30
# The floorplan check's lines, macros a line, range of aspect and channel, from the plan.
FLOORPLAN_LEVEL_purslane_snr := --lines 4 --aspect 1.2 1.4
FLOORPLAN_LEVEL_purslane_snr_l2 := --lines 2 --aspect 1.0 1.4
FLOORPLAN_LEVEL_purslane_snr_w256 := --lines 4 --macros-per-line 1 --aspect 1.2 1.4 --channel 28 32
FLOORPLAN_LEVEL_purslane_snr_rev2 := $(FLOORPLAN_LEVEL_purslane_snr)
LAYOUT_PICTURE_purslane_snr := doc/layout.png
LAYOUT_PICTURE_purslane_snr_l2 := doc/layout_l2.png
LAYOUT_PICTURE_purslane_snr_w256 := doc/layout_w256.png
LAYOUT_PICTURE_purslane_snr_rev2 := doc/layout_rev2.png
# The layout that views/ keeps the abstract, timing models and constraints of.
KEPT_purslane_snr := views
KEPT_purslane_snr_l2 := views/l2
KEPT_purslane_snr_rev1 := views/rev1
KEPT_purslane_snr_w256 := views/w256
KEPT_purslane_snr_rev2 := views/rev2

DESIGN := $(DESIGN_$(LEVEL))
B := $(B_$(LEVEL))
LAYOUT_SDC := $(LAYOUT_SDC_$(LEVEL))
GRADES := $(GRADES_$(LEVEL))
CORE := $(CORE_$(LEVEL))
CHANNEL := $(CHANNEL_$(LEVEL))
CHANNEL_FLOPS := $(or $(CHANNEL_FLOPS_$(LEVEL)),0)
SYNTH_OPTIONS := $(SYNTH_OPTIONS_$(LEVEL))
PORT_LIMIT := $(PORT_LIMIT_$(LEVEL))
KEPT := $(KEPT_$(LEVEL))
FLOORPLAN_LEVEL := $(FLOORPLAN_LEVEL_$(LEVEL))
ifeq ($(DESIGN),)
$(error LEVEL is $(LEVEL), not one of $(SIGNOFF_LEVELS))
endif
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))')
# The level's SRAM macros. Every stage reads their views by these names from the kit, and finds
# their instances in the design by query.
MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))')
export FLOW_MACROS := $(MACROS)

SYNTH := $(B)/synth/$(TOP).v
FLOORPLAN := $(B)/floorplan/floorplan.odb
PLACED := $(B)/place/place.def
PLACED_NETLIST := $(B)/place/$(TOP).v
PICTURE := $(B)/place/$(TOP).png
CTS := $(B)/cts/cts.odb
ROUTED := $(B)/route/route.odb
ECO := $(B)/eco/eco.odb
FINAL := $(B)/final/$(TOP).def
FINAL_DB := $(B)/final/$(TOP).odb
GDS := $(B)/final/$(TOP).gds
LAYOUT_PICTURE := $(LAYOUT_PICTURE_$(LEVEL))

.PHONY: all synth floorplan place picture place-congestion cts route eco final gds layout-picture checks equivalence early signoff-bench \
    signoff signoff-level signoff-record signoff-record-level ci-level own-checks grade-checks signoff-timing clock-report hold-buffers sram-lead paths power-breakdown test ci \
    check-faults tools ci-rev1 $(addprefix ci-level-,$(LAYOUT_LEVELS)) clean
.DELETE_ON_ERROR:

all: synth floorplan place

# SYNTHESIS
synth: $(SYNTH) $(B)/synth/cells_by_unit.txt

$(SYNTH): tools/synth.tcl tools/tools.mk $(LAYOUT_SDC) $(DESIGN) $(RTL)
	rm -rf $(B)/synth
	mkdir -p $(B)/synth
	SYNTH_DEFINES="$(DEFINES)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" $(SYNTH_RUN) $(B)/synth $(LAYOUT_SDC) $(TOP) $(RTL) > $(B)/synth/log.txt 2>&1 \
	    || { tail -20 $(B)/synth/log.txt; exit 1; }
	tail -n 8 $(B)/synth/results.txt

$(B)/synth/cells_by_unit.txt: $(SYNTH) scripts/cell_count.py scripts/layout.py
	$(PYTHON) scripts/cell_count.py --depth 2 $(SYNTH) > $@
	cat $@

# Revision 1's layout is the release layout changed in metal only (mk/rev1.mk), so the layout
# stages below never build it.
ifneq ($(LEVEL),purslane_snr_rev1)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(SYNTH) $(LAYOUT_SDC) flow/read.tcl flow/scan_controls.tcl flow/floorplan.tcl flow/clock_arrival.tcl flow/pdn.tcl \
    flow/scan_swap.tcl
	mkdir -p $(B)/floorplan
	FLOW_NETLIST=$(SYNTH) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(B)/floorplan FLOW_CORE="$(CORE)" FLOW_CHANNEL=$(CHANNEL) \
	    FLOW_CHANNEL_FLOPS=$(CHANNEL_FLOPS) \
	    $(LAYOUT_RUN) flow/floorplan.tcl > $(B)/floorplan/log.txt 2>&1 \
	    || { tail -20 $(B)/floorplan/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(B)/floorplan/log.txt || { rm -f $@; exit 1; }
	grep -E '^(core|scan)' $(B)/floorplan/log.txt

# PLACEMENT AND SCAN CHAINS
place: $(PLACED) $(PICTURE)

$(PLACED): $(FLOORPLAN) $(LAYOUT_SDC) flow/read.tcl flow/scan_controls.tcl flow/place.tcl flow/scan_stitch.tcl \
    flow/spare_cells.tcl flow/spare_report.tcl
	mkdir -p $(B)/place
	FLOW_DB=$(FLOORPLAN) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(B)/place \
	    $(LAYOUT_RUN) flow/place.tcl > $(B)/place/log.txt 2>&1 \
	    || { tail -20 $(B)/place/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(B)/place/log.txt || { rm -f $@; exit 1; }
	grep -E '^(scan|spare)' $(B)/place/log.txt
	cat $(B)/place/reports/slack.txt

picture: $(PICTURE)

$(PICTURE): $(PLACED) flow/picture.tcl
	PICTURE_DEF=$(PLACED) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(B)/place/picture.log 2>&1 \
	    || { tail -20 $(B)/place/picture.log; exit 1; }
	test -s $@

# GLOBAL ROUTE OVER THE PLACEMENT
# The placed database with the route stage's layers, before the tree and any repair: overflow by
# region with a map of it, and the failing endpoints and named paths on the global routes.
PLACE_CONGESTION := $(B)/place/congestion
place-congestion: $(PLACE_CONGESTION)/map.png

$(PLACE_CONGESTION)/map.png: $(PLACED) $(LAYOUT_SDC) flow/read_corners.tcl flow/scan_controls.tcl flow/path_report.tcl \
    scripts/place_congestion.tcl scripts/congestion_map.py scripts/layout.py
	mkdir -p $(PLACE_CONGESTION)
	FLOW_DB=$(B)/place/place.odb FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(PLACE_CONGESTION) \
	    $(LAYOUT_RUN) scripts/place_congestion.tcl > $(PLACE_CONGESTION)/log.txt 2>&1 \
	    || { tail -20 $(PLACE_CONGESTION)/log.txt; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(PLACE_CONGESTION)/log.txt
	grep -E -A 12 'GRT-0096' $(PLACE_CONGESTION)/log.txt
	grep -E 'GRT-0018' $(PLACE_CONGESTION)/log.txt
	$(PYTHON) scripts/congestion_map.py $(PLACED) $(PLACE_CONGESTION)/congestion.rpt $@
	head -n 2 $(PLACE_CONGESTION)/paths.txt

# CLOCK TREES AND REPAIR AT BOTH CORNERS
# Every stage from here reads the slow and the fast corner, and its reports go to its reports/.
LAYOUT_COMMON := $(LAYOUT_SDC) flow/read_corners.tcl flow/scan_controls.tcl flow/clock_arrival.tcl flow/reports.tcl flow/path_report.tcl

define layout_stage
	mkdir -p $(B)/$(1)
	FLOW_DB=$(2) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(B)/$(1) \
	    $(LAYOUT_RUN) flow/$(3).tcl > $(B)/$(1)/log.txt 2>&1 \
	    || { tail -20 $(B)/$(1)/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(B)/$(1)/log.txt || { rm -f $@; exit 1; }
endef

cts: $(CTS)

# The tree and the functional repair come first, then hold in scan shift under its own constraints.
$(CTS): export FLOW_CHANNEL_FLOPS := $(CHANNEL_FLOPS)
$(CTS): $(PLACED) $(LAYOUT_COMMON) constraints/shift.sdc flow/cts.tcl flow/shift_hold.tcl
	$(call layout_stage,cts,$(B)/place/place.odb,cts)
	grep -E '^(clock balance|sram clock: .* ahead)' $(B)/cts/log.txt
	cat $(B)/cts/reports/slack.txt
	FLOW_DB=$(B)/cts/tree.odb FLOW_SDC=constraints/shift.sdc FLOW_OUT=$(B)/cts \
	    $(LAYOUT_RUN) flow/shift_hold.tcl > $(B)/cts/shift_log.txt 2>&1 \
	    || { tail -20 $(B)/cts/shift_log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' $(B)/cts/shift_log.txt || { rm -f $@; exit 1; }
	cat $(B)/cts/reports/shift/slack.txt

# GLOBAL AND DETAILED ROUTE
route: $(ROUTED)

$(ROUTED): $(CTS) $(LAYOUT_COMMON) flow/route.tcl
	$(call layout_stage,route,$(CTS),route)
	grep -E '^Total wire length =|GRT-9010' $(B)/route/log.txt
	cat $(B)/route/reports/slack.txt

# ECO ROUND ON THE ROUTED DATABASE
eco: $(ECO)

$(ECO): export FLOW_PORT_LIMIT := $(PORT_LIMIT)
$(ECO): $(ROUTED) $(LAYOUT_COMMON) flow/eco.tcl
	$(call layout_stage,eco,$(ROUTED),eco)
	cat $(B)/eco/reports/slack.txt

# FILLERS, FINAL DEF AND GDS
final: $(FINAL)

$(FINAL): $(ECO) $(LAYOUT_COMMON) flow/finish.tcl flow/spare_report.tcl
	$(call layout_stage,final,$(ECO),finish)
	grep -E '^spare' $(B)/final/log.txt
	cat $(B)/final/reports/slack.txt

gds: $(GDS)

$(GDS): $(FINAL) tools/stream_gds.tcl tools/tools.mk
	GDS_DB=$(FINAL_DB) GDS_OUT=$@ $(GDS_RUN) > $(B)/final/gds.log 2>&1 \
	    || { tail -20 $(B)/final/gds.log; rm -f $@; exit 1; }
	test -s $@

else
final: $(FINAL)
gds: $(GDS)
endif

# The committed picture of the final layout, drawn without a display and made small.
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL) flow/picture.tcl
	PICTURE_DEF=$(FINAL) PICTURE_PNG=$(B)/final/$(TOP).png $(PICTURE_RUN) flow/picture.tcl > $(B)/final/picture.log 2>&1 \
	    || { tail -20 $(B)/final/picture.log; exit 1; }
	convert $(B)/final/$(TOP).png -resize 640x -colors 64 -strip -define png:exclude-chunks=date,time $@

# OWN CHECKS
# A missed start utilisation may stand as an open item of signoff/pending under the row
# utilisation-LEVEL, with its figure and cause.
UTILISATION_OPEN := --open-row utilisation-$(LEVEL)

checks: $(PLACED)
	$(PYTHON) scripts/check_utilisation.py $(PLACED) --synth $(SYNTH) $(UTILISATION_OPEN)
	$(PYTHON) scripts/check_slvt.py $(PLACED)
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --synth $(SYNTH) --flow flow $(FLOORPLAN_LEVEL) $(UTILISATION_OPEN)

# Each check is run once on a doctored copy of the layout or the flow, and must fail there.
FAULTS := $(B)/flow/faults
check-faults: $(PLACED)
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	$(PYTHON) scripts/doctor.py crowd $(PLACED) $(FAULTS)/crowded.def
	! $(PYTHON) scripts/check_utilisation.py $(FAULTS)/crowded.def --synth $(SYNTH)
	printf 'utilisation-$(LEVEL)  a row under which nothing fails\n' > $(FAULTS)/pending
	! $(PYTHON) scripts/check_utilisation.py $(PLACED) --synth $(SYNTH) --tolerance 100 --pending $(FAULTS)/pending \
	    $(UTILISATION_OPEN)
	$(PYTHON) scripts/doctor.py slvt $(PLACED) $(FAULTS)/slvt.def
	! $(PYTHON) scripts/check_slvt.py $(FAULTS)/slvt.def
	for fault in orientation pin axil-clk keep-out chain spare gate; do \
	    $(PYTHON) scripts/doctor.py $$fault $(PLACED) $(FAULTS)/$$fault.def || exit 1; \
	    ! $(PYTHON) scripts/check_floorplan.py $(FAULTS)/$$fault.def --synth $(SYNTH) --flow flow $(FLOORPLAN_LEVEL) \
	        $(UTILISATION_OPEN) || exit 1; \
	done
	mkdir -p $(FAULTS)/flow
	sed 's/-signal M2-M7/-signal M2-M9/' flow/floorplan.tcl > $(FAULTS)/flow/floorplan.tcl
	! $(PYTHON) scripts/check_floorplan.py $(PLACED) --synth $(SYNTH) --flow $(FAULTS)/flow $(FLOORPLAN_LEVEL) $(UTILISATION_OPEN)
	! $(PYTHON) scripts/check_floorplan.py $(PLACED) --synth $(SYNTH) --flow flow $(FLOORPLAN_LEVEL) --tolerance 100 \
	    --pending $(FAULTS)/pending $(UTILISATION_OPEN)
	@echo "check-faults: every check failed on its doctored input"

# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL, run in the folder's real path.
EQ := $(B)/equivalence
equivalence: $(EQ)/report.json

$(EQ)/report.json: $(PLACED) $(SYNTH) scripts/drop_ports.py tools/tools.mk $(RTL)
	rm -rf $(EQ)
	mkdir -p $(EQ)/in
	$(REFERENCE_RUN) $(addprefix -D ,$(DEFINES)) -o $(EQ)/in/reference.v $(RTL) > $(EQ)/reference.log 2>&1 \
	    || { tail -20 $(EQ)/reference.log; exit 1; }
	cp -r $(B)/synth/hints $(EQ)/in/hints
	$(PYTHON) scripts/drop_ports.py $(PLACED_NETLIST) $(EQ)/in/netlist.v scan_out
	cd $$(realpath $(EQ)) && $(EQUIV_RUN) > run.log 2>&1 \
	    || { tail -5 run.log; rm -f report.json; exit 1; }
	tail -n 1 $(EQ)/run.log

# SIGN-OFF
# The four-line layout is signed off at both speed grades and the derivatives at 1.125 GHz, each
# grade with its configuration, its functional constraints and the period at which the bench
# gives the power runs their activity.
GRADE ?= $(lastword $(GRADES))
CONFIG_1125 := signoff/purslane_snr.toml
CONFIG_1250 := signoff/purslane_snr_1250.toml
CONFIG_l2 := signoff/purslane_snr_l2.toml
CONFIG_rev1_1125 := signoff/purslane_snr_rev1.toml
CONFIG_rev1_1250 := signoff/purslane_snr_rev1_1250.toml
CONFIG_w256 := signoff/purslane_snr_w256.toml
CONFIG_rev2_1125 := signoff/purslane_snr_rev2.toml
CONFIG_rev2_1250 := signoff/purslane_snr_rev2_1250.toml
SDC_1125 := constraints/func.sdc
SDC_1250 := constraints/func_1250.sdc
SDC_l2 := constraints/func.sdc
SDC_rev1_1125 := constraints/func.sdc
SDC_rev1_1250 := constraints/func_1250.sdc
SDC_w256 := constraints/func.sdc
SDC_rev2_1125 := constraints/func.sdc
SDC_rev2_1250 := constraints/func_1250.sdc
PERIOD_1125 := 0.889
PERIOD_1250 := 0.8
PERIOD_l2 := 0.889
PERIOD_rev1_1125 := 0.889
PERIOD_rev1_1250 := 0.8
PERIOD_w256 := 0.889
PERIOD_rev2_1125 := 0.889
PERIOD_rev2_1250 := 0.8
SIGNOFF_OUT_1125 := build/signoff_full
SIGNOFF_OUT_1250 := build/signoff_full_1250
SIGNOFF_OUT_l2 := build/l2/signoff_full
SIGNOFF_OUT_rev1_1125 := build/rev1/signoff_full
SIGNOFF_OUT_rev1_1250 := build/rev1/signoff_full_1250
SIGNOFF_OUT_w256 := build/w256/signoff_full
SIGNOFF_OUT_rev2_1125 := build/rev2/signoff_full
SIGNOFF_OUT_rev2_1250 := build/rev2/signoff_full_1250
GRADE_OUT := $(B)/final/grade_$(GRADE)
CONFIG := $(CONFIG_$(firstword $(GRADES)))
# The run_bench.sh and power_compare.py option that names a design file other than design.json.
DESIGN_OPTION := $(if $(filter-out design.json,$(DESIGN)),--design $(DESIGN))
# The abstract of the release that the four-line block must drop in for; the two-line derivative
# has none. Revision 1's must equal revision 0's byte for byte, as kept in views/. The derivative
# with wide SRAMs drops in for the four-line block, so its outline and pins must equal those of
# the four-line block's kept abstract. Revision 2's abstract, like revision 1's, must equal
# revision 0's.
DROPIN_purslane_snr := views/release-1.1/purslane_snr.lef
DROPIN_purslane_snr_rev1 := views/release-1.1/purslane_snr.lef
DROPIN_purslane_snr_w256 := views/purslane_snr.lef
DROPIN_purslane_snr_rev2 := views/release-1.1/purslane_snr.lef
DROPIN := $(DROPIN_$(LEVEL))
EQUAL_ABSTRACT_purslane_snr_rev1 := views/purslane_snr.lef
EQUAL_ABSTRACT_purslane_snr_rev2 := views/purslane_snr.lef
EQUAL_ABSTRACT := $(EQUAL_ABSTRACT_$(LEVEL))
# Revision 1 has revision 0's cells, places and scan chains.
UTILISATION_DEF_purslane_snr := build/eco/eco.def
UTILISATION_DEF_purslane_snr_l2 := build/l2/eco/eco.def
UTILISATION_DEF_purslane_snr_w256 := build/w256/eco/eco.def
UTILISATION_DEF_purslane_snr_rev2 := build/rev2/eco/eco.def
UTILISATION_DEF := $(UTILISATION_DEF_$(LEVEL))
SCAN_CHAIN_LIST := $(if $(filter purslane_snr_rev1,$(LEVEL)),build/place/scan_chains.txt,$(B)/place/scan_chains.txt)
# SHA-256 sums of the released products of every level: the synthesised netlist, final DEF and
# GDS, and every hand-off view. Release 2.0's layouts (run rel20-layout-1) gave them. The sums of
# earlier releases stay in views/release-1.2 to views/release-1.8. Each level must rebuild to
# them byte for byte.
RELEASED_purslane_snr := views/release-2.0/purslane_snr.sha256
RELEASED_purslane_snr_l2 := views/release-2.0/purslane_snr_l2.sha256
RELEASED_purslane_snr_rev1 := views/release-2.0/purslane_snr_rev1.sha256
RELEASED_purslane_snr_w256 := views/release-2.0/purslane_snr_w256.sha256
RELEASED_purslane_snr_rev2 := views/release-2.0/purslane_snr_rev2.sha256
RELEASED := $(RELEASED_$(LEVEL))

# The early sign-off of each grade reads the placed DEF, or revision 1's synthesised netlist,
# since CI places no layout of revision 1.
EARLY_INPUT := $(if $(filter purslane_snr_rev1,$(LEVEL)),$(SYNTH),$(PLACED))

early: $(EARLY_INPUT)
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --early $(EARLY_INPUT) --out $(B)/signoff_early_$(grade) &&) true

# CI's part of the sign-off: the bench with its coverage and mutants, which no grade changes.
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(B)/signoff_ci

# Timing and limits alone, between layouts.
signoff-timing: $(GDS)
	signoff run $(CONFIG_$(GRADE)) --only slack,electrical --out $(B)/signoff_timing_$(GRADE)

# The whole sign-off of every level: for each, the final layout at each of its grades, its main
# figures compared with runs/signoff.csv, then the project's own checks. Every check runs, and
# the target fails if any of them failed. The release bars apply unless SIGNOFF_BARS is set
# empty, as it must be while items are open.
SIGNOFF_BARS ?= --release

# SIGN-OFF SCHEDULE
# The levels run side by side, in a make of their own with at most SIGNOFF_JOBS jobs at once.
# The jobs of a level: its layout and views; the sign-off of each grade, at SIGNOFF_CORES cores;
# the own checks that no grade changes; and each grade's checks once that grade's sign-off has
# extracted its parasitics. A level named in LAYOUT_AFTER_level starts from another level's
# final layout and waits for it. The flow keeps its own thread counts, so its products stay
# byte-equal. Each job writes its output, exit status and seconds to SIGNOFF_LOGS, and the jobs
# of a level whose layout failed do not start and count as failed. Three jobs at once, since a
# sign-off holds several copies of its layout in memory and three of them must fit together.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 4
SIGNOFF_LOGS := build/signoff_logs
LAYOUT_AFTER_purslane_snr_rev1 := purslane_snr
# Revision 2's checks of a grade compare with revision 0's sign-off and checks of that grade.
CHECKS_AFTER_rev2_1125 := purslane_snr.1125 purslane_snr.1125.checks
CHECKS_AFTER_rev2_1250 := purslane_snr.1250 purslane_snr.1250.checks

# Each job's command, with the level as $(1) and the grade as $(2)
SIGNOFF_LAYOUT_RUN = $(MAKE) -j1 --no-print-directory LEVEL=$(1) signoff-products
SIGNOFF_GRADE_RUN = signoff run $(CONFIG_$(2)) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT_$(2)) $(SIGNOFF_BARS)
SIGNOFF_CHECKS_RUN = $(MAKE) -j1 --no-print-directory LEVEL=$(1) own-checks OWN_CHECK_GRADES=
SIGNOFF_GRADE_CHECKS_RUN = $(MAKE) -j1 --no-print-directory LEVEL=$(1) grade-checks GRADE=$(2)

# Levels that wait for another's layout come first, since theirs is the longest chain.
SIGNOFF_ORDER := $(strip $(foreach level,$(SIGNOFF_LEVELS),$(if $(LAYOUT_AFTER_$(level)),$(level))) \
    $(foreach level,$(SIGNOFF_LEVELS),$(if $(LAYOUT_AFTER_$(level)),,$(level))))
SIGNOFF_RUN_ORDER := $(foreach level,$(SIGNOFF_ORDER),$(addprefix $(level).,$(GRADES_$(level))))
SIGNOFF_LAYOUT_JOBS := $(addsuffix .layout,$(SIGNOFF_LEVELS))
SIGNOFF_GRADE_JOBS := $(foreach level,$(SIGNOFF_LEVELS),$(addprefix $(level).,$(GRADES_$(level))))
SIGNOFF_ALL_JOBS := $(foreach level,$(SIGNOFF_LEVELS),$(level).layout $(addprefix $(level).,$(GRADES_$(level))) \
    $(addsuffix .checks,$(addprefix $(level).,$(GRADES_$(level)))) $(level).checks)

# One job: its output to its log, its exit status and seconds to a file and a line when it ends.
# A job starts only if each job that it needs ended with status 0.
define signoff_job
	@start=$$(date +%s); status=0; \
	for need in $(2); do \
	    [ "$$(cut -d ' ' -f 1 $(SIGNOFF_LOGS)/$$need.status 2>/dev/null)" = 0 ] \
	        || { echo "not started: $$need failed" >> $(SIGNOFF_LOGS)/$(1).log; status=not-started; }; \
	done; \
	if [ $$status = 0 ]; then \
	    echo "$(1): started"; \
	    { $(3); } > $(SIGNOFF_LOGS)/$(1).log 2>&1 < /dev/null || status=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(SIGNOFF_LOGS)/$(1).status; \
	echo "$(1): exit $$status after $$seconds s"
endef

define signoff_level_jobs
signoff-job-$(1).layout: $(addprefix signoff-job-,$(addsuffix .layout,$(filter $(SIGNOFF_LEVELS),$(LAYOUT_AFTER_$(1)))))
	$$(call signoff_job,$(1).layout,$(addsuffix .layout,$(filter $(SIGNOFF_LEVELS),$(LAYOUT_AFTER_$(1)))),$$(call SIGNOFF_LAYOUT_RUN,$(1)))

signoff-job-$(1).checks: signoff-job-$(1).layout
	$$(call signoff_job,$(1).checks,$(1).layout,$$(call SIGNOFF_CHECKS_RUN,$(1)))

$(foreach grade,$(GRADES_$(1)),$(call signoff_grade_jobs,$(1),$(grade)))
endef

# A sign-off waits for every level's layout, so that the sign-offs then start in SIGNOFF_ORDER
# and no short job takes the slot that the longest chain needs.
define signoff_grade_jobs
signoff-job-$(1).$(2): signoff-job-$(1).layout | $(addprefix signoff-job-,$(SIGNOFF_LAYOUT_JOBS))
	$$(call signoff_job,$(1).$(2),$(1).layout,$$(call SIGNOFF_GRADE_RUN,$(1),$(2)))

signoff-job-$(1).$(2).checks: signoff-job-$(1).$(2) $(addprefix signoff-job-,$(CHECKS_AFTER_$(2)))
	$$(call signoff_job,$(1).$(2).checks,$(1).layout $(CHECKS_AFTER_$(2)),$$(call SIGNOFF_GRADE_CHECKS_RUN,$(1),$(2)))

endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level_jobs,$(level))))

.PHONY: signoff-products signoff-jobs $(addprefix signoff-job-,$(SIGNOFF_ALL_JOBS))

signoff-products: $(GDS) $(LAYOUT_PICTURE) views

# make starts ready jobs in this order: the sign-offs, the checks of each grade, then the rest.
signoff-jobs: $(addprefix signoff-job-,$(SIGNOFF_RUN_ORDER) $(addsuffix .checks,$(SIGNOFF_RUN_ORDER) $(SIGNOFF_ORDER)))

# The patched copies first, since revision 1's serves both the derivative with wide SRAMs and
# revision 2's copy, whose layouts start side by side. Then every job's result and seconds, and
# the verdict of each sign-off. A job without a status failed.
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory rev2-src
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-jobs; status=$$?; \
	echo "sign-off jobs, at most $(SIGNOFF_JOBS) at once: $$(( $$(date +%s) - start )) s, logs in $(SIGNOFF_LOGS)"; \
	for job in $(SIGNOFF_ALL_JOBS); do \
	    code=none; seconds=0; \
	    { read code seconds < $(SIGNOFF_LOGS)/$$job.status; } 2> /dev/null; \
	    [ "$$code" = 0 ] && result=PASS || { result="FAIL ($$code)"; status=1; }; \
	    printf '%-36s %-18s %6s s\n' "$$job" "$$result" "$$seconds"; \
	done; \
	for grade in $(SIGNOFF_GRADE_JOBS); do \
	    grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$grade.log 2>/dev/null || echo "$$grade: no sign-off verdict"; \
	done; \
	exit $$status

# One level, its grades and own checks one after another.
signoff-level: $(GDS) $(LAYOUT_PICTURE) views
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --out $(SIGNOFF_OUT_$(grade)) $(SIGNOFF_BARS) || status=1;) \
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) own-checks || status=1; \
	exit $$status

# The same sign-off, with its main figures written to runs/signoff.csv for the next comparison.
signoff-record:
	status=0; \
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) signoff-record-level || status=1;) \
	exit $$status

signoff-record-level: $(GDS) $(LAYOUT_PICTURE) views
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --out $(SIGNOFF_OUT_$(grade)) --record || status=1;) \
	exit $$status

# The project's own checks of the final layout: first those that no grade changes, then those of
# each grade. The utilisation is read before the fillers, which it would count as cells. The
# four-line block's abstract must drop in for release 1.1's, and every level's products must equal
# their release's sums; the derivative with wide SRAMs must drop in for the four-line block. The scan flush
# shifts through every chain of the routed netlist, and the four-state runs of the bench on the
# level's own cases show that no control output is unknown after reset. The sign-off schedule
# runs each grade's checks as a job of its own, with OWN_CHECK_GRADES empty.
OWN_CHECK_GRADES ?= $(GRADES)

own-checks:
	status=0; \
	echo "level $(LEVEL): $(DESIGN), $(B)"; \
	$(if $(UTILISATION_DEF),$(PYTHON) scripts/check_utilisation.py $(UTILISATION_DEF) --synth $(SYNTH) $(UTILISATION_OPEN) || status=1;,echo "utilisation: $(LEVEL) has revision 0's cells and places";) \
	$(if $(DROPIN),$(PYTHON) scripts/check_dropin.py $(B)/views/$(TOP).lef --release $(DROPIN) || status=1;,echo "drop-in: $(LEVEL) has no earlier release";) \
	$(if $(EQUAL_ABSTRACT),{ cmp $(B)/views/$(TOP).lef $(EQUAL_ABSTRACT) && echo "abstract: equal to $(EQUAL_ABSTRACT)"; } || status=1;) \
	$(if $(RELEASED),sha256sum --check $(RELEASED) || status=1;,echo "released products: $(LEVEL) has none to rebuild";) \
	$(PYTHON) scripts/scan_flush.py run $(B)/final/$(TOP).v --chains $(SCAN_CHAIN_LIST) \
	    --work $(B)/scan/final || status=1; \
	scripts/run_bench.sh --four-state $(DESIGN_OPTION) || status=1; \
	$(foreach grade,$(OWN_CHECK_GRADES),$(MAKE) --no-print-directory LEVEL=$(LEVEL) grade-checks GRADE=$(grade) || status=1;) \
	exit $$status

# The checks of one grade: the clock trees, the SLVT share, idle against full-load power at the
# grade's period with the typical corner's parasitics that sign-off extracted, the tree buffers
# that switch in the idle run, the hold buffers by class and the SRAM clock lead.
grade-checks:
	status=0; \
	mkdir -p $(GRADE_OUT); \
	echo "grade $(GRADE): $(CONFIG_$(GRADE)), $(SDC_$(GRADE)), clk period $(PERIOD_$(GRADE)) ns"; \
	{ $(CLOCK_REPORT_RUN) && cat $(GRADE_OUT)/clock_report.txt; } || status=1; \
	$(PYTHON) scripts/check_slvt.py $(FINAL) || status=1; \
	$(PYTHON) scripts/power_compare.py $(DESIGN_OPTION) --netlist $(B)/final/$(TOP).v --def $(FINAL) \
	    --spef $(SIGNOFF_OUT_$(GRADE))/parasitics/TT.spef --sdc $(SDC_$(GRADE)) --period-ns $(PERIOD_$(GRADE)) \
	    --work $(B)/power/final_$(GRADE) $(CELL_POWER_MAX_$(GRADE)) || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) idle-tree POWER_WORK=$(B)/power/final_$(GRADE) \
	    IDLE_BASELINE=$(if $(BASE_GRADE_$(GRADE)),$(B_purslane_snr)/power/final_$(BASE_GRADE_$(GRADE))/idle_tree.txt) \
	    || status=1; \
	$(if $(BASE_GRADE_$(GRADE)),$(POWER_BREAKDOWN_RUN) || status=1;) \
	{ $(HOLD_BUFFERS_RUN) && cat $(GRADE_OUT)/hold_buffers.txt; } || status=1; \
	{ $(SRAM_LEAD_RUN) && sed '/^Startpoint/,$$d' $(GRADE_OUT)/sram_lead.txt; } || status=1; \
	exit $$status

# REVISION 2'S POWER TARGETS
# Revision 2 is held at each grade to revision 0's layout of the same grade (doc/plan.rst,
# Revision 2): its own workload power from the sign-off's power report at most 25% below revision
# 0's, broken down by class and by unit against revision 0's sign-off of that grade; its standard
# cells' workload and idle power in the project's comparison at most revision 0's (run
# signoff-12); and no branch of its tree switching in idle whose buffers all stand still in
# revision 0's idle run.
BASE_GRADE_rev2_1125 := 1125
BASE_GRADE_rev2_1250 := 1250
OWN_POWER_MAX_rev2_1125 := 8.12
OWN_POWER_MAX_rev2_1250 := 8.94
CELL_POWER_MAX_rev2_1125 := --max-load-mw 5.757 --max-idle-mw 0.388
CELL_POWER_MAX_rev2_1250 := --max-load-mw 6.394 --max-idle-mw 0.426
POWER_BREAKDOWN_RUN = mkdir -p $(GRADE_OUT) && $(PYTHON) scripts/power_breakdown.py --grade $(BASE_GRADE_$(GRADE)) --max-own $(OWN_POWER_MAX_$(GRADE)) \
    --before $(SIGNOFF_OUT_$(BASE_GRADE_$(GRADE))) $(B_purslane_snr)/final/$(TOP).v \
    --after $(SIGNOFF_OUT_$(GRADE)) $(B)/final/$(TOP).v > $(GRADE_OUT)/power_breakdown.txt \
    && cat $(GRADE_OUT)/power_breakdown.txt || { cat $(GRADE_OUT)/power_breakdown.txt; false; }

power-breakdown:
	$(POWER_BREAKDOWN_RUN)

# Clock trees of the final layout, per clock and corner.
clock-report: $(GRADE_OUT)/clock_report.txt

# The slow and fast corners in one session, as the flow reads them, then the typical corner in a
# session of its own; its rows join the report.
CLOCK_REPORT_RUN = mkdir -p $(GRADE_OUT) && FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) \
    CLOCK_REPORT=$(GRADE_OUT)/clock_report.txt $(LAYOUT_RUN) scripts/clock_report.tcl > $(GRADE_OUT)/clock_report.log 2>&1 \
    && FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) CLOCK_REPORT_CORNERS=typical \
    CLOCK_REPORT=$(GRADE_OUT)/clock_report_typical.txt $(LAYOUT_RUN) scripts/clock_report.tcl \
    > $(GRADE_OUT)/clock_report_typical.log 2>&1 \
    && tail -n +2 $(GRADE_OUT)/clock_report_typical.txt >> $(GRADE_OUT)/clock_report.txt \
    || { tail -20 $(GRADE_OUT)/clock_report.log $(GRADE_OUT)/clock_report_typical.log; rm -f $(GRADE_OUT)/clock_report.txt; false; }

$(GRADE_OUT)/clock_report.txt: $(FINAL) $(LAYOUT_COMMON) $(SDC_$(GRADE)) scripts/clock_report.tcl scripts/read_typical.tcl
	$(CLOCK_REPORT_RUN)
	cat $@

# Hold buffers of the final layout by the class of path that they delay.
hold-buffers: $(GRADE_OUT)/hold_buffers.txt

HOLD_BUFFERS_RUN = mkdir -p $(GRADE_OUT) && FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) \
    HOLD_REPORT=$(GRADE_OUT)/hold_buffers.txt $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(GRADE_OUT)/hold_buffers.log 2>&1 \
    || { tail -20 $(GRADE_OUT)/hold_buffers.log; rm -f $(GRADE_OUT)/hold_buffers.txt; false; }

$(GRADE_OUT)/hold_buffers.txt: $(FINAL) $(LAYOUT_COMMON) $(SDC_$(GRADE)) scripts/hold_buffers.tcl
	$(HOLD_BUFFERS_RUN)
	cat $@

# SRAM clock lead of the final layout at both corners, with setup and hold at the macro pins.
sram-lead: $(GRADE_OUT)/sram_lead.txt

SRAM_LEAD_RUN = mkdir -p $(GRADE_OUT) && FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) \
    LEAD_REPORT=$(GRADE_OUT)/sram_lead.txt $(LAYOUT_RUN) scripts/sram_lead.tcl > $(GRADE_OUT)/sram_lead.log 2>&1 \
    || { tail -20 $(GRADE_OUT)/sram_lead.log; rm -f $(GRADE_OUT)/sram_lead.txt; false; }

$(GRADE_OUT)/sram_lead.txt: $(FINAL) $(LAYOUT_COMMON) $(SDC_$(GRADE)) scripts/sram_lead.tcl
	$(SRAM_LEAD_RUN)
	sed '/^Startpoint/,$$d' $@

# Failing endpoints by unit and the named paths of the final layout, on sign-off's slow-corner
# parasitics of the grade.
paths: $(GRADE_OUT)/paths.txt

$(GRADE_OUT)/paths.txt: $(FINAL) $(LAYOUT_COMMON) $(SDC_$(GRADE)) scripts/grade_paths.tcl
	mkdir -p $(GRADE_OUT)
	FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) PATHS_REPORT=$@ PATHS_PARASITICS=$(SIGNOFF_OUT_$(GRADE))/parasitics/SS.spef \
	    $(LAYOUT_RUN) scripts/grade_paths.tcl > $(GRADE_OUT)/paths.log 2>&1 \
	    || { tail -20 $(GRADE_OUT)/paths.log; rm -f $@; exit 1; }
	cat $@

# TESTS
# The bench runs and the long run come from mk/bench.mk; the model's unit tests follow them.
test:
	$(PYTHON) -m pytest -q tests

# CONTINUOUS INTEGRATION
tools:
	for tool in $(FLOW_TOOLS) signoff verilator; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

# The doctored copies of the two-line derivative, revision 1, the derivative with wide SRAMs and
# revision 2; for each level of LAYOUT_LEVELS its bench sign-off with coverage and mutants, the
# flow through placement with the floorplan checks and their faults, equivalence and the early
# sign-off; and revision 1's bench sign-off with coverage and mutants and the early sign-off of
# its synthesised netlist. These parts share no build folder, so CI runs them side by side
# (make -j 4 ci), the levels first since each takes longest; the patched copies that several
# of them read are made before them.
ci: tools $(addprefix ci-level-,$(LAYOUT_LEVELS)) bench-rev2-faults bench-w256-faults bench-rev1-faults \
    bench-four-state-l2-faults ci-rev1

$(addprefix ci-level-,$(LAYOUT_LEVELS)): ci-level-%: tools rev2-src
	$(MAKE) --no-print-directory LEVEL=$* ci-level

ci-level: signoff-bench all checks check-faults equivalence early

# Revision 1's bench sign-off and early sign-off, on the patched copy, its cases and its
# synthesised netlist.
ci-rev1: tools rev1-src
	$(MAKE) --no-print-directory LEVEL=purslane_snr_rev1 signoff-bench early

clean:
	rm -rf build/synth build/floorplan build/place build/equivalence build/flow \
	    build/cts build/route build/eco build/final build/signoff_full build/signoff_timing \
	    build/signoff_ci build/views build/power build/scan build/eco_drill build/signoff_eco_drill \
	    build/signoff_full_1250 build/signoff_early_* build/signoff_timing_* build/l2 build/rev1 build/w256

include mk/scan.mk mk/power.mk mk/views.mk mk/eco_drill.mk mk/rev1.mk mk/rev1_bench.mk mk/cases.mk mk/w256_bench.mk \
    mk/rev2.mk mk/rev2_bench.mk
