# Port buffers, electrical repair and legal placement
source flow/load.tcl
open_stage 7_scan_chains.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers

# Tie cells
# Synthesis leaves one tie cell per constant; each load gets its own beside it.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring

# New buffers and tie cells join the supplies by the rules stored with the grid.
global_connect

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
save_stage placed.odb
