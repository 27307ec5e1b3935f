# ==============================================================================
# ident.tcl : identity read reconnected on the spare base's spares
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/ident]
set base      [setting IDENT_BASE $root_dir/build/spare]
set plan_file [setting IDENT_PLAN $build_dir/ident.plan]
set stage     5_4_ident_connected
set_thread_count [setting FLOW_THREADS 8]

read_db $base/6_final.odb
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ident: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ident: no net $name" }
    return $net
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set new_nets {}
set links {}
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net     { lappend new_nets [lindex $fields 1] }
        spare   { }
        connect - tie - move { lappend links [lrange $fields 1 3] }
        default { if {![string match #* $line]} { error "ident: unparsed plan line: $line" } }
    }
}
close $stream

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Spares and tie nets are dont_touch, which also bars connecting them, so
# the mark comes off for the change and goes back after it
set held_marks {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend held_marks $inst; $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_marks $net; $net setDoNotTouch 0 }
}

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { error "ident: net $name exists already" }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}

set changes [open $build_dir/ident_changes.txt w]
foreach link [lsort -unique $links] {
    lassign $link inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ident: no pin $inst_name/$pin" }
    set net [find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} continue
    if {$old ne "NULL"} {
        puts $changes "lost [$old getName] $inst_name $pin"
        $iterm disconnect
    }
    $iterm connect $net
    puts $changes "gained $net_name $inst_name $pin"
}
close $changes

foreach object $held_marks { $object setDoNotTouch 1 }
foreach name $new_nets { [$block findNet $name] setDoNotTouch 1 }

write_def $build_dir/$stage.def
puts "ident: [llength $new_nets] nets created, [llength [lsort -unique $links]] pins planned"
