# ==============================================================================
# pdn.tcl : rails, straps, top mesh and macro connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh reaches M5 through stacked vias. Their cuts are spread to 0.114 um,
# because the default arrays above M6 break the kit deck's V6 to V8 spacing
# rules. Each stack keeps three rows of cuts, because its M6 pad follows the
# array and the deck allows M6 no taller than 0.64 um (M6.W.2), where a full
# array under the 1.6 um M8 strap leaves a 1.536 um pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars across the whole macro, which
# the M5 straps of the core grid cross.
define_pdn_grid -name banks -macro -cells $macro_masters \
    -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen -failed_via_report $build_dir/2_floorplan.failed_vias.rpt
