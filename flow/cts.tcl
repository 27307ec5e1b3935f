# ==============================================================================
# cts.tcl : clock trees and post-tree timing repair
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_buffer {master} {
    if {![dict exists $::buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    dict get $::buffer_masters $master
}
set buffer_masters {}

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

read_db $build_dir/3_place_detail.odb
set sdc [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc]
read_sdc $sdc

# The delay cells are freed from the bar on *xp* cells, because hold repair
# needs about half the area with them.
set_dont_use [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}]
unset_dont_use [setting HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
vt_bar

source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M7] -clock M5-M6

if {[setting PRE_CTS_TCL ""] ne ""} { source $::env(PRE_CTS_TCL) }

# ------------------------------------------------------------------------------
# SRAM clock pins off their bank gates
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a macro tree of its own, which
# clocks the banks about 60 ps before their registers. The pins are taken off
# their bank gates while the register tree is built and put back after it.
set block [ord::get_db_block]
set bank_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![get_property [sta_pin $iterm] is_register_clock]} continue
        set gate {}
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        if {$gate eq ""} { error "SRAM clock pin [get_full_name [sta_pin $iterm]] has no bank gate" }
        lappend bank_pins [list $iterm $net $gate [$gate getMaster]]
    }
}

# Bank gates beside their macros
# A gate left 40 um from its macro gives the pin over 90 ps of slew at TT, so
# each gate is put on its macro's clock pin and legalized from there.
foreach item $bank_pins {
    lassign $item macro_pin net gate
    lassign [$macro_pin getAvgXY] found x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}
detailed_placement

foreach item $bank_pins { [lindex $item 0] disconnect }
puts "SRAM clock pins held off the tree: [llength $bank_pins]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set root_buffer  [setting CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L]
set tree_buffers [setting CTS_BUF_LIST {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]

# Unbounded, the tree builder spends up to a tenth of the period as skew on
# purpose, which took the skew to 76 ps against the 80 ps limit that must
# also hold the SRAMs' internal latency. The bound keeps the register skew
# near 55 ps, at the cost of a few ps of setup slack.
set max_skew     [setting CTS_MAX_SKEW 45]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $max_skew {*}[setting CTS_ARGS ""]

# The builder sizes a gate without load down to ICGx1, which cannot drive the
# macro pin, so each gate gets its own cell back and is held from then on.
set restored 0
foreach item $bank_pins {
    lassign $item macro_pin net gate master
    $macro_pin connect $net
    if {[$gate getMaster] ne $master} {
        $gate swapMaster $master
        incr restored
    }
}
puts "Bank gates given back their own cell: $restored"

# Small clocks
# A clock of a few registers can be left without any tree cell, which the
# clock checks refuse, so its port net gets one buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net  [[$block findBTerm [get_full_name $source]] getNet]
        set bare 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [get_property [sta_pin $load] is_register_clock]} { set bare 1 }
        }
        if {$bare} {
            set name [get_name $clock]
            insert_buffer -net [$net getName] -buffer_cell $root_buffer \
                -buffer_name clkbuf_root_$name -net_name clknet_root_$name
            puts "Clock $name had no tree: one $root_buffer inserted"
        }
    }
}

# ------------------------------------------------------------------------------
# Bank gates on the register tree
# ------------------------------------------------------------------------------

# The builder hangs each bank gate on a tree leaf like a register, and the
# gate then adds its own delay (about 60 ps at SS into the 25 fF macro pin) to
# the macro's clock. A gate is moved up the tree, one buffer at a time, to
# the input of the buffer that drives it, while that brings the macro pin
# closer to the earliest register. Each step adds one clock pin and a short
# wire to a net one level up, so the registers below it keep their timing.
estimate_parasitics -placement
set main_clock [get_clocks [setting CTS_MAIN_CLOCK clk]]
set earliest   {}
foreach pin [all_registers -clock $main_clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
}

set moved 0
foreach item $bank_pins {
    lassign $item macro_pin net gate master
    set gate_in {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [sta_pin $iterm] is_clock]} {
            set gate_in $iterm
        }
    }
    if {$gate_in eq ""} { error "bank gate [$gate getName] has no clock input" }

    set miss [expr {[get_property [sta_pin $macro_pin] arrival_max_rise] - $earliest}]
    for {set level 0} {$level < [setting CTS_BANK_GATE_LEVELS 2]} {incr level} {
        set driver {}
        foreach iterm [[$gate_in getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer [[$driver getMaster] getName]]} break
        set driver_in {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set driver_in $iterm }
        }
        set step [expr {[get_property [sta_pin $gate_in] arrival_max_rise] - [get_property [sta_pin $driver_in] arrival_max_rise]}]
        if {abs($miss - $step) >= abs($miss)} break
        $gate_in disconnect
        $gate_in connect [$driver_in getNet]
        set miss [expr {$miss - $step}]
        incr moved
    }
    $gate setDoNotTouch 1
}

estimate_parasitics -placement
puts "Bank gates moved up the tree: $moved steps for [llength $bank_pins] gates"
foreach item $bank_pins {
    puts [format "SRAM clock %-44s %7.1f ps (earliest register %.1f ps)" [get_full_name [sta_pin [lindex $item 0]]] \
        [get_property [sta_pin [lindex $item 0]] arrival_max_rise] $earliest]
}

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# Port delays follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup_margin [setting SETUP_SLACK_MARGIN 0] -hold_margin [setting HOLD_SLACK_MARGIN 10]
vt_repair_setup [setting VT_SETUP_MARGIN [setting SETUP_SLACK_MARGIN 0]] [setting HOLD_SLACK_MARGIN 10]
source $flow_dir/modes.tcl
repair_shift_hold $sdc [setting HOLD_SLACK_MARGIN 10]
detailed_placement
check_placement -verbose

if {[setting POST_CTS_TCL ""] ne ""} { source $::env(POST_CTS_TCL) }

# ------------------------------------------------------------------------------
# Reports and outputs
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
