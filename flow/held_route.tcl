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

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set routed {}
set held 0
set shape [odb::dbShape]
set boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[string match $pattern [$net getName]]} {
        lappend routed $net
        continue
    }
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
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "held route: $held nets held as special wiring, [llength $routed] nets to route on $bottom to $top"
if {![llength $routed]} { error "held route: no net matches $pattern" }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom-$top
global_route -verbose
set drc $scratch.drc.rpt
detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} { error "held route: $violations routing violations, see $drc" }

write_def $scratch
puts "held route: [llength $routed] nets routed with no violation"
