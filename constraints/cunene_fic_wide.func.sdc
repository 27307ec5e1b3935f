# ==============================================================================
# cunene_fic_wide.func.sdc : functional mode constraints of the wide-word derivative
# ==============================================================================

# Release 1.1's constraints, with the derate of the typical-only SRAM views
# on the derivative's own macro
set sram_masters {*/fakeram7_256x256}

source [file join [file dirname [info script]] cunene_fic.func.sdc]
