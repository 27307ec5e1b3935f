# ==============================================================================
# cunene_fic_ident.toml : sign-off configuration of the first metal revision
# ==============================================================================

include = ["signoff/cunene_fic.limits.toml"]
design  = "designs/cunene_fic_ident.json"

# The identity patch on release 1.1's sources, its synthesis, and the metal
# revision's layout, all in build/ident. The rehearsal of a later metal
# revision builds in build/ident_r12 and is judged with -D ident=build/ident_r12.
[vars]
ident = "build/ident"

[files]
synth = "$ident/1_synth.v"
def   = "$ident/6_final.def"
gds   = "$ident/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cunene_fic.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cunene_fic.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's simulation model ORs each write into the old word, so the macros
# are simulated with models that replace the word, as the macro does.
[[macro]]
name  = "fakeram_256x128"
model = ["build/ident/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/ident/src/rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# A metal-only change: every cell, fill included, keeps its master and
# place, and only V1 to M4 may change
[frozen]
start  = "build/spare/6_final.def"
keep   = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the metal revision reconnects spare cells of the spare base on V1 to M4 alone, so the base layers and the other metal masks stay"

# The abstract and timing models of the metal revision
[[rebuilt]]
committed = "views/ident/cunene_fic.lef"
built     = "build/handoff_ident/lef/cunene_fic.lef"

[[rebuilt]]
committed = "views/ident/cunene_fic_*.lib"
built     = "build/handoff_ident/lib/cunene_fic_*.lib"

# The mask change list against the spare base
[[rebuilt]]
committed = "views/ident/cunene_fic_masks.txt"
built     = "build/handoff_ident/metal/cunene_fic_masks.txt"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------------------
# Ring crossing bench
# ------------------------------------------------------------------------------

# The main bench is held as it is, so the reset cases of the ring crossing
# run in a bench of their own.
[[extra_bench]]
top      = "ring_crossing_tb"
files    = ["tb/ring_crossing_tb.sv"]
plusargs = ["+test=alarm_reset", "+test=snapshot_reset", "+test=write_reset", "+test=held_table_reset"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets enter their own domain through fic_reset_sync. The shift mode is not
# searched once every flop is a scan flop with scan_en held high.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchronizer into its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_main.rst", "u_reset_ring.rst", "u_ring_cdc.u_main_reset.q"]
reason = "each domain sees the other's synchronous reset through a two-flop synchronizer, and the ring side's view of the main reset returns to the main domain through one"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.write_request", "u_ring_cdc.write_ack", "u_ring_cdc.snapshot_request", "u_ring_cdc.snapshot_ack", "u_ring_node.alarm_toggle"]
reason = "toggle requests and acknowledges of the write and snapshot handshakes, and the ring alarm toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.held_group", "u_ring_cdc.held_index", "u_ring_cdc.held_payload"]
reason = "held write command, stable while its request is open and taken when the synchronized request differs from the acknowledge"

# Bit 75 of the held snapshot carries strict to the ring side
[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.snapshot_held"]
reason = "held snapshot of status and counters, loaded only at the edge that raises a request once the previous one is acknowledged, so stable while its request is open, and taken when the synchronized request changes (assertion held_with_request)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flops are scan flops stitched into the chains; the spare flops are on no chain"
