# ------------------------------------------------------------------
# rxdl.limits.toml
# Top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

# PCS receive interface
[[timing.port]]
name     = ["pcs*"]
modes    = ["func"]
input_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Fabric class ports
[[timing.port]]
name      = ["fab*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Transmit link layer interface
[[timing.port]]
name      = ["tx*"]
modes     = ["func"]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Register ring
[[timing.port]]
name       = ["ring_in*", "ring_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Other ports
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------
# Throughput and latency of the sustained workload
# ------------------------------------------------------------------

[[goal]]
figure = "bench_single_class_rate_pct"
min    = 98

[[goal]]
figure = "bench_ack_latency_cycles"
max    = 10

[[goal]]
figure = "bench_first_word_latency_cycles"
max    = 22

# ------------------------------------------------------------------
# Outline at 63% partition utilization, frozen RTL
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 142300
