# Global placement, timing driven in the functional mode
source flow/load.tcl
open_stage 5_pdn.odb
read_flow_constraints

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -timing_driven -routability_driven -pad_left $place_padding \
    -pad_right $place_padding

# New buffers and tie cells join the supplies by the rules stored with the grid.
global_connect

report_design_area
save_stage 6_gplace.odb
