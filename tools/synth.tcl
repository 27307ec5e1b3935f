# ==============================================================================
# synth.tcl : synthesis of cunene_fic at the slow corner
# ==============================================================================

set top     cunene_fic
set results $::env(RESULTS_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF). The fakeram views are in ns and pF,
# so they are read last.
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}

# Plain rising-edge flops only, because the floorplan stage swaps each one for
# a scan flop: DFFHQx4 has no scan twin, and no scan flop has an asynchronous
# set or reset or a falling edge. Latches and scan flops are never inferred.
set barred {
    DFFHQx4_ASAP7_75t_L
    DFFASRHQNx1_ASAP7_75t_L
    DFFLQN*_ASAP7_75t_L
    DFFLQx4_ASAP7_75t_L
    SDFH*_ASAP7_75t_L
    SDFL*_ASAP7_75t_L
    DHL*_ASAP7_75t_L
    DLL*_ASAP7_75t_L
}

# The fractional drives (xp33 to xp67, x1p5) are barred in the router too,
# because their pins crowd the lower metals. Synthesis keeps to the same cells.
lappend barred *xp*_ASAP7_75t_L *x1p*_ASAP7_75t_L

set_dont_use $barred

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)

# Registers keep their names, their polarity and their count (constant and
# duplicate ones too), so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities
set_reset_inputs {rst_n ring_rst_n}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $results/1_synth_stages
write_netlist $results/1_synth.v

report_cell_usage
report_design_area
report_estimate
