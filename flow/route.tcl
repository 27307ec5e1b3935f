# ==============================================================================
# route.tcl : global route, antenna check, detailed route
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc report_slack {stage} {
    puts "Timing after $stage"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/cunene_fic]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libs      $platform/lib/NLDM
set_thread_count [setting FLOW_THREADS 8]

# The fake SRAM views are typical-only, so one file serves both corners.
set macro_libs [lmap macro [setting FLOW_MACROS {fakeram_256x128 fakeram_256x64}] {string cat $libs/$macro.lib}]
define_corners slow fast
source $flow_dir/vt.tcl
foreach {corner name} {slow SS fast FF} {
    set files [vt_corner_libraries $libs $name]
    foreach file [concat [setting [string toupper $corner]_LIB_FILES $files] $macro_libs] {
        read_liberty -corner $corner $file
    }
}

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set sdc [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The delay cells are freed from the bar on *xp* cells, because hold repair
# needs about half the area with them.
set_dont_use [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}]
unset_dont_use [setting HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
vt_bar

# M8 and M9 carry only the power mesh. The platform gives them no resistance,
# which stops any later analysis of the grid, so the extraction rules' values
# are set here.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layers {M5 M6}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set bottom [setting MIN_ROUTING_LAYER M2]
set top    [setting MAX_ROUTING_LAYER M7]
set_routing_layers -signal $bottom-$top -clock M5-M6
set_global_routing_layer_adjustment $bottom-$top [setting GRT_LAYER_ADJUSTMENT 0.25]

if {[setting PRE_GLOBAL_ROUTE_TCL ""] ne ""} { source $::env(PRE_GLOBAL_ROUTE_TCL) }

# Overflow is an error here: the route is never accepted congested.
set started [clock seconds]
if {[catch {global_route -guide_file $build_dir/5_1_grt.guide -verbose \
                -congestion_report_file $build_dir/5_1_grt_congestion.rpt} message]} {
    puts "Global route failed: $message"
    puts "Congestion is listed in $build_dir/5_1_grt_congestion.rpt"
    exit 1
}
puts "Global route took [expr {[clock seconds] - $started}] s"

estimate_parasitics -global_routing
report_slack "global route"

# Repair on global routes
if {![setting SKIP_INCREMENTAL_REPAIR 0]} {
    # scan_en is lifted from its case analysis for repair_design, as in
    # placement, so that its buffer tree meets the slew limit on real wires.
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_timing -setup_margin [setting SETUP_SLACK_MARGIN 0] -hold_margin [setting HOLD_SLACK_MARGIN 10]
    vt_repair_setup [setting VT_SETUP_MARGIN [setting SETUP_SLACK_MARGIN 0]] [setting HOLD_SLACK_MARGIN 10]
    source $flow_dir/modes.tcl
    repair_shift_hold $sdc [setting HOLD_SLACK_MARGIN 10]
    detailed_placement
    if {[catch {global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion.rpt} message]} {
        puts "Global route after repair failed: $message"
        exit 1
    }
    estimate_parasitics -global_routing
    report_slack "repair on global routes"
}
check_placement

write_db  $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
if {[setting GLOBAL_ROUTE_ONLY 0]} { exit 0 }

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so the
# check is expected to find nothing. Any violation stops the run unless a
# diode is named.
set violations [check_antennas -report_file $build_dir/5_1_antenna.rpt]
if {$violations > 0} {
    set diode [setting DIODE_CELL ""]
    if {$diode eq ""} { error "$violations antenna violations and no DIODE_CELL to repair them" }
    repair_antennas $diode -ratio_margin [setting ANTENNA_RATIO_MARGIN 30]
    check_placement
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

if {[setting PRE_DETAIL_ROUTE_TCL ""] ne ""} { source $::env(PRE_DETAIL_ROUTE_TCL) }

set started [clock seconds]
file delete $build_dir/5_route_drc.rpt
detailed_route -output_drc $build_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[setting DETAILED_ROUTE_ARGS ""]
puts "Detailed route took [expr {[clock seconds] - $started}] s"

set violations [check_antennas -report_file $build_dir/5_route_antenna.rpt]
if {$violations > 0} { error "$violations antenna violations after detailed route" }

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Markers that the router leaves are counted after the outputs are written, so
# that a failed run can still be inspected.
if {![file exists $build_dir/5_route_drc.rpt]} { error "the router wrote no DRC report ($build_dir/5_route_drc.rpt)" }
set stream  [open $build_dir/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "Router DRC markers: $markers"
if {$markers > 0} { error "$markers DRC markers after detailed route, listed in $build_dir/5_route_drc.rpt" }
