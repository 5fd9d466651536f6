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
# its registers.
proc clock_branch {net} {
    set nets {}
    set sinks {}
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
            }
        }
    }
    dict create nets $nets sinks $sinks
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
