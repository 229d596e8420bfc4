# ----------------------------------------------------------------------
# rxdl_queue.toml
# Sign-off configuration of the queue partition
# ----------------------------------------------------------------------

include = "signoff/rxdl_queue.limits.toml"
design  = "designs/rxdl_queue.json"

[files]
synth = "build/rxdl_queue/synth/rxdl_queue.v"
def   = "build/rxdl_queue/final/rxdl_queue.def"
gds   = "build/rxdl_queue/final/rxdl_queue.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdl_queue.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdl_queue.shift.sdc"]

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------

# The kit has a typical view only, which the constraints derate by 10%
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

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

# Fabric class ports, straight to the top's pins
[[timing.port]]
name      = ["fab*_valid", "fab*_data*", "fab*_parity*", "fab*_slot_valid*", "fab*_sop*", "fab*_eop*", "fab*_link*", "fab*_ready"]
modes     = ["func"]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = ["fab*_credit"]
modes    = ["func"]
input_ns = [0.0, 0.280]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Events, to the top's counters beside the east edge
[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Registered outputs that take the long wire of their hop
[[timing.port]]
name      = ["qs*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Inputs from a top register beside the queue partition
[[timing.port]]
name     = ["sq*", "rst", "scan_in*"]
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
# Register file of the link slice, met only in the top's bench
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------
# Inputs that the logic does not read
# ----------------------------------------------------------------------

# A word fills its slots from slot 0, so slot 0 of a valid word always
# holds a flit and the lanes take it from sqN_valid
[[allow]]
what   = "unread_input"
names  = ["sq0_slot_valid[0]", "sq1_slot_valid[0]", "sq2_slot_valid[0]", "sq3_slot_valid[0]"]
reason = "slot 0 of a valid word always holds a flit (word slots fill from slot 0), so sqN_valid stands for it"
