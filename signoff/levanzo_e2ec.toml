# Sign-off configuration of the flat block
include = "signoff/levanzo_e2ec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/levanzo_e2ec/synth.v"
odb = "build/flow/levanzo_e2ec/final.odb"
gds = "build/flow/levanzo_e2ec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Both clock domains cross only through the register port's handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*"]
reason = "request and acknowledge levels of the register handshake, and the core reset copy, each through two flops"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; scan_out is tied low in the RTL until then"
