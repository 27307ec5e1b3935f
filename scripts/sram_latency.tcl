# ==============================================================================
# sram_latency.tcl : SRAM internal clock latency that the block tolerates
# ==============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def      [setting SRAM_LATENCY_DEF ""]
set sdc      [setting SRAM_LATENCY_SDC constraints/cunene_fic.func.sdc]
set corners  [setting SRAM_LATENCY_CORNERS {SS FF}]
set report   [setting SRAM_LATENCY_REPORT ""]
set threads  [setting SRAM_LATENCY_THREADS 1]
if {$def eq "" || ![file readable $def]} { error "SRAM latency: no layout (SRAM_LATENCY_DEF = '$def')" }
if {![file readable $sdc]} { error "SRAM latency: no constraints ($sdc)" }

set sram_groups [setting SRAM_GROUPS {fakeram_256x128 "tag banks" fakeram_256x64 "bitmap banks"}]
set clock_name  [setting CLOCK_REPORT_CLOCK clk]
set max_skew    [setting CLOCK_MAX_SKEW_PS 80]
check_sram_groups $sram_groups

# The latency is searched in whole steps up to the ceiling. It is derated by
# 10% early and late, as the constraints derate the macros' own delays, since
# it would come from the same typical-only view.
# SRAM_LATENCY_FLOOR lists a least tolerance for each key of SRAM_GROUPS, such
# as {fakeram_256x128 14 fakeram_256x64 10} or {u_tag_table.* 14 u_branch.* 10}.
# With it the search is a check, and it fails when a group alone tolerates
# less at any corner. Without it the search is a record.
set floors   [setting SRAM_LATENCY_FLOOR {}]
set step     [setting SRAM_LATENCY_STEP_PS 1]
set ceiling  [setting SRAM_LATENCY_MAX_PS 400]
set derate   [setting SRAM_LATENCY_DERATE 0.10]

# Masters are reported as types, and instance patterns as groups
set by_instance 0
foreach key [dict keys $sram_groups] {
    if {[is_instance_pattern $key]} { set by_instance 1 }
}
set kind        [expr {$by_instance ? "group" : "type"}]
set all_case    [expr {$by_instance ? "all groups" : "both types"}]
if {$all_case in [dict values $sram_groups]} { error "SRAM latency: '$all_case' is the label of the common case" }

# A floor must name a group, so that a misspelt key is not taken as met
if {[llength $floors] % 2} { error "SRAM latency: SRAM_LATENCY_FLOOR '$floors' is not a list of keys and floors" }
foreach {key floor} $floors {
    if {![dict exists $sram_groups $key]} {
        error "SRAM latency: the floor key $key is no key of SRAM_GROUPS ([join [dict keys $sram_groups] {, }])"
    }
    if {![string is double -strict $floor]} { error "SRAM latency: the floor of $key is '$floor', not a number in ps" }
}

# Each group alone, then all with one latency
set cases [concat {*}[lmap {key group} $sram_groups {list $group [list $key]}] \
                  [list $all_case [dict keys $sram_groups]]]
set case_keys {latency capped setup hold skew limits}

# ==============================================================================
# One corner, in a session of its own
# ==============================================================================

if {[setting SRAM_LATENCY_CORNER ""] ne ""} {
    set corner $::env(SRAM_LATENCY_CORNER)

    load_layout $platform $def $corner
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_cmd_units -time ps -capacitance fF

    # Parasitics of a sign-off run, one file a corner, or an own extraction
    set spef_dir [setting SRAM_LATENCY_SPEF_DIR ""]
    if {$spef_dir ne ""} {
        set spef [file join $spef_dir $corner.spef]
        if {![file readable $spef]} { error "SRAM latency: no parasitics $spef" }
        read_spef $spef
    } else {
        set spef $::env(SRAM_LATENCY_SPEF)
        load_parasitics $platform $spef
    }
    puts "Corner $corner parasitics: $spef"

    # Sinks of the main clock, as the clock report takes them
    # The skew is judged without the derates for OCV, as in the clock report,
    # so the arrivals are taken first and the constraints are then read again.
    # The parasitics follow them, because the loads that the constraints set
    # are only timed right once the parasitics are read after them.
    unset_timing_derate
    # A macro in no group stays a sink, under its master's name, with no
    # latency added.
    set clock   [get_clocks $clock_name]
    set flops   {}
    set banks   {}
    set ungrouped 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell    [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "SRAM latency: no clock arrival at [get_full_name $pin]" }
        if {[is_macro $cell]} {
            set master [get_property $cell ref_name]
            set key    [sram_group_key $sram_groups $master [get_full_name $cell]]
            if {$key eq ""} {
                set key $master
                incr ungrouped
            }
            dict lappend banks $key [list [get_full_name $pin] $arrival $pin]
        } else {
            lappend flops [list [get_full_name $pin] $arrival]
        }
    }
    if {![llength $flops]} { error "SRAM latency: no registers on $clock_name" }

    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # Clock arcs into the SRAM clock pins
    # Each pin hangs alone on its bank gate's output. The latency is added to
    # the delay of that wire, after the last point that the pin shares with
    # any register, so the reconvergence credit stays as it is.
    set arcs {}
    dict for {bank_key pins} $banks {
        foreach item $pins {
            set pin  [lindex $item 2]
            set net  [get_nets -of_objects $pin]
            set ends [get_pins -of_objects $net]
            set drivers [lmap end $ends {expr {[get_property $end direction] eq "output" ? $end : [continue]}}]
            if {[llength $ends] != 2 || [llength $drivers] != 1} {
                error "SRAM latency: [lindex $item 0] does not hang alone on one driver"
            }
            set edge [lindex [get_timing_edges -from [lindex $drivers 0] -to $pin] 0]
            if {$edge eq ""} { error "SRAM latency: no wire arc into [lindex $item 0]" }
            set wire {}
            foreach key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
                dict set wire $key [get_property $edge $key]
            }
            dict lappend arcs $bank_key [list [lindex $drivers 0] $pin $wire]
            set_timing_derate -early -net_delay [expr {1.0 - $derate}] $net
            set_timing_derate -late  -net_delay [expr {1.0 + $derate}] $net
        }
    }

    proc set_latency {arcs latency} {
        foreach arc $arcs {
            lassign $arc driver pin wire
            foreach {edge min_max key} {-rise -max delay_max_rise -fall -max delay_max_fall
                                        -rise -min delay_min_rise -fall -min delay_min_fall} {
                set_assigned_delay -net -from $driver -to $pin $edge $min_max [expr {[dict get $wire $key] + $latency}]
            }
        }
    }

    # Figures of the block with the latency added at the chosen pins: setup
    # and hold slack, and the skew over all sinks with the sinks that bound it
    proc measure {keys latency checks} {
        global arcs banks flops
        set figures {}
        if {"skew" in $checks} {
            set sinks $flops
            dict for {key pins} $banks {
                set extra [expr {$key in $keys ? $latency : 0}]
                foreach item $pins { lappend sinks [list [lindex $item 0] [expr {[lindex $item 1] + $extra}]] }
            }
            set sinks [lsort -real -index 1 $sinks]
            dict set figures skew [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
            dict set figures skew_path "[lindex $sinks end 0] against [lindex $sinks 0 0]"
        }
        if {"setup" in $checks || "hold" in $checks} {
            foreach key $keys { set_latency [dict get $arcs $key] $latency }
            foreach {check min_max} {setup max hold min} {
                if {$check ni $checks} continue
                dict set figures $check [worst_slack -$min_max]
                if {[dict get $figures $check] < 0} { dict set figures ${check}_path [path_name $min_max] }
            }
            foreach key $keys { set_latency [dict get $arcs $key] 0 }
        }
        return $figures
    }

    proc met {figures} {
        expr {(![dict exists $figures setup] || [dict get $figures setup] >= 0) &&
              (![dict exists $figures hold]  || [dict get $figures hold] >= 0) &&
              (![dict exists $figures skew]  || [dict get $figures skew] <= $::max_skew)}
    }

    proc path_name {min_max} {
        set path [lindex [find_timing_paths -path_delay $min_max -sort_by_slack] 0]
        if {$path eq ""} { return "no path" }
        format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }

    # Baseline
    set checks   {setup hold skew}
    set baseline [measure {} 0 $checks]
    set result   [dict create corner $corner baseline $baseline ungrouped $ungrouped]
    puts [format "Corner %s baseline: setup %.1f ps, hold %.1f ps, skew %.1f ps" $corner \
        [dict get $baseline setup] [dict get $baseline hold] [dict get $baseline skew]]

    # A case whose macros have no clock pin on the main clock gives no
    # section, and the summary fails on it.
    foreach {case keys} $cases {
        if {![met $baseline]} break
        set missing [lmap key $keys {expr {[dict exists $arcs $key] ? [continue] : $key}}]
        if {[llength $missing]} {
            puts "Corner $corner, $case: no clock pin of [join $missing {, }] on $clock_name"
            continue
        }

        # Each check alone, by bisection between a met and a failing latency.
        # Every check moves one way with the latency, so the tolerance is the
        # least of the three, and what fails one step past a check's own limit
        # names its path.
        set limits {}
        foreach check $checks {
            set low  0
            set high $ceiling
            set over [measure $keys $high $check]
            if {[met $over]} {
                dict set limits $check [dict create latency $high capped 1 value [dict get $over $check] path ""]
                continue
            }
            while {$high - $low > $step} {
                set middle [expr {$step * round(($low + $high) / 2.0 / $step)}]
                set figures [measure $keys $middle $check]
                if {[met $figures]} { set low $middle } else { set high $middle; set over $figures }
            }
            dict set limits $check [dict create latency $low capped 0 value [dict get $over $check] \
                path [dict get $over ${check}_path]]
        }
        set latency [tcl::mathfunc::min {*}[lmap check $checks {dict get $limits $check latency}]]
        set figures [measure $keys $latency $checks]
        if {![met $figures]} { error "SRAM latency: $case misses at $latency ps, the least of its checks' limits" }
        dict set result case $case [dict create latency $latency \
            capped [expr {$latency >= $ceiling}] setup [dict get $figures setup] \
            hold [dict get $figures hold] skew [dict get $figures skew] limits $limits]
        puts [format "Corner %s, %s: %s ps%s" $corner $case $latency [expr {$latency >= $ceiling ? " or more" : ""}]]
        dict for {check limit} $limits {
            puts [format "  %-5s %4s ps%s  %s" $check [dict get $limit latency] \
                [expr {[dict get $limit capped] ? "+" : ""}] [dict get $limit path]]
        }
    }

    set stream [open $::env(SRAM_LATENCY_RESULT) w]
    puts $stream $result
    close $stream
    exit 0
}

# ==============================================================================
# All corners
# ==============================================================================

set work [setting SRAM_LATENCY_WORK /tmp]
set ::env(SRAM_LATENCY_SPEF) [file join $work sram_latency_[pid].spef]
set results  {}
set failures {}
foreach corner $corners {
    set ::env(SRAM_LATENCY_CORNER) $corner
    set ::env(SRAM_LATENCY_RESULT) [file join $work sram_latency_[pid]_$corner.result]
    file delete $::env(SRAM_LATENCY_RESULT)
    set status [catch {exec [info nameofexecutable] -threads $threads -exit -no_init -no_splash [info script] 2>@1} output]
    foreach line [split $output \n] {
        if {[regexp {^(Corner |  \S)} $line]} { puts $line }
    }
    if {$status || ![file readable $::env(SRAM_LATENCY_RESULT)]} {
        puts [join [lrange [split $output \n] end-15 end] \n]
        lappend failures "corner $corner could not be measured"
        continue
    }
    set stream [open $::env(SRAM_LATENCY_RESULT)]
    dict set results $corner [read $stream]
    close $stream
    file delete $::env(SRAM_LATENCY_RESULT)
}
unset ::env(SRAM_LATENCY_CORNER)
file delete $::env(SRAM_LATENCY_SPEF)

# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------

# Every corner must give its baseline and every case in full. A baseline that
# already misses leaves no tolerance to find.
dict for {corner result} $results {
    if {![dict exists $result baseline]} {
        lappend failures "corner $corner has no baseline section"
        continue
    }
    set baseline [dict get $result baseline]
    if {[dict get $baseline setup] < 0 || [dict get $baseline hold] < 0 || [dict get $baseline skew] > $max_skew} {
        lappend failures [format "corner %s misses at 0 ps (setup %.1f, hold %.1f, skew %.1f ps)" $corner \
            [dict get $baseline setup] [dict get $baseline hold] [dict get $baseline skew]]
    }
    foreach {case keys} $cases {
        if {![dict exists $result case $case]} {
            lappend failures "corner $corner has no section for $case"
            continue
        }
        foreach figure $case_keys {
            if {![dict exists $result case $case $figure]} { lappend failures "corner $corner, $case: no $figure" }
        }
        foreach check {setup hold skew} {
            if {![dict exists $result case $case limits $check latency]} {
                lappend failures "corner $corner, $case: no $check limit"
            } elseif {![dict get $result case $case limits $check capped] &&
                      [dict get $result case $case limits $check path] eq ""} {
                lappend failures "corner $corner, $case: no path named past the $check limit"
            }
        }
    }
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "SRAM internal clock latency tolerance (estimate)"
lappend lines ""
lappend lines [format "%-14s %s" Layout $def]
lappend lines [format "%-14s %s, clock %s propagated, OCV derates as constrained" Constraints $sdc $clock_name]
if {[setting SRAM_LATENCY_SPEF_DIR ""] ne ""} {
    lappend lines [format "%-14s %s" Parasitics "[file join $::env(SRAM_LATENCY_SPEF_DIR) CORNER.spef]"]
} else {
    lappend lines [format "%-14s %s" Parasitics "extracted with [file tail $platform]/rcx_patterns.rules"]
}
lappend lines [format "%-14s %s ps, latency derated by %g%% early and late" Search "0 to $ceiling in $step" [expr {100 * $derate}]]
lappend lines [format "%-14s setup and hold met, skew within %s ps over main-domain flops and SRAM clock pins" Limits $max_skew]
set ungrouped [dict get $results [lindex $corners 0] ungrouped]
if {$ungrouped} {
    lappend lines [format "%-14s %d SRAM clock pins in no group, with no latency added" Ungrouped $ungrouped]
}
lappend lines ""
lappend lines [format "%-7s %-14s %10s %10s %10s %10s" Corner Case "Latency ps" "Setup ps" "Hold ps" "Skew ps"]
lappend lines [format "%-7s %-14s %10s %10s %10s %10s" ------ [string repeat - 14] ---------- ---------- ---------- ----------]
foreach corner $corners {
    set baseline [dict get $results $corner baseline]
    lappend lines [format "%-7s %-14s %10s %10.1f %10.1f %10.1f" $corner none 0 \
        [dict get $baseline setup] [dict get $baseline hold] [dict get $baseline skew]]
    foreach {case keys} $cases {
        set figures [dict get $results $corner case $case]
        set latency [dict get $figures latency]
        if {[dict get $figures capped]} { set latency ">= $latency" }
        lappend lines [format "%-7s %-14s %10s %10.1f %10.1f %10.1f" $corner $case $latency \
            [dict get $figures setup] [dict get $figures hold] [dict get $figures skew]]
    }
}

lappend lines ""
lappend lines "Limit of each check alone, in ps, at each corner. A check that still holds at the ceiling"
lappend lines "is marked +. The path is the one that fails one step past the limit."
lappend lines ""
foreach {case keys} $cases {
    lappend lines "$case ([join $keys {, }])"
    foreach corner $corners {
        dict for {check limit} [dict get $results $corner case $case limits] {
            lappend lines [format "  %-3s %-6s %5s%-1s  %s" $corner $check [dict get $limit latency] \
                [expr {[dict get $limit capped] ? "+" : ""}] [dict get $limit path]]
        }
    }
}

lappend lines ""
lappend lines "Tolerance of each case, the least over the corners and checks."
lappend lines ""
foreach {case keys} $cases {
    set least {}
    foreach corner $corners {
        dict for {check limit} [dict get $results $corner case $case limits] {
            if {$least eq "" || [dict get $limit latency] < [lindex $least 2]} {
                set least [list $corner $check [dict get $limit latency] [dict get $limit capped]]
            }
        }
    }
    lassign $least corner check latency capped
    lappend lines [format "  %-14s %5s ps  %s" $case [expr {$capped ? ">= $latency" : $latency}] \
        [expr {$capped ? "no check fails by $ceiling ps" : "$check at $corner"}]]
}

# Floors of the groups alone, at every corner
set floor_faults {}
if {[dict size $floors]} {
    lappend lines ""
    lappend lines "Floor of each $kind alone, at every corner."
    lappend lines ""
    dict for {key floor} $floors {
        set group [dict get $sram_groups $key]
        set least {}
        foreach corner $corners {
            set latency [dict get $results $corner case $group latency]
            if {$least eq "" || $latency < [lindex $least 1]} { set least [list $corner $latency] }
        }
        lassign $least corner latency
        set verdict [expr {$latency >= $floor ? "met" : "MISSED"}]
        lappend lines [format "  %-14s %5s ps at %s, floor %s ps: %s" $group $latency $corner $floor $verdict]
        if {$latency < $floor} { lappend floor_faults "$group tolerate $latency ps at $corner, under the floor of $floor ps" }
    }
}

if {$report ne ""} {
    file mkdir [file dirname $report]
    set stream [open $report w]
    puts $stream [join $lines \n]
    close $stream
}
puts ""
puts [join $lines \n]
if {$report ne ""} { puts "\nWritten: $report" }
if {[llength $floor_faults]} {
    foreach fault $floor_faults { puts "FAIL $fault" }
    exit 1
}
