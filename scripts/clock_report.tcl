# ==============================================================================
# clock_report.tcl : clock tree and hold-buffer report at each corner
# ==============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def      [setting CLOCK_REPORT_DEF ""]
set sdc      [setting CLOCK_REPORT_SDC constraints/cunene_fic.func.sdc]
set corners  [setting CLOCK_REPORT_CORNERS {SS TT FF}]
if {$def eq "" || ![file readable $def]} { error "clock report: no layout (CLOCK_REPORT_DEF = '$def')" }
if {![file readable $sdc]} { error "clock report: no constraints ($sdc)" }

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Defaults are the specification's limits. The SRAM clock pin slew limit is
# judged at the typical corner, as the clock checks of sign-off do.
set max_latency    [setting CLOCK_MAX_LATENCY_PS 350]
set max_skew       [setting CLOCK_MAX_SKEW_PS 80]
set max_sram_slew  [setting SRAM_MAX_SLEW_PS 60]
set slew_corner    [setting SRAM_SLEW_CORNER TT]
set max_hold_share [setting HOLD_MAX_SHARE_PCT 10]

# The fake SRAM Liberty is typical-only and states no internal clock latency.
set sram_latency   [setting SRAM_INTERNAL_LATENCY_PS 0]
set sram_groups    [setting SRAM_GROUPS {fakeram_256x128 "tag banks" fakeram_256x64 "bitmap banks"}]
set hold_pattern   [setting HOLD_BUFFER_PATTERN hold*]
check_sram_groups $sram_groups

# ==============================================================================
# One corner, in a session of its own
# ==============================================================================

if {[setting CLOCK_REPORT_CORNER ""] ne ""} {
    set corner $::env(CLOCK_REPORT_CORNER)

    set liberty [load_layout $platform $def $corner]
    puts "Liberty at $corner: [join [lmap file $liberty {file tail $file}] {, }]"

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_cmd_units -time ps -capacitance fF

    # Tree delays are reported as the cells give them, without the derates for OCV.
    unset_timing_derate

    # Parasitics
    set spef [setting CLOCK_REPORT_SPEF_$corner ""]
    if {$spef ne ""} {
        read_spef $spef
    } elseif {[setting CLOCK_REPORT_PARASITICS extract] eq "placement"} {
        source $platform/setRC.tcl
        set_wire_rc -clock -layers {M5 M6}
        estimate_parasitics -placement
        puts "Parasitics: estimated from the placement"
    } else {
        # The kit has one set of extraction rules, so the first corner's
        # extraction serves the others.
        load_parasitics $platform $::env(CLOCK_REPORT_SHARED_SPEF)
        puts "Parasitics: extracted with [file tail $platform]/rcx_patterns.rules"
    }

    # Sinks of the main clock
    set block [ord::get_db_block]
    set clock [get_clocks [setting CLOCK_REPORT_CLOCK clk]]
    set flops {}
    set banks {}
    set clocked {}
    set group_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name    [get_full_name $pin]
        set cell    [get_cells -of_objects $pin]
        set master  [get_property $cell ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "clock report: no clock arrival at $name" }
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            dict set clocked [get_full_name $cell] 1
            dict incr group_pins [sram_group_key $sram_groups $master [get_full_name $cell]]
            lappend banks [list $name [expr {$arrival + $sram_latency}] [get_property $pin slew_max] $master]
        } else {
            lappend flops [list $name $arrival]
        }
    }
    set macro_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { incr macro_count }
    }
    if {[dict size $clocked] != $macro_count} {
        error "clock report: [dict size $clocked] of $macro_count macros have a clock pin on [get_name $clock]"
    }
    if {![llength $flops]} { error "clock report: no registers on [get_name $clock]" }

    # A key that matches no clocked macro fails here, not with a hold area of zero
    dict for {key group} $sram_groups {
        if {![dict exists $group_pins $key]} {
            error "clock report: no SRAM clock pin of the $group ($key) on [get_name $clock]"
        }
    }

    set flops [lsort -real -index 1 $flops]
    set banks [lsort -real -index 1 $banks]
    set all   [lsort -real -index 1 [concat $flops [lmap bank $banks {lrange $bank 0 1}]]]
    set early [lindex $all 0]
    set late  [lindex $all end]
    set worst_slew [lindex [lsort -real -index 2 $banks] end]

    puts ""
    puts [format "Corner %s: %d registers and %d SRAM clock pins on %s" $corner [llength $flops] [llength $banks] [get_name $clock]]
    puts [format "  %-28s %9.1f ps  %s" "insertion delay, latest" [lindex $late 1] [lindex $late 0]]
    puts [format "  %-28s %9.1f ps  %s" "insertion delay, earliest" [lindex $early 1] [lindex $early 0]]
    puts [format "  %-28s %9.1f ps" "skew, all sinks" [expr {[lindex $late 1] - [lindex $early 1]}]]
    puts [format "  %-28s %9.1f ps" "skew, registers alone" [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]]
    if {[llength $banks]} {
        puts [format "  %-28s %9.1f to %.1f ps (estimate)" "SRAM clock arrival" [lindex $banks 0 1] [lindex $banks end 1]]
        puts [format "  %-28s %9.1f ps  %s (estimate)" "SRAM clock slew, largest" [lindex $worst_slew 2] [lindex $worst_slew 0]]
        puts ""
        puts [format "  %-40s %-16s %10s %10s" "SRAM clock pin" "macro" "arrival ps" "slew ps"]
        foreach bank $banks {
            puts [format "  %-40s %-16s %10.1f %10.1f" [lindex $bank 0] [lindex $bank 3] [lindex $bank 1] [lindex $bank 2]]
        }
    }

    # Hold buffers by the macro group that they feed
    set held       [hold_buffer_areas $sram_groups $hold_pattern]
    set hold_area  [dict get $held areas]
    set hold_count [dict get $held count]
    set total_area [dict get $held total]
    set hold_total [tcl::mathop::+ {*}[dict values $hold_area]]

    puts ""
    puts [format "  %-16s %12s %10s" "hold buffers" "area um2" "share %"]
    dict for {group area} $hold_area {
        puts [format "  %-16s %12.2f %10.2f" $group $area [expr {100.0 * $area / $total_area}]]
    }
    puts [format "  %-16s %12.2f %10.2f  (%d cells of %s, cell area %.1f um2)" total $hold_total \
        [expr {100.0 * $hold_total / $total_area}] $hold_count $hold_pattern $total_area]

    set result [dict create corner $corner \
        latency [lindex $late 1] latency_pin [lindex $late 0] \
        skew [expr {[lindex $late 1] - [lindex $early 1]}] \
        sram_slew [expr {[llength $banks] ? [lindex $worst_slew 2] : 0}] \
        sram_slew_pin [lindex $worst_slew 0] \
        sram_count [llength $banks] \
        hold_share [expr {100.0 * $hold_total / $total_area}] hold_count $hold_count]
    set stream [open $::env(CLOCK_REPORT_RESULT) w]
    puts $stream $result
    close $stream
    exit 0
}

# ==============================================================================
# All corners
# ==============================================================================

set work [setting CLOCK_REPORT_WORK /tmp]
set ::env(CLOCK_REPORT_SHARED_SPEF) [file join $work clock_report_[pid].spef]
set results {}
set failures {}
foreach corner $corners {
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_RESULT) [file join $work clock_report_[pid]_$corner.result]
    file delete $::env(CLOCK_REPORT_RESULT)
    set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1} output]
    foreach line [split $output \n] {
        if {$line eq "" || [regexp {^(\s|Corner|Liberty|Parasitics)} $line]} { puts $line }
    }
    if {$status || ![file readable $::env(CLOCK_REPORT_RESULT)]} {
        puts [join [lrange [split $output \n] end-15 end] \n]
        lappend failures "corner $corner could not be measured"
        continue
    }
    set stream [open $::env(CLOCK_REPORT_RESULT)]
    lappend results [read $stream]
    close $stream
    file delete $::env(CLOCK_REPORT_RESULT)
}
unset ::env(CLOCK_REPORT_CORNER)
file delete $::env(CLOCK_REPORT_SHARED_SPEF)

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

puts ""
puts "Clock report of $def with $sdc"
puts "SRAM internal clock latency counted as $sram_latency ps: the fake SRAM view is typical-only and gives"
puts "none, so every figure that includes an SRAM clock pin is an estimate."
puts ""
puts [format "%-6s %12s %10s %14s %12s" corner "latency ps" "skew ps" "SRAM slew ps" "hold share %"]
foreach result $results {
    puts [format "%-6s %12.1f %10.1f %14.1f %12.2f" [dict get $result corner] [dict get $result latency] \
        [dict get $result skew] [dict get $result sram_slew] [dict get $result hold_share]]
    set corner [dict get $result corner]
    if {[dict get $result latency] > $max_latency} {
        lappend failures [format "insertion delay %.1f ps at %s over %s ps (%s)" [dict get $result latency] \
            $corner $max_latency [dict get $result latency_pin]]
    }
    if {[dict get $result skew] > $max_skew} {
        lappend failures [format "skew %.1f ps at %s over %s ps" [dict get $result skew] $corner $max_skew]
    }
    if {$corner eq $slew_corner && [dict get $result sram_slew] > $max_sram_slew} {
        lappend failures [format "SRAM clock slew %.1f ps at %s over %s ps (%s)" [dict get $result sram_slew] \
            $corner $max_sram_slew [dict get $result sram_slew_pin]]
    }
    if {[dict get $result sram_count] == 0} { lappend failures "no SRAM clock pin found at $corner" }
}
if {$slew_corner ni $corners} { lappend failures "SRAM slew corner $slew_corner was not measured" }

# An ECO layout is held to the tree of the layout that it starts from
set match [setting CLOCK_REPORT_MATCH ""]
if {$match ne ""} {
    lassign $match match_corner match_latency match_skew tolerance
    set found [lsearch -inline -index 1 $results $match_corner]
    if {$found eq ""} {
        lappend failures "corner $match_corner of the match was not measured"
    } else {
        foreach {figure reference} [list latency $match_latency skew $match_skew] {
            set value [dict get $found $figure]
            if {abs($value - $reference) > $tolerance} {
                lappend failures [format "%s %.1f ps at %s differs from %.1f ps by more than %s ps" \
                    $figure $value $match_corner $reference $tolerance]
            }
        }
        puts [format "Match at %s: latency %.1f ps against %.1f, skew %.1f ps against %.1f, within %s ps" \
            $match_corner [dict get $found latency] $match_latency [dict get $found skew] $match_skew $tolerance]
    }
}
if {[llength $results]} {
    set first [lindex $results 0]
    if {[dict get $first hold_count] == 0} {
        lappend failures "no hold buffer matches $hold_pattern, so the share was not measured"
    } elseif {[dict get $first hold_share] >= $max_hold_share} {
        lappend failures [format "hold buffers %.2f%% of cell area, limit under %s%%" [dict get $first hold_share] $max_hold_share]
    }
}

puts ""
puts [format "Limits: insertion delay %s ps, skew %s ps at every corner, SRAM clock slew %s ps at %s, hold buffers under %s%%" \
    $max_latency $max_skew $max_sram_slew $slew_corner $max_hold_share]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS"
