# Final database, DEF, netlist and parasitics
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
open_stage 13_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

global_connect
save_stage final.odb
write_def $build/final.def

# Netlist without filler cells
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $build/final.v

# Parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
stage_figures final
stage_paths final
