# SCAN CHAINS
# Seven chains on clk and one on axil_clk, so that no chain crosses clocks. The clk flops are
# cut into seven vertical stripes of equal count; each chain climbs the west half of its stripe
# and comes down the east half, so that it starts and ends near the south edge, where the scan
# pins are. A synchroniser's second stage follows its first, so no chain ends on a first stage.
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

# ORDER BY LOCATION
proc u_order {insts} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    set up [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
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

set chains {}
set chain_clocks {}
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[centre $inst] }]]
set clk_flops [lmap entry $clk_flops { lindex $entry 0 }]
set seconds [dict values $second_stage]
set clk_flops [lmap inst $clk_flops { expr {$inst in $seconds ? [continue] : $inst} }]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set from [expr {$chain * $count / $clock_chains}]
    set to [expr {($chain + 1) * $count / $clock_chains - 1}]
    lappend chains [keep_synchronisers [u_order [lrange $clk_flops $from $to]] $second_stage]
    lappend chain_clocks clk
}
set axil_flops [lmap inst [dict get $domains axil_clk] { expr {$inst in $seconds ? [continue] : $inst} }]
lappend chains [keep_synchronisers [u_order $axil_flops] $second_stage]
lappend chain_clocks axil_clk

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
