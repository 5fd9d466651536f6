# ABSTRACT
# Every pin shape of the block as the reader sees it, in database units.
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster purslane_snr]
if {$master eq "NULL"} { error "$::env(VIEWS_LEF) holds no purslane_snr" }
puts "lef_units [[ord::get_db_tech] getDbUnitsPerMicron]"
puts "lef_size [$master getWidth] [$master getHeight]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts [format "lef_pin %s %s %s %s %d %d %d %d" [$term getName] [$term getIoType] [$term getSigType] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# TIMING MODEL
# The block as one instance in a wrapper, timed as a top would time it: clocks propagated
# through the model's own tree, and the constraints' 5 fF on every output.
if {[info exists ::env(VIEWS_LIB)]} {
    read_liberty $::env(VIEWS_LIB)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design views_top

    set cell [get_lib_cells */purslane_snr]
    foreach pin [get_lib_pins -of_objects $cell] {
        puts "lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
    }

    set period 889
    create_clock -name clk -period $period [get_ports clk]
    create_generated_clock -name axil_clk -divide_by 2 -source [get_ports clk] [get_ports axil_clk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]

    # With no output delay, the late arrival is the period less the setup slack and the early
    # arrival is the hold slack.
    set outputs [get_ports rpt_tdata*]
    set_output_delay 0 -clock clk $outputs
    set late [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]
    set early [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
    puts [format "clock_to_output rpt_tdata %.2f %.2f" [expr {$period - $late}] $early]
}
