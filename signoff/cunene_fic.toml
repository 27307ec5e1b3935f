# ==============================================================================
# cunene_fic.toml : sign-off configuration of Cunene-FIC
# ==============================================================================

include = "signoff/cunene_fic.limits.toml"
design  = "design.json"

[files]
synth = "build/cunene_fic/1_synth.v"
def   = "build/cunene_fic/6_final.def"
gds   = "build/cunene_fic/6_final.gds"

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
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Released views
# ------------------------------------------------------------------------------

# The abstract and the timing models of release 1.0 are committed in
# views/1.0, and each sign-off compares them with the ones that the hand-off
# build writes again.
[[rebuilt]]
committed = "views/1.0/cunene_fic.lef"
built     = "build/handoff/lef/cunene_fic.lef"

[[rebuilt]]
committed = "views/1.0/cunene_fic_*.lib"
built     = "build/handoff/lib/cunene_fic_*.lib"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
