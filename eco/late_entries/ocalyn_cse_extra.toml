# ============================================================================
# ocalyn_cse_extra.toml : the kit's extra DRC rules on the top with the late-entry change
# ============================================================================

include = "signoff/ocalyn_cse.limits.toml"
design  = "designs/ocalyn_cse.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/ocalyn_cse/synth.v"
def   = "build/layout/ocalyn_cse/final.def"
gds   = "build/layout/ocalyn_cse/final.gds"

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
sdc  = ["constraints/ocalyn_cse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ocalyn_cse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

# The kit's extra rules, which the main configuration leaves out as a
# release does, are run from this copy alone by make drc-extra.
[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The four channel partitions, hardened at their own level
[[macro]]
name = "cse_channel"
lef  = "build/layout/cse_channel/views/cse_channel.lef"
gds  = "build/layout/cse_channel/final.gds"
lib  = { slow = "build/layout/cse_channel/views/cse_channel_slow_1p08V_125C.lib", typical = "build/layout/cse_channel/views/cse_channel_typ_1p20V_25C.lib", fast = "build/layout/cse_channel/views/cse_channel_fast_1p32V_m40C.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_chan0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan segment is stitched after placement, between scan_in and u_chan0's scan inputs, which the partition reads only in shift with scan_en high"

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

# Reset pins of the partitions
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_chan*.rst_n", "u_chan*.ring_rst_n"]
reason = "each partition synchronizes both resets itself, and its own sign-off checks those synchronizers"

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
# Frozen design
# ----------------------------------------------------------------------------

# Release 1.0's layout of this level, built by the frozen tree (make layout)
[frozen]
start  = "frozen/layout/ocalyn_cse/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top's ports are those of release 1.0, and the change lies in its logic and its partitions"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Back-to-back interval of single-entry candidates, unchanged by the change
[[goal]]
figure = "bench_sss_cycles"
max    = 2600

# PSS report latency
[[goal]]
figure = "bench_pss_latency_cycles"
max    = 52

# Entries away from their candidate's peak in the case late_entries, each
# found with its own PCI
[[goal]]
figure = "bench_late_entries_found"
min    = 9
