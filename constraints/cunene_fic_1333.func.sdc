# ==============================================================================
# cunene_fic_1333.func.sdc : functional mode constraints of the 1.333 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set main_period 750
set ring_period 10000

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is idle in functional use. Holding scan_en low selects D at every scan
# flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cunene_fic.common.sdc]

# ------------------------------------------------------------------------------
# Main clock ports
# ------------------------------------------------------------------------------

set main [at_mean_arrival clk]

# Fill ingress
set fill_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] fill_id[*]}]
set_input_delay {*}$main -max 400 $fill_inputs
set_input_delay {*}$main -min 0   $fill_inputs

# Branch ingress
set branch_inputs [get_ports {br_valid br_target[*] br_tag[*]}]
set_input_delay {*}$main -max 355 $branch_inputs
set_input_delay {*}$main -min 0   $branch_inputs

# Ready and verdict outputs
set main_outputs [get_ports {fill_ready fill_verdict_* br_ready br_verdict_*}]
set_output_delay {*}$main -max 445 $main_outputs
set_output_delay {*}$main -min 0   $main_outputs

# Main reset, which has no budget of its own
set_input_delay {*}$main -max 0 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters only its reset synchronizer. Its path to
# the first stage is held to one main period from the mean clock arrival.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]

# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Ring bytes, reset and node strap
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_rst_n ring_node_id[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

# ring_rst_n is asynchronous and enters only its reset synchronizer. Its path
# to the first stage is held to one main period past the ring budget.
set_max_delay [expr {4000 + $main_period}] -ignore_clock_latency -from [get_ports ring_rst_n]

# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_main [expr {0.4 * $main_period}]
set scan_ring [expr {0.4 * $ring_period}]

# Chains 0 to 7 and the enable
set main_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$main -max $scan_main $main_scan_inputs
set_input_delay  {*}$main -min 0          $main_scan_inputs
set_output_delay {*}$main -max $scan_main $main_scan_outputs
set_output_delay {*}$main -min 0          $main_scan_outputs

# Chain 8
set_input_delay  {*}$ring -max $scan_ring [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0          [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $scan_ring [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0          [get_ports {scan_out[8]}]
