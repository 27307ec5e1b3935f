# ==============================================================================
# clock_session.tcl : one corner of the routed layout in OpenROAD
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

# Reads the views of every master that the DEF places, the corner's Liberty
# and the DEF itself, and returns the Liberty files read.
proc load_layout {platform def corner} {
    set masters {}
    set stream [open $def]
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} { set inside 1; continue }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { dict incr masters $master }
    }
    close $stream
    if {![dict size $masters]} { error "no components in $def" }

    set flavours {}
    set macros   {}
    dict for {master count} $masters {
        if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> tag]} {
            if {$tag ni $flavours} { lappend flavours $tag }
        } else {
            lappend macros $master
        }
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $flavours { read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]] 0] }
    foreach master $macros { read_lef $platform/lef/$master.lef }

    set vt [dict create L LVT R RVT SL SLVT SRAM SRAM]
    set liberty {}
    foreach tag $flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_[dict get $vt $tag]_${corner}_nldm_*.lib*
            set found [lsort [glob -nocomplain $pattern]]
            if {![llength $found]} { error "no Liberty for $pattern" }
            lappend liberty [lindex $found 0]
        }
    }
    foreach master $macros { lappend liberty $platform/lib/NLDM/$master.lib }
    foreach file $liberty { read_liberty $file }

    read_def $def
    return $liberty
}

# The kit has one set of extraction rules, so one extraction serves every
# corner. The first session writes it and the later ones read it.
proc load_parasitics {platform spef} {
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_macro {cell} {
    [[ord::get_db] findMaster [get_property $cell ref_name]] isBlock
}

# ------------------------------------------------------------------------------
# SRAM groups
# ------------------------------------------------------------------------------

# SRAM_GROUPS is a list of keys and labels. A key that holds a '*' or a '.' is
# a pattern of macro instance names, as string match takes it, and any other
# key is a master name. The DEF escapes the brackets of an instance name, and
# the escapes are removed before the match, so a bracket in a pattern must be
# escaped as in \[0\].
proc check_sram_groups {groups} {
    if {![llength $groups] || [llength $groups] % 2} {
        error "SRAM groups: '$groups' is not a list of keys and labels"
    }
    set keys   [lmap {key label} $groups {set key}]
    set labels [lmap {key label} $groups {set label}]
    foreach key $keys label $labels {
        if {$key eq "" || $label eq ""} { error "SRAM groups: empty key or label in '$groups'" }
        if {[llength [lsearch -all -exact $keys $key]] > 1 || [llength [lsearch -all -exact $labels $label]] > 1} {
            error "SRAM groups: $key ($label) is given twice"
        }
    }
}

proc is_instance_pattern {key} {
    regexp {[*.]} $key
}

# The key of the group that holds a macro, or an empty string. A macro that
# two keys take is an error, because its figures would count twice.
proc sram_group_key {groups master instance} {
    set instance [string map {\\ {}} $instance]
    set found {}
    foreach key [dict keys $groups] {
        if {[is_instance_pattern $key] ? [string match $key $instance] : $key eq $master} { lappend found $key }
    }
    if {[llength $found] > 1} { error "SRAM groups: $instance ($master) falls in [join $found { and }]" }
    return [lindex $found 0]
}

# Hold buffers are the cells named by the pattern. Each is given to the macro
# group whose input it reaches through buffers alone, or else to "other".
# Returns the area and count of each group, the count of all and the total
# cell area.
proc hold_buffer_areas {groups pattern} {
    set block   [ord::get_db_block]
    set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set buffers {}
    set total   0.0
    set count   0
    set areas   [dict create {*}[concat {*}[lmap {master group} $groups {list $group 0.0}]] other 0.0]
    set counts  [dict map {group area} $areas {expr 0}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $micron2}]
        set total [expr {$total + $area}]
        if {![string match $pattern [$inst getName]]} continue
        incr count

        set group   other
        set pending [list $inst]
        set seen    {}
        while {[llength $pending] && $group eq "other"} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set next [$load getInst]
                    set name [[$next getMaster] getName]
                    if {[[$next getMaster] isBlock]} {
                        set key [sram_group_key $groups $name [$next getName]]
                        if {$key ne ""} { set group [dict get $groups $key]; break }
                    }
                    if {![dict exists $buffers $name]} {
                        set cell [lindex [get_lib_cells -quiet */$name] 0]
                        dict set buffers $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
                    }
                    if {[dict get $buffers $name] && [$next getName] ni $seen} {
                        lappend seen [$next getName]
                        lappend pending $next
                    }
                }
            }
        }
        dict set areas $group [expr {[dict get $areas $group] + $area}]
        dict incr counts $group
    }
    return [dict create areas $areas counts $counts count $count total $total]
}
