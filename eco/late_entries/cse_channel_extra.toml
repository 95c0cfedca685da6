# ============================================================================
# cse_channel_extra.toml : the kit's extra DRC rules on the partition with the late-entry change
# ============================================================================

include = "signoff/cse_channel.limits.toml"
design  = "designs/cse_channel.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/cse_channel/synth.v"
def   = "build/layout/cse_channel/final.def"
gds   = "build/layout/cse_channel/final.gds"

# The flow reads the kit's own technology LEF, whose rules include the wide
# TopMetal2 spacing, and whose via rules its DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cse_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cse_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The DFE pins pass straight from the top's pins to the capture registers.
# The top's 4.2 ns grows by its port buffer and about 60 um of wire to this
# edge, 0.4 ns at the slow corner.
[[timing.port]]
name      = ["dfe_i*", "dfe_q*", "dfe_valid", "dfe_gain*"]
modes     = ["func"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]

# The top gives 10 ns outside its ring pins. The same on each side of a
# partition leaves 5 ns of the ring period for the wire between two of them.
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The channel interface registers beside the east edge need about 0.8 ns of
# the 30% given to the east and scan ports.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

# The kit's extra rules, which the main configuration leaves out as a
# release does, are run from this copy alone by make drc-extra.
[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# In shift the reset synchronizers are bypassed and the tester drives every
# register reset straight from the pins.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through each domain's reset synchronizer"

# Each domain takes the other's synchronized reset through a second synchronizer.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.settled", "u_ring_node.u_ring_reset.settled"]
reason = "a domain's synchronized reset, synchronized again into the other domain to clear the handshake registers"

# Commit and snapshot handshakes are toggles, one bit each way.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.commit_request", "u_ring_node.snap_request", "u_ring_node.commit_ack", "u_ring_node.snap_ack"]
reason = "request and acknowledge toggles of the commit and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.g_file*"]
to     = ["u_ring_node.g_shadow*"]
reason = "the ring-side file is held while a commit is pending, and the shadows load on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.g_status*core_value"]
to     = ["u_ring_node.g_status*ring_value"]
reason = "the core's snapshot is held until the acknowledge has returned, and the ring side loads only then"

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "flow/cells/*_cells.txt"
built     = "build/kit/*_cells.txt"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Release 1.0's layout of this level, built by the frozen tree (make layout)
[frozen]
start  = "frozen/layout/cse_channel/final.def"
keep   = ["outline"]
reason = "the partition gains the entry offsets in cand_data, so its ports, pins and logic change and only the outline is kept"
