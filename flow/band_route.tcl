# ==============================================================================
# band_route.tcl : detailed route of the macro band alone
# ==============================================================================

# A floorplan is judged before the whole block is routed: global routing
# counts capacity at its grid cells' edges and does not see access to the
# macros' M4 pins beside the short channel rows. This scratch session reads
# the database after global routing and its repair, with the timing views
# and constraints of the route stage, routes every net globally so that the
# guides see all the wiring, and then takes every net that reaches no macro
# pin out of the session and routes the rest in detail. Its DRC report is
# counted by pin channel by scripts/channel_report.py. Nothing of the session
# is kept.
#
# Without the timing views the router does not know the clock nets, and in
# such a session release 1.0's band alone left over a thousand markers,
# where it routes clean with them.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/cunene_fic_compact]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libs      $platform/lib/NLDM
set_thread_count [setting FLOW_THREADS 8]

# The fake SRAM views are typical-only, so one file serves both corners.
set macro_libs [lmap macro [setting FLOW_MACROS {fakeram_256x128 fakeram_256x64}] {string cat $libs/$macro.lib}]
define_corners slow fast
source $flow_dir/vt.tcl
foreach {corner name} {slow SS fast FF} {
    foreach file [concat [vt_corner_libraries $libs $name] $macro_libs] {
        read_liberty -corner $corner $file
    }
}

read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc]
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layers {M5 M6}

set bottom [setting MIN_ROUTING_LAYER M2]
set top    [setting MAX_ROUTING_LAYER M7]
set_routing_layers -signal $bottom-$top -clock M5-M6
set_global_routing_layer_adjustment $bottom-$top [setting GRT_LAYER_ADJUSTMENT 0.25]
global_route -verbose -allow_congestion

# ------------------------------------------------------------------------------
# Band nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set band 0
set left_out 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set reaches 1; break }
    }
    if {$reaches} {
        incr band
    } else {
        odb::dbNet_destroy $net
        incr left_out
    }
}
puts "band route: $band nets reach a macro pin, $left_out other nets taken out"
if {!$band} { error "band route: no net reaches a macro pin" }

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_file $build_dir/5_band_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {![file exists $drc_file]} { error "band route: the router wrote no DRC report" }
set stream [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "band route: $band band nets routed, $markers markers in $drc_file"
