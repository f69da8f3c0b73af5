# Global routing, repair on its parasitics, antenna repair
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

# Figures of a step, written to the log, so that each step's change of slack and limits can be read there
proc groute_state {step} {
    estimate_parasitics -global_routing
    puts [format "groute %s: setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast, %d pins over a limit" $step \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        [electrical_violations]]
}

# Clock trunk rule
# Every net of the clk network that drives a buffer or a clock gate lies between the root and the last buffer
# level. The tree stage left no register on those nets, so the router, which keeps clock nets that drive no
# register on the clock layers, routes exactly them on the trunk layers.
source $build/grade/clock_ndr.tcl
set trunk_range "[lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]"
set_routing_layers -signal $signal_layers -clock $trunk_range

set block [ord::get_db_block]
set trunk_names {}
foreach entry [clock_network clk] {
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
set groute_hold_margin 0.05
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

# Hold repair last, on the final guides, with only its new cells legalized
# Hold repaired ahead of the second setup repair and the legalization did not last: in trial t9 (fb1f549) the fast
# corner's hold went from +0.050 ns after its repair to -0.044 ns after the setup repair that followed, and stayed
# there (-0.045 ns at bank 0's A_DIN[0]), which cost run r9's ECO stage a new route of every net. Repaired on t9's
# final guides, with every other cell locked through legalization, hold read +0.051 ns after the incremental route
# (setup +0.062 to -0.053 ns). Electrical repair is not run here: it counts the antenna diodes as loads over the
# fanout limit of 8 and buffers them away, which on the same guides took setup to -0.767 ns.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $groute_hold_margin
groute_state "after hold repair"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
if {[catch {detailed_placement} failure]} {
    # A cell may find no room among locked ones; every cell but the tree's may then move.
    puts "groute: detailed placement with unchanged cells locked failed ($failure); all cells but the tree's may move"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    global_connect
}
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set antenna_nets [check_antennas]

# Figures at global routing
# Each marker of the congestion report is one overflowing edge of the routing grid.
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
}
estimate_parasitics -global_routing
# The router may take the trunk rule off a clock net to relieve congestion (GRT-0273), so those are counted.
set dropped 0
foreach name $trunk_names {
    if {[[$block findNet $name] getNonDefaultRule] eq "NULL"} {
        incr dropped
    }
}
stage_figures groute [dict create overflow $overflow antenna_nets $antenna_nets trunk_rule_dropped $dropped \
    pins_over_limits [electrical_violations]]
stage_paths groute
save_stage 10_groute.odb
