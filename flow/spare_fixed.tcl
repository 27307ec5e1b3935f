# ==============================================================================
# spare_fixed.tcl : spare groups as fixed cells before global placement
# ==============================================================================

# Sourced by place.tcl. FLOW_SPARE_PLAN names the plan of
# scripts/spare_plan.py --early: each cell on a legal site. NAND inputs tie
# high and all other inputs low, so each spare's output is defined, and the
# spare flops' clock, data, scan input and scan enable are tied low.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_cells {}
set spare_groups {}
set stream [open $::env(FLOW_SPARE_PLAN)]
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        group { lappend spare_groups [lindex $fields 1] }
        cell  {
            if {[llength $fields] != 6} { error "spare: unparsed plan line: $line" }
            lappend spare_cells [lrange $fields 1 5]
        }
        default {
            if {![string match #* $line]} { error "spare: unparsed plan line: $line" }
        }
    }
}
close $stream
if {![llength $spare_groups] || ![llength $spare_cells]} { error "spare: the plan holds no groups" }

set spare_insts {}
foreach cell $spare_cells {
    lassign $cell name master_name x y orient
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} { error "spare: no master $master_name" }
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setSourceType DIST
    lappend spare_insts $inst
}

foreach group $spare_groups {
    foreach level {hi lo} pin {H L} {
        set tie [$spare_block findInst spare_${group}_tie$level]
        if {$tie eq "NULL"} { error "spare: group $group has no tie$level cell" }
        set net [odb::dbNet_create $spare_block spare_${group}_$level]
        $net setSigType SIGNAL
        [$tie findITerm $pin] connect $net
    }
}
foreach inst $spare_insts {
    if {![regexp {^spare_(g\d+)_(\w+?)_\d+$} [$inst getName] -> group label]} continue
    set level [expr {$label eq "nand2" ? "hi" : "lo"}]
    set net [$spare_block findNet spare_${group}_$level]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect $net
    }
}

foreach inst $spare_insts { $inst setDoNotTouch 1 }
foreach net [$spare_block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "Spare groups fixed before global placement: [llength $spare_groups] groups, [llength $spare_insts] cells"

# Control registers within reach of the spares. The spare report wants each
# control register within 21 um of a spare of every type. The ring node's
# and the crossing's registers are held in the ring guide. The configuration
# and verdict registers are held in a region of one 8 um square round each
# group's centre, so that no point of it lies more than 6 um from that
# centre. The placer closes a region to every other cell, so the squares
# are kept small: at 24 um they left the other cells 340 um2 short of rows. The plan
# places its groups from a trial placement, which predicts a register's
# place only roughly: one configuration register moved 42 um between the
# trial and the final placement and ended 21.2 um from the nearest XOR2.
set spare_dbu  [$spare_block getDbUnitsPerMicron]
set spare_half [expr {4 * $spare_dbu}]
set spare_core [$spare_block getCoreArea]
set spare_sums [dict create]
foreach cell $spare_cells {
    lassign $cell name master_name x y orient
    if {![regexp {^spare_(g\d+)_} $name -> group]} { error "spare: cell $name names no group" }
    dict update spare_sums $group sum {
        if {![info exists sum]} { set sum {0 0 0} }
        lassign $sum sx sy count
        set sum [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
}
set spare_reach [odb::dbRegion_create $spare_block spare_reach]
$spare_reach setRegionType INCLUSIVE
dict for {group sum} $spare_sums {
    lassign $sum sx sy count
    set cx [expr {round(double($sx) / $count)}]
    set cy [expr {round(double($sy) / $count)}]
    odb::dbBox_create $spare_reach \
        [expr {max([$spare_core xMin], $cx - $spare_half)}] [expr {max([$spare_core yMin], $cy - $spare_half)}] \
        [expr {min([$spare_core xMax], $cx + $spare_half)}] [expr {min([$spare_core yMax], $cy + $spare_half)}]
}
set spare_held 0
foreach inst [$spare_block getInsts] {
    if {![regexp {^(u_cfg|u_verdict_tracker)\.} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential] || [$inst getRegion] ne "NULL"} continue
    $spare_reach addInst $inst
    incr spare_held
}
if {!$spare_held} { error "spare: no configuration or verdict register found for the spare reach region" }
puts "Control registers held within reach of the spares: $spare_held, in [dict size $spare_sums] squares"
