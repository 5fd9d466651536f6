# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
OPENROAD := openroad

# Every tool that the flow calls, for the check that they are installed.
FLOW_TOOLS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(OPENROAD)

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SYNTHESIS
# gatesyn runs tools/synth.tcl with the words: output folder, SDC, top module, RTL files.
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# LAYOUT
# laypnr runs one stage of flow/ and exits. These messages mean that an SDC name matched nothing.
LAYOUT_RUN = $(LAYPNR) -exit
LAYOUT_UNMATCHED := STA-0366|STA-0471

# PICTURE
# openroad draws the DEF without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# EQUIVALENCE
# The reference is the RTL as word-level cells, with the kit's clock gate and the SRAMs as cells and
# the scan outputs taken off: they are tied low in the RTL and end the chains in the layout. The
# SRAMs are the level's (MACROS, from its design file).
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
REFERENCE_RUN = $(GATESYN) ref --top purslane_snr --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach macro,$(MACROS),--lib $(LIB_DIR)/$(macro).lib) --remove-port scan_out
# The job is written into the check's own folder, where the recipe runs it.
EQUIV_RUN = printf '%s\n' "$$EQCHECK_JOB" > job.yaml && $(EQCHECK) --config job.yaml

# eqcheck reads its inputs from in/ below its working folder and refuses paths through links. Both clocks count, so pulses on
# clocks and crossings are left to the timing and crossing checks (control_rule off). Scan
# shift is held off, as in functional mode, inferred clock gates compare as enables, and both
# designs start from both resets, held for the synchronisers and the first pipeline stages.
comma := ,
define EQCHECK_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: purslane_snr
verilog_design2_top: purslane_snr
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(patsubst %,'%',$(SLOW_LIBS))))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, axil_clk]
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
reset: {rst_n: 0, axil_rst_n: 0}
reset_cycles: 6
hints: ['in/hints']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
endef
export EQCHECK_JOB

# GDS
# laypnr streams the final database with the platform's layer map, the cells as instances.
GDS_RUN = $(LAYPNR) -exit tools/stream_gds.tcl

# HOLD REPAIR
# laypnr pads ends that already meet the hold margin unless told not to, so only the ends that
# miss the margin get buffers. Sign-off has read hold up to 2.4 ps below laypnr's extraction on
# the routed block, and the flow's margins allow for that.
export FLOW_HOLD_OPTIONS := -hold_missed_only
