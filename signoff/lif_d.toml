# ------------------------------------------------------------------
# lif_d.toml    Bowness-LIF D sign-off at 1.0 GHz
# ------------------------------------------------------------------

include = "signoff/lif_d.limits.toml"
design  = "design_d.json"

# A trial's layout is judged with -D flow=build/NAME
[vars]
flow = "build/flow_d"

[files]
synth = "build/synth_d/lif.v"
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

# Power of the cells at virus load, spares included, and their area, with
# 2.0's budgets scaled by the ratio of D's freeze netlist's cell area after
# scan to 2.0's (7,535.4 / 7,320.4 = 1.0294)
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 18.53

[[goal]]
figure = "cell_area_um2"
max    = 8544.0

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

# A window read must take index bit 8 from BANK_PAGE
[[fault]]
patch = "tests/faults/d_page_ignored.patch"
fails = "bench:run/test=lookup"

# A bank write must reach the macro that place bit 7 selects
[[fault]]
patch = "tests/faults/d_write_index8_dropped.patch"
fails = "bench:run/test=lookup"

# Initialization must clear both macros behind each port
[[fault]]
patch = "tests/faults/d_init_one_macro.patch"
fails = "bench:run/test=core_reset"

# Every macro keeps its same-row compare
[[fault]]
patch = "tests/faults/d_same_row_macro2.patch"
fails = "bench:run/test=slots"

# A bank place is compared on all 8 bits
[[fault]]
patch = "tests/faults/d_place_seven_bits.patch"
fails = "bench:run/test=protocol"

# BANK_PAGE resets with the core
[[fault]]
patch = "tests/faults/d_page_no_reset.patch"
fails = "bench:run/test=core_reset"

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
# Feed points lie every 2 um along the M9 straps under each of D's 18
# bumps (16 um pads), from scripts/power_sources.py on D's grid.
[power]
workload = "test=virus"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["M9", 24.080, 3.283], ["M9", 24.080, 5.547], ["M9", 24.080, 7.811], ["M9", 24.080, 10.075], ["M9", 24.080, 12.340], ["M9", 24.080, 14.604], ["M9", 24.080, 16.868], ["M9", 18.080, 3.283], ["M9", 18.080, 5.547], ["M9", 18.080, 7.811], ["M9", 18.080, 10.075], ["M9", 18.080, 12.340], ["M9", 18.080, 14.604], ["M9", 18.080, 16.868], ["M9", 12.080, 3.283], ["M9", 12.080, 5.547], ["M9", 12.080, 7.811], ["M9", 12.080, 10.075], ["M9", 12.080, 12.340], ["M9", 12.080, 14.604], ["M9", 12.080, 16.868], ["M9", 24.080, 103.000], ["M9", 24.080, 105.000], ["M9", 24.080, 107.000], ["M9", 24.080, 109.000], ["M9", 24.080, 111.000], ["M9", 24.080, 113.000], ["M9", 24.080, 115.000], ["M9", 24.080, 117.000], ["M9", 18.080, 103.000], ["M9", 18.080, 105.000], ["M9", 18.080, 107.000], ["M9", 18.080, 109.000], ["M9", 18.080, 111.000], ["M9", 18.080, 113.000], ["M9", 18.080, 115.000], ["M9", 18.080, 117.000], ["M9", 12.080, 103.000], ["M9", 12.080, 105.000], ["M9", 12.080, 107.000], ["M9", 12.080, 109.000], ["M9", 12.080, 111.000], ["M9", 12.080, 113.000], ["M9", 12.080, 115.000], ["M9", 12.080, 117.000], ["M9", 24.080, 203.000], ["M9", 24.080, 205.000], ["M9", 24.080, 207.000], ["M9", 24.080, 209.000], ["M9", 24.080, 211.000], ["M9", 24.080, 213.000], ["M9", 24.080, 215.000], ["M9", 24.080, 217.000], ["M9", 18.080, 203.000], ["M9", 18.080, 205.000], ["M9", 18.080, 207.000], ["M9", 18.080, 209.000], ["M9", 18.080, 211.000], ["M9", 18.080, 213.000], ["M9", 18.080, 215.000], ["M9", 18.080, 217.000], ["M9", 12.080, 203.000], ["M9", 12.080, 205.000], ["M9", 12.080, 207.000], ["M9", 12.080, 209.000], ["M9", 12.080, 211.000], ["M9", 12.080, 213.000], ["M9", 12.080, 215.000], ["M9", 12.080, 217.000], ["M9", 72.080, 53.000], ["M9", 72.080, 55.000], ["M9", 72.080, 57.000], ["M9", 72.080, 59.000], ["M9", 72.080, 61.000], ["M9", 72.080, 63.000], ["M9", 72.080, 65.000], ["M9", 72.080, 67.000], ["M9", 66.080, 53.000], ["M9", 66.080, 55.000], ["M9", 66.080, 57.000], ["M9", 66.080, 59.000], ["M9", 66.080, 61.000], ["M9", 66.080, 63.000], ["M9", 66.080, 65.000], ["M9", 66.080, 67.000], ["M9", 60.080, 53.000], ["M9", 60.080, 55.000], ["M9", 60.080, 57.000], ["M9", 60.080, 59.000], ["M9", 60.080, 61.000], ["M9", 60.080, 63.000], ["M9", 60.080, 65.000], ["M9", 60.080, 67.000], ["M9", 72.080, 153.000], ["M9", 72.080, 155.000], ["M9", 72.080, 157.000], ["M9", 72.080, 159.000], ["M9", 72.080, 161.000], ["M9", 72.080, 163.000], ["M9", 72.080, 165.000], ["M9", 72.080, 167.000], ["M9", 66.080, 153.000], ["M9", 66.080, 155.000], ["M9", 66.080, 157.000], ["M9", 66.080, 159.000], ["M9", 66.080, 161.000], ["M9", 66.080, 163.000], ["M9", 66.080, 165.000], ["M9", 66.080, 167.000], ["M9", 60.080, 153.000], ["M9", 60.080, 155.000], ["M9", 60.080, 157.000], ["M9", 60.080, 159.000], ["M9", 60.080, 161.000], ["M9", 60.080, 163.000], ["M9", 60.080, 165.000], ["M9", 60.080, 167.000], ["M9", 72.080, 253.132], ["M9", 72.080, 255.396], ["M9", 72.080, 257.660], ["M9", 72.080, 259.924], ["M9", 72.080, 262.189], ["M9", 72.080, 264.453], ["M9", 72.080, 266.717], ["M9", 66.080, 253.132], ["M9", 66.080, 255.396], ["M9", 66.080, 257.660], ["M9", 66.080, 259.924], ["M9", 66.080, 262.189], ["M9", 66.080, 264.453], ["M9", 66.080, 266.717], ["M9", 60.080, 253.132], ["M9", 60.080, 255.396], ["M9", 60.080, 257.660], ["M9", 60.080, 259.924], ["M9", 60.080, 262.189], ["M9", 60.080, 264.453], ["M9", 60.080, 266.717], ["M9", 126.080, 3.283], ["M9", 126.080, 5.547], ["M9", 126.080, 7.811], ["M9", 126.080, 10.075], ["M9", 126.080, 12.340], ["M9", 126.080, 14.604], ["M9", 126.080, 16.868], ["M9", 120.080, 3.283], ["M9", 120.080, 5.547], ["M9", 120.080, 7.811], ["M9", 120.080, 10.075], ["M9", 120.080, 12.340], ["M9", 120.080, 14.604], ["M9", 120.080, 16.868], ["M9", 114.080, 3.283], ["M9", 114.080, 5.547], ["M9", 114.080, 7.811], ["M9", 114.080, 10.075], ["M9", 114.080, 12.340], ["M9", 114.080, 14.604], ["M9", 114.080, 16.868], ["M9", 126.080, 103.000], ["M9", 126.080, 105.000], ["M9", 126.080, 107.000], ["M9", 126.080, 109.000], ["M9", 126.080, 111.000], ["M9", 126.080, 113.000], ["M9", 126.080, 115.000], ["M9", 126.080, 117.000], ["M9", 120.080, 103.000], ["M9", 120.080, 105.000], ["M9", 120.080, 107.000], ["M9", 120.080, 109.000], ["M9", 120.080, 111.000], ["M9", 120.080, 113.000], ["M9", 120.080, 115.000], ["M9", 120.080, 117.000], ["M9", 114.080, 103.000], ["M9", 114.080, 105.000], ["M9", 114.080, 107.000], ["M9", 114.080, 109.000], ["M9", 114.080, 111.000], ["M9", 114.080, 113.000], ["M9", 114.080, 115.000], ["M9", 114.080, 117.000], ["M9", 126.080, 203.000], ["M9", 126.080, 205.000], ["M9", 126.080, 207.000], ["M9", 126.080, 209.000], ["M9", 126.080, 211.000], ["M9", 126.080, 213.000], ["M9", 126.080, 215.000], ["M9", 126.080, 217.000], ["M9", 120.080, 203.000], ["M9", 120.080, 205.000], ["M9", 120.080, 207.000], ["M9", 120.080, 209.000], ["M9", 120.080, 211.000], ["M9", 120.080, 213.000], ["M9", 120.080, 215.000], ["M9", 120.080, 217.000], ["M9", 114.080, 203.000], ["M9", 114.080, 205.000], ["M9", 114.080, 207.000], ["M9", 114.080, 209.000], ["M9", 114.080, 211.000], ["M9", 114.080, 213.000], ["M9", 114.080, 215.000], ["M9", 114.080, 217.000]]
sources.VSS = [["M9", 21.080, 53.000], ["M9", 21.080, 55.000], ["M9", 21.080, 57.000], ["M9", 21.080, 59.000], ["M9", 21.080, 61.000], ["M9", 21.080, 63.000], ["M9", 21.080, 65.000], ["M9", 21.080, 67.000], ["M9", 15.080, 53.000], ["M9", 15.080, 55.000], ["M9", 15.080, 57.000], ["M9", 15.080, 59.000], ["M9", 15.080, 61.000], ["M9", 15.080, 63.000], ["M9", 15.080, 65.000], ["M9", 15.080, 67.000], ["M9", 9.080, 53.000], ["M9", 9.080, 55.000], ["M9", 9.080, 57.000], ["M9", 9.080, 59.000], ["M9", 9.080, 61.000], ["M9", 9.080, 63.000], ["M9", 9.080, 65.000], ["M9", 9.080, 67.000], ["M9", 21.080, 153.000], ["M9", 21.080, 155.000], ["M9", 21.080, 157.000], ["M9", 21.080, 159.000], ["M9", 21.080, 161.000], ["M9", 21.080, 163.000], ["M9", 21.080, 165.000], ["M9", 21.080, 167.000], ["M9", 15.080, 153.000], ["M9", 15.080, 155.000], ["M9", 15.080, 157.000], ["M9", 15.080, 159.000], ["M9", 15.080, 161.000], ["M9", 15.080, 163.000], ["M9", 15.080, 165.000], ["M9", 15.080, 167.000], ["M9", 9.080, 153.000], ["M9", 9.080, 155.000], ["M9", 9.080, 157.000], ["M9", 9.080, 159.000], ["M9", 9.080, 161.000], ["M9", 9.080, 163.000], ["M9", 9.080, 165.000], ["M9", 9.080, 167.000], ["M9", 21.080, 253.132], ["M9", 21.080, 255.396], ["M9", 21.080, 257.660], ["M9", 21.080, 259.924], ["M9", 21.080, 262.189], ["M9", 21.080, 264.453], ["M9", 21.080, 266.717], ["M9", 15.080, 253.132], ["M9", 15.080, 255.396], ["M9", 15.080, 257.660], ["M9", 15.080, 259.924], ["M9", 15.080, 262.189], ["M9", 15.080, 264.453], ["M9", 15.080, 266.717], ["M9", 9.080, 253.132], ["M9", 9.080, 255.396], ["M9", 9.080, 257.660], ["M9", 9.080, 259.924], ["M9", 9.080, 262.189], ["M9", 9.080, 264.453], ["M9", 9.080, 266.717], ["M9", 75.080, 3.283], ["M9", 75.080, 5.547], ["M9", 75.080, 7.811], ["M9", 75.080, 10.075], ["M9", 75.080, 12.340], ["M9", 75.080, 14.604], ["M9", 75.080, 16.868], ["M9", 69.080, 3.283], ["M9", 69.080, 5.547], ["M9", 69.080, 7.811], ["M9", 69.080, 10.075], ["M9", 69.080, 12.340], ["M9", 69.080, 14.604], ["M9", 69.080, 16.868], ["M9", 63.080, 3.283], ["M9", 63.080, 5.547], ["M9", 63.080, 7.811], ["M9", 63.080, 10.075], ["M9", 63.080, 12.340], ["M9", 63.080, 14.604], ["M9", 63.080, 16.868], ["M9", 75.080, 103.000], ["M9", 75.080, 105.000], ["M9", 75.080, 107.000], ["M9", 75.080, 109.000], ["M9", 75.080, 111.000], ["M9", 75.080, 113.000], ["M9", 75.080, 115.000], ["M9", 75.080, 117.000], ["M9", 69.080, 103.000], ["M9", 69.080, 105.000], ["M9", 69.080, 107.000], ["M9", 69.080, 109.000], ["M9", 69.080, 111.000], ["M9", 69.080, 113.000], ["M9", 69.080, 115.000], ["M9", 69.080, 117.000], ["M9", 63.080, 103.000], ["M9", 63.080, 105.000], ["M9", 63.080, 107.000], ["M9", 63.080, 109.000], ["M9", 63.080, 111.000], ["M9", 63.080, 113.000], ["M9", 63.080, 115.000], ["M9", 63.080, 117.000], ["M9", 75.080, 203.000], ["M9", 75.080, 205.000], ["M9", 75.080, 207.000], ["M9", 75.080, 209.000], ["M9", 75.080, 211.000], ["M9", 75.080, 213.000], ["M9", 75.080, 215.000], ["M9", 75.080, 217.000], ["M9", 69.080, 203.000], ["M9", 69.080, 205.000], ["M9", 69.080, 207.000], ["M9", 69.080, 209.000], ["M9", 69.080, 211.000], ["M9", 69.080, 213.000], ["M9", 69.080, 215.000], ["M9", 69.080, 217.000], ["M9", 63.080, 203.000], ["M9", 63.080, 205.000], ["M9", 63.080, 207.000], ["M9", 63.080, 209.000], ["M9", 63.080, 211.000], ["M9", 63.080, 213.000], ["M9", 63.080, 215.000], ["M9", 63.080, 217.000], ["M9", 123.080, 53.000], ["M9", 123.080, 55.000], ["M9", 123.080, 57.000], ["M9", 123.080, 59.000], ["M9", 123.080, 61.000], ["M9", 123.080, 63.000], ["M9", 123.080, 65.000], ["M9", 123.080, 67.000], ["M9", 117.080, 53.000], ["M9", 117.080, 55.000], ["M9", 117.080, 57.000], ["M9", 117.080, 59.000], ["M9", 117.080, 61.000], ["M9", 117.080, 63.000], ["M9", 117.080, 65.000], ["M9", 117.080, 67.000], ["M9", 111.080, 53.000], ["M9", 111.080, 55.000], ["M9", 111.080, 57.000], ["M9", 111.080, 59.000], ["M9", 111.080, 61.000], ["M9", 111.080, 63.000], ["M9", 111.080, 65.000], ["M9", 111.080, 67.000], ["M9", 123.080, 153.000], ["M9", 123.080, 155.000], ["M9", 123.080, 157.000], ["M9", 123.080, 159.000], ["M9", 123.080, 161.000], ["M9", 123.080, 163.000], ["M9", 123.080, 165.000], ["M9", 123.080, 167.000], ["M9", 117.080, 153.000], ["M9", 117.080, 155.000], ["M9", 117.080, 157.000], ["M9", 117.080, 159.000], ["M9", 117.080, 161.000], ["M9", 117.080, 163.000], ["M9", 117.080, 165.000], ["M9", 117.080, 167.000], ["M9", 111.080, 153.000], ["M9", 111.080, 155.000], ["M9", 111.080, 157.000], ["M9", 111.080, 159.000], ["M9", 111.080, 161.000], ["M9", 111.080, 163.000], ["M9", 111.080, 165.000], ["M9", 111.080, 167.000], ["M9", 123.080, 253.132], ["M9", 123.080, 255.396], ["M9", 123.080, 257.660], ["M9", 123.080, 259.924], ["M9", 123.080, 262.189], ["M9", 123.080, 264.453], ["M9", 123.080, 266.717], ["M9", 117.080, 253.132], ["M9", 117.080, 255.396], ["M9", 117.080, 257.660], ["M9", 117.080, 259.924], ["M9", 117.080, 262.189], ["M9", 117.080, 264.453], ["M9", 117.080, 266.717], ["M9", 111.080, 253.132], ["M9", 111.080, 255.396], ["M9", 111.080, 257.660], ["M9", 111.080, 259.924], ["M9", 111.080, 262.189], ["M9", 111.080, 264.453], ["M9", 111.080, 266.717]]
