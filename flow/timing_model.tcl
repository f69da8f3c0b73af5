# Timing model of the block at one corner, for chip integration
# Each corner is written in a session of its own: with both loaded, the fast model would take the slow corner's
# clock-to-output delays and hide hold misses at the chip's level.
source flow/load.tcl
set corner $::env(MODEL_CORNER)
open_stage final.odb [list $corner]
set ::clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
# Parasitics at the corner's RC: maximum for slow, minimum for fast (flow/extraction.tcl)
read_spef $build/final_$corner.spef
write_timing_model -library_name levanzo_e2ec_$corner -cell_name levanzo_e2ec $build/handoff/levanzo_e2ec_$corner.lib
