# The tree stands, so the constraints count port budgets from the registers' mean arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CELLS BEFORE THE EDITS
# A metal-only change keeps every cell, fill included, with its master, place and orientation.
# The timing before the edits is the final stage's: extraction here would drop the router's
# patches from the database that this stage writes.
proc cell_record {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [cell_record $block]

# EDITS
# One edit a line:
#   connect INSTANCE PIN NET   the pin leaves its net, if any, for NET, which is made if new
#   cut INSTANCE PIN           the pin leaves its net
#   reroute NET                the net keeps its pins and is routed again
# A detailed route can stop with DRT-1231 (a pin without access point) on a net next to the
# edits; such a net takes a reroute line, and the stage runs again.
global_route -start_incremental
set touched {}
set edits 0
set list_file [open $::env(ECO_EDITS)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    if {$command eq "reroute"} {
        set net [$block findNet [lindex $words 1]]
        if {[llength $words] != 2 || $net eq "NULL"} { error "eco: cannot read '$line'" }
        dict set touched [$net getName] $net
        incr edits
        continue
    }
    if {!($command eq "connect" && [llength $words] == 4) && !($command eq "cut" && [llength $words] == 3)} {
        error "eco: cannot read '$line'"
    }
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} { error "eco: no instance [lindex $words 1]" }
    set iterm [$inst findITerm [lindex $words 2]]
    if {$iterm eq "NULL"} { error "eco: [lindex $words 1] has no pin [lindex $words 2]" }

    # Spares and their tie nets are dont_touch, which forbids any change to their pins, so the
    # flag is lifted for the edit and set again after it.
    set held [lmap object [list $inst [$iterm getNet]] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held { $object setDoNotTouch 0 }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    if {$command eq "connect"} {
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $words 3]] }
        if {[$net isDoNotTouch]} { error "eco: net [$net getName] is dont_touch" }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    foreach object $held { $object setDoNotTouch 1 }
    incr edits
}
close $list_file

# Each touched net loses its wires and is routed anew from its pins.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $edits edits, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# CELLS AFTER THE EDITS
# The stage stops before it writes anything if a cell was added, removed, swapped or moved.
set cells_after [cell_record $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "eco: [dict size $cells_before] cells before the edits and [dict size $cells_after] after"
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} { error "eco: cell $name is gone" }
    if {[dict get $cells_after $name] ne $record} {
        error "eco: cell $name was {$record} and is {[dict get $cells_after $name]}"
    }
}
puts "eco: [dict size $cells_after] cells with the same masters, places and orientations"

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $out/purslane_snr.odb
write_def $out/purslane_snr.def
write_verilog $out/purslane_snr.v

# TIMING AFTER
# The constraints are read again on the extracted wires, as in the final stage, so that the
# port budgets count from the same register and the two stages' reports compare.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_reports $out/reports
