# ==============================================================================
# setup.tcl : libraries, parasitics and layers for every stage
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set platform  $::env(FLOW_HOME)/platforms/asap7

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
    set build_dir $root_dir/build/cunene_fic
}
file mkdir $build_dir

set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner only: SS, 0.63 V, 100 C, in each flavour that the flow reads
source $flow_dir/vt.tcl

# SRAM masters of the block. A derivative with other macros names its own in
# FLOW_MACROS, since its outline file is read after the libraries.
set macro_masters {fakeram_256x128 fakeram_256x64}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
    set macro_masters $::env(FLOW_MACROS)
}

set liberty_files [vt_corner_libraries $platform/lib/NLDM SS]
foreach macro $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}

set lef_files [concat [list $platform/lef/asap7_tech_1x_201209.lef] [vt_cell_lefs $platform/lef] \
    [lmap macro $macro_masters {string cat $platform/lef/$macro.lef}]]

foreach liberty $liberty_files {
    read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A later stage starts from the database of the one before, which holds the LEF
if {[info exists stage_input]} {
    read_db $build_dir/$stage_input.odb
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    set netlist $build_dir/1_synth.v
    if {[info exists ::env(FLOW_NETLIST)]} {
        set netlist $::env(FLOW_NETLIST)
    }
    read_verilog $netlist
    link_design cunene_fic
}

# Repairs pick no flop without a scan twin, no latch and no clock gate, so
# that every bank gate keeps the drive that the RTL gave it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*}

# Flavours other than LVT are never picked by a repair on its own.
vt_bar

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl

# Clock wires are estimated on M5, which has 19 ohm/um against the 51 of the
# platform's clock average, because the tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

# M8 and M9 have no resistance in the platform, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ------------------------------------------------------------------------------
# Floorplan settings
# ------------------------------------------------------------------------------

set core_utilization   0.53
set core_aspect        1.6
set core_margin        1.08

# The outline is held at the figures that 53% starting utilization gave the
# netlist of RTL freeze. A later netlist then cannot move the macros or the
# pins, and the floorplan only reports the utilization that it gives.
set core_width         262.548
set core_height        164.160
set macro_count        16
set macro_halo_x       1.0
set macro_halo_y       2.0
set macro_tier_gap     0.192
set tap_distance       25
set tap_master         TAPCELL_ASAP7_75t_L

# M5 straps of the core grid
set m5_strap_pitch     5.40
set m5_strap_offset    0.300

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7

# Tracks exist from the floorplan on, which sets the layers itself
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ------------------------------------------------------------------------------
# Placement settings
# ------------------------------------------------------------------------------

set place_density      0.60
set ring_guide_w       30.0
set ring_guide_h       50.0
set scan_chains_main   8
set scan_chains_ring   1

# ------------------------------------------------------------------------------
# Outline of a derivative
# ------------------------------------------------------------------------------

# FLOW_OUTLINE names a file in flow/ whose settings replace those above, such
# as the compact derivative's outline and straps, or the wide-word
# derivative's band script.
set band_script macros.tcl
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
    source $flow_dir/$::env(FLOW_OUTLINE)
}
