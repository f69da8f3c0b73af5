# Timing ECO on the routed database: setup and hold repair with incremental routing
# The stage reads the routed database, repairs only where the extracted timing misses, and writes the result as the
# database that the final views come from. With nothing to repair it writes the routed database unchanged.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/repair.tcl
open_stage 12_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# Parasitics of the routed wires, from the kit's extraction rules, for both corners
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Extraction here is at the rules' nominal corner, while sign-off takes maximum RC at the slow corner.
set setup_margin 0.1
set hold_margin 0.05
set misses {}
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: before, %s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
    if {$setup < $setup_margin} {
        lappend misses "setup $corner"
    }
    if {$hold < $hold_margin} {
        lappend misses "hold $corner"
    }
}

stage_paths eco_before

if {![llength $misses]} {
    # The routed database is copied as it is, since extraction has dropped the router's patches from this session.
    puts "eco: nothing to repair"
    stage_figures eco [dict create cells_added 0 nets_rerouted 0]
    file copy -force $build/12_route.odb $build/13_eco.odb
    exit
}
puts "eco: repairing [join $misses {, }]"

# Cells before the change, with their masters, places and nets
set block [ord::get_db_block]
set before {}
set nets_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    dict set nets_before $name $names
}

# Repair
remove_fillers
global_route -start_incremental
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin

# Legal placement of what repair added or resized
# Unchanged cells are locked around detailed placement, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again, and so do the nets of removed cells.
set touched {}
set added 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name names} $nets_before {
    if {[dict exists $present $name]} {
        continue
    }
    incr removed
    foreach net_name $names {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added cells added, $removed removed, [dict size $touched] nets routed again"
# The incremental route sees the routed wires as used capacity, so it may end with local congestion, which the
# detailed router then resolves.
set congestion $build/reports/eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set markers $build/reports/eco_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1

# Antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas]

# Fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set violations 0
if {[file exists $markers]} {
    set report [open $markers]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
}
# The database is written before extraction, which drops the router's patches.
save_stage 13_eco.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
stage_figures eco [dict create cells_added $added cells_removed $removed nets_rerouted [dict size $touched] router_violations $violations \
    antenna_nets $antenna_nets]
stage_paths eco
