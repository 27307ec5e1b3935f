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
set model_sdc   $build_dir/handoff_sdc
set_thread_count [setting FLOW_THREADS 8]

# A timing model session names its corner; the first session has none.
set corner [setting HANDOFF_CORNER ""]

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

# One corner only, because a second corner in the session leaks its
# clock-to-output times into the model.
set liberty_corner [expr {$corner eq "" ? "SS" : $corner}]
foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_LVT_${liberty_corner}_nldm_*.lib*]]
    if {![llength $found]} { error "handoff: no $group Liberty at $liberty_corner" }
    read_liberty [lindex $found 0]
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_256x64.lib

read_db $build_dir/6_final.odb

if {$corner eq ""} {

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    file mkdir $handoff_dir/lef $handoff_dir/spef $handoff_dir/sdc $handoff_dir/lib
    write_abstract_lef $handoff_dir/lef/$design.abstract.lef

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------

    # The kit has one set of extraction rules, so every corner's file holds
    # the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef_corners [setting HANDOFF_CORNERS {SS TT FF}]
    set first $handoff_dir/spef/${design}_[lindex $spef_corners 0].spef
    write_spef $first
    foreach name [lrange $spef_corners 1 end] {
        file copy -force $first $handoff_dir/spef/${design}_$name.spef
    }

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    # The modes' files go out as they are. The models are written from copies
    # without set_driving_cell, which would add the input driver's delay to
    # every arc of the model.
    file mkdir $model_sdc
    foreach file [glob $root_dir/constraints/$design.*.sdc] {
        file copy -force $file $handoff_dir/sdc/
        set stream [open $file]
        set lines [split [read $stream] \n]
        close $stream
        set stream [open $model_sdc/[file tail $file] w]
        puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
        close $stream
    }
    puts "Hand-off abstract, parasitics and constraints written to $handoff_dir"

} else {

    # --------------------------------------------------------------------------
    # Timing model of one corner
    # --------------------------------------------------------------------------

    set ::clock_tree_built 1
    read_sdc $model_sdc/$design.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $handoff_dir/spef/${design}_$corner.spef

    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/lib/${design}_$corner.lib
    puts "Timing model of $corner written to $handoff_dir/lib/${design}_$corner.lib"
}
