# ------------------------------------------------------------------
# lif_fast.toml    Bowness-LIF sign-off, fast grade at 1.2 GHz
# ------------------------------------------------------------------

include = "signoff/lif_fast.limits.toml"
design  = "design_fast.json"

# A trial's layout is judged with -D flow=build/flow/NAME
[vars]
flow = "build/flow"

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
min    = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.015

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

# Power of the cells at virus load, spares included, and their area.
# The fast grade's budget is the base grade's at the same energy a cycle.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 21.6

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
vars = { LIF_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/lif.sdc"]
vars = { LIF_CORE_PERIOD = "833" }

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
# Feed points lie every 2 um along the M9 straps under each bump's 16 um
# pad, from scripts/power_sources.py on the routed die.
[power]
workload = "test=virus"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["M9", 30.080, 18.000], ["M9", 30.080, 20.000], ["M9", 30.080, 22.000], ["M9", 30.080, 24.000], ["M9", 30.080, 26.000], ["M9", 30.080, 28.000], ["M9", 30.080, 30.000], ["M9", 30.080, 32.000], ["M9", 24.080, 18.000], ["M9", 24.080, 20.000], ["M9", 24.080, 22.000], ["M9", 24.080, 24.000], ["M9", 24.080, 26.000], ["M9", 24.080, 28.000], ["M9", 24.080, 30.000], ["M9", 24.080, 32.000], ["M9", 18.080, 18.000], ["M9", 18.080, 20.000], ["M9", 18.080, 22.000], ["M9", 18.080, 24.000], ["M9", 18.080, 26.000], ["M9", 18.080, 28.000], ["M9", 18.080, 30.000], ["M9", 18.080, 32.000], ["M9", 30.080, 118.000], ["M9", 30.080, 120.000], ["M9", 30.080, 122.000], ["M9", 30.080, 124.000], ["M9", 30.080, 126.000], ["M9", 30.080, 128.000], ["M9", 30.080, 130.000], ["M9", 30.080, 132.000], ["M9", 24.080, 118.000], ["M9", 24.080, 120.000], ["M9", 24.080, 122.000], ["M9", 24.080, 124.000], ["M9", 24.080, 126.000], ["M9", 24.080, 128.000], ["M9", 24.080, 130.000], ["M9", 24.080, 132.000], ["M9", 18.080, 118.000], ["M9", 18.080, 120.000], ["M9", 18.080, 122.000], ["M9", 18.080, 124.000], ["M9", 18.080, 126.000], ["M9", 18.080, 128.000], ["M9", 18.080, 130.000], ["M9", 18.080, 132.000], ["M9", 30.080, 218.000], ["M9", 30.080, 220.000], ["M9", 30.080, 222.000], ["M9", 30.080, 224.000], ["M9", 30.080, 226.000], ["M9", 30.080, 228.000], ["M9", 30.080, 230.000], ["M9", 30.080, 232.000], ["M9", 24.080, 218.000], ["M9", 24.080, 220.000], ["M9", 24.080, 222.000], ["M9", 24.080, 224.000], ["M9", 24.080, 226.000], ["M9", 24.080, 228.000], ["M9", 24.080, 230.000], ["M9", 24.080, 232.000], ["M9", 18.080, 218.000], ["M9", 18.080, 220.000], ["M9", 18.080, 222.000], ["M9", 18.080, 224.000], ["M9", 18.080, 226.000], ["M9", 18.080, 228.000], ["M9", 18.080, 230.000], ["M9", 18.080, 232.000], ["M9", 78.080, 68.000], ["M9", 78.080, 70.000], ["M9", 78.080, 72.000], ["M9", 78.080, 74.000], ["M9", 78.080, 76.000], ["M9", 78.080, 78.000], ["M9", 78.080, 80.000], ["M9", 78.080, 82.000], ["M9", 72.080, 68.000], ["M9", 72.080, 70.000], ["M9", 72.080, 72.000], ["M9", 72.080, 74.000], ["M9", 72.080, 76.000], ["M9", 72.080, 78.000], ["M9", 72.080, 80.000], ["M9", 72.080, 82.000], ["M9", 66.080, 68.000], ["M9", 66.080, 70.000], ["M9", 66.080, 72.000], ["M9", 66.080, 74.000], ["M9", 66.080, 76.000], ["M9", 66.080, 78.000], ["M9", 66.080, 80.000], ["M9", 66.080, 82.000], ["M9", 78.080, 168.000], ["M9", 78.080, 170.000], ["M9", 78.080, 172.000], ["M9", 78.080, 174.000], ["M9", 78.080, 176.000], ["M9", 78.080, 178.000], ["M9", 78.080, 180.000], ["M9", 78.080, 182.000], ["M9", 72.080, 168.000], ["M9", 72.080, 170.000], ["M9", 72.080, 172.000], ["M9", 72.080, 174.000], ["M9", 72.080, 176.000], ["M9", 72.080, 178.000], ["M9", 72.080, 180.000], ["M9", 72.080, 182.000], ["M9", 66.080, 168.000], ["M9", 66.080, 170.000], ["M9", 66.080, 172.000], ["M9", 66.080, 174.000], ["M9", 66.080, 176.000], ["M9", 66.080, 178.000], ["M9", 66.080, 180.000], ["M9", 66.080, 182.000], ["M9", 120.080, 18.000], ["M9", 120.080, 20.000], ["M9", 120.080, 22.000], ["M9", 120.080, 24.000], ["M9", 120.080, 26.000], ["M9", 120.080, 28.000], ["M9", 120.080, 30.000], ["M9", 120.080, 32.000], ["M9", 120.080, 118.000], ["M9", 120.080, 120.000], ["M9", 120.080, 122.000], ["M9", 120.080, 124.000], ["M9", 120.080, 126.000], ["M9", 120.080, 128.000], ["M9", 120.080, 130.000], ["M9", 120.080, 132.000], ["M9", 120.080, 218.000], ["M9", 120.080, 220.000], ["M9", 120.080, 222.000], ["M9", 120.080, 224.000], ["M9", 120.080, 226.000], ["M9", 120.080, 228.000], ["M9", 120.080, 230.000], ["M9", 120.080, 232.000]]
sources.VSS = [["M9", 33.080, 68.000], ["M9", 33.080, 70.000], ["M9", 33.080, 72.000], ["M9", 33.080, 74.000], ["M9", 33.080, 76.000], ["M9", 33.080, 78.000], ["M9", 33.080, 80.000], ["M9", 33.080, 82.000], ["M9", 27.080, 68.000], ["M9", 27.080, 70.000], ["M9", 27.080, 72.000], ["M9", 27.080, 74.000], ["M9", 27.080, 76.000], ["M9", 27.080, 78.000], ["M9", 27.080, 80.000], ["M9", 27.080, 82.000], ["M9", 21.080, 68.000], ["M9", 21.080, 70.000], ["M9", 21.080, 72.000], ["M9", 21.080, 74.000], ["M9", 21.080, 76.000], ["M9", 21.080, 78.000], ["M9", 21.080, 80.000], ["M9", 21.080, 82.000], ["M9", 33.080, 168.000], ["M9", 33.080, 170.000], ["M9", 33.080, 172.000], ["M9", 33.080, 174.000], ["M9", 33.080, 176.000], ["M9", 33.080, 178.000], ["M9", 33.080, 180.000], ["M9", 33.080, 182.000], ["M9", 27.080, 168.000], ["M9", 27.080, 170.000], ["M9", 27.080, 172.000], ["M9", 27.080, 174.000], ["M9", 27.080, 176.000], ["M9", 27.080, 178.000], ["M9", 27.080, 180.000], ["M9", 27.080, 182.000], ["M9", 21.080, 168.000], ["M9", 21.080, 170.000], ["M9", 21.080, 172.000], ["M9", 21.080, 174.000], ["M9", 21.080, 176.000], ["M9", 21.080, 178.000], ["M9", 21.080, 180.000], ["M9", 21.080, 182.000], ["M9", 81.080, 18.000], ["M9", 81.080, 20.000], ["M9", 81.080, 22.000], ["M9", 81.080, 24.000], ["M9", 81.080, 26.000], ["M9", 81.080, 28.000], ["M9", 81.080, 30.000], ["M9", 81.080, 32.000], ["M9", 75.080, 18.000], ["M9", 75.080, 20.000], ["M9", 75.080, 22.000], ["M9", 75.080, 24.000], ["M9", 75.080, 26.000], ["M9", 75.080, 28.000], ["M9", 75.080, 30.000], ["M9", 75.080, 32.000], ["M9", 69.080, 18.000], ["M9", 69.080, 20.000], ["M9", 69.080, 22.000], ["M9", 69.080, 24.000], ["M9", 69.080, 26.000], ["M9", 69.080, 28.000], ["M9", 69.080, 30.000], ["M9", 69.080, 32.000], ["M9", 81.080, 118.000], ["M9", 81.080, 120.000], ["M9", 81.080, 122.000], ["M9", 81.080, 124.000], ["M9", 81.080, 126.000], ["M9", 81.080, 128.000], ["M9", 81.080, 130.000], ["M9", 81.080, 132.000], ["M9", 75.080, 118.000], ["M9", 75.080, 120.000], ["M9", 75.080, 122.000], ["M9", 75.080, 124.000], ["M9", 75.080, 126.000], ["M9", 75.080, 128.000], ["M9", 75.080, 130.000], ["M9", 75.080, 132.000], ["M9", 69.080, 118.000], ["M9", 69.080, 120.000], ["M9", 69.080, 122.000], ["M9", 69.080, 124.000], ["M9", 69.080, 126.000], ["M9", 69.080, 128.000], ["M9", 69.080, 130.000], ["M9", 69.080, 132.000], ["M9", 81.080, 218.000], ["M9", 81.080, 220.000], ["M9", 81.080, 222.000], ["M9", 81.080, 224.000], ["M9", 81.080, 226.000], ["M9", 81.080, 228.000], ["M9", 81.080, 230.000], ["M9", 81.080, 232.000], ["M9", 75.080, 218.000], ["M9", 75.080, 220.000], ["M9", 75.080, 222.000], ["M9", 75.080, 224.000], ["M9", 75.080, 226.000], ["M9", 75.080, 228.000], ["M9", 75.080, 230.000], ["M9", 75.080, 232.000], ["M9", 69.080, 218.000], ["M9", 69.080, 220.000], ["M9", 69.080, 222.000], ["M9", 69.080, 224.000], ["M9", 69.080, 226.000], ["M9", 69.080, 228.000], ["M9", 69.080, 230.000], ["M9", 69.080, 232.000], ["M9", 123.080, 68.000], ["M9", 123.080, 70.000], ["M9", 123.080, 72.000], ["M9", 123.080, 74.000], ["M9", 123.080, 76.000], ["M9", 123.080, 78.000], ["M9", 123.080, 80.000], ["M9", 123.080, 82.000], ["M9", 117.080, 68.000], ["M9", 117.080, 70.000], ["M9", 117.080, 72.000], ["M9", 117.080, 74.000], ["M9", 117.080, 76.000], ["M9", 117.080, 78.000], ["M9", 117.080, 80.000], ["M9", 117.080, 82.000], ["M9", 123.080, 168.000], ["M9", 123.080, 170.000], ["M9", 123.080, 172.000], ["M9", 123.080, 174.000], ["M9", 123.080, 176.000], ["M9", 123.080, 178.000], ["M9", 123.080, 180.000], ["M9", 123.080, 182.000], ["M9", 117.080, 168.000], ["M9", 117.080, 170.000], ["M9", 117.080, 172.000], ["M9", 117.080, 174.000], ["M9", 117.080, 176.000], ["M9", 117.080, 178.000], ["M9", 117.080, 180.000], ["M9", 117.080, 182.000]]
