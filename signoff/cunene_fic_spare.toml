# ==============================================================================
# cunene_fic_spare.toml : sign-off configuration of the spare base
# ==============================================================================

# The frozen cells are listed in a file of their own, which the stage writes
include = ["signoff/cunene_fic.limits.toml", "signoff/cunene_fic_spare.frozen.toml"]
design  = "designs/cunene_fic_strict.json"

# Release 1.1's sources and synthesis, and the spare layout in build/spare
[files]
synth = "build/eco/1_synth.v"
def   = "build/spare/6_final.def"
gds   = "build/spare/6_final.gds"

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
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Every cell of release 1.1 keeps its master and place. The included list
# names the spares, their tie cells and the fillers on whose sites they
# stand, as comments, since the frozen check counts none of them under
# placement. The spare flops' clock pins are tied, so the tree keeps its
# buffers, nets and sinks; the clock-tree item still counts each spare flop
# as an added register, and the list names them under except.
[frozen]
start  = "build/eco/6_final.def"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
reason = "the spare base is an ECO on the routed layout of release 1.1: only spares, their tie cells and tie wires, and the fill under them may differ"

# The abstract and timing models of the spare base, and its spare report
[[rebuilt]]
committed = "views/spare/cunene_fic.lef"
built     = "build/handoff_spare/lef/cunene_fic.lef"

[[rebuilt]]
committed = "views/spare/cunene_fic_*.lib"
built     = "build/handoff_spare/lib/cunene_fic_*.lib"

[[rebuilt]]
committed = "views/spare/cunene_fic_spare_report.txt"
built     = "build/handoff_spare/spare/cunene_fic_spare_report.txt"

# The committed list of frozen cells must be the one that the stage wrote
[[rebuilt]]
committed = "signoff/cunene_fic_spare.frozen.toml"
built     = "build/spare/5_3_spare.frozen.toml"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# 38 groups of 19 spares and 2 tie cells, and no hold buffer: no released
# cell is removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 798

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
