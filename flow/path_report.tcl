# SETUP BY UNIT AND NAMED PATHS
# Every setup endpoint that fails at the slow corner, by unit and by register group with its
# worst slack, then the worst path of each kind that the speed grade's plan names.

# The register group of an endpoint is its instance's name less bit indices and the synthesised
# cell's suffix, and its unit that name's hierarchy.
proc register_group {pin_name} {
    set instance [regsub {/[^/]+$} $pin_name {}]
    set instance [regsub {\$_[A-Z0-9_]+_?$} $instance {}]
    regsub -all {\[[0-9]+\]} $instance {[*]} instance
    return $instance
}

proc unit_of {group} {
    set parts [split $group .]
    if {[llength $parts] == 1} { return top }
    return [join [lrange $parts 0 end-1] .]
}

proc by_worst {worst a b} {
    expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}

proc named_path {report label args} {
    set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack {*}$args] 0]
    if {$path eq ""} { error "no timed path for $label" }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-30s %8.1f  %s -> %s" $label [get_property $path slack] $start $end]
}

proc write_path_report {file_name} {
    set report [open $file_name w]
    puts $report "clk period [format %.0f [get_property [get_clocks clk] period]] ps"

    set paths [find_timing_paths -path_delay max -scene slow -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    set total 0.0
    set unit_count {}
    set unit_worst {}
    set group_count {}
    set group_worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        set group [register_group [get_full_name [get_property $path endpoint]]]
        set unit [unit_of $group]
        incr failing
        set total [expr {$total + $slack}]
        dict incr unit_count $unit
        if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
            dict set unit_worst $unit $slack
        }
        dict incr group_count $group
        if {![dict exists $group_worst $group] || $slack < [dict get $group_worst $group]} {
            dict set group_worst $group $slack
        }
    }
    puts $report [format "failing setup endpoints at SS: %d, total %.1f ps" $failing $total]
    if {$failing > 0} {
        puts $report ""
        puts $report [format "%-64s %9s %8s" unit endpoints worst]
        foreach unit [lsort -command [list by_worst $unit_worst] [dict keys $unit_worst]] {
            puts $report [format "%-64s %9d %8.1f" $unit [dict get $unit_count $unit] [dict get $unit_worst $unit]]
        }
        puts $report ""
        puts $report [format "%-64s %9s %8s" "register group" endpoints worst]
        foreach group [lsort -command [list by_worst $group_worst] [dict keys $group_worst]] {
            puts $report [format "%-64s %9d %8.1f" $group [dict get $group_count $group] [dict get $group_worst $group]]
        }
    }

    set macros [get_cells -filter "is_memory == 1" *]
    set macro_inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
        expr {[get_property $pin name] eq "clk" ? [continue] : $pin}
    }]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set loop_registers [get_cells {u_group_accumulator.sum\[*}]
    set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
        axil_araddr* axil_arvalid axil_rready}]
    set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata*
        axil_rresp* axil_rvalid}]
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]

    puts $report ""
    puts $report [format "%-30s %8s  %s" "named path" slack "start -> end"]
    named_path $report "accumulator loop" -from $loop_registers -to $loop_registers
    named_path $report "tone_valid to the tone gate" -from [get_ports tone_valid] \
        -to [get_pins u_tone_input.u_cg_tone.u_icg/ENA]
    named_path $report "rpt_tready" -from [get_ports rpt_tready]
    named_path $report "report stream outputs" -to [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
    named_path $report "AXI4-Lite inputs" -from $axil_inputs
    named_path $report "AXI4-Lite outputs" -to $axil_outputs
    named_path $report "into the SRAM pins" -to $macro_inputs
    named_path $report "out of the SRAM pins" -through $macro_outputs
    named_path $report "clock gate enables" -to $gate_enables
    close $report
}
