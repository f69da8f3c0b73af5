# Parasitics of the routed database for the ECO stage, in a session of its own
# Extraction rewrites the wires of every net it reads into pin-to-pin order, which can leave a non-orthogonal step
# at an off-grid pin (the SRAMs' pins). A session that extracts and then routes or saves therefore hands the detailed
# router wires that it refuses (DRT-1010). This session only writes the SPEF; the ECO session reads it.
source flow/load.tcl
source flow/extraction.tcl
open_stage 12_route.odb
apply_lef_cut_resistance
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/12_route.spef
write_corner_spefs $build/12_route.spef
