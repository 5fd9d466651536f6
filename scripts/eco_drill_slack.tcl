# Slack at the pins of the metal-only ECO drill, on one database with one grade's functional
# constraints: the source net's driver, the loads that stay on it, the loads that the edit list
# moves to the new net, and the spare buffer's input and output. Run on the final database it
# gives the figures before the edits, on the drill's database those after them.
# The wires are extracted with the router's own rules and the constraints read again on them,
# as in the final and the metal-only ECO stages.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

# THE DRILL'S PINS, FROM ITS EDIT LIST
# The new net is the one that a net line makes; the spare is the cell whose output the list
# connects to it, the source net the one that the list gives the spare's input.
set list_file [open $::env(ECO_EDITS)]
set connects {}
set new_nets {}
foreach line [split [read $list_file] "\n"] {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        net { lappend new_nets [lindex $words 1] }
        connect { lappend connects [lrange $words 1 3] }
        "" {}
        default { error "slack: the drill's list has a line other than net and connect: '$line'" }
    }
}
close $list_file
if {[llength $new_nets] != 1} { error "slack: the drill's list makes [llength $new_nets] nets, not one" }
set new_net [lindex $new_nets 0]

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "slack: no instance $name" }
    return $inst
}

proc io_type {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "slack: $inst_name has no pin $pin" }
    [$iterm getMTerm] getIoType
}

set spare ""
set moved {}
foreach connect $connects {
    lassign $connect inst_name pin net_name
    if {$net_name ne $new_net} continue
    if {[io_type $inst_name $pin] eq "OUTPUT"} {
        if {$spare ne ""} { error "slack: two outputs connected to $new_net" }
        set spare $inst_name
        set spare_output $pin
    } else {
        lappend moved "$inst_name/$pin"
    }
}
if {$spare eq ""} { error "slack: no output connected to $new_net" }
set spare_inputs {}
foreach connect $connects {
    lassign $connect inst_name pin net_name
    if {$inst_name eq $spare && $net_name ne $new_net} {
        lappend spare_inputs "$inst_name/$pin"
        set source_name $net_name
    }
}
if {[llength $spare_inputs] != 1} { error "slack: the list connects [llength $spare_inputs] inputs of $spare" }
set source [$block findNet $source_name]
if {$source eq "NULL"} { error "slack: no net $source_name" }

# The source net's driver and the loads that stay on it, from the database.
set drivers {}
set kept {}
foreach iterm [$source getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
        lappend drivers $name
    } elseif {[$iterm isInputSignal] && $name ni $moved && $name ni $spare_inputs} {
        lappend kept $name
    }
}
if {[llength $drivers] != 1} { error "slack: net $source_name has [llength $drivers] drivers" }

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

proc figures {pins} {
    set worst [lrepeat 4 ""]
    set timed 0
    set rows {}
    foreach name $pins {
        lassign [pin_slacks $name slow] setup_slow hold_slow
        lassign [pin_slacks $name fast] setup_fast hold_fast
        set values [list $setup_slow $setup_fast $hold_slow $hold_fast]
        if {[lsearch -exact -not $values ""] >= 0} { incr timed }
        set index 0
        foreach value $values {
            if {$value ne ""} {
                set old [lindex $worst $index]
                lset worst $index [expr {$old eq "" ? $value : min($old, $value)}]
            }
            incr index
        }
        lappend rows [list $name {*}$values]
    }
    list $timed $worst $rows
}

proc cell {value} {
    expr {$value eq "" ? "untimed" : [format %+.1f $value]}
}

set groups [list \
    "driver of $source_name" $drivers \
    "loads kept on $source_name" $kept \
    "loads moved to $new_net" $moved \
    "spare input" $spare_inputs \
    "spare output" [list "$spare/$spare_output"]]

set summary {}
set detail {}
lappend summary "Pin slack, ps, of the ECO drill: database $::env(FLOW_DB), constraints $::env(FLOW_SDC)."
lappend summary "Wires extracted with the router's rules; setup and hold at the slow (SS) and fast (FF) corners, worst over each group's pins."
lappend summary [format "%-36s %5s %5s %10s %10s %10s %10s" group pins timed "setup SS" "setup FF" "hold SS" "hold FF"]
foreach {label pins} $groups {
    lassign [figures $pins] timed worst rows
    lappend summary [format "%-36s %5d %5d %10s %10s %10s %10s" $label [llength $pins] $timed {*}[lmap value $worst { cell $value }]]
    foreach row $rows {
        lappend detail [format "%-56s %10s %10s %10s %10s" [lindex $row 0] {*}[lmap value [lrange $row 1 end] { cell $value }]]
    }
}

set report [open $::env(ECO_SLACK) w]
puts $report [join $summary "\n"]
puts $report ""
puts $report [format "%-56s %10s %10s %10s %10s" pin "setup SS" "setup FF" "hold SS" "hold FF"]
puts $report [join $detail "\n"]
close $report
puts [join $summary "\n"]
