# ------------------------------------------------------------------
# rxdl_slice.limits.toml
# Link slice partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
# Each register file is modeled at 2 mW in the power and drop analysis.
# The sign-off adds macro_mw to the power that the register file's
# Liberty gives at the power corner and takes only a figure above zero,
# so the model is 2 mW where that Liberty gives the register file no
# power of its own; with the kit's Liberty (7.717 mW an instance at the
# workload) each register file counts at 9.717 mW, an upper bound.
macro_mw.fakeregfile_64x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------
# Outline at 63% utilization, frozen RTL
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 18400
