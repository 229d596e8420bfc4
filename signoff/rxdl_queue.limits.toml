# ------------------------------------------------------------------
# rxdl_queue.limits.toml
# Queue partition limits from the specification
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
# The sign-off adds macro_mw to the Liberty's own power, and the kit's
# register file Liberty gives every instance 7.717 mW of internal and
# leakage power at the workload, so the added figure is 2.0 - 7.717 mW.
macro_mw.fakeregfile_128x64 = -5.717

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
max    = 35100
