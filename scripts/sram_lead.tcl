# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
source [file dirname [info script]]/../flow/clock_arrival.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAD_ESTIMATE)] && $::env(LEAD_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
set block [ord::get_db_block]

proc worst_slack {paths} {
    set path [lindex $paths 0]
    if {$path eq ""} { error "no timed path" }
    get_property $path slack
}

# Mean of the early and late rising arrival at a timing pin, in ps.
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

# LEAD, HOLD AND SETUP AT THE MACRO PINS
# For each macro: how far its clock pin arrives ahead of the flip-flops that launch into its
# input pins (the start of each pin's shortest path), as the least and the mean over those
# flip-flops, at both corners; the worst setup slack into its input pins and out of its read
# data at the slow corner; and the worst hold slack at its input pins at the fast corner.
set report [open $::env(LEAD_REPORT) w]
puts $report [format "%-40s %-18s %8s %8s %8s %8s %9s %9s %8s" macro "copy's clock" \
    min_SS mean_SS min_FF mean_FF setup_in setup_out hold_in]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set copy [[driver_of [$clock_pin getNet]] getInst]
    while {![string match ICG* [[$copy getMaster] getName]]} {
        set copy [[driver_of [[$copy getFirstInput] getNet]] getInst]
    }
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set inputs [lmap pin $inputs { expr {[get_property $pin name] eq "clk" ? [continue] : $pin} }]
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]

    set starts {}
    foreach pin $inputs {
        set path [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0]
        if {$path eq ""} { error "no timed path to [get_full_name $pin]" }
        set start [get_full_name [get_property $path startpoint]]
        dict set starts "[regsub {/[^/]+$} $start {}]/CLK" 1
    }
    set leads {}
    foreach corner {slow fast} {
        set macro_arrival [arrival_at [get_pins "[$inst getName]/clk"] $corner]
        set values [lmap start [dict keys $starts] { expr {[arrival_at [get_pins $start] $corner] - $macro_arrival} }]
        lappend leads [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set setup_in [worst_slack [find_timing_paths -to $inputs -path_delay max -scene slow]]
    set setup_out [worst_slack [find_timing_paths -through $outputs -path_delay max -scene slow]]
    set hold_in [worst_slack [find_timing_paths -to $inputs -path_delay min -scene fast]]
    puts $report [format "%-40s %-18s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f" [$inst getName] \
        [[[$copy findITerm CLK] getNet] getName] {*}$leads $setup_in $setup_out $hold_in]
}

# ENABLES OF THE MACROS' OWN GATES
# A macro gate whose enable comes from a register, the macro's chip-enable pin register, has a
# path of its own from the bank controller back to the gate. Its slack at the slow corner, and
# the delay from the register's clock pin to the enable against the plan's budget: the period
# less 450 ps, for the launch about 300 ps after the gate's clock, the uncertainty and the
# gate's setup.
set period [get_property [get_clocks clk] period]
set budget [expr {$period - 450.0}]
set enables 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
        set gate [[driver_of [[$gate getFirstInput] getNet]] getInst]
    }
    # A copy of a bank's gate shares that gate's enable, which is logic; an own gate's is a register.
    set register [[driver_of [[$gate findITerm ENA] getNet]] getInst]
    while {[regexp {^(BUF|INV|HB)} [[$register getMaster] getName]]} {
        set register [[driver_of [[$register getFirstInput] getNet]] getInst]
    }
    if {![[$register getMaster] isSequential]} continue
    set path [lindex [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max -scene slow] 0]
    if {$path eq ""} { error "no timed path to [$gate getName]/ENA" }
    set start [get_pins "[$register getName]/CLK"]
    if {$enables == 0} {
        puts $report [format "\n%-40s %-44s %9s %9s %9s" "macro" "gate" enable_SS delay budget]
    }
    set delay [expr {[get_property $path arrival] - [arrival_at $start slow]}]
    puts $report [format "%-40s %-44s %9.1f %9.1f %9.1f" [$inst getName] [$gate getName] \
        [get_property $path slack] $delay $budget]
    incr enables
}

# PATHS
# The worst path into and out of the macro pins at the slow corner, and into them at the fast one.
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {![string match */clk [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
}
close $report
report_checks -to $inputs -path_delay max -scene slow -format full_clock_expanded -digits 1 >> $::env(LEAD_REPORT)
report_checks -through $outputs -path_delay max -scene slow -format full_clock_expanded -digits 1 >> $::env(LEAD_REPORT)
report_checks -to $inputs -path_delay min -scene fast -format full_clock_expanded -digits 1 >> $::env(LEAD_REPORT)
