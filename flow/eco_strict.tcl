# ==============================================================================
# eco_strict.tcl : strict-window cone swap on the release 1.0 layout
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc annotate {} {
    set file [file join $::build_dir strict_[pid].spef]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
    file delete $file
}

# Setup slack at the slow corner and hold slack at the fast one, in ps
proc endpoint_slack {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return {- -} }
    set result {}
    foreach {delay corner} {max slow min fast} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            lappend result unconstrained
        } else {
            lappend result [format %.1f [get_property $path slack]]
        }
    }
    return $result
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL"} { set net [$bterm getNet] }
    }
    if {$net eq "NULL"} { error "ECO: no net $name in the layout" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc single_input {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Walks back from a pin through buffers and inverters, and returns the clock
# port or the clock gate that it reaches, as {port NAME} or {gate INST}.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [list gate $inst] }
        if {![single_input $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_domain {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [clock_source $iterm]
        if {[lindex $source 0] ne "gate"} { return [lindex $source 1] }
        set iterm [[lindex $source 1] findITerm CLK]
    }
    return ""
}

# Scan inputs and the scan output reached from a net through buffers and
# inverters, each with the inverters on the way
proc scan_reach {net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier]} {
        lassign [lindex $frontier end] current inversions
        set frontier [lrange $frontier 0 end-1]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[single_input $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                    dict set seen [$output getName] 1
                    lappend frontier [list $output [expr {$inversions + [string match *INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# Every chain as {flops inversions}, traced from its scan input
proc trace_chains {} {
    set chains {}
    for {set chain 0} {[set port [$::block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        set net [$port getNet]
        set flops {}
        set inversions 0
        while 1 {
            set reached [scan_reach $net]
            set next [lsearch -all -inline -index 0 $reached flop]
            set out  [lsearch -all -inline -index 0 $reached port]
            if {[llength $next] == 1 && ![llength $out]} {
                lassign [lindex $next 0] kind inst extra
                lappend flops $inst
                incr inversions [expr {1 + $extra}]
                set net [[$inst findITerm QN] getNet]
            } elseif {![llength $next] && [llength $out] == 1} {
                incr inversions [lindex $out 0 2]
                break
            } else {
                error "ECO: chain $chain is broken after [llength $flops] flops"
            }
        }
        lappend chains [list $flops $inversions]
    }
    return $chains
}

# Legalizes the new cells with every released cell locked
proc legalize_new {released} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/eco]
set release   [setting ECO_RELEASE $root_dir/build/cunene_fic]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libs      $platform/lib/NLDM
set stage     5_2_strict
set_thread_count [setting FLOW_THREADS 8]

# The fake SRAM views are typical-only, so one file serves both corners.
set macro_libs [list $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib]
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend files [lindex [lsort [glob $libs/asap7sc7p5t_${group}_LVT_${name}_nldm_*.lib*]] 0]
    }
    foreach file [concat $files $macro_libs] {
        read_liberty -corner $corner $file
    }
    set cell_libs($corner) $files
}

# The final layout of release 1.0 is the start, with its fill, so that every
# filler that the new cells leave alone keeps its name and place.
read_db $release/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1
read_sdc [setting FLOW_SDC $root_dir/constraints/cunene_fic.func.sdc]
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

set plan_file $build_dir/$stage.cones.plan
set python [setting PYTHON_EXE python3]
set arguments [list --old $release/1_synth.v --new $build_dir/1_synth.v --layout $release/6_final.v \
    --plan $plan_file --report $build_dir/$stage.cones.rpt]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    lappend arguments --lef $platform/lef/$lef
}
foreach liberty $cell_libs(slow) { lappend arguments --liberty $liberty }
puts [exec $python $root_dir/scripts/eco_cones.py {*}$arguments 2>@1]

set plan_nets      {}
set plan_cells     {}
set plan_registers {}
set plan_swaps     {}
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net      { lappend plan_nets [lindex $fields 1] }
        cell     { lappend plan_cells [lrange $fields 1 end] }
        register { lappend plan_registers [lrange $fields 1 end] }
        swap     { lappend plan_swaps [lrange $fields 1 end] }
        default  { if {![string match #* $line]} { error "ECO: unparsed plan line: $line" } }
    }
}
close $stream

# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------

annotate
set slack_before {}
foreach swap $plan_swaps {
    lassign $swap name pin
    dict set slack_before $name/$pin [endpoint_slack $name/$pin]
    report_checks -to [get_pins $name/$pin] -path_delay max -corner slow -fields {slew cap} -digits 1
    report_checks -to [get_pins $name/$pin] -path_delay min -corner fast -fields {slew cap} -digits 1
}

# ------------------------------------------------------------------------------
# Fill and the state before the edits
# ------------------------------------------------------------------------------

set fillers {}
set cells_before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master getWidth]]
    } else {
        dict set cells_before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 [setting GRT_LAYER_ADJUSTMENT 0.25]
global_route -start_incremental

# ------------------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------------------

set added {}
foreach name $plan_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} { error "ECO: net $name exists already" }
}
foreach cell $plan_cells {
    set connections [lassign $cell name master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [net_named $net]
    }
    lappend added $inst
}

# New registers are scan flops from the start, as the floorplan swaps them
set new_registers {}
foreach register $plan_registers {
    lassign $register name master_name data output clock_kind clock_name
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_L$} $master_name -> drive]} {
        error "ECO: new register $name ($master_name) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    [$inst findITerm D] connect [net_named $data]
    [$inst findITerm QN] connect [net_named $output]
    lappend added $inst
    lappend new_registers [list $inst $clock_kind $clock_name]
}

# A changed endpoint keeps the hold buffers in front of it, and the new cone
# drives the first of them.
set released_nets {}
foreach swap $plan_swaps {
    lassign $swap name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no endpoint cell $name" }
    set iterm [$inst findITerm $pin]
    while 1 {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getBTerms]]} break
        if {[llength [input_pins $net]] != 1 || ![regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} break
        set iterm [[$driver getInst] findITerm A]
    }
    lappend released_nets [list [$iterm getNet] $name]
    $iterm disconnect
    $iterm connect [net_named $net_name]
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Removes the logic that drove a net once nothing reads it. Registers, clock
# gates, macros and port nets stay.
set removed {}
proc remove_dead {net endpoint} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[regexp {^(SDF|DFF|ICG|fakeram|TAPCELL)} [[$inst getMaster] getName]]} return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend ::removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] $endpoint]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead $input $endpoint }
    }
}
foreach released $released_nets { remove_dead {*}$released }

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that drive its inputs and
# read its outputs, and is then legalized with every other cell locked.
set known {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set neighbours {}
            if {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                if {$driver ne ""} { lappend neighbours [$driver getInst] }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } else {
                foreach term [input_pins $net] { lappend neighbours [$term getInst] }
            }
            foreach other $neighbours {
                if {[dict exists $known [$other getName]]} {
                    lappend points [dict get $known [$other getName]]
                } elseif {[dict exists $cells_before [$other getName]]} {
                    lappend points [centre $other]
                }
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set known [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $added {
    if {![dict exists $known [$inst getName]]} { error "ECO: no place found for [$inst getName]" }
    lassign [dict get $known [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

legalize_new $cells_before

# ------------------------------------------------------------------------------
# Scan and clock of the new registers
# ------------------------------------------------------------------------------

# Each new flop goes into the chain of its own clock next to its nearest
# chained flop, ahead of that flop's successor, so that no chain end moves.
foreach register $new_registers {
    lassign $register inst clock_kind clock_name
    if {$clock_kind eq "port"} {
        set domain $clock_name
        set source [list port $clock_name]
    } else {
        set gate [$block findInst $clock_name]
        if {$gate eq "NULL"} { error "ECO: no clock gate $clock_name" }
        set domain [clock_domain [$gate findITerm CLK]]
        set source [list gate $gate]
    }
    set place [centre $inst]

    # Clock: the leaf net of the nearest flop under the same gate or branch
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        set clock [$other findITerm CLK]
        if {[clock_source $clock] ne $source} continue
        set gap [distance $place [centre $other]]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other $gap] }
    }
    if {$best eq ""} { error "ECO: no flop under the clock source of [$inst getName]" }
    set clock_net [[[lindex $best 0] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    puts "ECO clock: [$inst getName] on [$clock_net getName], beside [[lindex $best 0] getName]"

    # Scan
    set best ""
    foreach chain [trace_chains] {
        set flops [lindex $chain 0]
        if {[clock_domain [[lindex $flops 0] findITerm CLK]] ne $domain} continue
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set gap [distance $place [centre [lindex $flops $index]]]
            if {$best eq "" || $gap < [lindex $best 2]} { set best [list $flops $index $gap] }
        }
    }
    if {$best eq ""} { error "ECO: no chain of clock $domain" }
    lassign $best flops index
    set neighbour [lindex $flops $index]
    if {$index == [llength $flops] - 1} {
        set successor $neighbour
    } else {
        set successor [lindex $flops [expr {$index + 1}]]
    }
    set scan_in [$successor findITerm SI]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $scan_net
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts "ECO scan: [$inst getName] in the $domain chain ahead of [$successor getName]"
}
global_connect

# ------------------------------------------------------------------------------
# Electrical repair of the new nets
# ------------------------------------------------------------------------------

# The copied gates keep the drives that synthesis chose for their old wires,
# and a new net can now span the block. Every released cell and net is held,
# so that the repair only sizes new gates and buffers new nets.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} { lappend held $inst }
}
foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]]} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -slew_margin [setting ECO_SLEW_MARGIN 10] -cap_margin [setting ECO_CAP_MARGIN 10]
foreach object $held { $object setDoNotTouch 0 }

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend added $inst }
}
legalize_new $cells_before

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of every net whose pins changed, moved or went are routed anew
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq $pins} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
global_route -end_incremental

set drc $build_dir/${stage}_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[setting DETAILED_ROUTE_ARGS ""]

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, as
# in the routing stage, so a violation stops the stage unless a diode is named.
set violations [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
if {$violations > 0} {
    set diode [setting DIODE_CELL ""]
    if {$diode eq ""} { error "$violations antenna violations after the ECO route and no DIODE_CELL to repair them" }
    repair_antennas $diode -ratio_margin [setting ANTENNA_RATIO_MARGIN 30]
    detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        {*}[setting DETAILED_ROUTE_ARGS ""]
    set violations [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
    if {$violations > 0} { error "$violations antenna violations after the antenna repair" }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Released fillers come back where no new cell stands. The finish stage
# fills what is left of the gaps.
set rows {}
foreach inst $added {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set masters {}
set replaced {}
foreach filler $fillers {
    lassign $filler name master_name x y orient width
    set covered ""
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set covered [lindex $span 2]
                break
            }
        }
    }
    if {$covered ne ""} {
        lappend replaced [list $name $master_name $x $y $covered]
        continue
    }
    if {![dict exists $masters $master_name]} { dict set masters $master_name [$db findMaster $master_name] }
    set inst [odb::dbInst_create $block [dict get $masters $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

# Written from this database, in the format of the table of global placement
set chains [trace_chains]
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain [$inst getName] [clock_domain [$inst findITerm CLK]]
    }
}

# A flop whose D comes through buffers or inverters only from a flop of the
# other clock or from a reset port is a synchronizer first stage.
set first_stage [dict create]
foreach name [dict keys $domain] {
    set net [[[$block findInst $name] findITerm D] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set port [lsearch -inline [lmap bterm [$net getBTerms] {$bterm getName}] *rst_n]
        if {$port ne ""} {
            dict set first_stage $name $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        if {[dict exists $domain [$source getName]]} {
            if {[dict get $domain [$source getName]] ne [dict get $domain $name]} {
                dict set first_stage $name [$source getName]
            }
            break
        }
        if {![single_input $source]} break
        set net [[$source findITerm A] getNet]
    }
}

set scan_en_loads 0
set scan_en_levels 0
set scan_en_masters {}
set level_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
                dict set scan_en_masters [[$inst getMaster] getName] 1
            } else {
                incr scan_en_loads
            }
        }
    }
    if {[llength $next]} { incr scan_en_levels }
    set level_nets $next
}

set report [open $build_dir/$stage.scan.rpt w]
puts $report "Scan chains of cunene_fic, traced in the database of the strict-window ECO"
puts $report ""
puts $report [format "%-6s %-9s %-12s %-13s %6s  %-9s" chain clock scan_in scan_out flops inversion]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] flops inversions
    puts $report [format "%-6d %-9s %-12s %-13s %6d  %-9s" $chain \
        [dict get $domain [[lindex $flops 0] getName]] "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $flops] [expr {$inversions % 2 ? "odd" : "even"}]]
}
puts $report ""
puts $report "scan_en drives $scan_en_loads pins through $scan_en_levels levels of [join [dict keys $scan_en_masters] {, }]"
puts $report ""
puts $report "Synchronizer first stages (never at a chain end):"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain 0]
    set position 0
    foreach inst $flops {
        if {[dict exists $first_stage [$inst getName]]} {
            puts $report [format "  chain %d position %d of %d: %s (from %s)" $chain $position \
                [llength $flops] [$inst getName] [dict get $first_stage [$inst getName]]]
        }
        incr position
    }
    if {[dict exists $first_stage [[lindex $flops end] getName]]} {
        error "ECO: chain $chain ends on a synchronizer first stage"
    }
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    puts $report ""
    puts $report "Chain $chain, from scan_in\[$chain\]:"
    foreach inst [lindex $chains $chain 0] {
        puts $report "  [$inst getName]"
    }
}
close $report

# ------------------------------------------------------------------------------
# Timing after and the ECO report
# ------------------------------------------------------------------------------

annotate
set endpoints [lmap swap $plan_swaps {string cat [lindex $swap 0] / [lindex $swap 1]}]
foreach register $new_registers {
    lappend endpoints "[[lindex $register 0] getName]/D"
}
foreach endpoint $endpoints {
    report_checks -to [get_pins $endpoint] -path_delay max -corner slow -fields {slew cap} -digits 1
    report_checks -to [get_pins $endpoint] -path_delay min -corner fast -fields {slew cap} -digits 1
}
foreach register $new_registers {
    set output [get_pins "[[lindex $register 0] getName]/QN"]
    report_checks -from $output -path_delay max -corner slow -fields {slew cap} -digits 1
    report_checks -from $output -path_delay min -corner fast -fields {slew cap} -digits 1
}

set report [open $build_dir/$stage.eco.rpt w]
puts $report "Strict-window ECO on the final layout of release 1.0"
puts $report ""
puts $report [format "%-36s %6d" "registers added" [llength $new_registers]]
puts $report [format "%-36s %6d" "endpoints whose cone changed" [llength $plan_swaps]]
puts $report [format "%-36s %6d" "cells added" [llength $added]]
puts $report [format "%-36s %6d" "cells removed" [llength $removed]]
puts $report [format "%-36s %6d" "fillers replaced by new cells" [llength $replaced]]
puts $report [format "%-36s %6d" "nets rerouted or routed new" [llength $rerouted]]
puts $report [format "%-36s %6d" "size of the change (added + removed)" [expr {[llength $added] + [llength $removed]}]]
puts $report ""
puts $report "Slack of the changed paths in ps (setup at SS, hold at FF), before and after:"
puts $report ""
puts $report [format "  %-58s %9s %9s %9s %9s" endpoint "setup" "setup" "hold" "hold"]
puts $report [format "  %-58s %9s %9s %9s %9s" "" before after before after]
foreach endpoint $endpoints {
    set before {- -}
    if {[dict exists $slack_before $endpoint]} { set before [dict get $slack_before $endpoint] }
    set after [endpoint_slack $endpoint]
    puts $report [format "  %-58s %9s %9s %9s %9s" $endpoint [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
puts $report ""
puts $report "Cells added:"
foreach inst $added {
    puts $report [format "  %-48s %-26s %8d %8d" [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts $report ""
puts $report "Cells removed, with the endpoint whose old cone held them:"
foreach cell $removed {
    puts $report [format "  %-48s %-26s %8d %8d  %s" {*}$cell]
}
puts $report ""
puts $report "Fillers replaced, with the new cell on their sites:"
foreach cell $replaced {
    puts $report [format "  %-48s %-26s %8d %8d  %s" {*}$cell]
}
puts $report ""
puts $report "Nets rerouted or routed new:"
foreach net [lsort $rerouted] {
    puts $report "  $net"
}
close $report
# The released cells that leave the frozen placement, as the sign-off of the
# ECO takes them. The frozen check does not compare fill and takes no added
# cell under placement, so the new cells and the fillers they replace are
# listed as comments, for the record.
set stream [open $build_dir/$stage.frozen.toml w]
puts $stream "# Written by flow/eco_strict.tcl: the cells that the strict-window ECO adds and"
puts $stream "# removes, each with its reason"
puts $stream ""
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach cell $removed {
    puts $stream [format "    %-24s # dead once the new cone of %s was in" "\"[lindex $cell 0]\"," [lindex $cell 4]]
}
puts $stream "\]"
puts $stream ""
puts $stream "# Cells added, gates of the new cones and new scan flops:"
foreach inst $added {
    puts $stream [format "#   %-46s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $stream ""
puts $stream "# Fillers removed from the sites of the new cells:"
foreach cell $replaced {
    puts $stream [format "#   %-20s under %s" [lindex $cell 0] [lindex $cell 4]]
}
close $stream

puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $replaced] fillers replaced,\
      [llength $rerouted] nets rerouted"

if {![file exists $drc]} { error "the router wrote no DRC report ($drc)" }
set stream  [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "Router DRC markers: $markers"
if {$markers > 0} { error "$markers DRC markers after the ECO route, listed in $drc" }
