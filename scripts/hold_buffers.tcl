# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_corners.tcl
source [file dirname [info script]]/../flow/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# HOLD BUFFERS AND THEIR PATHS
# Hold repair names its buffers hold*. Each one is put in the class of the shortest path through
# it, by that path's end: a macro pin, a scan input, a flop's data input or anything else.
proc shortest_path {inst} {
    set pin [get_pins "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
    set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    if {$path eq ""} { return {"" ""} }
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# The clock gate nearest above a clock pin, or the clock port for a free branch, and the nets
# on the way there.
proc clock_path {iterm} {
    set nets {}
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {$gate eq ""} { set gate [$bterm getName] }
            return [list $gate $nets]
        }
        set inst [[driver_of $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst getFirstInput]
        }
    }
    error "no clock port within 64 levels of [[$iterm getInst] getName]"
}

# Cells between the clock port and the point where two clock paths part.
proc split_depth {start_nets end_nets} {
    set common [lmap net $start_nets { expr {$net in $end_nets ? $net : [continue]} }]
    expr {[llength $end_nets] - [lsearch $end_nets [lindex $common 0]] - 1}
}

proc instance_pin {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} { return {NULL ""} }
    list [$::block findInst $inst_name] $pin
}

# CLASSES
set counts [dict create "scan shift" 0 "functional between gated branches" 0 "SRAM pins" 0 other 0]
set split_depths {}
set other_reasons {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lassign [shortest_path $inst] start end
    lassign [instance_pin $end] load pin
    lassign [instance_pin $start] start_inst start_pin
    set class other
    if {$end eq ""} {
        set reason "no timed path"
    } elseif {$load eq "NULL"} {
        set reason "to ports"
    } elseif {[[$load getMaster] isBlock]} {
        set class "SRAM pins"
    } elseif {[string match SDF* [[$load getMaster] getName]] && $pin eq "SI"} {
        set class "scan shift"
    } elseif {![[$load getMaster] isSequential] || $pin ne "D"} {
        set reason "to other pins"
    } elseif {$start_inst eq "NULL"} {
        set reason "from ports"
    } elseif {[[$start_inst getMaster] isBlock]} {
        set reason "from SRAM read data"
    } else {
        lassign [clock_path [$start_inst findITerm CLK]] start_gate start_nets
        lassign [clock_path [$load findITerm CLK]] end_gate end_nets
        if {$start_gate ne $end_gate} {
            set class "functional between gated branches"
            dict incr split_depths [split_depth $start_nets $end_nets]
        } else {
            set reason "within one gated branch"
        }
    }
    dict incr counts $class
    if {$class eq "other"} { dict incr other_reasons $reason }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-36s %7s %6s" class buffers share]
dict for {class count} $counts {
    puts $report [format "%-36s %7d %5.1f%%" $class $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "%-36s %7d" total $total]
puts $report ""
puts $report "other, by the start of the path that they delay:"
dict for {reason count} $other_reasons {
    puts $report [format "  %-34s %6d" $reason $count]
}
puts $report ""
puts $report "functional between gated branches, by cells from the clock port to where the branches part:"
foreach depth [lsort -integer [dict keys $split_depths]] {
    puts $report [format "  %2d cells  %6d buffers" $depth [dict get $split_depths $depth]]
}
close $report
