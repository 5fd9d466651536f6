source [file dirname [info script]]/read.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {round(floor($value / $grid + 1e-9) * $grid * 1000) / 1000.0} }
proc snap_up {value grid} { expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0} }

# OUTLINE
# The core is a fixed figure of the level, FLOW_CORE (width and height in um), so that it does not
# drift with the netlist. The four-line block keeps the core of the 1.125 GHz release, 200.448 x
# 146.88 um, sized then for its cells and macros at 53%; both speed grades share it, so that the
# block drops into the same place on the chip with its pins where they were. The two-line
# derivative has its own, sized the same way. The starting utilisation is checked after synthesis.
lassign $::env(FLOW_CORE) core_width core_height
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The SRAMs are the design's instances of block masters, each two levels below its line's
# controller (controller, wrapper, macro). West to east in line order, they face each other in
# pairs across a channel: a line's two banks where each line has two, two lines' macros where
# each has one. The macro band sets the least width: the pairs with their channels, a gap of
# twice the row keep-out between neighbouring pairs, where no row survives, and one keep-out at
# each end.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^(.*)[./][^./]+[./][^./]+$} $name -> controller]} {
        error "macro $name stands below no controller"
    }
    set line [lindex [regexp -all -inline {\d+} $controller] end]
    if {$line eq ""} { error "macro $name names no line" }
    lappend macros [list $line $name $inst $controller]
}
set macros [lsort -integer -index 0 [lsort -index 1 $macros]]
set pairs [expr {[llength $macros] / 2}]
if {[llength $macros] % 2 || $pairs < 2} {
    error "found [llength $macros] macros, not two facing pairs or more"
}
set macro_master [[lindex $macros 0 2] getMaster]
foreach entry $macros {
    if {[[lindex $entry 2] getMaster] ne $macro_master} { error "the macros are not all [$macro_master getName]" }
}
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# The channel between facing macros is a figure of the level, FLOW_CHANNEL in um, derived in the
# plan from the cells and the wires that it must hold.
set halo_x 1.08
set halo_y 2.16
set channel $::env(FLOW_CHANNEL)
set pair_gap [expr {2 * $halo_x}]
set across [snap_up [expr {$macro_width + $channel}] 0.432]
set back_to_back [snap_up [expr {$macro_width + $pair_gap}] 0.432]
set band_width [expr {$pairs * $across + ($pairs - 1) * $back_to_back + $macro_width}]

if {$core_width < $band_width + 2 * $halo_x} { error "the macro band needs [expr {$band_width + 2 * $halo_x}] um" }

# The die leaves 2.16 um for the pins around the core.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "core [format %.2f $core_width] x [format %.2f $core_height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros, [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# MACROS
# A band along the north edge, lines in order from west to east. The west macro of each pair is
# mirrored so that its pins face east, the east one stands as drawn with its pins facing west,
# and the two face each other across the channel that holds their controllers. Pairs stand back
# to back. Macro corners sit on 2.16 um in y (rows and M4 tracks) and 0.432 um in x (sites and
# M5 tracks).
set core_top [expr {$margin + $core_height}]
set macro_y [snap [expr {$core_top - $macro_height}] 2.16]
set band_left [snap [expr {$margin + ($core_width - $band_width) / 2}] 0.432]
set x $band_left
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x($pair) $x
    set east_x($pair) [expr {$x + $across}]
    set x [expr {$x + $across + $back_to_back}]
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach side {west east} orientation {MY R0} entry [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set inst [lindex $entry 2]
        place_macro -macro_name [$inst getName] -location [list [set ${side}_x($pair)] $macro_y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}
set band_bottom $macro_y

# ROWS, TAPS AND KEEP-OUTS
# Rows stop a halo short of each macro, which keeps cells off the macros' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# CONTROLLERS IN THE CHANNELS
# The controllers of each pair's macros stand in the channel between them, next to the pins.
# The scan swap below makes their flip-flops anew, and they stay in the group only where the
# level keeps them there (FLOW_CHANNEL_FLOPS); otherwise the placer puts them by timing, mostly
# under the channel. Where the flip-flops stay, so do the clock gates that synthesis made for
# their enables: a region keeps other cells out, so such a gate stood below the band and drove
# its flip-flops at the macro pins over the channel's whole height. The RTL's own gates (u_cg_)
# stay out, since they stand by the clock port.
set channel_flops [expr {[info exists ::env(FLOW_CHANNEL_FLOPS)] && $::env(FLOW_CHANNEL_FLOPS) eq "1"}]
set band_top [expr {$macro_y + $macro_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set region [odb::dbRegion_create $block "channel_$pair"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round(($west_x($pair) + $macro_width + $halo_x) * $dbu)}] [expr {round($macro_y * $dbu)}] \
        [expr {round(($east_x($pair) - $halo_x) * $dbu)}] [expr {round($band_top * $dbu)}]
    set group [odb::dbGroup_create $region "bank_controller_$pair"]
    set controllers [lsort -unique [lmap entry [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lindex $entry 3
    }]]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && (!$channel_flops || [regexp {(^|[./])u_cg_} $name])} continue
        foreach controller $controllers {
            set length [string length $controller]
            if {[string range $name 0 $length-1] eq $controller && [string index $name $length] in {. /}} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "channel $pair: $count cells of [join $controllers {, }]"
}

# PINS
# Tone bus at mid-height of the west edge, report stream and AXI4-Lite on the east edge below
# the macro band, clock, reset and scan on the south edge around the middle. Where the east
# column does not fit below the band, as in the two-line derivative's lower core, it stands at
# mid-height beside the band, where the report engine lies.
proc place_pin_column {ports layer x y_centre pitch} {
    set y [expr {$y_centre - ([llength $ports] - 1) * $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
proc place_pin_row {ports layer x_start y pitch} {
    set x $x_start
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

set tone_ports [concat tone_valid [bus tone_line 2] [bus tone_index 12] [bus tone_type 2] \
    [bus tone_rx_i 16] [bus tone_rx_q 16] [bus tone_dec_i 16] [bus tone_dec_q 16]]
place_pin_column $tone_ports M4 0 [expr {$die_height / 2}] 0.384

set east_ports [concat rpt_tvalid rpt_tready rpt_tlast [bus rpt_tdata 32] \
    axil_clk axil_rst_n axil_awvalid axil_awready [bus axil_awaddr 12] \
    axil_wvalid axil_wready [bus axil_wdata 32] [bus axil_wstrb 4] \
    axil_bvalid axil_bready [bus axil_bresp 2] \
    axil_arvalid axil_arready [bus axil_araddr 12] \
    axil_rvalid axil_rready [bus axil_rdata 32] [bus axil_rresp 2]]
set east_centre [expr {($margin + $band_bottom) / 2}]
if {$east_centre - ([llength $east_ports] - 1) * 0.288 / 2 < $margin} {
    set east_centre [expr {$die_height / 2}]
}
place_pin_column $east_ports M4 $die_width $east_centre 0.288

set clock_x [snap [expr {$die_width / 2}] 0.432]
place_pin_row {rst_n clk scan_en scan_mode} M5 [expr {$clock_x - 0.96}] 0 0.96
place_pin_row [bus scan_in 8] M5 [expr {$clock_x - 2.88 - 8 * 0.96}] 0 0.96
place_pin_row [lreverse [bus scan_out 8]] M5 [expr {$clock_x + 3.84}] 0 0.96

# CLOCK GATES
# The coarse gates of the RTL stand together next to their clock's pin, so that the ungated
# tree is only a few buffers; each gated branch grows from there. The tone gate is the one
# exception: its enable comes straight from tone_valid, so it stands by the west pins next to
# its registers, and the tree clocks it late, after the wire across the block.
proc clock_port {iterm} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}
proc free_spot {inst x y} {
    set block [$inst getBlock]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site [expr {round(0.054 * $::dbu)}]
    while 1 {
        set clash 0
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} continue
            set box [$other getBBox]
            if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
                set clash 1
                break
            }
        }
        if {!$clash} { return [list $x $y] }
        set x [expr {$x + $site}]
    }
}
proc row_at {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    error "no row at $y"
}
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set core_bottom [expr {round($margin * $dbu)}]
source [file dirname [info script]]/clock_arrival.tcl
set gates {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {(^|[./])u_cg_} [$inst getName]]} {
        if {[macro_gate_bank $inst] ne ""} {
            lappend macro_gates $inst
        } else {
            lappend gates $inst
        }
    }
}
set count {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk axil_clk}} { error "clock gate [$inst getName] is not fed by a clock port" }
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {[regexp {(^|[./])u_cg_tone[./]} [$inst getName]]} {
        set valid_box [[lindex [[$block findBTerm tone_valid] getBPins] 0] getBBox]
        set x [expr {round(($margin + 3.0) * $dbu)}]
        set y [expr {$core_bottom + (([$valid_box yMin] - $core_bottom) / $row_height) * $row_height}]
        set x [expr {($x / $site) * $site}]
        lassign [free_spot $inst $x $y] x y
        $inst setOrient [[row_at $block $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        puts "clock gate [$inst getName] on $port by tone_valid at [microns $x] [microns $y]"
        continue
    }
    dict incr count $port
    set k [expr {[dict get $count $port] - 1}]
    if {$port eq "clk"} {
        set x [expr {[$pin_box xMin] + (($k % 2) ? 1 : -1) * (($k + 1) / 2) * 4 * $site}]
        set y [expr {$core_bottom + (2 + 2 * ($k / 8)) * $row_height}]
    } else {
        set x [expr {[$pin_box xMin] - round(6.48 * $dbu) - ($k / 4) * 8 * $site}]
        set y [expr {$core_bottom + (([$pin_box yMin] - $core_bottom) / $row_height + 2 * ($k % 4)) * $row_height}]
    }
    set x [expr {($x / $site) * $site}]
    lassign [free_spot $inst $x $y] x y
    $inst setOrient [[row_at $block $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "clock gate [$inst getName] on $port at [microns $x] [microns $y]"
}

# Each macro's own gate stands beside its bank's gate, where the tree leaves the clock port
# early enough for the macro clock's lead, so that the clock string up the channel runs behind
# the gate and stops with it.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macro_gates] {
    set bank_box [[macro_gate_bank $inst] getBBox]
    lassign [free_spot $inst [expr {[$bank_box xMax] + round(0.432 * $dbu)}] [$bank_box yMin]] x y
    $inst setOrient [[row_at $block $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "clock gate [$inst getName] of its macro beside [[macro_gate_bank $inst] getName] at [microns $x] [microns $y]"
}

# ROUTING LAYERS
# Signals stay on M2 to M7; M1 holds the cells' pins and rails, M8 and M9 carry only power.
set_routing_layers -signal M2-M7

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/scan_swap.tcl

# RESULTS
set out $::env(FLOW_OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
