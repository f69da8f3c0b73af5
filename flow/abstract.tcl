# Abstract of the block for chip integration: outline, pins and the blockage of every layer in use
source flow/load.tcl
open_stage final.odb {slow}
write_abstract_lef -bloat_occupied_layers $build/handoff/levanzo_e2ec.lef
