# ==============================================================================
# modes.tcl : hold repair in scan shift mode
# ==============================================================================

# Chains stitched by location have flop-to-flop links with no logic between
# them, which the functional constraints never time, since scan_en is held
# at 0 there. Where FLOW_SHIFT_SDC names the shift constraints, hold is also
# repaired against them, and the functional constraints are read back after.
# A shift-only hold buffer sits on a scan input, which functional timing
# does not reach through the held scan mux.
proc repair_shift_hold {func_sdc margin} {
    if {![info exists ::env(FLOW_SHIFT_SDC)] || $::env(FLOW_SHIFT_SDC) eq ""} return
    read_sdc $::env(FLOW_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    puts "Shift mode hold before repair"
    report_worst_slack -min
    repair_timing -hold -hold_margin $margin
    puts "Shift mode hold after repair"
    report_worst_slack -min
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
