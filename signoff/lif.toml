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
