# ==============================================================================
# cunene_fic_wide.shift.sdc : scan shift mode constraints of the wide-word derivative
# ==============================================================================

# Release 1.1's constraints, with the derate of the typical-only SRAM views
# on the derivative's own macro
set sram_masters {*/fakeram7_256x256}

source [file join [file dirname [info script]] cunene_fic.shift.sdc]
