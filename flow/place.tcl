# ==============================================================================
# place.tcl : taps, global and detailed placement, hard checks
# ==============================================================================

set place_stage global
if {[info exists ::env(PLACE_STAGE)]} {
    set place_stage $::env(PLACE_STAGE)
}
switch $place_stage {
    global  { set stage_input 2_floorplan;    set stage_output 3_place_global }
    detail  { set stage_input 3_place_global; set stage_output 3_place_detail }
    default { error "place: PLACE_STAGE must be global or detail" }
}

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc_file $root_dir/constraints/cunene_fic.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}

# Every SDC line must match what it names, so the messages of the read are
# kept and searched.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
set sdc_faults {}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|does nothing|matches nothing|no objects} $line]} {
        lappend sdc_faults $line
    }
}

if {$place_stage eq "global"} {

    # --------------------------------------------------------------------------
    # Taps
    # --------------------------------------------------------------------------

    tapcell \
        -distance       $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master  $tap_master \
        -halo_width_x   $macro_halo_x \
        -halo_width_y   $macro_halo_y
    global_connect

    # --------------------------------------------------------------------------
    # Ring guide
    # --------------------------------------------------------------------------

    # Left free, the placer draws the ring node and the crossing toward the
    # tag banks that their write data feeds, into the pin channels and 100 um
    # from the ring pins, and the ring clock tree then spans half the block.
    # A region next to the ring pins on the west edge holds the ring clock's
    # registers and both modules.
    set ring_y 0
    set ring_pins 0
    foreach bterm [$block getBTerms] {
        if {[string match ring_* [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            set ring_y [expr {$ring_y + $y}]
            incr ring_pins
        }
    }
    set ring_y     [expr {double($ring_y) / $ring_pins / $dbu}]
    set core       [$block getCoreArea]
    set ring_box   [list [$core xMin] \
                         [expr {round(($ring_y - $ring_guide_h / 2) * $dbu)}] \
                         [expr {[$core xMin] + round($ring_guide_w * $dbu)}] \
                         [expr {round(($ring_y + $ring_guide_h / 2) * $dbu)}]]
    set ring_region [odb::dbRegion_create $block ring_west]
    $ring_region setRegionType INCLUSIVE
    odb::dbBox_create $ring_region {*}$ring_box

    set ring_cells [dict create]
    foreach inst [get_cells -quiet [list u_ring_node.* u_ring_cdc.*]] {
        dict set ring_cells [get_full_name $inst] 1
    }
    foreach inst [all_registers -clock ring_clk -cells] {
        dict set ring_cells [get_full_name $inst] 1
    }
    foreach name [dict keys $ring_cells] {
        $ring_region addInst [$block findInst $name]
    }
    puts [format "Ring guide %.1f x %.1f um at y = %.1f um holds %d cells" \
        $ring_guide_w $ring_guide_h $ring_y [dict size $ring_cells]]

    # --------------------------------------------------------------------------
    # Global placement
    # --------------------------------------------------------------------------

    global_placement -timing_driven -routability_driven -density $place_density

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    set scan_step stitch
    source $flow_dir/scan.tcl

} else {

    # --------------------------------------------------------------------------
    # Repair and detailed placement
    # --------------------------------------------------------------------------

    # Ports get buffers only now, because stitching moves each scan_out
    # port onto the last flop of its chain. Each net between a port and its
    # buffer is held, or repair can rebuild logic straight onto the port.
    buffer_ports -inputs -outputs
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            $net setDoNotTouch 1
        }
    }

    # The functional case analysis holds scan_en constant, which hides the
    # slew of its buffer tree from repair, so it is lifted for repair_design.
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $sdc_file
    repair_timing -setup
    detailed_placement
    optimize_mirroring
    detailed_placement
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Hard checks
# ------------------------------------------------------------------------------

set faults $sdc_faults

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -no_input_delay -no_output_delay
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
    if {[string match "Warning:*" $line]} {
        lappend faults "check_setup: $line"
    }
}

# Macros: fixed, inside the core, on the manufacturing grid, no overlap
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 16} {
    lappend faults "[llength $macros] macros found, 16 expected"
}

# Supply pins: each one on its net, and each net one connected grid
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
            if {$open_supply <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supply > 10} {
    lappend faults "[expr {$open_supply - 10}] more supply pins are unconnected"
}
# Cells sit on the rails only once they are legal
set grid_options {}
if {$place_stage eq "global"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend faults "grid of $net: $message"
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    error "place: [llength $faults] hard check(s) failed in $stage_output"
}
puts "Hard checks passed in $stage_output"

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db  $build_dir/$stage_output.odb
write_def $build_dir/$stage_output.def

if {$place_stage eq "detail"} {
    write_verilog $build_dir/$stage_output.v

    # Placed timing, ideal clocks, slow corner
    estimate_parasitics -placement
    set report_file $build_dir/$stage_output.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap fanout} > $report_file
    report_checks -path_delay min -group_path_count 5 -format full >> $report_file
    foreach report {report_tns report_wns {report_worst_slack -max} {report_worst_slack -min} report_design_area} {
        {*}$report
        {*}$report >> $report_file
    }

    # Congestion estimate from a global route that is not saved
    global_route -allow_congestion -verbose -congestion_report_file $build_dir/$stage_output.congestion.rpt
}
