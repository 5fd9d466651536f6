# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
source [file dirname [info script]]/../flow/clock_arrival.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RULES
set min_loads 16
set setup_floor 150.0 ;# ps, worst over the loads and both corners
set hold_floor 30.0 ;# ps, worst over the loads and both corners
set reach 5.0 ;# um, Manhattan, from the spare's centre to a load cell's centre
set min_moved 4 ;# load pins

# NETS LEFT ALONE
# Clock trees
set barred {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach tree_net [dict get [clock_branch $net] nets] { dict set barred $tree_net 1 }
    }
}

# Resets and scan controls, and every net that they reach through logic before a register.
# This takes the synchronised resets and their buffer trees, which start at a gate of the
# synchroniser's scan bypass rather than at a port.
set controls [get_ports -filter "direction == input" {*rst* scan_en scan_mode}]
if {[llength $controls] < 4} { error "drill: fewer than four reset and scan control ports" }
foreach port $controls {
    set todo [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $barred $net]} continue
        dict set barred $net 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
    }
}

# SPARE BUFFERS
# A spare BUFx4 is free while its input is on the group's tie net and its output is open.
proc is_tie {master} {
    string match CORE_TIE* [$master getType]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_buf4_0$} [$inst getName] -> group]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || ![is_tie [[[driver_of $input] getInst] getMaster]]} continue
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    dict set spares $group [list $inst {*}[centre $inst]]
}
if {![dict size $spares]} { error "drill: no free spare BUFx4" }

# CANDIDATE NETS
# A signal net driven by one combinational cell, with no port and no spare on it, that has
# min_loads or more load pins, each of them timed and with the slack floors in hand.
proc slack_at {pin property} {
    set slack [get_property $pin $property]
    expr {[string is double -strict $slack] && abs($slack) < 1e9 ? $slack : ""}
}

set candidates {}
set high_fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $barred $net] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads {}
    set spare_pin 0
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} { set spare_pin 1 }
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$spare_pin || [llength $drivers] != 1 || [llength $loads] < $min_loads} continue
    set driver [[lindex $drivers 0] getInst]
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [is_tie $master]} continue
    incr high_fanout

    set setup 1e9
    set hold 1e9
    foreach iterm $loads {
        set pin [sta_pin $iterm]
        set pin_setup [slack_at $pin slack_max]
        set pin_hold [slack_at $pin slack_min]
        if {$pin_setup eq "" || $pin_hold eq ""} {
            set setup ""
            break
        }
        set setup [expr {min($setup, $pin_setup)}]
        set hold [expr {min($hold, $pin_hold)}]
    }
    if {$setup eq "" || $setup < $setup_floor || $hold < $hold_floor} continue
    lappend candidates [list $net $driver $loads $setup $hold]
}

# CHOICE
# For each candidate net and free spare, the load cells within reach of the spare move, nearest
# first, up to half of the net's load pins, so that the original driver keeps the rest. The pair
# that moves the most load pins wins, then the one with the least summed distance, then the net
# and the group by name.
proc better {a b} {
    foreach index {0 1} {
        if {[lindex $a $index] != [lindex $b $index]} { return [expr {[lindex $a $index] > [lindex $b $index]}] }
    }
    foreach index {2 3} {
        set order [string compare [lindex $a $index] [lindex $b $index]]
        if {$order} { return [expr {$order < 0}] }
    }
    return 0
}

set best ""
foreach candidate $candidates {
    lassign $candidate net driver loads setup hold
    set cells {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend cells [[$iterm getInst] getName] $iterm
    }
    set limit [expr {[llength $loads] / 2}]
    dict for {group spare} $spares {
        lassign $spare spare_inst spare_x spare_y
        set near {}
        dict for {name iterms} $cells {
            lassign [centre [[lindex $iterms 0] getInst]] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance <= $reach * $dbu} { lappend near [list $distance $name $iterms] }
        }
        set moved {}
        set pins 0
        set total 0
        foreach cell [lsort -integer -index 0 [lsort -index 1 $near]] {
            lassign $cell distance name iterms
            if {$pins + [llength $iterms] > $limit} break
            lappend moved $cell
            incr pins [llength $iterms]
            incr total $distance
        }
        if {$pins < $min_moved} continue
        set pair [list $pins [expr {-$total}] [$net getName] [format %05d $group] $group $candidate $moved]
        if {$best eq "" || [better $pair $best]} { set best $pair }
    }
}
if {$best eq ""} {
    error "drill: none of [llength $candidates] candidate nets has $min_moved load pins within $reach um of a free spare BUFx4"
}

# EDIT LIST
lassign $best pins total net_name sort_key group candidate moved
lassign $candidate net driver loads setup hold
lassign [dict get $spares $group] spare_inst spare_x spare_y
set spare [$spare_inst getName]
set new_net "${net_name}_spare"
if {[$block findNet $new_net] ne "NULL"} { error "drill: net $new_net exists already" }
set distances [lmap cell $moved { expr {[lindex $cell 0] / double($dbu)} }]

set lines {}
lappend lines "# Drill of the metal-only ECO stage, chosen by query on the final database."
lappend lines [format "# Net %s: driven by %s (%s), %d load pins, worst slack over them %+.1f ps setup and %+.1f ps hold (both corners, extracted)." \
    $net_name [$driver getName] [[$driver getMaster] getName] [llength $loads] $setup $hold]
lappend lines [format "# Chosen from %d candidates among %d signal nets with %d or more loads and one combinational driver, all loads timed with at least %.0f ps setup and %.0f ps hold slack," \
    [llength $candidates] $high_fanout $min_loads $setup_floor $hold_floor]
lappend lines [format "# by the most load pins within %.1f um (Manhattan) of a free spare BUFx4, up to half of the loads, then the least summed distance, then by name." $reach]
lappend lines [format "# Spare %s at (%.3f, %.3f) um drives the new net %s." \
    $spare [expr {$spare_x / double($dbu)}] [expr {$spare_y / double($dbu)}] $new_net]
lappend lines [format "# Moved: %d load pins of %d cells, %.1f to %.1f um from the spare; %d load pins stay on %s." \
    $pins [llength $moved] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
    [expr {[llength $loads] - $pins}] $net_name]
lappend lines "net $new_net"
lappend lines "connect $spare A $net_name"
lappend lines "connect $spare Y $new_net"
foreach cell [lsort -index 1 $moved] {
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [lindex $cell 2]] {
        lappend lines "connect [lindex $cell 1] [[$iterm getMTerm] getName] $new_net"
    }
}

set list_file [open $::env(ECO_EDITS) w]
puts $list_file [join $lines "\n"]
close $list_file
puts "drill: net $net_name, [llength $loads] loads, $pins moved behind $spare"
