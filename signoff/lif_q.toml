# ------------------------------------------------------------------
# lif_q.toml    Bowness-LIF Q sign-off at 1.0 GHz
# ------------------------------------------------------------------

include = "signoff/lif_q.limits.toml"
design  = "design.json"

# A trial's layout is judged with -D flow=build/NAME
[vars]
flow = "build/flow_q"

[files]
synth = "build/synth/lif.v"
def   = "$flow/8_eco.def"
gds   = "$flow/lif.gds"

# ------------------------------------------------------------------
# Targets of the grade
# ------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.009

# Clock tree at the slow corner
[[goal]]
figure = "clock_latency_ns"
max    = 0.340

[[goal]]
figure = "clock_skew_ns"
max    = 0.072

# Power of the cells at virus load, spares included, and their area
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 18.0

[[goal]]
figure = "cell_area_um2"
max    = 8300.0

# Latency of nine cycles at every lookup
[[goal]]
figure = "bench_min_latency_cycles"
min    = 9

[[goal]]
figure = "bench_max_latency_cycles"
max    = 9

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The count must lose to a clear at one edge; swapped, the register
# block's assertion fails the miss run
[[fault]]
patch = "tests/faults/miss_clear_priority.patch"
fails = "bench:run/test=misses"

# A freeze must stop both fields; gating the table field alone leaves
# port misses counting while frozen
[[fault]]
patch = "tests/faults/freeze_one_field.patch"
fails = "bench:run/test=misses"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lif.sdc"]
vars = { LIF_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/lif.sdc"]
vars = { LIF_CORE_PERIOD = "1000" }

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_cfg_port.request", "u_control.u_regs.core_ack", "u_control.u_engine.ports_open"]
reason = "register-port request level into clk, the core's acknowledge and open levels into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_cfg_port.request_addr", "u_control.u_cfg_port.request_wdata", "u_control.u_cfg_port.request_write"]
reason = "held fields, loaded before the request level rises and taken only once its synchronized copy is high"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_regs.core_rdata"]
reason = "read data, held by the core from its acknowledge until the request falls and loaded only as the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "register-port reset, asserted asynchronously, released through its two-flop synchronizer"

# ------------------------------------------------------------------
# Power and IR
# ------------------------------------------------------------------

# One full commit's prepare and retire writes under a lookup every cycle.
# Feed points lie every 2 um along the M9 straps under each of Q's 16
# bumps (16 um pads), from scripts/power_sources.py on the routed die.
[power]
workload = "test=virus"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["M9", 18.080, 7.235], ["M9", 18.080, 9.235], ["M9", 18.080, 11.235], ["M9", 18.080, 13.235], ["M9", 18.080, 15.235], ["M9", 18.080, 17.235], ["M9", 18.080, 19.235], ["M9", 18.080, 21.235], ["M9", 12.080, 7.235], ["M9", 12.080, 9.235], ["M9", 12.080, 11.235], ["M9", 12.080, 13.235], ["M9", 12.080, 15.235], ["M9", 12.080, 17.235], ["M9", 12.080, 19.235], ["M9", 12.080, 21.235], ["M9", 6.080, 7.235], ["M9", 6.080, 9.235], ["M9", 6.080, 11.235], ["M9", 6.080, 13.235], ["M9", 6.080, 15.235], ["M9", 6.080, 17.235], ["M9", 6.080, 19.235], ["M9", 6.080, 21.235], ["M9", 18.080, 107.235], ["M9", 18.080, 109.235], ["M9", 18.080, 111.235], ["M9", 18.080, 113.235], ["M9", 18.080, 115.235], ["M9", 18.080, 117.235], ["M9", 18.080, 119.235], ["M9", 18.080, 121.235], ["M9", 12.080, 107.235], ["M9", 12.080, 109.235], ["M9", 12.080, 111.235], ["M9", 12.080, 113.235], ["M9", 12.080, 115.235], ["M9", 12.080, 117.235], ["M9", 12.080, 119.235], ["M9", 12.080, 121.235], ["M9", 6.080, 107.235], ["M9", 6.080, 109.235], ["M9", 6.080, 111.235], ["M9", 6.080, 113.235], ["M9", 6.080, 115.235], ["M9", 6.080, 117.235], ["M9", 6.080, 119.235], ["M9", 6.080, 121.235], ["M9", 72.080, 57.235], ["M9", 72.080, 59.235], ["M9", 72.080, 61.235], ["M9", 72.080, 63.235], ["M9", 72.080, 65.235], ["M9", 72.080, 67.235], ["M9", 72.080, 69.235], ["M9", 72.080, 71.235], ["M9", 66.080, 57.235], ["M9", 66.080, 59.235], ["M9", 66.080, 61.235], ["M9", 66.080, 63.235], ["M9", 66.080, 65.235], ["M9", 66.080, 67.235], ["M9", 66.080, 69.235], ["M9", 66.080, 71.235], ["M9", 60.080, 57.235], ["M9", 60.080, 59.235], ["M9", 60.080, 61.235], ["M9", 60.080, 63.235], ["M9", 60.080, 65.235], ["M9", 60.080, 67.235], ["M9", 60.080, 69.235], ["M9", 60.080, 71.235], ["M9", 72.080, 157.235], ["M9", 72.080, 159.235], ["M9", 72.080, 161.235], ["M9", 72.080, 163.235], ["M9", 72.080, 165.235], ["M9", 72.080, 167.235], ["M9", 72.080, 169.235], ["M9", 72.080, 171.235], ["M9", 66.080, 157.235], ["M9", 66.080, 159.235], ["M9", 66.080, 161.235], ["M9", 66.080, 163.235], ["M9", 66.080, 165.235], ["M9", 66.080, 167.235], ["M9", 66.080, 169.235], ["M9", 66.080, 171.235], ["M9", 60.080, 157.235], ["M9", 60.080, 159.235], ["M9", 60.080, 161.235], ["M9", 60.080, 163.235], ["M9", 60.080, 165.235], ["M9", 60.080, 167.235], ["M9", 60.080, 169.235], ["M9", 60.080, 171.235], ["M9", 120.080, 7.235], ["M9", 120.080, 9.235], ["M9", 120.080, 11.235], ["M9", 120.080, 13.235], ["M9", 120.080, 15.235], ["M9", 120.080, 17.235], ["M9", 120.080, 19.235], ["M9", 120.080, 21.235], ["M9", 114.080, 7.235], ["M9", 114.080, 9.235], ["M9", 114.080, 11.235], ["M9", 114.080, 13.235], ["M9", 114.080, 15.235], ["M9", 114.080, 17.235], ["M9", 114.080, 19.235], ["M9", 114.080, 21.235], ["M9", 108.080, 7.235], ["M9", 108.080, 9.235], ["M9", 108.080, 11.235], ["M9", 108.080, 13.235], ["M9", 108.080, 15.235], ["M9", 108.080, 17.235], ["M9", 108.080, 19.235], ["M9", 108.080, 21.235], ["M9", 120.080, 107.235], ["M9", 120.080, 109.235], ["M9", 120.080, 111.235], ["M9", 120.080, 113.235], ["M9", 120.080, 115.235], ["M9", 120.080, 117.235], ["M9", 120.080, 119.235], ["M9", 120.080, 121.235], ["M9", 114.080, 107.235], ["M9", 114.080, 109.235], ["M9", 114.080, 111.235], ["M9", 114.080, 113.235], ["M9", 114.080, 115.235], ["M9", 114.080, 117.235], ["M9", 114.080, 119.235], ["M9", 114.080, 121.235], ["M9", 108.080, 107.235], ["M9", 108.080, 109.235], ["M9", 108.080, 111.235], ["M9", 108.080, 113.235], ["M9", 108.080, 115.235], ["M9", 108.080, 117.235], ["M9", 108.080, 119.235], ["M9", 108.080, 121.235], ["M9", 168.080, 57.235], ["M9", 168.080, 59.235], ["M9", 168.080, 61.235], ["M9", 168.080, 63.235], ["M9", 168.080, 65.235], ["M9", 168.080, 67.235], ["M9", 168.080, 69.235], ["M9", 168.080, 71.235], ["M9", 162.080, 57.235], ["M9", 162.080, 59.235], ["M9", 162.080, 61.235], ["M9", 162.080, 63.235], ["M9", 162.080, 65.235], ["M9", 162.080, 67.235], ["M9", 162.080, 69.235], ["M9", 162.080, 71.235], ["M9", 156.080, 57.235], ["M9", 156.080, 59.235], ["M9", 156.080, 61.235], ["M9", 156.080, 63.235], ["M9", 156.080, 65.235], ["M9", 156.080, 67.235], ["M9", 156.080, 69.235], ["M9", 156.080, 71.235], ["M9", 168.080, 157.235], ["M9", 168.080, 159.235], ["M9", 168.080, 161.235], ["M9", 168.080, 163.235], ["M9", 168.080, 165.235], ["M9", 168.080, 167.235], ["M9", 168.080, 169.235], ["M9", 168.080, 171.235], ["M9", 162.080, 157.235], ["M9", 162.080, 159.235], ["M9", 162.080, 161.235], ["M9", 162.080, 163.235], ["M9", 162.080, 165.235], ["M9", 162.080, 167.235], ["M9", 162.080, 169.235], ["M9", 162.080, 171.235], ["M9", 156.080, 157.235], ["M9", 156.080, 159.235], ["M9", 156.080, 161.235], ["M9", 156.080, 163.235], ["M9", 156.080, 165.235], ["M9", 156.080, 167.235], ["M9", 156.080, 169.235], ["M9", 156.080, 171.235]]
sources.VSS = [["M9", 21.080, 57.235], ["M9", 21.080, 59.235], ["M9", 21.080, 61.235], ["M9", 21.080, 63.235], ["M9", 21.080, 65.235], ["M9", 21.080, 67.235], ["M9", 21.080, 69.235], ["M9", 21.080, 71.235], ["M9", 15.080, 57.235], ["M9", 15.080, 59.235], ["M9", 15.080, 61.235], ["M9", 15.080, 63.235], ["M9", 15.080, 65.235], ["M9", 15.080, 67.235], ["M9", 15.080, 69.235], ["M9", 15.080, 71.235], ["M9", 9.080, 57.235], ["M9", 9.080, 59.235], ["M9", 9.080, 61.235], ["M9", 9.080, 63.235], ["M9", 9.080, 65.235], ["M9", 9.080, 67.235], ["M9", 9.080, 69.235], ["M9", 9.080, 71.235], ["M9", 21.080, 157.235], ["M9", 21.080, 159.235], ["M9", 21.080, 161.235], ["M9", 21.080, 163.235], ["M9", 21.080, 165.235], ["M9", 21.080, 167.235], ["M9", 21.080, 169.235], ["M9", 21.080, 171.235], ["M9", 15.080, 157.235], ["M9", 15.080, 159.235], ["M9", 15.080, 161.235], ["M9", 15.080, 163.235], ["M9", 15.080, 165.235], ["M9", 15.080, 167.235], ["M9", 15.080, 169.235], ["M9", 15.080, 171.235], ["M9", 9.080, 157.235], ["M9", 9.080, 159.235], ["M9", 9.080, 161.235], ["M9", 9.080, 163.235], ["M9", 9.080, 165.235], ["M9", 9.080, 167.235], ["M9", 9.080, 169.235], ["M9", 9.080, 171.235], ["M9", 69.080, 7.235], ["M9", 69.080, 9.235], ["M9", 69.080, 11.235], ["M9", 69.080, 13.235], ["M9", 69.080, 15.235], ["M9", 69.080, 17.235], ["M9", 69.080, 19.235], ["M9", 69.080, 21.235], ["M9", 63.080, 7.235], ["M9", 63.080, 9.235], ["M9", 63.080, 11.235], ["M9", 63.080, 13.235], ["M9", 63.080, 15.235], ["M9", 63.080, 17.235], ["M9", 63.080, 19.235], ["M9", 63.080, 21.235], ["M9", 57.080, 7.235], ["M9", 57.080, 9.235], ["M9", 57.080, 11.235], ["M9", 57.080, 13.235], ["M9", 57.080, 15.235], ["M9", 57.080, 17.235], ["M9", 57.080, 19.235], ["M9", 57.080, 21.235], ["M9", 69.080, 107.235], ["M9", 69.080, 109.235], ["M9", 69.080, 111.235], ["M9", 69.080, 113.235], ["M9", 69.080, 115.235], ["M9", 69.080, 117.235], ["M9", 69.080, 119.235], ["M9", 69.080, 121.235], ["M9", 63.080, 107.235], ["M9", 63.080, 109.235], ["M9", 63.080, 111.235], ["M9", 63.080, 113.235], ["M9", 63.080, 115.235], ["M9", 63.080, 117.235], ["M9", 63.080, 119.235], ["M9", 63.080, 121.235], ["M9", 57.080, 107.235], ["M9", 57.080, 109.235], ["M9", 57.080, 111.235], ["M9", 57.080, 113.235], ["M9", 57.080, 115.235], ["M9", 57.080, 117.235], ["M9", 57.080, 119.235], ["M9", 57.080, 121.235], ["M9", 123.080, 57.235], ["M9", 123.080, 59.235], ["M9", 123.080, 61.235], ["M9", 123.080, 63.235], ["M9", 123.080, 65.235], ["M9", 123.080, 67.235], ["M9", 123.080, 69.235], ["M9", 123.080, 71.235], ["M9", 117.080, 57.235], ["M9", 117.080, 59.235], ["M9", 117.080, 61.235], ["M9", 117.080, 63.235], ["M9", 117.080, 65.235], ["M9", 117.080, 67.235], ["M9", 117.080, 69.235], ["M9", 117.080, 71.235], ["M9", 111.080, 57.235], ["M9", 111.080, 59.235], ["M9", 111.080, 61.235], ["M9", 111.080, 63.235], ["M9", 111.080, 65.235], ["M9", 111.080, 67.235], ["M9", 111.080, 69.235], ["M9", 111.080, 71.235], ["M9", 123.080, 157.235], ["M9", 123.080, 159.235], ["M9", 123.080, 161.235], ["M9", 123.080, 163.235], ["M9", 123.080, 165.235], ["M9", 123.080, 167.235], ["M9", 123.080, 169.235], ["M9", 123.080, 171.235], ["M9", 117.080, 157.235], ["M9", 117.080, 159.235], ["M9", 117.080, 161.235], ["M9", 117.080, 163.235], ["M9", 117.080, 165.235], ["M9", 117.080, 167.235], ["M9", 117.080, 169.235], ["M9", 117.080, 171.235], ["M9", 111.080, 157.235], ["M9", 111.080, 159.235], ["M9", 111.080, 161.235], ["M9", 111.080, 163.235], ["M9", 111.080, 165.235], ["M9", 111.080, 167.235], ["M9", 111.080, 169.235], ["M9", 111.080, 171.235], ["M9", 171.080, 7.235], ["M9", 171.080, 9.235], ["M9", 171.080, 11.235], ["M9", 171.080, 13.235], ["M9", 171.080, 15.235], ["M9", 171.080, 17.235], ["M9", 171.080, 19.235], ["M9", 171.080, 21.235], ["M9", 165.080, 7.235], ["M9", 165.080, 9.235], ["M9", 165.080, 11.235], ["M9", 165.080, 13.235], ["M9", 165.080, 15.235], ["M9", 165.080, 17.235], ["M9", 165.080, 19.235], ["M9", 165.080, 21.235], ["M9", 159.080, 7.235], ["M9", 159.080, 9.235], ["M9", 159.080, 11.235], ["M9", 159.080, 13.235], ["M9", 159.080, 15.235], ["M9", 159.080, 17.235], ["M9", 159.080, 19.235], ["M9", 159.080, 21.235], ["M9", 171.080, 107.235], ["M9", 171.080, 109.235], ["M9", 171.080, 111.235], ["M9", 171.080, 113.235], ["M9", 171.080, 115.235], ["M9", 171.080, 117.235], ["M9", 171.080, 119.235], ["M9", 171.080, 121.235], ["M9", 165.080, 107.235], ["M9", 165.080, 109.235], ["M9", 165.080, 111.235], ["M9", 165.080, 113.235], ["M9", 165.080, 115.235], ["M9", 165.080, 117.235], ["M9", 165.080, 119.235], ["M9", 165.080, 121.235], ["M9", 159.080, 107.235], ["M9", 159.080, 109.235], ["M9", 159.080, 111.235], ["M9", 159.080, 113.235], ["M9", 159.080, 115.235], ["M9", 159.080, 117.235], ["M9", 159.080, 119.235], ["M9", 159.080, 121.235]]
