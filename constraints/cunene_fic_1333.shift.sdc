# ==============================================================================
# cunene_fic_1333.shift.sdc : scan shift mode constraints of the 1.333 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 5000
set main_period  750

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds scan_en high, which opens every clock gate, selects the scan
# input of every flop and holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cunene_fic.common.sdc]

# ------------------------------------------------------------------------------
# Main clock ports
# ------------------------------------------------------------------------------

set main    [at_mean_arrival clk]
set outside [expr {0.4 * $shift_period}]

# Fill and branch ingress, main reset, enable and chains 0 to 7
set main_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] fill_id[*] br_valid br_target[*] br_tag[*] rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main -max $outside $main_inputs
set_input_delay {*}$main -min 0        $main_inputs

# rst_n is asynchronous and enters only its reset synchronizer. Its path to
# the first stage is held to one functional main period past the port budget.
set_max_delay [expr {$outside + $main_period}] -ignore_clock_latency -from [get_ports rst_n]

# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Ready and verdict outputs and chains 0 to 7
set main_outputs [get_ports {fill_ready fill_verdict_* br_ready br_verdict_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main -max $outside $main_outputs
set_output_delay {*}$main -min 0        $main_outputs

# ------------------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Ring bytes, reset, node strap and chain 8
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_rst_n ring_node_id[*] scan_in[8]}]
set_input_delay {*}$ring -max $outside $ring_inputs
set_input_delay {*}$ring -min 0        $ring_inputs

# ring_rst_n is asynchronous and enters only its reset synchronizer. Its path
# to the first stage is held to one functional main period past the budget.
set_max_delay [expr {$outside + $main_period}] -ignore_clock_latency -from [get_ports ring_rst_n]

# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[8]}]
set_output_delay {*}$ring -max $outside $ring_outputs
set_output_delay {*}$ring -min 0        $ring_outputs
