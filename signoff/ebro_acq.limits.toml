# ============================================================================
# ebro_acq.limits.toml    Ebro-ACQ sign-off limits from the specification
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: twice the estimate of 32,000 placed instances
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_smp"]
modes          = ["func"]
period_ns      = 18.518
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.5]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers and loads, every port and mode
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 20.0

# Sample port, system-synchronous to clk_smp
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.5, 8.3]

# Configuration packets and scan pins, south edge
[[timing.port]]
name      = ["cfg_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Tap-seed port to the lanes across the die, east edge
[[timing.port]]
name      = ["seed_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Every port in scan shift, against clk_scan
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Equalizer throughput: 2 x ceil(24/lanes) + 8 cycles per output, 32 at two lanes
[[goal]]
figure = "bench_eq_lanes"
min    = 1
max    = 3

[[goal]]
figure = "eq_cycles_over_target"
value  = "bench_eq_output_cycles - 48 / bench_eq_lanes - 8"
max    = 0

# Outline fixed at RTL freeze: a die of 2,330.88 x 1,466.64 um (aspect 1.59),
# from 53% starting utilization of the frozen design
[[goal]]
figure = "die_area_um2"
max    = 3418562
