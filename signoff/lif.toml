# ------------------------------------------------------------------
# lif.toml    Bowness-LIF sign-off configuration
# ------------------------------------------------------------------

include = "signoff/lif.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lif.v"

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
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_128x64"

[[macro]]
name = "fakeregfile_64x64"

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
