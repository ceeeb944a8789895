# csip sign-off configuration; the specification's limits are in the included file
include = "signoff/csip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/csip/synth.v"
odb = "build/csip/6_final.odb"
gds = "build/csip/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csip_shift.sdc"]

# Scan ports in the functional mode: half a period of their chain's clock, as the
# functional SDC gives them, so that the enable tree and the chain ends stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

# Scan ports stand in the RTL; the chains behind them are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so scan_out is rewired from its RTL tie-off"
