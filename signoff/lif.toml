# ------------------------------------------------------------------
# lif.toml    Bowness-LIF sign-off configuration
# ------------------------------------------------------------------

include = "signoff/lif.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lif.v"
def   = "build/flow/8_eco.def"
gds   = "build/flow/lif.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lif.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lif.sdc"]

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
# Feed points lie on the M9 straps under each bump's 16 um pad, from
# scripts/power_sources.py on the placed die.
[power]
workload = "test=virus"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["M9", 31.080, 25.000], ["M9", 23.080, 25.000], ["M9", 31.080, 125.000], ["M9", 23.080, 125.000], ["M9", 31.080, 225.000], ["M9", 23.080, 225.000], ["M9", 79.080, 75.000], ["M9", 71.080, 75.000], ["M9", 79.080, 175.000], ["M9", 71.080, 175.000], ["M9", 119.080, 25.000], ["M9", 119.080, 125.000], ["M9", 119.080, 225.000]]
sources.VSS = [["M9", 27.080, 75.000], ["M9", 19.080, 75.000], ["M9", 27.080, 175.000], ["M9", 19.080, 175.000], ["M9", 83.080, 25.000], ["M9", 75.080, 25.000], ["M9", 67.080, 25.000], ["M9", 83.080, 125.000], ["M9", 75.080, 125.000], ["M9", 67.080, 125.000], ["M9", 83.080, 225.000], ["M9", 75.080, 225.000], ["M9", 67.080, 225.000], ["M9", 123.080, 75.000], ["M9", 123.080, 175.000]]
