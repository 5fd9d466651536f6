# SCAN FLOPS
# Each DFFHQNx (QN only) becomes the scan flop SDFHx of its size under the same name, with the
# same nets on D, CLK and QN. odb swaps masters only between equal pin lists, so the flop is made
# anew. Shift enable goes to every flop and clock gate; the scan inputs are stitched after the
# first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A flop in a placement group, such as a controller's in its macro channel, stays in it where the
# level asks for that (FLOW_CHANNEL_FLOPS). The released levels were placed with those flops
# free and keep that.
set keep_groups [expr {[info exists ::env(FLOW_CHANNEL_FLOPS)] && $::env(FLOW_CHANNEL_FLOPS) eq "1"}]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_R$} $name -> size]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_R]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    if {$keep_groups && $group ne "NULL"} { $group addInst $scan_flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

set left [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "flip-flops without a scan twin: [lrange $left 0 9]" }

# Inferred clock gates have their test pin tied low; in shift every register must see the clock.
# A tie cell left with no load goes too.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {$net ne "NULL"} { dict set tie_nets $net 1 }
    incr gates
}
set ties 0
foreach net [dict keys $tie_nets] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties
}
puts "scan: $gates clock gates given scan_en, $ties tie cells left without load removed"

# The new flops join the supply nets by the rules of the power grid.
global_connect
