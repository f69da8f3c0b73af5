# Detailed routing with antenna repair, with the clock trunk held as routed by the trunk stage
source flow/load.tcl
source flow/trunk.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/extraction.tcl
open_stage 11_trunk.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# The trunk stage routed every trunk net on Metal4 and Metal5. It is held through this session's routes, its antenna
# rounds included, and restored as ordinary wire before the database is written (flow/trunk.tcl).
set trunk [trunk_rule_nets]
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        error "route: trunk net [$net getName] has no wire from the trunk stage"
    }
}
hold_nets $trunk

set markers $build/reports/route_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1

# Antennas
# Each repair reroutes the nets it touches, so up to three rounds are run. The tree's cells stay where they are,
# as at global routing, so that no trunk is routed again.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend tree_cells $inst
            }
        }
    }
}
lappend tree_cells {*}[fix_trunk_cells]
# The routed database is kept before antenna repair, so that a failure there does not cost the route.
write_db $build/12_route_first_pass.odb
# Diodes need free sites, so the fillers are taken out around each repair and put back after it.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
}
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
release_nets
set antenna_nets [check_antennas]

# Figures after routing
set violations 0
if {[file exists $markers]} {
    set report [open $markers]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
}
# The database is written before extraction, which drops the router's patches.
save_stage 12_route.odb

# Parasitics for the figures and for the ECO stage
# Timing right after extract_parasitics in this session saw no parasitics (run r9's route figures: setup +0.951 ns,
# hold -0.567 ns, where the ECO stage read -0.031 ns from the same database), so the corner views are written and read
# back, as the ECO stage does.
apply_lef_cut_resistance
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/12_route.spef
write_corner_spefs $build/12_route.spef
read_corner_spefs $build/12_route.spef
stage_figures route [dict create router_violations $violations antenna_nets $antenna_nets]
stage_paths route
