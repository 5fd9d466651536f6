# SPARE CELLS
# Groups of spare cells for a metal-only fix after tape-out, spread over the rows so that every
# logic cell has a group within about 20 um. They go in after the chains are stitched, so that
# the stitcher never sees their flops, and stand fixed in legal sites ahead of repair and
# legalisation, which move the few cells that global placement put there.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents: kind, cell and the tie cell that holds its inputs low
set spare_cells {
    flop  SDFHx1_ASAP7_75t_R 0
    aoi22 AOI22x1_ASAP7_75t_R 0
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2  NOR2x1_ASAP7_75t_R 1
    inv1  INVx1_ASAP7_75t_R 1
    inv2  INVx2_ASAP7_75t_R 1
    buf2  BUFx2_ASAP7_75t_R 1
    buf4  BUFx4_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ties_per_group [expr {[tcl::mathfunc::max {*}[lmap {kind cell tie} $spare_cells { set tie }]] + 1}]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# AREA BUDGET
# Two percent of the cell area, in groups of the contents above.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set group_area [expr {$ties_per_group * [master_area $tie_master]}]
set group_width [expr {$ties_per_group * [$tie_master getWidth]}]
foreach {kind cell tie} $spare_cells {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + [master_area $master]}]
    incr group_width [$master getWidth]
}
set group_count [expr {max(1, round(0.02 * $cell_area / $group_area))}]

# ROWS
# Rows stop short of the macros, so the channels between a line's two banks have rows of their
# own and the gaps between pairs have none.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
    set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set rows [lsort -integer -index 1 $rows]
set rows_x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set rows_y0 [lindex $rows 0 1]
set rows_x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set rows_y1 [lindex $rows end 3]

proc on_rows {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$y < $y0} break
        if {$y < $y1 && $x >= $x0 && $x < $x1} { return 1 }
    }
    return 0
}

# GROUP CENTRES ON A GRID
# The pitch gives the budget's count of groups over the rows' area; points off the rows (on a
# macro or in a gap between pairs) are dropped.
set pitch [expr {sqrt($row_area / $group_count) * $dbu}]
set columns [expr {max(1, round(($rows_x1 - $rows_x0) / $pitch))}]
set lines [expr {max(1, round(($rows_y1 - $rows_y0) / $pitch))}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {round($rows_x0 + ($i + 0.5) * ($rows_x1 - $rows_x0) / $columns)}]
        set y [expr {round($rows_y0 + ($j + 0.5) * ($rows_y1 - $rows_y0) / $lines)}]
        if {[on_rows $x $y]} { lappend centres [list $x $y] }
    }
}
set grid_groups [llength $centres]

# GROUPS WHERE THE GRID LEAVES A GAP
# The rows are sampled every 2 um along every eighth row. While a sample lies more than 18 um
# from every group, a group goes to the farthest one; the channels and the rows' ends get theirs
# this way.
set reach [expr {18.0 * $dbu}]
set step [expr {round(2.0 * $dbu)}]
set samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {(($y0 - $rows_y0) / ($y1 - $y0)) % 8} continue
    set y [expr {($y0 + $y1) / 2}]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} { lappend samples [list $x $y] }
}
set distances [lmap sample $samples {
    lassign $sample x y
    tcl::mathfunc::min 1e18 {*}[lmap centre $centres { expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])} }]
}]
while 1 {
    set far [tcl::mathfunc::max {*}$distances]
    if {$far <= $reach} break
    set centre [lindex $samples [lsearch -exact -real $distances $far]]
    lappend centres $centre
    set distances [lmap sample $samples distance $distances {
        expr {min($distance, hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1]))}
    }]
}
puts "spare: [llength $centres] groups, $grid_groups on a [format %.1f [expr {$pitch / $dbu}]] um grid and\
      [expr {[llength $centres] - $grid_groups}] where the grid left a gap"

# FREE SITES
# Taps, clock gates and macros are already fixed; other cells still overlap after global
# placement, and legalisation clears them out of the spares' way.
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Left edge of the free run of width sites in one row that lies nearest to x, or "".
proc free_run {row x width} {
    lassign $row x0 y0 x1
    set site [[[lindex $row 4] getSite] getWidth]
    set spans [lsort -integer -index 0 [expr {[dict exists $::taken $y0] ? [dict get $::taken $y0] : {}}]]
    set best ""
    set start $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span from to
        if {$from - $start >= $width} {
            set left [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
            set left [expr {min(max($left, $x0 + (($start - $x0 + $site - 1) / $site) * $site), $from - $width)}]
            if {$left >= $start && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
                set best $left
            }
        }
        set start [expr {max($start, $to)}]
    }
    return $best
}

# PLACEMENT AND TIES
# Each group stands side by side in one row, in the free run nearest its centre. Every input is
# tied low and every output is left open.
set spare_flops {}
set kept_cells {}
set kept_nets {}
set group 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre cx cy
    set best ""
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {abs($y0 - $cy) > 6 * $dbu || $cx < $x0 - 6 * $dbu || $cx > $x1 + 6 * $dbu} continue
        set left [free_run $row $cx $group_width]
        if {$left eq ""} continue
        set offset [expr {hypot($left + $group_width / 2 - $cx, ($y0 + $y1) / 2 - $cy)}]
        if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset $left $row] }
    }
    if {$best eq ""} { error "no free run of [expr {$group_width / double($dbu)}] um near spare group $group" }
    lassign $best offset x row
    set y [lindex $row 1]
    set orient [[lindex $row 4] getOrient]

    # A tie cell stands just ahead of the first cell that it holds.
    set tie_nets {}
    set cells {}
    foreach {kind cell tie} $spare_cells {
        if {$tie >= [llength $tie_nets]} {
            set tie_cell [odb::dbInst_create $block $tie_master spare_${group}_tielo_$tie]
            set net [odb::dbNet_create $block spare_${group}_tie_$tie]
            [$tie_cell findITerm L] connect $net
            lappend tie_nets $net
            lappend cells $tie_cell
            lappend kept_cells $tie_cell
            lappend kept_nets $net
        }
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_${kind}_0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [lindex $tie_nets $tie] }
        }
        # A spare flop's clock is tied too. On the nearest leaf of the tree it would add a sink, load
        # and idle clock power; an ECO that needs it joins CLK to that leaf net by metal, and its
        # sign-off then times it. The tree builder stops on a dont_touch flop, so flops stay free.
        if {$kind eq "flop"} { lappend spare_flops $inst } else { lappend kept_cells $inst }
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    dict lappend taken $y [list [expr {$x - $group_width}] $x]
    incr group
}
set_dont_touch [get_cells [lmap inst $kept_cells { $inst getName }]]
set_dont_touch [get_nets [lmap net $kept_nets { $net getName }]]
global_connect
puts "spare: $group groups of [format %.2f $group_area] um2, [llength $spare_flops] flops,\
      [format %.1f [expr {$group * $group_area}]] um2 against [format %.0f $cell_area] um2 of cells"
