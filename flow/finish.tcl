# ==============================================================================
# finish.tcl : fill, final DEF and netlist, GDS merge
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set build_dir [setting FLOW_BUILD $root_dir/build/cunene_fic]
set platform  [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set_thread_count [setting FLOW_THREADS 8]

read_db $build_dir/[setting FINISH_FROM 5_route].odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Only plain fillers go in behind the router, because decap cells placed over
# routed wires can break spacing to them. Each flavour in the block brings
# its own fillers, since a gap beside a cell takes a filler of its implant.
set fillers {}
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}
foreach flavour {L R SL} {
    if {$flavour in $flavours} { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
}
filler_placement [setting FILL_CELLS $fillers]
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells [setting NETLIST_REMOVE_CELLS {FILLER* TAPCELL*}] $build_dir/6_final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds  {}
set used {}
foreach inst [[ord::get_db_block] getInsts] { dict set used [[$inst getMaster] getName] 1 }
foreach {tag} {L R SL SRAM} {
    if {![llength [lsearch -all -regexp [dict keys $used] "_ASAP7_75t_${tag}\$"]]} continue
    lappend lefs [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]] 0]
    lappend gds  [lindex [lsort [glob $platform/gds/asap7sc7p5t_28_${tag}_*.gds]] 0]
}
foreach master [dict keys $used] {
    if {[[[ord::get_db] findMaster $master] isBlock]} { lappend lefs $platform/lef/$master.lef }
}

# The fake SRAMs have no layout of their own and stay empty cells.
set arguments [list --def $build_dir/6_final.def --lyt $platform/KLayout/asap7.lyt \
    --allow-empty [setting GDS_ALLOW_EMPTY {fakeram.*}] --out $build_dir/6_final.gds]
foreach file $lefs { lappend arguments --lef $file }
foreach file $gds  { lappend arguments --gds $file }
set python [setting PYTHON_EXE python3]
puts [exec $python $root_dir/scripts/merge_gds.py {*}$arguments 2>@1]
