# ==============================================================================
# floorplan.tcl : outline, macros, pins, grid and scan swap
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Every DFFHQNx* becomes an SDFHx* of the same drive and flavour after the floorplan, so
# the growth is counted in the starting utilization.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
}

foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area   [master_area [$db findMaster $tap_master]]

# Taps: a checkerboard at tap_distance, so one every two tap_distance in a
# row, and an end cap at both ends
set core_w    $core_width
set core_h    $core_height
set die_w     [expr {$core_w + 2 * $core_margin}]
set die_h     [expr {$core_h + 2 * $core_margin}]
set rows      [expr {int(round($core_h / $row_height))}]
set tap_count [expr {$rows * (int($core_w / (2 * $tap_distance)) + 2)}]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Core %.3f x %.3f um (%.4f:1), die %.3f x %.3f um" \
    $core_w $core_h [expr {$core_w / $core_h}] $die_w $die_h]
puts [format "Areas: cells %.1f, scan growth %.1f, taps %.1f (%d estimated), macros %.1f um2" \
    $cell_area $scan_area [expr {$tap_count * $tap_area}] $tap_count $macro_area]
puts [format "Starting utilization %.2f %% in the held outline (%.0f %% planned)" \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area + $tap_count * $tap_area) / ($core_w * $core_h)}] \
    [expr {100.0 * $core_utilization}]]

# ------------------------------------------------------------------------------
# Macros, pins and grid
# ------------------------------------------------------------------------------

source $flow_dir/$band_script
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set scan_step swap
source $flow_dir/scan.tcl

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
