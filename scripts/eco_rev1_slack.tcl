# Slack at the pins of revision 1's metal-only ECO, on one database with one grade's functional
# constraints: the spare gates' inputs and outputs, the other pins that the edit list moves,
# and the drivers of the existing nets that gain a load. Run on the release database it
# gives the figures before the edits, on revision 1's those after them, with each new net's
# length and layers.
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
set dbu [$block getDbUnitsPerMicron]

# PINS OF THE EDIT LIST
set list_file [open $::env(ECO_EDITS)]
set new_nets {}
set moved {}
set joined {}
foreach line [split [read $list_file] "\n"] {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        net { lappend new_nets [lindex $words 1] }
        connect {
            lappend moved [lrange $words 1 2]
            lappend joined [lindex $words 3]
        }
        cut {
            lappend moved [lrange $words 1 2]
            lappend joined ""
        }
        reroute - "" {}
        default { error "slack: cannot read the edit list's line '$line'" }
    }
}
close $list_file
if {![llength $new_nets]} { error "slack: the edit list makes no net" }

proc iterm_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "slack: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "slack: $inst_name has no pin $pin" }
    return $iterm
}

proc is_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc driver_of {net} {
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $drivers] != 1} { error "slack: net [$net getName] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

# The spares are the instances that the layout holds dont_touch. An existing net gains a load
# where the list connects a pin to it.
set spares {}
foreach pin $moved {
    set iterm [iterm_of {*}$pin]
    if {[[$iterm getInst] isDoNotTouch]} { dict set spares [lindex $pin 0] 1 }
}
set spare_inputs {}
set spare_outputs {}
set other_pins {}
set gaining {}
foreach pin $moved net_name $joined {
    lassign $pin inst_name pin_name
    set iterm [iterm_of $inst_name $pin_name]
    set name "$inst_name/$pin_name"
    if {[dict exists $spares $inst_name]} {
        if {[$iterm isOutputSignal]} { lappend spare_outputs $name } else { lappend spare_inputs $name }
    } else {
        lappend other_pins $name
    }
    if {$net_name ne "" && $net_name ni $new_nets} {
        set existing [$block findNet $net_name]
        if {$existing eq "NULL"} { error "slack: no net $net_name" }
        if {![is_tie $existing]} { dict set gaining $net_name [driver_of $existing] }
    }
}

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
    "spare inputs" $spare_inputs \
    "spare outputs" $spare_outputs \
    "other pins that the list moves" $other_pins \
    "drivers of nets that gain loads" [lsort -unique [dict values $gaining]]]

set summary {}
set detail {}
lappend summary "Pin slack, ps, of revision 1's ECO: database $::env(FLOW_DB), constraints $::env(FLOW_SDC)."
lappend summary "Wires extracted with the router's rules; setup and hold at the slow (SS) and fast (FF) corners, worst over each group's pins."
lappend summary [format "%-36s %5s %5s %10s %10s %10s %10s" group pins timed "setup SS" "setup FF" "hold SS" "hold FF"]
foreach {label pins} $groups {
    lassign [figures $pins] timed worst rows
    lappend summary [format "%-36s %5d %5d %10s %10s %10s %10s" $label [llength $pins] $timed {*}[lmap value $worst { cell $value }]]
    foreach row $rows {
        lappend detail [format "%-64s %10s %10s %10s %10s" [lindex $row 0] {*}[lmap value [lrange $row 1 end] { cell $value }]]
    }
}

# NEW NETS
# Length of the routed wire, in total and per layer, from the database's wire shapes: a
# segment counts its length along the track, a via nothing.
set nets_text [list [format "%-40s %10s  %s" "new net" "length um" "layers, um"]]
foreach name $new_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend nets_text [format "%-40s %10s  %s" $name - "not in this database"]
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "slack: new net $name has no wire" }
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set width [[$shape getTechLayer] getWidth]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max($length, 0)}]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set layers [lmap layer [lsort [dict keys $lengths]] { format "%s %.2f" $layer [expr {[dict get $lengths $layer] / double($dbu)}] }]
    lappend nets_text [format "%-40s %10.2f  %s" $name [expr {$total / double($dbu)}] [join $layers ", "]]
}

set report [open $::env(ECO_SLACK) w]
puts $report [join $summary "\n"]
puts $report ""
puts $report [join $nets_text "\n"]
puts $report ""
puts $report [format "%-64s %10s %10s %10s %10s" pin "setup SS" "setup FF" "hold SS" "hold FF"]
puts $report [join $detail "\n"]
close $report
puts [join $summary "\n"]
puts [join $nets_text "\n"]
