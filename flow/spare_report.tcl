# SPARE CELL LIST
# Group, instance, cell and lower-left corner in um of every spare cell, for the ECO that
# will use them, and the share of the cell area that they take.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
set spare_area 0.0
set cell_area 0.0
set list_file [open $::env(FLOW_OUT)/spare_cells.txt w]
puts $list_file [format "%-6s %-24s %-22s %9s %9s" group instance cell x_um y_um]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    set spare_area [expr {$spare_area + $area}]
    lassign [$inst getLocation] x y
    puts $list_file [format "%-6d %-24s %-22s %9.3f %9.3f" $group [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $list_file
if {![dict size $groups]} { error "no spare cell found" }

# REACH
# Distance from the centre of each logic cell to the centre of the nearest group.
set centres [lmap {group boxes} $groups {
    list [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
                 + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]) / 2}] \
         [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                 + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2}]
}]
set worst 0.0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
            || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        if {$nearest <= $worst} break
    }
    if {$nearest > $worst} {
        set worst $nearest
        set farthest [$inst getName]
    }
}
puts "spare: [dict size $groups] groups, [format %.1f $spare_area] um2,\
      [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of [format %.0f $cell_area] um2 of cells"
puts "spare: worst distance from a logic cell to its nearest group [format %.1f [expr {$worst / $dbu}]] um ($farthest)"
