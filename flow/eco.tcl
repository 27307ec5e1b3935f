# ==============================================================================
# eco.tcl : timing ECO round on the routed database
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc annotate {spef_files} {
    if {[llength $spef_files]} {
        foreach {corner file} $spef_files { read_spef -corner $corner $file }
        return
    }
    set file [file join $::build_dir eco_[pid].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
    file delete $file
}

proc report_slack {stage} {
    puts "Timing $stage"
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

read_db $build_dir/[setting ECO_FROM 5_route].odb
set ::clock_tree_built 1
read_sdc [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc]
set_propagated_clock [all_clocks]

# The delay cells are freed from the bar on *xp* cells, because hold repair
# needs about half the area with them.
set_dont_use [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}]
unset_dont_use [setting HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
vt_bar

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sign-off's own parasitics, one file for each corner, when given
set spef_files {}
if {[setting ECO_SPEF_SLOW ""] ne "" && [setting ECO_SPEF_FAST ""] ne ""} {
    set spef_files [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
}
annotate $spef_files
report_slack "before the ECO"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
remove_fillers

# Every cell and every net's pins, to find what the edits touch
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
vt_repair_setup [setting VT_SETUP_MARGIN [setting SETUP_SLACK_MARGIN 0]]
vt_swap_named_cone
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0]
source $flow_dir/modes.tcl
repair_shift_hold [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc] [setting ECO_HOLD_MARGIN 0]

# Where ECO_SRAM_HOLD_UNCERTAINTY is set, in ps, the SRAM clock pins get that
# hold uncertainty in place of the constraints' own while hold is repaired
# once more, so that the SRAM inputs keep the extra hold margin that the
# SRAMs' internal clock latency needs at FF (Cunene-FIC Specification,
# section 15.6). Nothing else sees it, and it is lifted before routing.
set sram_hold [setting ECO_SRAM_HOLD_UNCERTAINTY ""]
set sram_clock_pins {}
if {$sram_hold ne ""} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_register_clock]} { lappend sram_clock_pins $pin }
        }
    }
    if {![llength $sram_clock_pins]} { error "ECO: no SRAM clock pin found for ECO_SRAM_HOLD_UNCERTAINTY" }
    set_clock_uncertainty -hold $sram_hold $sram_clock_pins
    puts "SRAM clock pins with $sram_hold ps of hold uncertainty: [llength $sram_clock_pins]"
    report_worst_slack -min
    repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0]
}

# Hold repair can leave a few ends in every round. Each one left gets a delay
# cell of its own in front of its pin.
set delay_cell [setting ECO_HOLD_CELL HB2xp67_ASAP7_75t_L]
set mended 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= 0} continue
    if {[get_property $pin is_port]} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name hold_eco -net_name net_hold_eco
    incr mended
}
puts "Hold ends mended by hand: $mended"
if {[llength $sram_clock_pins]} {
    unset_clock_uncertainty -hold $sram_clock_pins
    report_worst_slack -min
}

# Only new and resized cells move; the rest are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed or moved are routed anew
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} { set touched 1 }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Nets routed anew: $rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set bottom [setting MIN_ROUTING_LAYER M2]
set top    [setting MAX_ROUTING_LAYER M7]
set drc    $build_dir/[setting ECO_TO 5_2_eco]_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[setting DETAILED_ROUTE_ARGS ""]

set violations [check_antennas]
if {$violations > 0} { error "$violations antenna violations after the ECO route" }

if {$fillers > 0} {
    filler_placement [setting FILL_CELLS {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}]
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $build_dir/[setting ECO_TO 5_2_eco].odb
write_def $build_dir/[setting ECO_TO 5_2_eco].def

annotate {}
report_slack "after the ECO"

if {![file exists $drc]} { error "the router wrote no DRC report ($drc)" }
set stream  [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "Router DRC markers: $markers"
if {$markers > 0} { error "$markers DRC markers after the ECO route, listed in $drc" }
