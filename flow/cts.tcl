source [file dirname [info script]]/read_corners.tcl
source [file dirname [info script]]/clock_arrival.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set block [ord::get_db_block]

# CLOCK WIRES
# Trees are routed on the upper layers, so their estimates take M5 in place of the platform's
# average clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M7
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its pin sees one known load and the
# logic behind it one known driver. Clock ports and the ports held by case analysis get none.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own. Their clock pins come off here and
# go back on their bank's gated branch, or on their own gate, once the register tree stands. A
# macro's own gate comes off too, since the builder would balance its clock pin with the
# registers' and hang it on a deep leaf of the tree.
set srams {}
set own_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [[driver_of [$pin getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is clocked by [$gate getName], not by its bank's clock gate"
    }
    set bank [macro_gate_bank $gate]
    if {$bank ne ""} {
        dict set own_gates $gate $bank
        [$gate findITerm CLK] disconnect
    }
    lappend srams [list $inst $gate]
    $pin disconnect
}

# TREES
# Both clocks get RVT buffers. The skew limit keeps port registers near the mean arrival, and
# the slew aim leaves room under the clock-pin limit at the typical corner.
clock_tree_synthesis -max_skew 30 -max_slew 60 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -root_buf BUFx16f_ASAP7_75t_R
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAVES IN THE CHANNELS
# Where a level keeps its controllers' flip-flops in their channel's group (FLOW_CHANNEL_FLOPS),
# the group's region keeps other cells out, so the tree's leaves stood below the band and drove
# their clock pins over the channel's whole height. A buffer whose loads are all clock pins of
# one group's cells joins that group and moves to the middle of its loads.
if {[info exists ::env(FLOW_CHANNEL_FLOPS)] && $::env(FLOW_CHANNEL_FLOPS) eq "1"} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set groups {}
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getMTerm] getSigType] ne "CLOCK"} { set groups {none}; break }
            set group [[$load getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
            set box [[$load getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
        set groups [lsort -unique $groups]
        if {$loads == 0 || [llength $groups] != 1 || $groups eq "none"} continue
        [$block findGroup [lindex $groups 0]] addInst $inst
        $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
        incr moved
    }
    puts "channel leaves: $moved buffers joined their loads' group"
    detailed_placement
    estimate_parasitics -placement
}

# AXI4-LITE TREE BALANCED TO THE COMPUTE TREE
# Every path between the two clocks is a single-cycle path, so axil_clk gets buffers at its port
# until its registers' mean arrival is within half a buffer (a BUFx4 adds about 32 ps) of
# clk's at the slow corner, as on the global routes.
set axil_port [$block findBTerm axil_clk]
set port_box [[lindex [$axil_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] - 3.0 * [$block getDbUnitsPerMicron]) / double([$block getDbUnitsPerMicron])}]
set port_y [expr {[$port_box yMin] / double([$block getDbUnitsPerMicron])}]
# The mean arrivals are those that the port budgets count once the tree stands.
set ::clock_tree_built 1
for {set count 0} {$count < 12} {incr count} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
    puts "clock balance: axil_clk arrives [format %.1f $gap] ps before clk"
    if {$gap < 16.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$axil_port getNet] getName] \
        -buffer_name axil_clk_delay -net_name axil_clk_delay -location [list [expr {$port_x - 1.0 * $count}] $port_y]
    estimate_parasitics -placement
}

# SRAM CLOCK PINS ON THE BANK'S BRANCH
# The bank's gate stands at the south edge and its macros' clock pins at the top of the channel,
# 150 um away, while the bank controller's flip-flops get the gated clock over several levels of
# the tree. Each pair of macros gets a copy of its bank's gate, with the same enable, beside the
# original, and a string of buffers up the channel's centre line, so that the macros' clock can
# arrive ahead of the flip-flops that drive their pins. BUFx6f stages 80 um apart gave the
# earliest macro clock of the buffers and spacings tried: a larger buffer loads the stage before
# it more than it gains, and closer stages add more cell delay than they save in wire. A macro
# with a gate of its own, which the floorplan put beside its bank's gate, takes that gate in
# place of the copy and a string of its own.
set dbu [$block getDbUnitsPerMicron]
set spacing 80.0
set pairs {}
foreach entry $srams {
    lassign $entry inst gate
    dict lappend pairs $gate $inst
}
# A buffer that stands in a bank controller's channel joins that channel's group, since the
# channels are kept for their groups.
proc join_channel {block inst location} {
    lassign $location x y
    set dbu [$block getDbUnitsPerMicron]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}
set sram_gates {}
set sram_clock_cells {}
dict for {gate macros} $pairs {
    set own [dict exists $own_gates $gate]
    if {$own} {
        set copy $gate
        set gate [dict get $own_gates $copy]
        [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
        set gate_box [$copy getBBox]
        set name [string map {. _ \\ {} [ _ ] _} [$copy getName]]
        set sram_net [[$copy findITerm GCLK] getNet]
    } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set gate_box [$gate getBBox]
        $copy setLocation [expr {[$gate_box xMax] + round(0.432 * $dbu)}] [$gate_box yMin]
        $copy setPlacementStatus PLACED
        set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
        set sram_net [odb::dbNet_create $block ${name}_sram]
        [$copy findITerm GCLK] connect $sram_net
    }
    dict set sram_gates $copy $gate

    set pins {}
    set pin_x 0.0
    set pin_y 0.0
    foreach inst $macros {
        [$inst findITerm clk] connect $sram_net
        lappend pins [sta_pin [$inst findITerm clk]]
        set box [[$inst findITerm clk] getBBox]
        set pin_x [expr {$pin_x + [$box xMin] / double($dbu) / [llength $macros]}]
        set pin_y [expr {max($pin_y, [$box yMin] / double($dbu))}]
    }
    # A macro's own string runs 5 um into the channel from its pin edge, beside its neighbour's.
    if {$own} {
        set macro_box [[lindex $macros 0] getBBox]
        set side [expr {$pin_x * $dbu > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 ? 1 : -1}]
        set pin_x [expr {$pin_x + $side * 5.0}]
    }
    set gate_x [expr {[$gate_box xMax] / double($dbu) + 2.0}]
    set gate_y [expr {[$gate_box yMin] / double($dbu)}]

    # Buffers from the pins back to the gate, down the channel's centre line and along the south edge
    set length [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    set loads $pins
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set way [expr {$stage * $length / $stages}]
        if {$way <= $pin_y - $gate_y} {
            set location [list $pin_x [expr {$pin_y - 2.0 - $way}]]
        } else {
            set location [list [expr {$pin_x + ($pin_x < $gate_x ? 1 : -1) * ($way - ($pin_y - $gate_y))}] $gate_y]
        }
        # The macros' clock pins are heavy, so each gets a buffer of its own.
        set buffers {}
        foreach load [expr {$stage == 0 ? $loads : [list $loads]}] {
            lappend buffers [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $load -location $location \
                -buffer_name ${name}_sram_clock -net_name ${name}_sram_clock]
        }
        set loads [lmap buffer $buffers { sta_pin [[$block findInst [get_full_name $buffer]] findITerm A] }]
        foreach buffer $buffers {
            set inst [$block findInst [get_full_name $buffer]]
            lappend sram_clock_cells $inst
            join_channel $block $inst $location
        }
    }
}

# Repair would move the strings' buffers away from their pins and resize them, so once legal they
# stay where they are and as they are.
detailed_placement
foreach inst $sram_clock_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
dict for {copy gate} $sram_gates { $copy setPlacementStatus FIRM }
estimate_parasitics -placement

# The copy's clock moves along the free tree until hold into the macro pins at the fast corner
# has the repair margin in hand, as long as setup into them at the slow corner keeps 50 ps for
# the routes to come.
dict for {copy gate} $sram_gates {
    tune_sram_clock $copy 10.0 50.0 {estimate_parasitics -placement}
}
dict for {copy gate} $sram_gates {
    set_dont_touch [get_cells [$copy getName]]
    puts "sram clock: [$copy getName] arrives [format %.1f [sram_lead $gate $copy slow]] ps (slow) and\
        [format %.1f [sram_lead $gate $copy fast]] ps (fast) ahead of its bank controller"
}

# PORT BUDGETS FOLLOW THE TREE
# With the tree built, the constraints put each port's delay against the registers' mean
# arrival, so they are read again.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow > $out/reports/latency_before_repair.txt

# REPAIR
# Setup at the slow corner, with a margin for the routes to come. Hold waits for the global
# routes: the route stage balances axil_clk against clk again there, and hold buffers placed for
# the balance of this stage would stay in the layout after that balance had made them needless.
repair_limits
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source [file dirname [info script]]/reports.tcl
write_reports $out/reports

# RESULTS
write_db $out/tree.odb
