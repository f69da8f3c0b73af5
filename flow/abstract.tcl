# Abstract of the block for chip integration: outline, signal and supply pins, and the layers that the block owns
source flow/load.tcl
open_stage final.odb {slow}

# Blockage over the whole outline
# write_abstract_lef blocks only the bounding box of each layer's shapes, which left a strip 6.93 um high free along
# the south edge. An obstruction over the die, made in this session only, widens that box to the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $build/handoff/levanzo_e2ec.lef
