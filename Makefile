include tools/tools.mk
include mk/bench.mk

.DEFAULT_GOAL := all

TOP := purslane_snr
CONFIG := signoff/purslane_snr.toml
PYTHON := python3
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH := build/synth/$(TOP).v
FLOORPLAN := build/floorplan/floorplan.odb
PLACED := build/place/place.def
PLACED_NETLIST := build/place/$(TOP).v
PICTURE := build/place/$(TOP).png
CTS := build/cts/cts.odb
ROUTED := build/route/route.odb
ECO := build/eco/eco.odb
FINAL := build/final/$(TOP).def
FINAL_DB := build/final/$(TOP).odb
GDS := build/final/$(TOP).gds
LAYOUT_PICTURE := doc/layout.png

# The layout is closed at the faster grade's period, and signed off at both grades.
LAYOUT_SDC := constraints/func_1250.sdc

.PHONY: all synth floorplan place picture cts route eco final gds layout-picture checks equivalence early signoff-bench \
    signoff signoff-record own-checks grade-checks signoff-timing clock-report hold-buffers sram-lead paths test ci \
    check-faults tools clean
.DELETE_ON_ERROR:

all: synth floorplan place

# SYNTHESIS
synth: $(SYNTH) build/synth/cells_by_unit.txt

$(SYNTH): tools/synth.tcl tools/tools.mk $(LAYOUT_SDC) design.json $(RTL)
	rm -rf build/synth
	mkdir -p build/synth
	$(SYNTH_RUN) build/synth $(LAYOUT_SDC) $(TOP) $(RTL) > build/synth/log.txt 2>&1 \
	    || { tail -20 build/synth/log.txt; exit 1; }
	tail -n 8 build/synth/results.txt

build/synth/cells_by_unit.txt: $(SYNTH) scripts/cell_count.py scripts/layout.py
	$(PYTHON) scripts/cell_count.py --depth 2 $(SYNTH) > $@
	cat $@

# FLOORPLAN, POWER GRID AND SCAN FLOPS
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(SYNTH) $(LAYOUT_SDC) flow/read.tcl flow/scan_controls.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p build/floorplan
	FLOW_NETLIST=$(SYNTH) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=build/floorplan \
	    $(LAYOUT_RUN) flow/floorplan.tcl > build/floorplan/log.txt 2>&1 \
	    || { tail -20 build/floorplan/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' build/floorplan/log.txt || { rm -f $@; exit 1; }
	grep -E '^(core|scan)' build/floorplan/log.txt

# PLACEMENT AND SCAN CHAINS
place: $(PLACED) $(PICTURE)

$(PLACED): $(FLOORPLAN) $(LAYOUT_SDC) flow/read.tcl flow/scan_controls.tcl flow/place.tcl flow/scan_stitch.tcl \
    flow/spare_cells.tcl flow/spare_report.tcl
	mkdir -p build/place
	FLOW_DB=$(FLOORPLAN) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=build/place \
	    $(LAYOUT_RUN) flow/place.tcl > build/place/log.txt 2>&1 \
	    || { tail -20 build/place/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' build/place/log.txt || { rm -f $@; exit 1; }
	grep -E '^(scan|spare)' build/place/log.txt
	cat build/place/reports/slack.txt

picture: $(PICTURE)

$(PICTURE): $(PLACED) flow/picture.tcl
	PICTURE_DEF=$(PLACED) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > build/place/picture.log 2>&1 \
	    || { tail -20 build/place/picture.log; exit 1; }
	test -s $@

# CLOCK TREES AND REPAIR AT BOTH CORNERS
# Every stage from here reads the slow and the fast corner, and its reports go to its reports/.
LAYOUT_COMMON := $(LAYOUT_SDC) flow/read_corners.tcl flow/scan_controls.tcl flow/clock_arrival.tcl flow/reports.tcl flow/path_report.tcl

define layout_stage
	mkdir -p build/$(1)
	FLOW_DB=$(2) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=build/$(1) \
	    $(LAYOUT_RUN) flow/$(3).tcl > build/$(1)/log.txt 2>&1 \
	    || { tail -20 build/$(1)/log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' build/$(1)/log.txt || { rm -f $@; exit 1; }
endef

cts: $(CTS)

# The tree and the functional repair come first, then hold in scan shift under its own constraints.
$(CTS): $(PLACED) $(LAYOUT_COMMON) constraints/shift.sdc flow/cts.tcl flow/shift_hold.tcl
	$(call layout_stage,cts,build/place/place.odb,cts)
	grep -E '^(clock balance|sram clock: .* ahead)' build/cts/log.txt
	cat build/cts/reports/slack.txt
	FLOW_DB=build/cts/tree.odb FLOW_SDC=constraints/shift.sdc FLOW_OUT=build/cts \
	    $(LAYOUT_RUN) flow/shift_hold.tcl > build/cts/shift_log.txt 2>&1 \
	    || { tail -20 build/cts/shift_log.txt; rm -f $@; exit 1; }
	! grep -E '$(LAYOUT_UNMATCHED)' build/cts/shift_log.txt || { rm -f $@; exit 1; }
	cat build/cts/reports/shift/slack.txt

# GLOBAL AND DETAILED ROUTE
route: $(ROUTED)

$(ROUTED): $(CTS) $(LAYOUT_COMMON) flow/route.tcl
	$(call layout_stage,route,$(CTS),route)
	grep -E '^Total wire length =|GRT-9010' build/route/log.txt
	cat build/route/reports/slack.txt

# ECO ROUND ON THE ROUTED DATABASE
eco: $(ECO)

$(ECO): $(ROUTED) $(LAYOUT_COMMON) flow/eco.tcl
	$(call layout_stage,eco,$(ROUTED),eco)
	cat build/eco/reports/slack.txt

# FILLERS, FINAL DEF AND GDS
final: $(FINAL)

$(FINAL): $(ECO) $(LAYOUT_COMMON) flow/finish.tcl flow/spare_report.tcl
	$(call layout_stage,final,$(ECO),finish)
	grep -E '^spare' build/final/log.txt
	cat build/final/reports/slack.txt

gds: $(GDS)

$(GDS): $(FINAL) tools/stream_gds.tcl tools/tools.mk
	GDS_DB=$(FINAL_DB) GDS_OUT=$@ $(GDS_RUN) > build/final/gds.log 2>&1 \
	    || { tail -20 build/final/gds.log; rm -f $@; exit 1; }
	test -s $@

# The committed picture of the final layout, drawn without a display and made small.
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL) flow/picture.tcl
	PICTURE_DEF=$(FINAL) PICTURE_PNG=build/final/$(TOP).png $(PICTURE_RUN) flow/picture.tcl > build/final/picture.log 2>&1 \
	    || { tail -20 build/final/picture.log; exit 1; }
	convert build/final/$(TOP).png -resize 640x -colors 64 -strip -define png:exclude-chunks=date,time $@

# OWN CHECKS
checks: $(PLACED)
	$(PYTHON) scripts/check_utilisation.py $(PLACED) --synth $(SYNTH)
	$(PYTHON) scripts/check_slvt.py $(PLACED)
	$(PYTHON) scripts/check_floorplan.py $(PLACED) --synth $(SYNTH) --flow flow

# Each check is run once on a doctored copy of the layout or the flow, and must fail there.
FAULTS := build/flow/faults
check-faults: $(PLACED)
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	$(PYTHON) scripts/doctor.py crowd $(PLACED) $(FAULTS)/crowded.def
	! $(PYTHON) scripts/check_utilisation.py $(FAULTS)/crowded.def --synth $(SYNTH)
	$(PYTHON) scripts/doctor.py slvt $(PLACED) $(FAULTS)/slvt.def
	! $(PYTHON) scripts/check_slvt.py $(FAULTS)/slvt.def
	for fault in orientation pin keep-out chain spare gate; do \
	    $(PYTHON) scripts/doctor.py $$fault $(PLACED) $(FAULTS)/$$fault.def || exit 1; \
	    ! $(PYTHON) scripts/check_floorplan.py $(FAULTS)/$$fault.def --synth $(SYNTH) --flow flow || exit 1; \
	done
	mkdir -p $(FAULTS)/flow
	sed 's/-signal M2-M7/-signal M2-M9/' flow/floorplan.tcl > $(FAULTS)/flow/floorplan.tcl
	! $(PYTHON) scripts/check_floorplan.py $(PLACED) --synth $(SYNTH) --flow $(FAULTS)/flow
	@echo "check-faults: every check failed on its doctored input"

# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL, run in the folder's real path.
EQ := build/equivalence
equivalence: $(EQ)/report.json

$(EQ)/report.json: $(PLACED) $(SYNTH) scripts/drop_ports.py tools/tools.mk $(RTL)
	rm -rf $(EQ)
	mkdir -p $(EQ)/in
	$(REFERENCE_RUN) -o $(EQ)/in/reference.v $(RTL) > $(EQ)/reference.log 2>&1 \
	    || { tail -20 $(EQ)/reference.log; exit 1; }
	cp -r build/synth/hints $(EQ)/in/hints
	$(PYTHON) scripts/drop_ports.py $(PLACED_NETLIST) $(EQ)/in/netlist.v scan_out
	cd $$(realpath $(EQ)) && $(EQUIV_RUN) > run.log 2>&1 \
	    || { tail -5 run.log; rm -f report.json; exit 1; }
	tail -n 1 $(EQ)/run.log

# SIGN-OFF
# One layout, signed off at both speed grades, each with its configuration, its functional
# constraints and the period at which the bench gives the power runs their activity.
GRADES := 1125 1250
GRADE ?= 1250
CONFIG_1125 := signoff/purslane_snr.toml
CONFIG_1250 := signoff/purslane_snr_1250.toml
SDC_1125 := constraints/func.sdc
SDC_1250 := constraints/func_1250.sdc
PERIOD_1125 := 0.889
PERIOD_1250 := 0.8
SIGNOFF_OUT_1125 := build/signoff_full
SIGNOFF_OUT_1250 := build/signoff_full_1250
GRADE_OUT := build/final/grade_$(GRADE)

early: $(PLACED)
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --early $(PLACED) --out build/signoff_early_$(grade) &&) true

# CI's part of the sign-off: the bench with its coverage and mutants, which no grade changes.
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# Timing and limits alone, between layouts.
signoff-timing: $(GDS)
	signoff run $(CONFIG_$(GRADE)) --only slack,electrical --out build/signoff_timing_$(GRADE)

# The whole sign-off of the final layout at each grade, its main figures compared with
# runs/signoff.csv, then the project's own checks. Every check runs, and the target fails if any
# of them failed. The release bars apply unless SIGNOFF_BARS is set empty, as it must be while
# items are open.
SIGNOFF_BARS ?= --release

signoff: $(GDS) $(LAYOUT_PICTURE) views
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --out $(SIGNOFF_OUT_$(grade)) $(SIGNOFF_BARS) || status=1;) \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The same sign-off, with its main figures written to runs/signoff.csv for the next comparison.
signoff-record: $(GDS) $(LAYOUT_PICTURE) views
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG_$(grade)) --out $(SIGNOFF_OUT_$(grade)) --record || status=1;) \
	exit $$status

# The project's own checks of the final layout: first those that no grade changes, then those of
# each grade. The utilisation is read before the fillers, which it would count as cells. The
# scan flush shifts through every chain of the routed netlist, and the four-state runs of the
# bench show that no control output is unknown after reset.
own-checks:
	status=0; \
	$(PYTHON) scripts/check_utilisation.py build/eco/eco.def --synth $(SYNTH) || status=1; \
	$(PYTHON) scripts/check_dropin.py build/views/$(TOP).lef --release views/release-1.1/$(TOP).lef || status=1; \
	$(PYTHON) scripts/scan_flush.py run build/final/$(TOP).v --chains build/place/scan_chains.txt \
	    --work build/scan/final || status=1; \
	scripts/run_bench.sh --four-state || status=1; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory grade-checks GRADE=$(grade) || status=1;) \
	exit $$status

# The checks of one grade: the clock trees, the SLVT share, idle against full-load power at the
# grade's period with the typical corner's parasitics that sign-off extracted, the hold buffers
# by class and the SRAM clock lead.
grade-checks:
	status=0; \
	mkdir -p $(GRADE_OUT); \
	echo "grade $(GRADE): $(CONFIG_$(GRADE)), $(SDC_$(GRADE)), clk period $(PERIOD_$(GRADE)) ns"; \
	{ $(CLOCK_REPORT_RUN) && cat $(GRADE_OUT)/clock_report.txt; } || status=1; \
	$(PYTHON) scripts/check_slvt.py $(FINAL) || status=1; \
	$(PYTHON) scripts/power_compare.py --netlist build/final/$(TOP).v --def $(FINAL) \
	    --spef $(SIGNOFF_OUT_$(GRADE))/parasitics/TT.spef --sdc $(SDC_$(GRADE)) --period-ns $(PERIOD_$(GRADE)) \
	    --work build/power/final_$(GRADE) || status=1; \
	{ $(HOLD_BUFFERS_RUN) && cat $(GRADE_OUT)/hold_buffers.txt; } || status=1; \
	{ $(SRAM_LEAD_RUN) && head -n 9 $(GRADE_OUT)/sram_lead.txt; } || status=1; \
	exit $$status

# Clock trees of the final layout, per clock and corner.
clock-report: $(GRADE_OUT)/clock_report.txt

CLOCK_REPORT_RUN = mkdir -p $(GRADE_OUT) && FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_$(GRADE)) \
    CLOCK_REPORT=$(GRADE_OUT)/clock_report.txt $(LAYOUT_RUN) scripts/clock_report.tcl > $(GRADE_OUT)/clock_report.log 2>&1 \
    || { tail -20 $(GRADE_OUT)/clock_report.log; rm -f $(GRADE_OUT)/clock_report.txt; false; }

$(GRADE_OUT)/clock_report.txt: $(FINAL) $(LAYOUT_COMMON) $(SDC_$(GRADE)) scripts/clock_report.tcl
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
	head -n 9 $@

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

ci: tools signoff-bench all checks check-faults equivalence early

clean:
	rm -rf build/synth build/floorplan build/place build/equivalence build/flow \
	    build/cts build/route build/eco build/final build/signoff_full build/signoff_timing \
	    build/signoff_ci build/views build/power build/scan build/eco_drill build/signoff_eco_drill \
	    build/signoff_full_1250 build/signoff_early_* build/signoff_timing_*

include mk/scan.mk mk/power.mk mk/views.mk mk/eco_drill.mk
