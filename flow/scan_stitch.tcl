# SCAN CHAINS
# Seven chains on clk and one on axil_clk, so that no chain crosses clocks. A synchroniser's
# second stage follows its first, so no chain ends on a first stage.
set block [ord::get_db_block]
set clock_chains 7
set reset_ports {rst_n axil_rst_n}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port at the root of a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] != 1} { return "" }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# What drives a pin through buffers and inverters: {port NAME}, {cell INSTANCE} or {}.
proc data_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set source [driver $net]
        if {$source eq ""} { return {} }
        set inst [$source getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1 || [string match SDF* [[$inst getMaster] getName]]} { return [list cell $inst] }
        set iterm [lindex $inputs 0]
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk axil_clk}} { error "scan flop [$inst getName] is clocked from '$root', not a clock port" }
    dict lappend domains $root $inst
    set source [data_source [$inst findITerm D]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports} { lappend first_stages $inst }
}
set second_stage {}
dict for {root insts} $domains {
    foreach inst $insts {
        set source [data_source [$inst findITerm D]]
        if {[lindex $source 0] eq "cell" && [lindex $source 1] in $first_stages} {
            dict set second_stage [lindex $source 1] $inst
        }
    }
}
foreach first $first_stages {
    if {![dict exists $second_stage $first]} { error "synchroniser [$first getName] has no second stage" }
}
puts "scan: [llength $first_stages] synchroniser first stages"

# CLOCK BRANCHES
# A flop's branch is the clock gate nearest above its clock pin, or the clock port for a free
# one. Neighbours on different branches see the skew between them, and each such scan path
# took a hold buffer or two, so every chain keeps the flops of a branch together.
proc branch_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [[driver $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
    }
    error "no clock gate or port within 64 levels of [[$iterm getInst] getName]"
}

# A branch of more than 16 flops is cut in halves across its longer side, again and again, so
# that each group of flops is small enough to be walked in one direction.
set group_size 16
proc split_group {flops} {
    if {[llength $flops] <= $::group_size} { return [list $flops] }
    set points [lmap inst $flops { list $inst {*}[centre $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]
}

proc group_centre {flops} {
    set x 0
    set y 0
    foreach inst $flops {
        lassign [centre $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc branch_groups {flops} {
    set branches {}
    foreach inst $flops { dict lappend branches [branch_of [$inst findITerm CLK]] $inst }
    set groups {}
    dict for {branch members} $branches { lappend groups {*}[split_group $members] }
    return $groups
}

# ORDER BY LOCATION
# Groups are taken from west to east and cut into chains of equal length; a group is split only
# where a chain ends. Each chain climbs through the west half of its groups and comes down
# through the east half, so that it starts and ends near the south edge, where the scan pins are.
proc west_to_east {groups} {
    lmap entry [lsort -integer -index 1 [lmap group $groups { list $group {*}[group_centre $group] }]] { lindex $entry 0 }
}

proc u_order {groups} {
    set sorted [lsort -integer -index 1 [lmap group $groups { list $group {*}[group_centre $group] }]]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach entry [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]] {
        set points [lmap inst [lindex $entry 0] { list $inst {*}[centre $inst] }]
        lappend order {*}[lmap point [lsort -integer -index 2 $points] { lindex $point 0 }]
    }
    foreach entry [lsort -integer -decreasing -index 2 [lrange $sorted $half end]] {
        set points [lmap inst [lindex $entry 0] { list $inst {*}[centre $inst] }]
        lappend order {*}[lmap point [lsort -integer -decreasing -index 2 $points] { lindex $point 0 }]
    }
    return $order
}

proc cut_chains {groups chain_count} {
    set total [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
    set chains {}
    set current {}
    set filled 0
    set chain 0
    foreach group $groups {
        while {[llength $group]} {
            set room [expr {($chain + 1) * $total / $chain_count - $filled}]
            set part [lrange $group 0 [expr {$room - 1}]]
            set group [lrange $group $room end]
            lappend current $part
            incr filled [llength $part]
            if {$filled == ($chain + 1) * $total / $chain_count} {
                lappend chains $current
                set current {}
                incr chain
            }
        }
    }
    return $chains
}

proc keep_synchronisers {order second_stage} {
    set seconds [dict values $second_stage]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second_stage $inst]} { lappend result [dict get $second_stage $inst] }
    }
    return $result
}

set seconds [dict values $second_stage]
set chains {}
set chain_clocks {}
set clk_flops [lmap inst [dict get $domains clk] { expr {$inst in $seconds ? [continue] : $inst} }]
foreach groups [cut_chains [west_to_east [branch_groups $clk_flops]] $clock_chains] {
    lappend chains [keep_synchronisers [u_order $groups] $second_stage]
    lappend chain_clocks clk
}
set axil_flops [lmap inst [dict get $domains axil_clk] { expr {$inst in $seconds ? [continue] : $inst} }]
lappend chains [keep_synchronisers [u_order [branch_groups $axil_flops]] $second_stage]
lappend chain_clocks axil_clk

# Neighbours in a chain on one branch and on two, for the record.
set same 0
set crossing 0
foreach flops $chains {
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        if {[branch_of [$first findITerm CLK]] eq [branch_of [$second findITerm CLK]]} { incr same } else { incr crossing }
    }
}
puts "scan: $same neighbours on one clock branch, $crossing on two"

# STITCH
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
set chain 0
foreach flops $chains clock $chain_clocks {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set tie [driver $old]
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            if {$tie ne ""} { odb::dbInst_destroy [$tie getInst] }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net

    puts $chain_file "chain $chain $clock [llength $flops]"
    foreach inst $flops { puts $chain_file "  [$inst getName]" }
    puts "scan: chain $chain on $clock has [llength $flops] flops"
    incr chain
}
close $chain_file
