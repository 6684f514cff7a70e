# ------------------------------------------------------------------
# lif_d.limits.toml  Bowness-LIF D, 2,048 keys in deeper banks
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size is about 50,000 logic cells. This ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 100000

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Static drop is 3% per rail at 1.25 times virus power. Drop is linear
# in load current, so the bar at the virus run's own power is 3 / 1.25.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"

# Macro power at one access per port every cycle (the abstracts carry none)
[power.macro_mw]
fakeram7_2048x39   = 4.0
fakeregfile_128x64 = 2.5
fakeregfile_64x64  = 1.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Core clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Register-port clock, asynchronous to clk
[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Descriptor link, west edge; the parser abuts the block
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Result to the forwarding stage, east edge
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# Register port, north edge
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# One lookup per cycle under member changes, from the virus run
[[goal]]
figure = "bench_lookup_rate_pct"
min    = 100.0

# Descriptor accepted to result valid, longest over every run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 13

# Outline of the derivative, fixed at its RTL freeze: a die of 135.00 x
# 270.00 um, whose 132.84 x 265.68 um core (2,460 sites by 984 rows, 2.0's
# margins) holds the freeze netlist's cells after scan (7,535.4 um2) and
# the 19 macros (11,502.4 um2) at 53.94%, the nearest grid to 54%
[[goal]]
figure = "die_area_um2"
min    = 36449.5
max    = 36450.5
