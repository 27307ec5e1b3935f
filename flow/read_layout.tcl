# ==============================================================================
# read_layout.tcl : database from a spliced DEF
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    if {![string match *SRAM* $lef]} { read_lef $lef }
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(READ_LAYOUT_DEF)

# The supply rules of the power grid, which the DEF does not hold, for the
# fill that the finish stage adds
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Spares and their tie nets keep their dont_touch through the DEF
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose
write_db $::env(READ_LAYOUT_DB)
