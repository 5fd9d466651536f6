# Slack at every pin of the nets that revision 1's edit list connects to, on one database with
# one grade's functional constraints. On the release database the new nets do not exist yet, and
# the reused nets give the figures before the edits.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

# NETS OF THE LIST
set list_file [open $::env(ECO_EDITS)]
set new_nets {}
set nets {}
foreach line [split [read $list_file] "\n"] {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        net { lappend new_nets [lindex $words 1] }
        connect { if {[lindex $words 3] ni $nets} { lappend nets [lindex $words 3] } }
        "" {}
        default { error "slack: unexpected line '$line'" }
    }
}
close $list_file

# SLACK
# report_slack gives, for each clock edge, the rising and falling slack as min:max. The worst
# over the edges is taken; a pin with no timed path gives no number.
proc pin_slacks {name scene} {
    set pin [get_pins $name]
    if {$pin eq ""} { error "slack: no pin $name in the timing graph" }
    with_output_to_variable text { report_slack -scene $scene -digits 3 $pin }
    set hold ""
    set setup ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string match {*WARNING*} $line]} continue
        if {![regexp {^\((\S+) (\S+)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_min rise_max fall_min fall_max]} {
            error "slack: cannot read report_slack's line '$line' for $name"
        }
        foreach value [list $rise_min $fall_min] {
            if {[string is double -strict $value] && abs($value) < 1e9} { set hold [expr {$hold eq "" ? $value : min($hold, $value)}] }
        }
        foreach value [list $rise_max $fall_max] {
            if {[string is double -strict $value] && abs($value) < 1e9} { set setup [expr {$setup eq "" ? $value : min($setup, $value)}] }
        }
    }
    list $setup $hold
}

proc cell {value} {
    expr {$value eq "" ? "untimed" : [format %+.1f $value]}
}

set summary {}
set detail {}
set worst_setup ""
set worst_hold ""
lappend summary "Pin slack, ps, at the nets of $::env(ECO_EDITS): database $::env(FLOW_DB), constraints $::env(FLOW_SDC)."
lappend summary "Wires extracted with the router's rules; setup at the slow (SS) corner and hold at the fast (FF) corner, worst over each net's pins."
lappend summary [format "%-32s %5s %5s %10s %10s" net pins timed "setup SS" "hold FF"]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$name ni $new_nets} { error "slack: no net $name" }
        continue
    }
    set net_setup ""
    set net_hold ""
    set count 0
    set timed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [pin_slacks $pin slow] setup_slow hold_slow
        lassign [pin_slacks $pin fast] setup_fast hold_fast
        incr count
        if {$setup_slow ne "" || $hold_fast ne ""} { incr timed }
        if {$setup_slow ne ""} { set net_setup [expr {$net_setup eq "" ? $setup_slow : min($net_setup, $setup_slow)}] }
        if {$hold_fast ne ""} { set net_hold [expr {$net_hold eq "" ? $hold_fast : min($net_hold, $hold_fast)}] }
        lappend detail [format "%-32s %-48s %10s %10s %10s %10s" $name $pin [cell $setup_slow] [cell $setup_fast] [cell $hold_slow] [cell $hold_fast]]
    }
    if {$net_setup ne ""} { set worst_setup [expr {$worst_setup eq "" ? $net_setup : min($worst_setup, $net_setup)}] }
    if {$net_hold ne ""} { set worst_hold [expr {$worst_hold eq "" ? $net_hold : min($worst_hold, $net_hold)}] }
    lappend summary [format "%-32s %5d %5d %10s %10s" $name $count $timed [cell $net_setup] [cell $net_hold]]
}
lappend summary [format "%-32s %5s %5s %10s %10s" worst "" "" [cell $worst_setup] [cell $worst_hold]]

set report [open $::env(ECO_SLACK) w]
puts $report [join $summary "\n"]
puts $report ""
puts $report [format "%-32s %-48s %10s %10s %10s %10s" net pin "setup SS" "setup FF" "hold SS" "hold FF"]
puts $report [join $detail "\n"]
close $report
puts [join $summary "\n"]
