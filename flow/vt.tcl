# ==============================================================================
# vt.tcl : threshold-voltage flavours that a stage reads and may choose
# ==============================================================================

# FLOW_VTS names the flavours whose cells the netlist may hold (L, SL, R),
# LVT alone by default. Each flavour brings its cell LEF and its Liberty at
# every corner that a stage reads. FLOW_VT_SETUP names the flavours that
# setup repair may choose by slack; every other repair keeps to LVT.

set vt_flavours L
if {[info exists ::env(FLOW_VTS)] && $::env(FLOW_VTS) ne ""} {
    set vt_flavours $::env(FLOW_VTS)
}
set vt_setup {}
if {[info exists ::env(FLOW_VT_SETUP)]} {
    set vt_setup $::env(FLOW_VT_SETUP)
}
set vt_names [dict create L LVT R RVT SL SLVT]
foreach flavour [concat $vt_flavours $vt_setup] {
    if {![dict exists $vt_names $flavour]} { error "vt: unknown flavour $flavour" }
}
foreach flavour $vt_setup {
    if {$flavour ni $vt_flavours} { error "vt: $flavour is chosen by setup repair but not read (FLOW_VTS)" }
}

# The kit's Liberty of one group, flavour and corner (SS, TT or FF)
proc vt_liberty {dir group flavour corner} {
    set pattern $dir/asap7sc7p5t_${group}_[dict get $::vt_names $flavour]_${corner}_nldm_*.lib*
    set found [lsort [glob -nocomplain $pattern]]
    if {![llength $found]} { error "vt: no Liberty for $pattern" }
    return [lindex $found 0]
}

# Every flavour's Liberty of one corner, in the kit's group order
proc vt_corner_libraries {dir corner} {
    set files {}
    foreach flavour $::vt_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [vt_liberty $dir $group $flavour $corner]
        }
    }
    return $files
}

# Every flavour's cell LEF
proc vt_cell_lefs {dir} {
    set files {}
    foreach flavour $::vt_flavours {
        lappend files [lindex [lsort [glob $dir/asap7sc7p5t_28_${flavour}_1x_*.lef]] 0]
    }
    return $files
}

# Bars every flavour but LVT from repair, or lifts the bar from the flavours
# that setup repair may choose. Both do nothing on an LVT-only flow.
proc vt_bar {} {
    set patterns {}
    foreach flavour $::vt_flavours {
        if {$flavour ne "L"} { lappend patterns *_ASAP7_75t_$flavour }
    }
    if {[llength $patterns]} { set_dont_use $patterns }
}

proc vt_lift {} {
    set patterns {}
    foreach flavour $::vt_setup { lappend patterns *_ASAP7_75t_$flavour }
    if {[llength $patterns]} { unset_dont_use $patterns }
}

# Cells of each flavour in the block
proc vt_count {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Setup repair that may choose the flavours of FLOW_VT_SETUP. It runs after
# the stage's LVT repair, on the paths that still miss the margin, and
# changes only cells of those paths, so each flavour change is chosen by the
# slack of its own cone. ROUTER_REPAIR_SETTINGS names a file of the router's
# own options that keep its repair to those paths (vt_repair_options). Hold
# is repaired again after it, where a hold margin is given. It does nothing
# on an LVT-only flow.
set vt_repair_options {}
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)] && $::env(ROUTER_REPAIR_SETTINGS) ne ""} {
    source $::env(ROUTER_REPAIR_SETTINGS)
}

proc vt_repair_setup {setup_margin {hold_margin ""}} {
    if {![llength $::vt_setup]} return
    set before [vt_count]
    vt_lift
    repair_timing -setup {*}$::vt_repair_options -setup_margin $setup_margin
    vt_bar
    if {$hold_margin ne ""} { repair_timing -hold -hold_margin $hold_margin }
    puts "Flavours before the flavour repair: $before; after: [vt_count]"
}

# Swaps the cells of one cone to a flavour: every combinational cell that
# the input ports of the given patterns reach, up to registers, macros and outputs, but no
# cell that one of the excluded ports also reaches. With fill_valid as the
# port and the fill data as excluded, that is the enable fan-out of the fill
# port registers ahead of their enable muxes, and the data leg keeps its
# flavour and its hold delay. A cell whose master has no twin in the flavour
# keeps its own. Returns the count of cells swapped.
proc vt_cone_cells {patterns} {
    set block [ord::get_db_block]
    set cells [dict create]
    set pending {}
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr found
            if {[$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
        }
        if {!$found} { error "vt: no port matches $pattern" }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL|SDFL|ASYNC)} [$master getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return $cells
}

proc vt_swap_cone {ports excluded flavour} {
    set db    [ord::get_db]
    set cone  [vt_cone_cells $ports]
    set other [vt_cone_cells $excluded]
    set swapped 0
    dict for {name inst} $cone {
        if {[dict exists $other $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    puts "Flavour $flavour given to $swapped of [dict size $cone] cells that [join $ports {, }] reach, [dict size $other] cells shared with [llength $excluded] excluded ports left out"
    return $swapped
}

# The cone that FLOW_VT_CONE names, if any: FLOW_VT_CONE_PORTS reach it,
# FLOW_VT_CONE_EXCLUDE names the ports whose cells it leaves, and
# FLOW_VT_CONE_FLAVOUR is the flavour that it takes (SL by default).
proc vt_swap_named_cone {} {
    if {![info exists ::env(FLOW_VT_CONE_PORTS)] || $::env(FLOW_VT_CONE_PORTS) eq ""} return
    set flavour SL
    if {[info exists ::env(FLOW_VT_CONE_FLAVOUR)] && $::env(FLOW_VT_CONE_FLAVOUR) ne ""} { set flavour $::env(FLOW_VT_CONE_FLAVOUR) }
    if {$flavour ni $::vt_flavours} { error "vt: the cone's flavour $flavour is not read (FLOW_VTS)" }
    set excluded {}
    if {[info exists ::env(FLOW_VT_CONE_EXCLUDE)]} { set excluded $::env(FLOW_VT_CONE_EXCLUDE) }
    vt_swap_cone $::env(FLOW_VT_CONE_PORTS) $excluded $flavour
}
