# LIMITS ON THE SCAN CONTROLS
# Functional mode holds scan_en and scan_mode by case analysis, and timing then gives their
# trees no slew at all, where sign-off reads one. Slew, capacitance and fanout are repaired with
# the case lifted, and the case is set again for timing.
proc repair_limits {} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    repair_design
    set_case_analysis 0 $controls
}
