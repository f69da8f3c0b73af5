# Final database, DEF, netlist and parasitics
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/extraction.tcl
open_stage 13_eco.odb
apply_lef_cut_resistance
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
# The same netlist with VDD and VSS on every instance, the form that a comparison with the layout reads
write_verilog -include_pwr_gnd -remove_cells $fillers $build/final.pg.v

# Parasitics from the kit's extraction rules: the extraction itself, and its views at maximum RC for the slow corner
# and minimum RC for the fast one, which the figures and the timing models use
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
write_corner_spefs $build/final.spef
read_corner_spefs $build/final.spef
stage_figures final
stage_paths final
