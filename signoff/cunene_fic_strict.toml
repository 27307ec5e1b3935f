# ==============================================================================
# cunene_fic_strict.toml : sign-off configuration of the strict-window ECO
# ==============================================================================

# The frozen cells are listed in a file of their own, which the ECO writes
include = ["signoff/cunene_fic.limits.toml", "signoff/cunene_fic_strict.frozen.toml"]
design  = "designs/cunene_fic_strict.json"

# The patched sources, their synthesis and the ECO layout lie in build/eco
[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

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

# The ECO keeps the outline, the pins and their order, and every placed cell
# of release 1.0 but the gates of the old cones that nothing reads once the
# new cones are in. The included list names each of them with its reason. It
# also lists the added cells and the fillers on whose sites they stand, as
# comments, because the frozen check counts neither under placement and
# fails on a name that matches no change.
[frozen]
start  = "build/cunene_fic/6_final.def"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.1 is an ECO on the routed layout of release 1.0: only the changed cones and the fill under their new cells may differ"

# The abstract and the timing models of release 1.1, written from the ECO
# layout, are committed in views/
[[rebuilt]]
committed = "views/cunene_fic.lef"
built     = "build/handoff_strict/lef/cunene_fic.lef"

[[rebuilt]]
committed = "views/cunene_fic_*.lib"
built     = "build/handoff_strict/lib/cunene_fic_*.lib"

# The committed list of frozen cells must be the one that the ECO wrote
[[rebuilt]]
committed = "signoff/cunene_fic_strict.frozen.toml"
built     = "build/eco/5_2_strict.frozen.toml"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# From the estimate of the change, in logic cells:
#   fill verdict and alarm cone, swapped whole          20 added, 20 removed
#   strict, snapshot_held[75], ring_snapshot[75]        3 flops and 6 hold muxes, 9 added
#   branch in-window register, OR term and its mux      3 added, 2 removed
#   status bit 6 in the ring node's group 0 read word   5 added, 2 removed
#   total                                               37 added, 24 removed, 61
# Nets: one new output net for each added cell (37), about one released net
# read by each (37), the nets of the removed cells' inputs, two each (48), and
# clock, scan input and scan enable of each new flop (9), about 131.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed"
max    = 61

[[goal]]
figure = "nets_rerouted"
max    = 131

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flops are scan flops stitched into the chains"
