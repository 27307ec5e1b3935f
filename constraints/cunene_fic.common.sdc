# ==============================================================================
# cunene_fic.common.sdc : environment and crossings of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Liberty limits stop at cell pins, so a port edge has no bound of its own.
# Outputs are held to 100 ps into the board load, which leaves repair a
# target and the receiver a clean edge.
set_max_transition 100 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays get twice the
# derate. A derivative with other macros names their masters before it
# sources these constraints.
if {![info exists sram_masters]} {
    set sram_masters {*/fakeram_256x128 */fakeram_256x64}
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells $sram_masters]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells $sram_masters]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Ring to main: toggle requests into two-flop synchronizers, and the held
# command, which is stable while its request is open. One main period bounds
# each path, so the command settles before its synchronized request is seen.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Main to ring: acknowledges, the snapshot request and the held snapshot, with
# the same bound.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
