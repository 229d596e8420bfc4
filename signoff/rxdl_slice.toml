# ----------------------------------------------------------------------
# rxdl_slice.toml
# Sign-off configuration of the link slice
# ----------------------------------------------------------------------

include = "signoff/rxdl_slice.limits.toml"
design  = "designs/rxdl_slice.json"

[files]
synth = "build/rxdl_slice/synth/rxdl_slice.v"
def   = "build/rxdl_slice/final/rxdl_slice.def"
gds   = "build/rxdl_slice/final/rxdl_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdl_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdl_slice.shift.sdc"]

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------

# The kit has a typical view only, which the constraints derate by 10%
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains are stitched after placement"

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------

# The clock tap, driven from the top's H-tree
[[timing.port]]
name    = ["clk"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PCS receive interface, straight from the top's pins
[[timing.port]]
name     = ["pcs_*"]
modes    = ["func"]
input_ns = [0.0, 0.280]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Registered outputs that take the long wire of their hop
[[timing.port]]
name      = ["tx_*", "sq_*", "evt_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Inputs from a top register beside the slice
[[timing.port]]
name     = ["qs_*", "rst", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.150]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# ----------------------------------------------------------------------
# Port budgets, scan shift mode
# ----------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------
# Register file of the queue partition, met only in the top's bench
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
