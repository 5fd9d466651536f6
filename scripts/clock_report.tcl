# The tree stands, so the constraints count port budgets from the registers' mean arrival.
# CLOCK_REPORT_CORNERS is "slow fast" (the flow's two corners, the default) or "typical",
# which is read in a session of its own.
set ::clock_tree_built 1
set report_corners [expr {[info exists ::env(CLOCK_REPORT_CORNERS)] ? $::env(CLOCK_REPORT_CORNERS) : "slow fast"}]
if {$report_corners eq "typical"} {
    source [file dirname [info script]]/read_typical.tcl
} elseif {$report_corners eq "slow fast"} {
    source [file dirname [info script]]/../flow/read_corners.tcl
} else {
    error "CLOCK_REPORT_CORNERS is '$report_corners', not 'slow fast' or 'typical'"
}
source [file dirname [info script]]/../flow/clock_arrival.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# INSERTION DELAY AND SKEW
# For each clock and corner: the earliest, mean and latest arrival of the rising edge at the
# registers' clock pins (macros and clock gates left out), and the skew between the first two.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    # Spare flops keep their clock tied low until an ECO joins them to the tree.
    if {[string match TIE* [[[[driver_of $net] getInst] getMaster] getName]]} continue
    dict lappend sinks [clock_root $pin] $pin
}
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-7s %6s %8s %8s %8s %7s" clock corner sinks min_ps mean_ps max_ps skew_ps]
dict for {clock pins} $sinks {
    foreach corner $report_corners {
        set times [lsort -real [lmap pin $pins { pin_arrival $pin $corner }]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-9s %-7s %6d %8.1f %8.1f %8.1f %7.1f" $clock $corner [llength $times] \
            [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
close $report
