# Sign-off configuration of release 1.2: entry parity injection as a functional ECO on release 1.1's final database
include = "signoff/levanzo_e2ec.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/levanzo_e2ec/synth.v"
odb = "build/eco/flow/levanzo_e2ec/final.odb"
gds = "build/eco/flow/levanzo_e2ec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The core reset is asserted at once and released through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears the core asynchronously and is released into clk through u_core_reset_sync, two flops"

# Both clock domains cross only through the register port's handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.core_ready"]
reason = "request and acknowledge levels of the register handshake, and the core's ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_write_data"]
reason = "the request words are held from before the request level rises until it falls, and the core captures them only when the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.answer_read_data", "u_reg_port.answer_error"]
reason = "the answer words are held from before the acknowledge level rises until the next request, and the front end takes them only when the synchronized acknowledge level is seen"

# Register data bits above the widest field
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field reaches above bit 13 (interface, Registers), so these write data bits are not read"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; scan_out is tied low in the RTL until then"

# The ECO starts from release 1.1's final database
# Fillers are taken out before the new cells are placed and put back after routing; the check leaves them out of
# its placement comparison itself.
[frozen]
start = "build/flow/levanzo_e2ec/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["entry_inject_high_reg", "entry_inject_request*_reg", "g_bank*.u_seq_bank.write_fault*_reg",
          "g_bank*.u_seq_bank.update_fault_reg"]
reason = "the ECO's new registers (Levanzo-E2EC specification, Release 1.2: entry parity injection) are new sinks of the clock tree's leaf nets, each on the leaf of the nearest register of clk that no clock gate drives; no buffer, gate or trunk net of the tree changes"

# The ECO's own targets, from the estimate in the specification (Release 1.2, Estimate)
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "nets_rerouted"
max = 760
