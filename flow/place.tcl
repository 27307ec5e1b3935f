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
    trial   { set stage_input 2_floorplan;    set stage_output 3_spare_trial }
    default { error "place: PLACE_STAGE must be global, detail or trial" }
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

if {$place_stage in {global trial}} {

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
    # Slot select guide
    # --------------------------------------------------------------------------

    # Where FLOW_SLOT_GUIDE is set, the logic between the bitmap banks' read
    # data and the branch verdict registers (the slot select and the verdict
    # terms) is held in a region between the banks and the core's south
    # edge, where the branch ports and their registers are, so that the read
    # path runs straight down from the banks to the verdict registers.
    if {[info exists ::env(FLOW_SLOT_GUIDE)] && $::env(FLOW_SLOT_GUIDE) ne ""} {
        set slot_ends {u_branch.alarm_branch* u_branch.verdict_pass*}

        # Combinational cells in the fan-in of the verdict registers' D pins
        proc cone_back {pins} {
            set cells [dict create]
            set pending $pins
            while {[llength $pending]} {
                set iterm [lindex $pending end]
                set pending [lrange $pending 0 end-1]
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set inst [$driver getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
                    if {[dict exists $cells [$inst getName]]} continue
                    dict set cells [$inst getName] $inst
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend pending $input }
                    }
                }
            }
            return $cells
        }
        # Combinational cells that the bitmap banks' outputs reach
        proc cone_forward {insts} {
            set cells [dict create]
            set pending {}
            foreach inst $insts {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
                }
            }
            set seen [dict create]
            while {[llength $pending]} {
                set net [lindex $pending end]
                set pending [lrange $pending 0 end-1]
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
                    if {[dict exists $cells [$inst getName]]} continue
                    dict set cells [$inst getName] $inst
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                    }
                }
            }
            return $cells
        }

        set end_pins {}
        set end_regs 0
        foreach inst [$block getInsts] {
            foreach pattern $slot_ends {
                if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] ne ""} {
                    set d [$inst findITerm D]
                    if {$d ne "NULL"} { lappend end_pins $d; incr end_regs }
                }
            }
        }
        set banks {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
        }
        if {!$end_regs || [llength $banks] != 8} {
            error "place: slot guide found $end_regs verdict registers and [llength $banks] bitmap banks"
        }
        set back [cone_back $end_pins]
        set from [cone_forward $banks]
        set slot_cells {}
        dict for {name inst} $back {
            if {[dict exists $from $name]} { lappend slot_cells $inst }
        }

        set x0 {}; set x1 {}; set y0 {}
        foreach bank $banks {
            set box [$bank getBBox]
            if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
            if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
            if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
        }
        set core [$block getCoreArea]
        set x1 [expr {min($x1, [$core xMax])}]
        set slot_box [list $x0 [$core yMin] $x1 [expr {$y0 - round($macro_halo_y * $dbu)}]]
        set slot_region [odb::dbRegion_create $block slot_select]
        $slot_region setRegionType INCLUSIVE
        odb::dbBox_create $slot_region {*}$slot_box
        foreach inst $slot_cells { $slot_region addInst $inst }
        puts [format "Slot guide %.1f x %.1f um under the bitmap banks holds %d cells (%d in the verdict fan-in, %d behind the banks)" \
            [expr {double([lindex $slot_box 2] - [lindex $slot_box 0]) / $dbu}] \
            [expr {double([lindex $slot_box 3] - [lindex $slot_box 1]) / $dbu}] \
            [llength $slot_cells] [dict size $back] [dict size $from]]
    }

    # --------------------------------------------------------------------------
    # Spare groups
    # --------------------------------------------------------------------------

    # Where FLOW_SPARE_PLAN names a plan, its spare groups stand as fixed
    # cells after the macros and taps, so that placement, the tree, repair
    # and routing see them. The plan comes from a trial placement without
    # them (PLACE_STAGE=trial), which writes its DEF and ends.
    if {$place_stage eq "global" && [info exists ::env(FLOW_SPARE_PLAN)] && $::env(FLOW_SPARE_PLAN) ne ""} {
        source $flow_dir/spare_fixed.tcl
    }

    # --------------------------------------------------------------------------
    # Global placement
    # --------------------------------------------------------------------------

    global_placement -timing_driven -routability_driven -density $place_density

    if {$place_stage eq "trial"} {
        write_def $build_dir/$stage_output.def
        puts "Trial placement written for the spare plan"
        exit 0
    }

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

    # Data legs of the port registers (FLOW_PORT_DATA_LEGS): where a data
    # port's input buffer feeds a gate that drives a register's D pin (the
    # enable mux of a port register), that gate and its net to the D pin are
    # held, so that no repair puts a buffer between the mux and the register,
    # where it would delay the enable path too, and no repair changes the
    # mux's flavour. Hold delay then goes on the data leg ahead of the mux.
    if {[info exists ::env(FLOW_PORT_DATA_LEGS)] && $::env(FLOW_PORT_DATA_LEGS) ne ""} {
        set held_muxes 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set wanted 0
            foreach pattern $::env(FLOW_PORT_DATA_LEGS) {
                if {[string match $pattern $name]} { set wanted 1 }
            }
            if {!$wanted || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
            foreach load [[$bterm getNet] getITerms] {
                set buffer [$load getInst]
                foreach out [$buffer getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    foreach gate_in [[$out getNet] getITerms] {
                        if {![$gate_in isInputSignal]} continue
                        set gate [$gate_in getInst]
                        if {[regexp {^(SDFH|DFF|ICG)} [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} continue
                        foreach gate_out [$gate getITerms] {
                            if {![$gate_out isOutputSignal] || [$gate_out getNet] eq "NULL"} continue
                            set loads [[$gate_out getNet] getITerms]
                            set to_d 0
                            foreach end $loads {
                                if {[$end getInst] ne $gate && [[$end getMTerm] getName] eq "D"} { set to_d 1 }
                            }
                            if {$to_d && ![$gate isDoNotTouch]} {
                                $gate setDoNotTouch 1
                                [$gate_out getNet] setDoNotTouch 1
                                incr held_muxes
                            }
                        }
                    }
                }
            }
        }
        puts "Enable muxes of port registers held with their D nets: $held_muxes"
    }

    # The functional case analysis holds scan_en constant, which hides the
    # slew of its buffer tree from repair, so it is lifted for repair_design.
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $sdc_file
    repair_timing -setup
    set vt_margin 0
    if {[info exists ::env(VT_SETUP_MARGIN)] && $::env(VT_SETUP_MARGIN) ne ""} { set vt_margin $::env(VT_SETUP_MARGIN) }
    vt_repair_setup $vt_margin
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
# A warning lists its pins on the lines after it. The only unclocked
# registers allowed are the spare flops, whose clock pins are tied low; a
# warning that lists any other pin is a fault.
set warnings {}
foreach line [split $setup_log "\n"] {
    if {[string match "Warning:*" $line]} {
        lappend warnings [list $line {}]
    } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> pin]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
    }
}
foreach warning $warnings {
    lassign $warning line pins
    if {[string match "*unclocked register/latch pins*" $line] && [llength $pins]} {
        set others {}
        foreach pin $pins {
            if {![regexp {^spare_g\d+_sdf_\d+/CLK$} $pin]} { lappend others $pin }
        }
        if {![llength $others]} {
            puts "Unclocked spare flops, clock tied low: [llength $pins]"
            continue
        }
    }
    lappend faults "check_setup: $line"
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
if {[llength $macros] != $macro_count} {
    lappend faults "[llength $macros] macros found, $macro_count expected"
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
