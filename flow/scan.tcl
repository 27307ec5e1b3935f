# ==============================================================================
# scan.tcl : scan flop swap, chain stitching and scan_en tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

if {$scan_step eq "swap"} {

    # --------------------------------------------------------------------------
    # Swap
    # --------------------------------------------------------------------------

    # The scan flop has extra pins, so each flop is rebuilt under its own name, in its own flavour,
    # with its nets. SE and SI stay open until the chains are stitched.
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
            set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            if {$scan_master eq "NULL"} { error "scan: SDFHx${drive}_ASAP7_75t_$flavour is not loaded" }
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name]} {
            error "scan: [$inst getName] ($master_name) has no scan twin"
        } else {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        incr swapped
    }
    global_connect
    puts "Swapped $swapped flops to scan flops"

} elseif {$scan_step eq "stitch"} {

    # --------------------------------------------------------------------------
    # Clock domains
    # --------------------------------------------------------------------------

    # Walks back from a pin through buffers, inverters and clock gates, and
    # returns the input port that it reaches, {inst CELL} for the first cell
    # with more inputs, or "" where the walk ends on nothing.
    proc source_port {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            if {$net eq "NULL"} {
                return ""
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm CLK] getNet]
                continue
            }
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return [list inst $inst]
            }
            set net [[lindex $inputs 0] getNet]
        }
        return ""
    }

    set flops {}
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        # Spare flops have every input tied and are on no chain
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set clock [source_port [$inst findITerm CLK]]
        if {$clock ni {clk ring_clk}} {
            error "scan: clock of [$inst getName] comes from no clock port"
        }
        lappend flops $inst
        dict set domain [$inst getName] $clock
    }

    # --------------------------------------------------------------------------
    # Synchronizer first stages
    # --------------------------------------------------------------------------

    # A flop whose D comes, through buffers or inverters only, from a flop of
    # the other clock or from an asynchronous reset port is the first stage of
    # a synchronizer. No chain may end on one, because the scan output port
    # would then read a flop that can go metastable.
    set first_stage [dict create]
    foreach inst $flops {
        set start [source_port [$inst findITerm D]]
        if {$start in {rst_n ring_rst_n}} {
            dict set first_stage [$inst getName] $start
        } elseif {[lindex $start 0] eq "inst"} {
            set driver [lindex $start 1]
            set driver_name [$driver getName]
            if {[dict exists $domain $driver_name]
                && [dict get $domain $driver_name] ne [dict get $domain [$inst getName]]} {
                dict set first_stage [$inst getName] $driver_name
            }
        }
    }

    # --------------------------------------------------------------------------
    # Chain order
    # --------------------------------------------------------------------------

    # Each chain takes a horizontal strip with an equal share of its domain's
    # flops, runs west along the lower half of the strip and back east along
    # the upper half, so that both ends lie near the scan pins on the east edge.
    proc flop_centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc order_chains {insts count} {
        set points {}
        foreach inst $insts {
            lassign [flop_centre $inst] x y
            lappend points [list $inst $x $y]
        }
        set points [lsort -integer -index 2 $points]
        set total  [llength $points]
        set chains {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last  [expr {($chain + 1) * $total / $count - 1}]
            set strip [lrange $points $first $last]
            set half  [expr {[llength $strip] / 2}]
            set west  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
            set east  [lsort -integer -index 1 [lrange $strip $half end]]
            set order {}
            foreach point [concat $west $east] {
                lappend order [lindex $point 0]
            }
            lappend chains $order
        }
        return $chains
    }

    set main_flops {}
    set ring_flops {}
    foreach inst $flops {
        if {[dict get $domain [$inst getName]] eq "clk"} {
            lappend main_flops $inst
        } else {
            lappend ring_flops $inst
        }
    }
    set chains [concat [order_chains $main_flops $scan_chains_main] [order_chains $ring_flops $scan_chains_ring]]

    # A first stage at the end of a chain moves ahead of its predecessor
    set ordered {}
    foreach chain $chains {
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [dict exists $first_stage [[lindex $chain $end] getName]]} {
            set chain [lreplace $chain [expr {$end - 1}] $end [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
            incr end -1
        }
        if {[dict exists $first_stage [[lindex $chain end] getName]]} {
            error "scan: chain [llength $ordered] ends on a synchronizer first stage"
        }
        lappend ordered $chain
    }
    set chains $ordered

    # --------------------------------------------------------------------------
    # Stitching
    # --------------------------------------------------------------------------

    proc output_net {inst} {
        set iterm [$inst findITerm QN]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            $iterm connect $net
        }
        return $net
    }

    # Removes the cells that drove a net once nothing reads it, as the tie
    # cells and buffers behind the RTL's scan outputs.
    proc remove_dead_drivers {net} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            lappend drivers [$iterm getInst]
        }
        odb::dbNet_destroy $net
        foreach inst $drivers {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            set live 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set live 1
                }
            }
            if {!$live} {
                odb::dbInst_destroy $inst
                foreach input $inputs {
                    remove_dead_drivers $input
                }
            }
        }
    }

    set scan_en_net [[$block findBTerm scan_en] getNet]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set order    [lindex $chains $chain]
        set in_term  [$block findBTerm "scan_in\[$chain\]"]
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan: no scan_in or scan_out port for chain $chain"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $in_term connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_en_net
            set previous [output_net $inst]
        }
        set old_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$old_net ne "NULL"} {
            remove_dead_drivers $old_net
        }
    }

    # --------------------------------------------------------------------------
    # scan_en tree
    # --------------------------------------------------------------------------

    # Splits the sinks at the median of the longer side until each group fits
    # one buffer, puts a buffer at each group's centre and returns the
    # buffers' inputs as the sinks of the next level.
    proc split_sinks {points fanout} {
        if {[llength $points] <= $fanout} {
            return [list $points]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
        set points [lsort -integer -index $index $points]
        set half [expr {[llength $points] / 2}]
        concat [split_sinks [lrange $points 0 [expr {$half - 1}]] $fanout] \
               [split_sinks [lrange $points $half end] $fanout]
    }

    proc buffer_level {sinks level fanout master} {
        set block [ord::get_db_block]
        set points {}
        foreach iterm $sinks {
            lassign [flop_centre [$iterm getInst]] x y
            lappend points [list $iterm $x $y]
        }
        set inputs {}
        set index 0
        foreach group [split_sinks $points $fanout] {
            set name  "scan_en_buf_${level}_$index"
            set net   [odb::dbNet_create $block "scan_en_${level}_$index"]
            set inst  [odb::dbInst_create $block $master $name]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            lappend inputs [$inst findITerm A]
            incr index
        }
        return $inputs
    }

    set scan_en_fanout 16
    set scan_en_master [$db findMaster BUFx4_ASAP7_75t_L]
    set sinks {}
    foreach iterm [$scan_en_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set scan_en_loads [llength $sinks]
    set level 0
    while {[llength $sinks] > $scan_en_fanout} {
        set sinks [buffer_level $sinks $level $scan_en_fanout $scan_en_master]
        incr level
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $scan_en_net
    }
    global_connect

    # --------------------------------------------------------------------------
    # Chain report
    # --------------------------------------------------------------------------

    set report [open $build_dir/3_place_global.scan.rpt w]
    puts $report "Scan chains of cunene_fic, stitched by location after global placement"
    puts $report ""
    puts $report [format "%-6s %-9s %-12s %-13s %6s  %-9s" chain clock scan_in scan_out flops inversion]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set order [lindex $chains $chain]
        set count [llength $order]
        puts $report [format "%-6d %-9s %-12s %-13s %6d  %-9s" $chain \
            [dict get $domain [[lindex $order 0] getName]] "scan_in\[$chain\]" "scan_out\[$chain\]" \
            $count [expr {$count % 2 ? "odd" : "even"}]]
    }
    puts $report ""
    puts $report "scan_en drives $scan_en_loads pins through $level levels of [$scan_en_master getName] (fanout $scan_en_fanout)"
    puts $report ""
    puts $report "Synchronizer first stages (never at a chain end):"
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set position 0
        foreach inst [lindex $chains $chain] {
            if {[dict exists $first_stage [$inst getName]]} {
                puts $report [format "  chain %d position %d of %d: %s (from %s)" $chain $position \
                    [llength [lindex $chains $chain]] [$inst getName] [dict get $first_stage [$inst getName]]]
            }
            incr position
        }
    }
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        puts $report ""
        puts $report "Chain $chain, from scan_in\[$chain\]:"
        foreach inst [lindex $chains $chain] {
            puts $report "  [$inst getName]"
        }
    }
    close $report
    puts "Stitched [llength $chains] scan chains of [llength $flops] flops"

} else {
    error "scan: scan_step must be swap or stitch"
}
