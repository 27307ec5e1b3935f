# ==============================================================================
# held_route.tcl : route named nets with every other wire held
# ==============================================================================

# The router rips up and reroutes neighbouring wires, clock trunks included,
# whatever their wire type. Here every net but the named ones becomes special,
# its wiring copied shape for shape into special wires, so that the router
# sees it only as blockage. Only the named nets are routed, on the layers
# given, and their wiring is then spliced into the layout that is kept.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set_thread_count [setting FLOW_THREADS 8]

set layout  $::env(HELD_ROUTE_DEF)
set scratch $::env(HELD_ROUTE_SCRATCH)
set pattern [setting HELD_ROUTE_NETS spare_*]
set net_list [setting HELD_ROUTE_NET_LIST ""]
set tap_file [setting HELD_ROUTE_TAPS ""]
set bottom  [setting HELD_ROUTE_BOTTOM M2]
set top     [setting HELD_ROUTE_TOP M4]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    if {![string match *SRAM* $lef]} { read_lef $lef }
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Nets to route: those of the list, or those that match the pattern
set listed {}
if {$net_list ne ""} {
    set stream [open $net_list]
    foreach name [split [string trim [read $stream]] \n] { dict set listed $name 1 }
    close $stream
}
proc routed_here {name} {
    if {$::net_list ne ""} { return [dict exists $::listed $name] }
    return [string match $::pattern $name]
}

# A tap joins a new pin to a held net's wire: in this session the pin moves to
# a net of its own, whose other pin is a window on the held wire, and the
# held wire leaves a hole round the window so that the tap can land on it.
# The tap's wiring then joins the held net's in the layout that is kept.
set holes {}
if {$tap_file ne ""} {
    set stream [open $tap_file]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 9} { error "held route: unparsed tap: $line" }
        lassign $line tap host inst_name pin layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {[[$iterm getNet] getName] ne $host} { error "held route: $inst_name/$pin is not on $host" }
        $iterm disconnect
        set net [odb::dbNet_create $block $tap]
        $net setSigType SIGNAL
        $iterm connect $net
        set bterm [odb::dbBTerm_create $net $tap]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        dict lappend holes $host [list $layer_name [expr {$x1 - 60}] [expr {$y1 - 40}] [expr {$x2 + 60}] [expr {$y2 + 40}]]
        dict set listed $tap 1
    }
    close $stream
}

# Pieces of a box outside a hole on the same layer
proc outside {layer_name box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hole_layer hx1 hy1 hx2 hy2
    if {$layer_name ne $hole_layer || $x2 <= $hx1 || $x1 >= $hx2 || $y2 <= $hy1 || $y1 >= $hy2} {
        return [list $box]
    }
    set pieces {}
    if {$x1 < $hx1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
    if {$x2 > $hx2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
    set cx1 [expr {max($x1, $hx1)}]
    set cx2 [expr {min($x2, $hx2)}]
    if {$y1 < $hy1} { lappend pieces [list $cx1 $y1 $cx2 $hy1] }
    if {$y2 > $hy2} { lappend pieces [list $cx1 $hy2 $cx2 $y2] }
    return $pieces
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set routed {}
set held 0
set shape [odb::dbShape]
set boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[routed_here [$net getName]]} {
        lappend routed $net
        continue
    }
    set net_holes [expr {[dict exists $holes [$net getName]] ? [dict get $holes [$net getName]] : {}}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "held route: net [$net getName] has pins but no wiring"
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set in_hole 0
            foreach hole $net_holes {
                lassign $hole hole_layer hx1 hy1 hx2 hy2
                if {$x > $hx1 && $x < $hx2 && $y > $hy1 && $y < $hy2} { set in_hole 1 }
            }
            if {$in_hole} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            foreach hole $net_holes {
                set cut {}
                foreach piece $pieces { lappend cut {*}[outside [$layer getName] $piece $hole] }
                set pieces $cut
            }
            foreach piece $pieces { odb::dbSBox_create $swire $layer {*}$piece NONE }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "held route: $held nets held as special wiring, [llength $routed] nets to route on $bottom to $top"
if {![llength $routed]} { error "held route: no net to route" }
if {$net_list ne "" && [llength $routed] != [dict size $listed]} {
    error "held route: [dict size $listed] nets listed, [llength $routed] found"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom-$top
global_route -verbose
set drc $scratch.drc.rpt
detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]

# Between a held net and its tap the router sees two nets and a hole, which
# the layout that is kept does not have, so with taps the violations are
# judged afterwards against the tap windows
write_def $scratch
if {$violations > 0 && ![dict size $holes]} { error "held route: $violations routing violations, see $drc" }
puts "held route: [llength $routed] nets routed, $violations violations"
