# ==============================================================================
# handoff.tcl : abstract, parasitics, constraints and timing models
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir    [file dirname [file normalize [info script]]]
set root_dir    [file dirname $flow_dir]
set build_dir   [setting FLOW_BUILD $root_dir/build/cunene_fic]
set handoff_dir [file normalize [setting HANDOFF_DIR $root_dir/build/handoff]]
set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libs        $platform/lib/NLDM
set design      cunene_fic
set spef        $handoff_dir/spef/$design.spef
set_thread_count [setting FLOW_THREADS 8]

# abstract, parasitics, constraints or model
set step   [setting HANDOFF_STEP abstract]
set corner [setting HANDOFF_CORNER SS]
set mode   [setting HANDOFF_MODE func]

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

# One corner a session, because a second corner leaks its clock-to-output
# times into the model and its latencies into the port delays. The register
# view is the copy that scripts/timer_liberty.py writes, in which the clock
# gates pass a rising edge while their test enable is held.
set timer_libs [setting HANDOFF_TIMER_LIBS $build_dir/timer_lib]

# Each flavour that the final netlist uses brings its Liberty groups.
set stream [open $build_dir/6_final.v]
set netlist_text [read $stream]
close $stream
set flavours {}
foreach {flavour name} {L LVT SL SLVT R RVT} {
    if {[regexp "_ASAP7_75t_${flavour}\\s" $netlist_text]} { lappend flavours $name }
}
unset netlist_text
if {![llength $flavours]} { error "handoff: $build_dir/6_final.v uses no kit cell" }
puts "Flavours of the netlist: $flavours"

foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {![llength $found]} { error "handoff: no $group $flavour Liberty at $corner" }
        set file [lindex $found 0]
        if {$group eq "SEQ"} {
            set file $timer_libs/[file tail $file]
            if {![file exists $file]} { error "handoff: $file is missing" }
        }
        if {$step ne "parasitics"} { read_liberty $file }
    }
}
set macro_masters [setting FLOW_MACROS {fakeram_256x128 fakeram_256x64}]
if {$step ne "parasitics"} {
    foreach macro $macro_masters {
        read_liberty $libs/$macro.lib
    }
}

# The abstract and the models are written by the router from its database.
# Parasitics and constraints come from OpenROAD on the final DEF, whose
# extractor and timer the sign-off command runs, so that they equal what
# sign-off reads.
if {$step in {abstract model} || ($step eq "paths" && [setting HANDOFF_PATHS_FROM def] eq "db")} {
    read_db $build_dir/6_final.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $build_dir/6_final.def
}

# Replaces the writer's own comment lines at the top of a view by one line
# that names its generator.
proc stamp_view {path comment first} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    while {[llength $lines] && [string match "$comment*" [string trimleft [lindex $lines 0]]]} {
        set lines [lrange $lines 1 end]
    }
    set stream [open $path w]
    puts $stream $first
    puts -nonewline $stream [join $lines \n]
    close $stream
}

switch $step {

abstract {

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    file mkdir $handoff_dir/lef
    write_abstract_lef $handoff_dir/lef/$design.abstract.lef
    puts "Hand-off abstract written to $handoff_dir/lef"
}

parasitics {

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------

    # The technology LEF gives the cuts no resistance, so they take the kit's
    # figures from setRC.tcl, in ohms. The kit has one set of extraction
    # rules, so one file serves every corner.
    set stream [open $platform/setRC.tcl]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
        }
    }
    close $stream

    file mkdir $handoff_dir/spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "Hand-off parasitics written to $spef"
}

constraints {

    # --------------------------------------------------------------------------
    # Constraints of one mode at one corner
    # --------------------------------------------------------------------------

    # The mode's own files are run command by command on the built tree. Each
    # port delay that counts from the mean register arrival is set again, and
    # written out, as a plain figure from the ideal clock edge, so the written
    # file sources nothing and names no machine path. A reference pin counts
    # with its late arrival on the setup side and its early one on the hold
    # side, for inputs and outputs alike, as the sign-off timer takes it.
    read_spef $spef
    set ::clock_tree_built 1
    set constraint_dir [file normalize $root_dir/constraints]
    array set arrival {}

    proc clock_arrival {pin clock} {
        sta::redirect_string_begin
        report_arrival -digits 6 $pin
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff: no rising $clock arrival at [get_full_name $pin]"
        }
        return [list $early $late]
    }

    proc resolve_delay {indent command reference side value objects} {
        lassign $::arrival($reference) clock early late
        set figure [uplevel #0 [list expr $value]]
        switch $command,$side {
            set_input_delay,max  { set plain [expr {$figure + $late}] }
            set_input_delay,min  { set plain [expr {$figure + $early}] }
            set_output_delay,max { set plain [expr {$figure - $late}] }
            set_output_delay,min { set plain [expr {$figure - $early}] }
        }
        set text "$indent$command -clock $clock -$side [format %.3f $plain] $objects"
        uplevel #0 $text
        return $text
    }

    proc resolve_command {text} {
        if {[regexp {^\s*source\s+(.+)$} $text -> word]} {
            set path [file normalize [uplevel #0 [list subst $word]]]
            if {[file dirname $path] eq $::constraint_dir} {
                return [resolve_file $path]
            }
            uplevel #0 [list source $path]
            return {}
        }
        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> indent name clock]} {
            set words [uplevel #0 [list set $name [at_mean_arrival $clock]]]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} { error "handoff: $clock has no built tree to count its port delays from" }
            set pin [lindex $words $at+1]
            lassign [clock_arrival $pin $clock] early late
            set ::arrival($name) [list $clock $early $late]
            return [list \
                "${indent}# Budgets of $clock count from its register arrival at $::corner," \
                "${indent}# [format %.3f $early] ps early and [format %.3f $late] ps late ([get_full_name $pin])."]
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} \
                 $text -> indent command reference side value objects]} {
            return [list [resolve_delay $indent $command $reference $side $value $objects]]
        }
        if {[regexp {^(\s*)if\s.*clock_tree_built} $text -> indent]} {
            uplevel #0 $text
            return [list "${indent}set_propagated_clock \[all_clocks\]"]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $text]} {
            error "handoff: cannot resolve '$text'"
        }
        uplevel #0 $text
        return [split $text \n]
    }

    # The file's lines with its banner left out and each command resolved
    proc resolve_file {path} {
        set stream [open $path]
        set lines [split [read $stream] \n]
        close $stream
        while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
            set lines [lrange $lines 1 end]
        }
        set outer [info script]
        info script $path
        set written {}
        set command ""
        foreach line $lines {
            if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
                lappend written $line
                continue
            }
            append command $line \n
            if {[info complete $command]} {
                lappend written {*}[resolve_command [string trimright $command \n]]
                set command ""
            }
        }
        info script $outer
        if {$command ne ""} { error "handoff: incomplete command at the end of $path" }
        return $written
    }

    # HANDOFF_SDC_NAME names the mode files of a grade, cunene_fic by default
    set written [resolve_file $constraint_dir/[setting HANDOFF_SDC_NAME $design].$mode.sdc]
    set name ${design}_${mode}_$corner.sdc
    set rule [string repeat = 78]
    file mkdir $handoff_dir/sdc
    set stream [open $handoff_dir/sdc/$name w]
    puts $stream "# Generated by make handoff: $mode mode of $design at $corner"
    puts $stream "# $rule"
    puts $stream "# $name : $mode mode constraints at $corner, port delays resolved"
    puts $stream "# $rule"
    puts $stream [string trimright [join $written \n]]
    close $stream
    puts "Hand-off constraints written to $handoff_dir/sdc/$name"
}

model {

    # --------------------------------------------------------------------------
    # Timing model of one corner
    # --------------------------------------------------------------------------

    # The model is written from the functional constraints without
    # set_driving_cell, which would add the input driver's delay to every arc.
    set source_sdc $handoff_dir/sdc/${design}_func_$corner.sdc
    set model_sdc  $build_dir/handoff_sdc/${design}_func_$corner.sdc
    file mkdir [file dirname $model_sdc]
    set stream [open $source_sdc]
    set lines [split [read $stream] \n]
    close $stream
    set stream [open $model_sdc w]
    puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $stream

    read_sdc $model_sdc
    read_spef $spef

    # The resets are asynchronous, and their one-period bound to the first
    # synchronizer stage is no arc against a clock edge. The model leaves them
    # without a clocked arc, and the chip holds the bound that
    # doc/integration.rst gives for each reset.
    set_false_path -from [get_ports {rst_n ring_rst_n}]

    # Timer settings of the router that make it time as sign-off does
    if {[info exists ::env(ROUTER_TIMER_SETTINGS)]} { source $::env(ROUTER_TIMER_SETTINGS) }

    set model $handoff_dir/lib/${design}_$corner.lib
    file mkdir [file dirname $model]
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    stamp_view $model "/*" "/* Generated by make handoff: timing model of $design at $corner, func mode, arcs widened by scripts/model_margin.py */"
    puts "Timing model of $corner written to $model"
}

paths {

    # --------------------------------------------------------------------------
    # Worst paths of named inputs, as the model session times them
    # --------------------------------------------------------------------------

    # Run once in the router on its database and once in OpenROAD on the DEF,
    # with the constraints, parasitics and settings of the model session, so
    # that scripts/model_paths.py can set the two side by side stage by stage.
    read_sdc $build_dir/handoff_sdc/${design}_func_$corner.sdc
    read_spef $spef
    set_false_path -from [get_ports {rst_n ring_rst_n}]
    if {[info exists ::env(ROUTER_TIMER_SETTINGS)]} { source $::env(ROUTER_TIMER_SETTINGS) }

    sta::redirect_string_begin
    report_disabled_edges
    set disabled [split [sta::redirect_string_end] \n]

    set report [setting HANDOFF_PATHS_REPORT $handoff_dir/checks/paths.txt]
    file mkdir [file dirname $report]
    sta::redirect_file_begin $report
    foreach port [setting HANDOFF_PATHS_PORTS {}] {
        set objects [get_ports -quiet $port]
        if {![llength $objects]} { set objects [get_ports -quiet "$port\[*\]"] }
        if {![llength $objects]} { error "handoff: no port $port" }
        puts "PORT $port"
        report_checks -from $objects -path_delay max -fields {slew cap input_pins} -digits 3
    }

    # Slews, held arcs and arc delays of the cells named for a closer look
    foreach cell [setting HANDOFF_PATHS_CELLS {}] {
        puts "CELL $cell"
        foreach pin [get_pins $cell/*] { report_slews $pin }
        foreach line $disabled {
            if {[lindex $line 0] eq $cell} { puts "held $line" }
        }
        set output [get_pins -filter "direction == output" $cell/*]
        foreach pin [get_pins -filter "direction == input" $cell/*] {
            report_dcalc -from $pin -to $output -digits 3
        }
    }
    sta::redirect_file_end
    puts "Worst paths written to $report"
}

default {
    error "handoff: unknown step $step"
}
}
