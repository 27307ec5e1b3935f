# ==============================================================================
# cunene_fic_wide.toml : sign-off configuration of the wide-word derivative
# ==============================================================================

include = "signoff/cunene_fic_wide.limits.toml"
design  = "designs/cunene_fic_wide.json"

# Release 1.1's patched sources with the derivative's tag table, branch
# checker and memory wrapper, implemented afresh at 889 ps on release 1.1's
# outline in a build folder of its own
[files]
synth = "build/cunene_fic_wide/1_synth.v"
def   = "build/cunene_fic_wide/6_final.def"
gds   = "build/cunene_fic_wide/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cunene_fic_wide.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cunene_fic_wide.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's views of the macro, and the project's simulation model, which
# replaces the word where the kit's model ORs each write into the old one
[[macro]]
name  = "fakeram7_256x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["build/wide/src/rtl/models/fakeram7_256x256.sv"]

# Release 1.1's macros stand in the start layout of the frozen check alone,
# which reads their views, and in no layout of the derivative
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Frozen outline and pins
# ------------------------------------------------------------------------------

# The derivative takes release 1.1's place in the chip floorplan, so its
# outline, its pins and their order are held against release 1.1's final
# layout. Macros, placement, tree and routing are new.
[frozen]
start  = "build/eco/6_final.def"
keep   = ["outline", "pins", "pin_order"]
reason = "the wide-word derivative replaces release 1.1 in the same chip floorplan, so its outline and pins, their places and their order may not change"

# ------------------------------------------------------------------------------
# Views of the derivative
# ------------------------------------------------------------------------------

# The abstract, the timing models and the spare report of the derivative,
# written from its layout, are committed in views/wide
[[rebuilt]]
committed = "views/wide/cunene_fic.lef"
built     = "build/handoff_wide/lef/cunene_fic.lef"

[[rebuilt]]
committed = "views/wide/cunene_fic_*.lib"
built     = "build/handoff_wide/lib/cunene_fic_*.lib"

[[rebuilt]]
committed = "views/wide/cunene_fic_spare_report.txt"
built     = "build/handoff_wide/spare/cunene_fic_spare_report.txt"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the spare flops, fixed before placement with every input tied, are on no chain"
