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
