# ==============================================================================
# compact.tcl : outline and straps of the compact derivative
# ==============================================================================

# Sourced by setup.tcl when FLOW_OUTLINE names this file. Each setting
# replaces release 1.1's; the floorplan check reads them from here.

# A core of 4,356 sites by 541 rows (235.224 x 146.070 um) in a die of
# 237.384 x 148.230 um with release 1.1's 1.08 um margin: 35,187 um2, at
# most 35,220 um2, with cells, taps and macros at about 68% of the core.
set core_utilization   0.68
set core_width         235.224
set core_height        146.070

# The six pin channels are 5.76 um wide and repeat every 39.2 um (two 16.72
# um macros and a channel), and their rows are 3.76 um long between the
# 1.0 um halos. M5 straps every 5.6 um, a seventh of that repeat, put a VDD
# and VSS pair at the centre of every channel. The offset places the centre
# line of a pair's first strap; its second lies 0.192 um east of it, so the
# pair is centred 0.096 um east of its first strap. The first channel's
# centre lies at 20.692 um, so its pair starts at 20.596 um, which is 2.716
# um plus three pitches from the core's edge at 1.08 um.
set m5_strap_pitch     5.60
set m5_strap_offset    2.716
