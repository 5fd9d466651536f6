# CLOCK NETWORK QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driver"
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean of the early and late rising arrival at a pin, in ps, at one corner.
proc pin_arrival {iterm corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [sta_pin $iterm] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean_pin_arrival {iterms corner} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [pin_arrival $iterm $corner]}] }
    expr {$sum / [llength $iterms]}
}

# The nets of a clock branch through buffers, inverters and clock gates, and the clock pins of
# its registers and macros.
proc clock_branch {net} {
    set nets {}
    set sinks {}
    set macros {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            } elseif {[$master isBlock]} {
                lappend macros $iterm
            }
        }
    }
    dict create nets $nets sinks $sinks macros $macros
}

# A gate whose clock goes to one SRAM macro alone is that macro's own gate, and its enable is the
# macro's chip-enable pin register. The bank's gate is the one that clocks that register, through
# the tree's buffers; a gate of any other kind has none.
proc macro_gate_bank {inst} {
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} { return "" }
    set register [[driver_of [[$inst findITerm ENA] getNet]] getInst]
    while {![[$register getMaster] isSequential]} {
        set register [[driver_of [[$register getFirstInput] getNet]] getInst]
    }
    set bank [[driver_of [[$register findITerm CLK] getNet]] getInst]
    while {![string match ICG* [[$bank getMaster] getName]]} {
        if {![regexp {^(BUF|INV|CKINV)} [[$bank getMaster] getName]]} {
            error "the enable of [$inst getName] comes from [$register getName], which no clock gate clocks"
        }
        set bank [[driver_of [[$bank getFirstInput] getNet]] getInst]
    }
    return $bank
}

# The gates that clock the SRAM macros, through the strings' buffers: a copy of a bank's gate, or
# a macro's own gate.
proc macro_clock_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
        while {![string match ICG* [[$gate getMaster] getName]]} {
            set gate [[driver_of [[$gate getFirstInput] getNet]] getInst]
        }
        dict set gates $gate 1
    }
    dict keys $gates
}

# The clock port at the root of a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [[driver_of $net] getInst]
        set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    }
    error "no clock port within 64 levels of [[$iterm getInst] getName]"
}

# SRAM CLOCK LEAD
# How far a bank's macro clock pins arrive ahead of the flip-flops behind the bank's own gate.
proc sram_lead {gate copy corner} {
    set flops [dict get [clock_branch [[$gate findITerm GCLK] getNet]] sinks]
    set pins [dict get [clock_branch [[$copy findITerm GCLK] getNet]] macros]
    expr {[mean_pin_arrival $flops $corner] - [mean_pin_arrival $pins $corner]}
}

# The data, address and control pins of the macros on a copy's branch.
proc sram_input_pins {copy} {
    set pins {}
    foreach iterm [dict get [clock_branch [[$copy findITerm GCLK] getNet]] macros] {
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"] {
            if {[get_property $pin name] ne "clk"} { lappend pins $pin }
        }
    }
    return $pins
}

# Worst hold slack into those pins at the fast corner, or setup slack at the slow one, in ps.
proc sram_pin_slack {copy check} {
    set pins [sram_input_pins $copy]
    if {$check eq "hold"} {
        set path [lindex [find_timing_paths -to $pins -path_delay min -scene fast] 0]
    } else {
        set path [lindex [find_timing_paths -to $pins -path_delay max -scene slow] 0]
    }
    if {$path eq ""} { error "no timed path into the macros below [$copy getName]" }
    get_property $path slack
}

# Moves the copy of a bank's gate along the free tree, a level at a time. The macros' input hold
# is the same at every corner while the lead shrinks with the cells' delay, so the lead is set at
# the fast corner: the copy climbs until hold into the macro pins has hold_target ps in hand, or
# it reaches the clock port. An earlier macro clock costs setup into the same pins at the slow
# corner, so the copy goes down again while that setup has less than setup_floor ps. estimate is
# the command that brings the parasitics up to date.
proc tune_sram_clock {copy hold_target setup_floor estimate} {
    set climbed 0
    for {set step 0} {$step < 8} {incr step} {
        set hold [sram_pin_slack $copy hold]
        set setup [sram_pin_slack $copy setup]
        set net [[$copy findITerm CLK] getNet]
        puts "sram clock: [$copy getName] on [$net getName], hold [format %.1f $hold] ps at fast, setup [format %.1f $setup] ps at slow into the macro pins"
        if {$setup < $setup_floor} {
            # Down the tree: the output of the tree buffer on this net nearest to the copy
            set next ""
            set best 1e18
            set origin [$copy getBBox]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set box [$inst getBBox]
                set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
                if {$distance < $best} {
                    set best $distance
                    set next [[$inst getFirstOutput] getNet]
                }
            }
            if {$next eq ""} return
            [$copy findITerm CLK] disconnect
            [$copy findITerm CLK] connect $next
            eval $estimate
            if {$climbed} return
        } elseif {$hold < $hold_target} {
            if {[llength [$net getBTerms]]} return
            [$copy findITerm CLK] disconnect
            [$copy findITerm CLK] connect [[[[driver_of $net] getInst] getFirstInput] getNet]
            eval $estimate
            set climbed 1
        } else {
            return
        }
    }
}

# PORT REGISTERS NEAR THE MEAN ARRIVAL
# The clock pins of one clock's registers on paths from input ports, other than the clocks and
# those named in skip, and to output ports: the port budgets count from the clock's mean arrival,
# so these registers must stay near it.
proc port_registers {clock skip} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_property $port name] ni [concat clk axil_clk $skip]} { lappend inputs $port }
    }
    set block [ord::get_db_block]
    set pins {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name in the layout" }
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[clock_root $clock_pin] ne $clock} continue
        dict set pins [$inst getName] $clock_pin
    }
    dict values $pins
}

# A port register whose rising clock arrives more than limit ps after its clock's mean at the slow
# corner climbs the tree: its clock pin moves from its leaf buffer's output to that buffer's input,
# where the clock stands a buffer earlier, when the arrival there is within limit ps of the mean.
# An arrival more than limit ps early, or a leaf that no buffer drives, stops the stage. Every
# register is judged on the extracted wires before any pin moves, since a moved pin leaves its
# nets to estimates, which put the other leaves of a busy parent net far too late. Returns the
# moved pins.
proc climb_port_registers {clock limit skip} {
    set mean [mean_clock_arrival $clock slow]
    set moves {}
    foreach pin [port_registers $clock $skip] {
        set name [[$pin getInst] getName]
        set arrival [pin_arrival $pin slow]
        if {$mean - $arrival > $limit} {
            error "port register $name of $clock arrives at [format %.1f $arrival] ps, more than $limit ps before the mean of [format %.1f $mean] ps"
        }
        if {$arrival - $mean <= $limit} continue
        set leaf [[driver_of [$pin getNet]] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "port register $name of $clock arrives at [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps,\
                and its clock comes from [$leaf getName], not from a tree buffer"
        }
        set above [pin_arrival [$leaf getFirstInput] slow]
        if {abs($above - $mean) > $limit} {
            error "port register $name of $clock arrives at [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps,\
                and the input of its leaf [$leaf getName] at [format %.1f $above] ps"
        }
        set parent [[$leaf getFirstInput] getNet]
        puts "port registers: $name of $clock at [format %.1f $arrival] ps (mean [format %.1f $mean] ps) moves from\
            [[$pin getNet] getName] to [$parent getName], which reaches [$leaf getName] at [format %.1f $above] ps"
        lappend moves [list $pin $parent]
    }

    set moved {}
    foreach move $moves {
        lassign $move pin parent
        $pin disconnect
        $pin connect $parent
        lappend moved $pin
    }
    return $moved
}
