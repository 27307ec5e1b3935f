# ==============================================================================
# spare.tcl : spare-cell groups on the release 1.1 layout
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/spare]
set release   [setting SPARE_RELEASE $root_dir/build/eco]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set stage     5_3_spare_placed
set_thread_count [setting FLOW_THREADS 8]

read_db $release/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group plan
# ------------------------------------------------------------------------------

set plan_file $build_dir/spare.plan
set python [setting PYTHON_EXE python3]
set arguments [list --def $release/6_final.def --plan $plan_file]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    lappend arguments --lef $platform/lef/$lef
}
puts [exec $python $root_dir/scripts/spare_plan.py {*}$arguments 2>@1]

set groups {}
set plan_blocks {}
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "group"} {
        lappend groups [lrange $fields 1 3]
    } elseif {[lindex $fields 0] eq "block"} {
        lappend plan_blocks [lrange $fields 1 4]
    } elseif {![string match #* $line]} {
        error "spare: unparsed plan line: $line"
    }
}
close $stream

# The mix of one group: type label, master, count. NAND inputs tie high and
# all other inputs low, so each spare's output is defined.
set mix {
    inv1  INVx1_ASAP7_75t_L   2
    inv2  INVx2_ASAP7_75t_L   2
    buf2  BUFx2_ASAP7_75t_L   1
    buf4  BUFx4_ASAP7_75t_L   1
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2  NOR2x1_ASAP7_75t_L  3
    aoi22 AOI22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    xor2  XOR2x1_ASAP7_75t_L  1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    sdf   SDFHx1_ASAP7_75t_L  1
}

# ------------------------------------------------------------------------------
# Fill out, released cells locked
# ------------------------------------------------------------------------------

set fillers {}
set status {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master getWidth]]
    } else {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers
foreach inst [$block getInsts] { $inst setPlacementStatus LOCKED }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spares {}
set ties {}
foreach group $groups {
    lassign $group name x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set cells {}
    foreach {label master_name count} $mix {
        for {set index 0} {$index < $count} {incr index} { lappend cells spare_${name}_${label}_$index $master_name }
    }
    lappend cells spare_${name}_tiehi TIEHIx1_ASAP7_75t_L spare_${name}_tielo TIELOx1_ASAP7_75t_L
    foreach {cell master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        set inst [odb::dbInst_create $block $master $cell]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        if {[string match *_tie* $cell]} { lappend ties $inst } else { lappend spares $inst }
    }
}

# A group inside a placement region joins it, since the legalizer keeps every
# other cell out of a region
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach inst [concat $spares $ties] {
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
            }
        }
    }
}

# Sites where an earlier round found a spare's pins shut in by the held
# wiring are blocked, so that the legalizer puts the spare elsewhere
set blockages {}
foreach box $plan_blocks { lappend blockages [odb::dbBlockage_create $block {*}$box] }
set blocked_file [setting SPARE_BLOCKED ""]
if {$blocked_file ne "" && [file exists $blocked_file]} {
    set stream [open $blocked_file]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 5} { error "spare: unparsed blocked site: $line" }
        lassign $line cell x_min y_min x_max y_max
        lappend blockages [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    }
    close $stream
}

# Each group is legalized into the free sites round its place
detailed_placement -max_displacement [setting SPARE_MAX_DISPLACEMENT {12 6}]
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
set stream [open $build_dir/spare_sites.txt w]
foreach inst [concat $spares $ties] {
    set box [$inst getBBox]
    puts $stream [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $stream
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    } else {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------

foreach group $groups {
    set name [lindex $group 0]
    foreach level {hi lo} pin {H L} {
        set net [odb::dbNet_create $block spare_${name}_$level]
        $net setSigType SIGNAL
        [[$block findInst spare_${name}_tie$level] findITerm $pin] connect $net
    }
}
foreach inst $spares {
    regexp {^spare_(g\d+)_(\w+?)_\d+$} [$inst getName] -> group label
    set level [expr {$label eq "nand2" ? "hi" : "lo"}]
    set net [$block findNet spare_${group}_$level]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect $net
    }
}

foreach inst [concat $spares $ties] { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Released fillers come back where no spare stands, with their names. The
# finish stage fills what is left of the gaps.
set rows {}
foreach inst [concat $spares $ties] {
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

# Each spare's move from its group's place, and the fillers it replaced
set report [open $build_dir/spare_cells.rpt w]
puts $report "# cell master x_um y_um group_x_um group_y_um move_um"
set worst 0.0
foreach inst [concat $spares $ties] {
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    set place [lsearch -index 0 -inline $groups $group]
    lassign [$inst getLocation] x y
    set move [expr {abs($x / double($dbu) - [lindex $place 1]) + abs($y / double($dbu) - [lindex $place 2])}]
    set worst [expr {max($worst, $move)}]
    puts $report [format "%-28s %-22s %9.3f %9.3f %9.3f %9.3f %6.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $place 1] [lindex $place 2] $move]
}
puts $report "# fillers replaced: name master x y spare"
foreach filler $replaced { puts $report "filler $filler" }
close $report

# The list of the frozen check: the spare flops under except, each with its
# reason, and every added cell and replaced filler as a comment, since the
# check counts neither under placement
set frozen [open $build_dir/5_3_spare.frozen.toml w]
puts $frozen "# Written by flow/spare.tcl: the cells that the spare base adds to release"
puts $frozen "# 1.1 and the fillers that give way to them, each with its reason"
puts $frozen ""
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach inst $spares {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        puts $frozen [format "    %-24s # spare flop, clock tied low, counted as an added register of the tree" \"[$inst getName]\",]
    }
}
puts $frozen "\]"
puts $frozen ""
puts $frozen "# No hold buffer is added: the tie wires leave every slack of release 1.1."
puts $frozen "# Spares and tie cells added, each a cell of its group's mix at the group's place:"
foreach inst [concat $spares $ties] {
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    lassign [$inst getLocation] x y
    puts $frozen [format "#   %-26s %-22s group %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $frozen "# Fillers replaced, each by the spare on its site:"
foreach filler $replaced {
    lassign $filler name master_name x y spare
    puts $frozen [format "#   %-24s %-22s by %s" $name $master_name $spare]
}
close $frozen

puts "spare: [llength $groups] groups, [llength $spares] spares and [llength $ties] tie cells placed,\
    [llength $replaced] fillers replaced, largest move [format %.2f $worst] um"
