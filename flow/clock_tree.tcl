# Clock trees, repair against the built tree, legal placement
source flow/load.tcl
source flow/figures.tcl
source flow/clock_network.tcl
source flow/repair.tcl
open_stage 8_gates.odb
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers

# Trees
# Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters take 8 sinks at most and long
# trunk wires are cut every 200 um. The trunk rule is assigned at global routing, where it takes effect.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets
report_cts

# Registers on trunk nets
# The tree builder leaves a few registers and SRAM clock pins on nets that also drive the last buffer level. Such a
# net would be routed as a leaf, off the trunk layers and rule, and its registers would see the clock one buffer
# early. Each of those sink groups gets a buffer of its own.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach entry [clock_networks] {
    lassign $entry net tree sinks
    if {![llength $tree] || ![llength $sinks]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sinks_$split"]
    set leaf [odb::dbNet_create $block "[$net getName]_sinks"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr split
}
puts "clock tree: $split sink groups moved off trunk nets onto buffers of their own"
buffer_clock_ports

# Port budgets against the tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balancing delay off the latest branches (flow/clock_network.tcl), then the port budgets again
foreach clock [all_clocks] {
    trim_balancing_buffers [get_full_name $clock] 0.15
}
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_figures cts_built

# Electrical repair
# The split clock gates share enable and test enable nets that now reach across the core.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup and hold at both corners
# The SRAM inputs need up to 0.74 ns more hold at the slow corner and 0.35 ns at the fast one, while their setup
# has about 2.9 ns to spare. Hold repair puts delay cells on them, and the SRAM clock stays balanced with the
# registers, which keeps the read path's margin.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05
# Setup once more, without removing buffers, so that the hold cells stay
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
remove_rebuffer_chains

# Legal placement
# Tree, repair and hold cells fill the bit slices under the north pins to about two thirds. Where the padding
# leaves no legal site there, the cells are placed again without it.
set_placement_padding -global -left $place_padding -right $place_padding
if {[catch detailed_placement message]} {
    puts "detailed placement with padding failed: $message"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
}
set_placement_padding -global -left 0 -right 0
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
stage_figures cts
save_stage 9_cts.odb
