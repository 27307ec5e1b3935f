# ==============================================================================
# wide.tcl : band script of the wide-word derivative
# ==============================================================================

# Sourced by setup.tcl when FLOW_OUTLINE names this file. The outline, the
# pin table and the grid are release 1.1's; only the band of six 256 x 256
# macros is the derivative's own. The macro masters come from FLOW_MACROS.
set band_script        macros_wide.tcl
set macro_count        6

# Channels of 20.832 um (434 M4 tracks), 0.144 um under the widest on the
# pitch, with the band 0.044 um east of the core's west edge. With release
# 1.1's M5 straps (5.4 um pitch, 0.3 um offset) the widest channels put a
# strap across the end of a macro's supply bars (no via) and another against
# the end of a channel row (an obstructed rail via). At these figures every
# strap is clear of both by 0.3 um or more.
set band_channel_w     20.832
set band_offset        0.044
