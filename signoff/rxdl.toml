# ----------------------------------------------------------------------
# rxdl.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/rxdl.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/rxdl/synth/rxdl.v"
def   = "build/rxdl/final/rxdl.def"
gds   = "build/rxdl/final/rxdl.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdl.shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan, its chains 40 to 44 are stitched after placement, and each partition chain ends at a retiming flop beside its scan_out port"

# ----------------------------------------------------------------------
# Hardened partitions and memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "rxdl_slice"
lef  = "build/rxdl_slice/views/rxdl_slice.lef"
gds  = "build/rxdl_slice/final/rxdl_slice.gds"
lib  = { slow = "build/rxdl_slice/views/rxdl_slice_slow.lib", typical = "build/rxdl_slice/views/rxdl_slice_typical.lib", fast = "build/rxdl_slice/views/rxdl_slice_fast.lib" }

[[macro]]
name = "rxdl_queue"
lef  = "build/rxdl_queue/views/rxdl_queue.lef"
gds  = "build/rxdl_queue/final/rxdl_queue.gds"
lib  = { slow = "build/rxdl_queue/views/rxdl_queue_slow.lib", typical = "build/rxdl_queue/views/rxdl_queue_typical.lib", fast = "build/rxdl_queue/views/rxdl_queue_fast.lib" }

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Register ring handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_bridge.cross_ack", "u_ring_node.u_bridge.cross_request"]
reason = "request and acknowledge of the ring bridge's four-phase handshake, each through a two-stage synchronizer"

# Access fields and read data, held while the handshake runs
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_bridge.cross_read_data", "u_ring_node.u_bridge.cross_write",
          "u_ring_node.u_bridge.cross_write_data", "u_ring_node.u_bridge.cross_address"]
to     = ["u_ring_node.u_bridge.response_data", "u_ring_node.u_bridge.access_write",
          "u_ring_node.u_bridge.access_data", "u_ring_node.u_bridge.access_address"]
reason = "held stable from before the request until after the acknowledge, and taken only on the synchronized request or acknowledge"

# Partition scan inputs, which the functional constraints time for hold
# alone
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_queue.scan_in", "u_slice*.scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in this mode, so no register takes a partition's scan input; the equivalence proof of each final netlist holds scan_en at 0 against an RTL that reads no scan input"

# Resets
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_ctrl.u_ring_reset_sync.first_stage_n", "u_reset_ctrl.u_ring_reset_sync.second_stage_n"]
reason = "asynchronous assertion, release through two stages on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_reset_sync.first_stage_n", "u_reset_ctrl.u_core_reset_sync.second_stage_n"]
reason = "asynchronous assertion, release through two stages on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_ctrl.core_rst_root"]
reason = "test-mode bypass of the core reset synchronizer; functional mode holds test_mode at 0, so the raw reset does not reach the register there"
