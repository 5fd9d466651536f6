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
#   net NET                    NET is made, empty; it must not exist yet
#   connect INSTANCE PIN NET   the pin leaves its net, if any, for NET, which exists or was made
#                              by a net line above
#   cut INSTANCE PIN           the pin leaves its net
#   reroute NET                the net keeps its pins and is routed again
# The whole list is read and its names checked before the first edit, so that a mistyped net,
# instance or pin stops the stage with nothing changed: a connect line never makes a net.
# A detailed route can stop with DRT-1231 (a pin without access point) on a net next to the
# edits; such a net takes a reroute line, and the stage runs again.
set list_file [open $::env(ECO_EDITS)]
set text [read $list_file]
close $list_file
set edits {}
set declared {}
set faults {}
set number 0
foreach line [split $text "\n"] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    set where "eco: line $number '$line':"
    set found [llength $faults]
    if {!($command in {net reroute} && [llength $words] == 2) && !($command eq "connect" && [llength $words] == 4)
        && !($command eq "cut" && [llength $words] == 3)} {
        lappend faults "$where cannot read it"
        continue
    }
    if {$command eq "net"} {
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} {
            lappend faults "$where net $name exists already"
        } elseif {[dict exists $declared $name]} {
            lappend faults "$where net $name is made twice"
        } else {
            dict set declared $name $number
        }
    } elseif {$command eq "reroute"} {
        if {[$block findNet [lindex $words 1]] eq "NULL"} { lappend faults "$where no net [lindex $words 1]" }
    } else {
        set inst [$block findInst [lindex $words 1]]
        if {$inst eq "NULL"} {
            lappend faults "$where no instance [lindex $words 1]"
        } elseif {[$inst findITerm [lindex $words 2]] eq "NULL"} {
            lappend faults "$where [lindex $words 1] ([[$inst getMaster] getName]) has no pin [lindex $words 2]"
        }
        if {$command eq "connect"} {
            set name [lindex $words 3]
            set net [$block findNet $name]
            if {$net eq "NULL" && ![dict exists $declared $name]} {
                lappend faults "$where no net $name, and no net line above makes it"
            } elseif {$net ne "NULL" && [$net isDoNotTouch]} {
                lappend faults "$where net $name is dont_touch"
            }
        }
    }
    if {[llength $faults] == $found} { lappend edits $words }
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "eco: stopped on [llength $faults] of [expr {[llength $edits] + [llength $faults]}] edit lines of $::env(ECO_EDITS), nothing changed"
}

global_route -start_incremental
set touched {}
set pins {}
foreach words $edits {
    set command [lindex $words 0]
    if {$command eq "net"} {
        set net [odb::dbNet_create $block [lindex $words 1]]
        dict set touched [$net getName] $net
        continue
    }
    if {$command eq "reroute"} {
        set net [$block findNet [lindex $words 1]]
        dict set touched [$net getName] $net
        continue
    }
    set inst [$block findInst [lindex $words 1]]
    set iterm [$inst findITerm [lindex $words 2]]
    dict set pins "[lindex $words 1]/[lindex $words 2]" $iterm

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
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    foreach object $held { $object setDoNotTouch 1 }
}

# NETS AFTER THE EDITS
# Every input pin that the list names is on a net, every touched net with a load has one
# driver, an output pin or an input port, and every net that the list makes has a load, so that
# no edit leaves a floating input or an unused net.
dict for {name iterm} $pins {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "eco: input pin $name is left open" }
}
dict for {name net} $touched {
    set drivers [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
    set loads [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads && $drivers != 1} { error "eco: net $name has $loads loads and $drivers drivers after the edits" }
    if {[dict exists $declared $name] && !$loads} { error "eco: net $name, made by line [dict get $declared $name], has no load" }
}

# LAYERS OF THE NEW WIRES
# ECO_LAYERS (such as M2-M5) keeps the masks above that range as they are. Each net that is
# routed anew stays within the range. A touched net with wire above it keeps all its wire
# instead, and the detailed route goes on from it to the net's new pins, since a net routed
# anew would lose its shapes on the held masks. The design's own layers stay set, because
# lowering them has every net with wire above them routed anew.
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : ""}]
set extended {}
if {$layers ne ""} {
    source $::env(FLOW_ECO_ROUTE)
    set top_level [[[ord::get_db_tech] findLayer [lindex [split $layers -] end]] getRoutingLevel]
    set shape [odb::dbShape]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                dict set extended $name $net
                break
            }
        }
    }
    set touched [dict remove $touched {*}[dict keys $extended]]
}

# Each touched net loses its wires and is routed anew from its pins.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength [lsearch -all -not -index 0 $edits net]] edits, new nets: [dict keys $declared]; [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

# HELD NETS
# With ECO_LAYERS, every other net with wires is held: its wire is detached from it for the
# route, and the net is made special, with the wire's shapes as special wires, which the
# detailed route takes as fixed. The router otherwise moves neighbours of the new wires and
# clock trunks, on every layer. After the route each held net gets its own wire back.
set held_nets {}
if {$layers ne ""} {
    eco_route_layers $layers [dict values $touched]
    puts "eco: nets routed again on $layers only; [dict size $extended] nets keep their wires above $layers and are extended: [lsort [dict keys $extended]]"
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]] || [dict exists $extended [$net getName]]} continue
        set special_wire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held_nets [list $net $wire $special_wire]
    }
    puts "eco: [llength $held_nets] nets held with their wires for the route"
}

# The incremental global route routes a net whose pins changed anew, and the detailed route
# then drops the wire off that route, held layers included. So the pins that an extended net
# gains join it only after the global route, and the detailed route reaches them from the net's
# own wire.
# An instance can have several pins that join, so its flag is restored after all of them.
set joining {}
set joining_flags {}
dict for {name iterm} $pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $extended [$net getName]]} continue
    set inst [$iterm getInst]
    if {![dict exists $joining_flags [$inst getName]]} {
        dict set joining_flags [$inst getName] [list $inst [$inst isDoNotTouch]]
    }
    lappend joining $iterm $net
    $inst setDoNotTouch 0
    $iterm disconnect
}
global_route -end_incremental
foreach {iterm net} $joining {
    $iterm connect $net
}
dict for {name flag} $joining_flags {
    lassign $flag inst dont_touch
    $inst setDoNotTouch $dont_touch
}
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
if {$layers ne ""} {
    foreach item $held_nets {
        lassign $item net wire special_wire
        odb::dbSWire_destroy $special_wire
        $net clearSpecial
        $wire attach $net
    }
    set faults [eco_wiring_faults]
    if {$faults} { error "eco: $faults wiring faults after the route" }
}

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
