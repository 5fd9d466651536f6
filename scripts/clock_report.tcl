# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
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
puts $report [format "%-9s %-5s %6s %8s %8s %8s %7s" clock corner sinks min_ps mean_ps max_ps skew_ps]
dict for {clock pins} $sinks {
    foreach corner {slow fast} {
        set times [lsort -real [lmap pin $pins { pin_arrival $pin $corner }]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %7.1f" $clock $corner [llength $times] \
            [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
close $report
