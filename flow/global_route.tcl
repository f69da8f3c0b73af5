# Global routing, repair on its parasitics, antenna repair; hold repair follows in flow/groute_hold.tcl
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/clock_network.tcl
source flow/repair.tcl
source flow/extraction.tcl
open_stage 9_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# Estimates as sign-off extracts: the technology LEF's cut resistance and each corner's capacitance
apply_lef_cut_resistance
scale_estimates_to_corners

# Clock trunk rule
# Every net of a clock network (clk and reg_clk) that drives a buffer or a clock gate lies between the root and the
# last buffer level. The tree stage left no register on those nets, so the router, which keeps clock nets that drive no
# register on the clock layers, routes exactly them on the trunk layers.
source $build/grade/clock_ndr.tcl
set trunk_range "[lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]"
set_routing_layers -signal $signal_layers -clock $trunk_range

set block [ord::get_db_block]
set trunk_names {}
foreach entry [clock_networks] {
    lassign $entry net tree sinks
    if {[llength $tree]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_names [$net getName]
    }
}
puts "clock trunk: [llength $trunk_names] nets under clock_trunk on $trunk_range"

# Layer adjustments
# Chosen from the congestion map. With 0.45 on Metal2 and 0.30 on Metal3, or more, overflow stayed over the north
# bank row and the router began to drop the trunk rule from clock nets (GRT-0273). These values converge with no
# overflow, at about half the derated capacity used on Metal2 and Metal3 and under a fifth on Metal4 and Metal5.
foreach {layer adjustment} {Metal2 0.30 Metal3 0.20 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $build/reports/congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 30 -critical_nets_percentage 0 -congestion_report_file $congestion -allow_congestion -verbose

# Repair on routed parasitics
# The margins cover what the detailed route adds to the global route's wires. In run r8 (margins 0.05 ns and 10%,
# unscaled estimates) the worst slow-corner slack fell from -0.089 ns here to -0.598 ns extracted, and 105 pins were
# over a limit, so that the ECO stage had to repair and route every net again (110 of r5's 144 ECO minutes). With the
# estimates scaled to the corners, part of that gap is in the estimate; the margins take the rest.
# Slew: in run r9 the routed database had 26 pins up to 9% over their slew limit, on nets that this estimate had put
# at 0.75 to 0.79 ns against the limit of 1 ns: extraction read 1.38 to 1.44 times the estimate on those dense,
# long nets (place20647/A 0.753 to 1.086 ns, flit_q[118] 0.751 to 1.040 ns). A margin of 35% takes a ratio of 1.5.
set groute_setup_margin 0.25
set groute_slew_margin 35
set groute_cap_margin 20
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
remove_rebuffer_chains
groute_state "after setup repair"

# Legal placement and incremental routing
# The tree's cells stay where they are through legalization and antenna repair. A tree net whose cell moves is
# routed again incrementally, and that route ignores the trunk layers.
set tree_cells {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend tree_cells $inst
            }
        }
    }
}
global_route -start_incremental
set_placement_padding -global -left 0 -right 0
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
groute_state "after legalization"

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
groute_state "after antenna repair"

foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
# Hold repair follows in a session of its own (flow/groute_hold.tcl), since in this one, after antenna repair,
# repair stopped at once on EST-0104 (inconsistent parasitics state) in trial t10; from the saved database it ran.
save_stage 10_groute_antennas.odb
