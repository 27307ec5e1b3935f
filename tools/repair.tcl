# ==============================================================================
# repair.tcl : router settings of the setup repair that chooses flavours
# ==============================================================================

# Before detailed routing the router's setup repair sizes every cell
# together, for slack and area, also on paths that meet ("most of these are
# on paths that met", RSZ-9969). -few_cells keeps it to the cells of failing
# paths, as OpenROAD's repair_timing works, so that a flavour is chosen only
# on the cones that miss the margin.
set ::vt_repair_options {-few_cells}
