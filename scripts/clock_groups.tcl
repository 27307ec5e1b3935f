# ==============================================================================
# clock_groups.tcl : clock figures of each SRAM group at each corner
# ==============================================================================

source [file join [file dirname [info script]] clock_session.tcl]

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def      [setting CLOCK_GROUPS_DEF ""]
set sdc      [setting CLOCK_GROUPS_SDC constraints/cunene_fic.func.sdc]
set corners  [setting CLOCK_GROUPS_CORNERS {SS TT FF}]
set report   [setting CLOCK_GROUPS_REPORT ""]
if {$def eq "" || ![file readable $def]} { error "clock groups: no layout (CLOCK_GROUPS_DEF = '$def')" }
if {![file readable $sdc]} { error "clock groups: no constraints ($sdc)" }
if {$report eq ""} { error "clock groups: no report file (CLOCK_GROUPS_REPORT)" }

# The fake SRAM Liberty is typical-only and states no internal clock latency.
set sram_latency [setting SRAM_INTERNAL_LATENCY_PS 0]
set sram_groups  [setting SRAM_GROUPS {fakeram_256x128 "tag banks" fakeram_256x64 "bitmap banks"}]
set hold_pattern [setting HOLD_BUFFER_PATTERN hold*]
set clock_name   [setting CLOCK_REPORT_CLOCK clk]
check_sram_groups $sram_groups

# Figures that each corner session must give for each group
set group_keys {macros pins launch capture pin_early pin_late launch_early launch_late
                capture_early capture_late skew pin_after_launch capture_after_pin
                others hold_area hold_count}

# ==============================================================================
# One corner, in a session of its own
# ==============================================================================

if {[setting CLOCK_GROUPS_CORNER ""] ne ""} {
    set corner $::env(CLOCK_GROUPS_CORNER)

    load_layout $platform $def $corner
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_cmd_units -time ps -capacitance fF

    # Tree delays are taken as the cells give them, without the derates for
    # OCV, as in the clock report.
    unset_timing_derate
    load_parasitics $platform $::env(CLOCK_GROUPS_SPEF)

    # Clock arrival at every register of the main clock
    set clock    [get_clocks $clock_name]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "clock groups: no clock arrival at [get_full_name $pin]" }
        dict set arrivals [get_full_name $pin] $arrival
    }

    set held   [hold_buffer_areas $sram_groups $hold_pattern]
    set result [dict create corner $corner total_area [dict get $held total] hold_count [dict get $held count]]

    # Launching and capturing registers of each macro
    # Registers are found from the timing graph with scan held off, so scan
    # paths and ports do not count. Other start and end points (ports, the
    # ring clock's registers, other macros) are counted apart.
    foreach {key group} $sram_groups {
        set macros  {}
        set masters {}
        set pins    {}
        set launch  {}
        set capture {}
        set others  0
        set pin_after_launch  {}
        set capture_after_pin {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [sram_group_key $sram_groups [$master getName] [$inst getName]] ne $key} continue
            set macro [get_cells [$inst getName]]
            lappend macros [$inst getName]
            if {[$master getName] ni $masters} { lappend masters [$master getName] }

            set clock_pins [lmap pin [get_pins -of_objects $macro -filter "direction == input"] {
                expr {[dict exists $arrivals [get_full_name $pin]] ? $pin : [continue]}
            }]
            if {[llength $clock_pins] != 1} continue
            set clock_pin [lindex $clock_pins 0]
            set pin_arrival [expr {[dict get $arrivals [get_full_name $clock_pin]] + $sram_latency}]
            lappend pins $pin_arrival

            set inputs [lmap pin [get_pins -of_objects $macro -filter "direction == input"] {
                expr {$pin eq $clock_pin ? [continue] : $pin}
            }]
            set earliest {}
            foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
                set name [get_full_name $start]
                if {![dict exists $arrivals $name] || [is_macro [get_cells -of_objects $start]]} { incr others; continue }
                dict set launch $name [dict get $arrivals $name]
                if {$earliest eq "" || [dict get $arrivals $name] < $earliest} { set earliest [dict get $arrivals $name] }
            }
            if {$earliest ne ""} { lappend pin_after_launch [expr {$pin_arrival - $earliest}] }

            set outputs [get_pins -of_objects $macro -filter "direction == output"]
            set earliest {}
            foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
                if {[catch {get_cells -of_objects $end} cell] || $cell eq ""} { incr others; continue }
                set found 0
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    set name [get_full_name $pin]
                    if {[dict exists $arrivals $name] && ![is_macro $cell]} {
                        dict set capture $name [dict get $arrivals $name]
                        if {$earliest eq "" || [dict get $arrivals $name] < $earliest} { set earliest [dict get $arrivals $name] }
                        set found 1
                    }
                }
                if {!$found} { incr others }
            }
            if {$earliest ne ""} { lappend capture_after_pin [expr {$earliest - $pin_arrival}] }
        }

        # A group without pins or registers gives no section, and the
        # summary fails on it.
        if {![llength $pins] || ![dict size $launch] || ![dict size $capture]} {
            puts "Corner $corner, $group: [llength $macros] macros, [llength $pins] clock pins on $clock_name,\
                  [dict size $launch] launching and [dict size $capture] capturing registers"
            continue
        }
        set launch_times  [lsort -real [dict values $launch]]
        set capture_times [lsort -real [dict values $capture]]
        set pins          [lsort -real $pins]
        set all           [lsort -real [concat $pins $launch_times $capture_times]]
        dict set result group $group [dict create \
            macros            [llength $macros] \
            pins              [llength $pins] \
            launch            [dict size $launch] \
            capture           [dict size $capture] \
            pin_early         [lindex $pins 0] \
            pin_late          [lindex $pins end] \
            launch_early      [lindex $launch_times 0] \
            launch_late       [lindex $launch_times end] \
            capture_early     [lindex $capture_times 0] \
            capture_late      [lindex $capture_times end] \
            skew              [expr {[lindex $all end] - [lindex $all 0]}] \
            pin_after_launch  [tcl::mathfunc::max {*}$pin_after_launch] \
            capture_after_pin [tcl::mathfunc::min {*}$capture_after_pin] \
            others            $others \
            hold_area         [dict get $held areas $group] \
            hold_count        [dict get $held counts $group] \
            masters           $masters]
        puts [format "Corner %s, %s: %d clock pins, %d launching and %d capturing registers, skew %.1f ps" \
            $corner $group [llength $pins] [dict size $launch] [dict size $capture] [expr {[lindex $all end] - [lindex $all 0]}]]
    }

    set stream [open $::env(CLOCK_GROUPS_RESULT) w]
    puts $stream $result
    close $stream
    exit 0
}

# ==============================================================================
# All corners
# ==============================================================================

set work [setting CLOCK_GROUPS_WORK /tmp]
set ::env(CLOCK_GROUPS_SPEF) [file join $work clock_groups_[pid].spef]
set results  {}
set failures {}
foreach corner $corners {
    set ::env(CLOCK_GROUPS_CORNER) $corner
    set ::env(CLOCK_GROUPS_RESULT) [file join $work clock_groups_[pid]_$corner.result]
    file delete $::env(CLOCK_GROUPS_RESULT)
    set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1} output]
    foreach line [split $output \n] {
        if {[regexp {^Corner } $line]} { puts $line }
    }
    if {$status || ![file readable $::env(CLOCK_GROUPS_RESULT)]} {
        puts [join [lrange [split $output \n] end-15 end] \n]
        lappend failures "corner $corner could not be measured"
        continue
    }
    set stream [open $::env(CLOCK_GROUPS_RESULT)]
    dict set results $corner [read $stream]
    close $stream
    file delete $::env(CLOCK_GROUPS_RESULT)
}
unset ::env(CLOCK_GROUPS_CORNER)
file delete $::env(CLOCK_GROUPS_SPEF)

# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------

# Every corner must give every group with every figure, so a section that
# is missing or short fails the report rather than leaving a gap in it.
dict for {corner result} $results {
    foreach key {total_area hold_count} {
        if {![dict exists $result $key]} { lappend failures "corner $corner gives no $key" }
    }
    foreach {key group} $sram_groups {
        if {![dict exists $result group $group]} {
            lappend failures "corner $corner has no section for the $group ($key)"
            continue
        }
        foreach figure $group_keys {
            if {![dict exists $result group $group $figure] ||
                ![string is double -strict [dict get $result group $group $figure]]} {
                lappend failures "corner $corner, $group: no figure $figure"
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

# (e) marks a figure that rests on the fake SRAM view.
set lines {}
lappend lines "Clock report by macro group"
lappend lines ""
lappend lines [format "%-14s %s" Layout $def]
lappend lines [format "%-14s %s, clock %s propagated, no OCV derates" Constraints $sdc $clock_name]
lappend lines [format "%-14s %s" Parasitics "extracted with [file tail $platform]/rcx_patterns.rules"]
lappend lines [format "%-14s %s" Corners [join $corners {, }]]
lappend lines [format "%-14s %s ps at every SRAM clock pin" "SRAM latency" $sram_latency]
lappend lines ""
lappend lines "The fake SRAM views are typical-only and state no internal clock latency. Every"
lappend lines "figure marked (e) includes an SRAM clock pin or hold buffers sized for the view's"
lappend lines "hold time, and is an estimate."

set first [dict get $results [lindex $corners 0]]
foreach {key group} $sram_groups {
    set figures [dict get $first group $group]
    set macros  [expr {[is_instance_pattern $key] ? "[join [dict get $figures masters] {, }] ($key)" : $key}]
    lappend lines ""
    lappend lines [string repeat = 96]
    lappend lines [format "%s: %d %s, %d launching and %d capturing registers" [string totitle $group 0 0] \
        [dict get $figures macros] $macros [dict get $figures launch] [dict get $figures capture]]
    lappend lines [string repeat = 96]
    lappend lines ""
    lappend lines "Insertion delay in ps, the latest rising arrival at each pin, earliest to latest over the group."
    lappend lines ""
    lappend lines [format "%-7s %-19s %-19s %-19s %-10s" Corner "SRAM clock pins" "Launching regs" "Capturing regs" "Skew"]
    lappend lines [format "%-7s %-19s %-19s %-19s %-10s" ------ [string repeat - 19] [string repeat - 19] [string repeat - 19] ----------]
    foreach corner $corners {
        set figures [dict get $results $corner group $group]
        lappend lines [format "%-7s %7.1f to %5.1f e  %7.1f to %5.1f    %7.1f to %5.1f    %6.1f e" $corner \
            [dict get $figures pin_early] [dict get $figures pin_late] \
            [dict get $figures launch_early] [dict get $figures launch_late] \
            [dict get $figures capture_early] [dict get $figures capture_late] [dict get $figures skew]]
    }
    lappend lines ""
    lappend lines "Offsets in ps, worst macro of the group. A positive first offset is taken from the hold"
    lappend lines "margin of the SRAM inputs, and a negative second offset from the setup margin of the read data."
    lappend lines ""
    lappend lines [format "%-7s %-30s %-30s" Corner "SRAM pin after launching reg" "Capturing reg after SRAM pin"]
    lappend lines [format "%-7s %-30s %-30s" ------ [string repeat - 30] [string repeat - 30]]
    foreach corner $corners {
        set figures [dict get $results $corner group $group]
        lappend lines [format "%-7s %26.1f e   %26.1f e" $corner \
            [dict get $figures pin_after_launch] [dict get $figures capture_after_pin]]
    }
}

set total_area [dict get $first total_area]
lappend lines ""
lappend lines [string repeat = 96]
lappend lines "Hold buffers"
lappend lines [string repeat = 96]
lappend lines ""
lappend lines [format "Cells named %s, given to the group whose SRAM inputs they reach through buffers alone," $hold_pattern]
lappend lines [format "as a share of %.1f um2 of cell area (macros, fill and taps left out). They follow the" $total_area]
lappend lines "layout, so they are the same at every corner."
lappend lines ""
lappend lines [format "%-14s %8s %10s %10s" Group Cells "Area um2" "Share %"]
lappend lines [format "%-14s %8s %10s %10s" [string repeat - 14] -------- ---------- ----------]
foreach {key group} $sram_groups {
    set figures [dict get $first group $group]
    lappend lines [format "%-14s %8d %10.2f %8.2f e" $group [dict get $figures hold_count] \
        [dict get $figures hold_area] [expr {100.0 * [dict get $figures hold_area] / $total_area}]]
}
lappend lines [format "%-14s %8d" "all hold" [dict get $first hold_count]]

set others [tcl::mathop::+ {*}[lmap {key group} $sram_groups {dict get $first group $group others}]]
lappend lines ""
lappend lines "Start and end points of SRAM pin paths that are not main-domain registers (ports, the ring"
lappend lines "domain, other macros), counted once for each macro: $others"

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts ""
puts "Written: $report"
