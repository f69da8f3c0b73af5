# Functional ECO: the changed nets alone are routed again, every other net keeps its wire, and fillers go back
# The nets to route are those that the logic and connection steps changed and every net on a pin of a new cell. They
# get new guides from an incremental global route over the routed design, and the router sees every other net as
# held special wire (flow/trunk.tcl), the clock trunk with its own spacing.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/extraction.tcl
source flow/repair.tcl
source flow/eco_close.tcl
source flow/trunk.tcl
open_stage eco_3_place.odb
apply_lef_cut_resistance
scale_estimates_to_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set grade [open $build/grade/clock_ndr.tcl]
if {![regexp -line {^set clock_trunk_layers \{(\S+) (\S+)\}$} [read $grade] -> trunk_bottom trunk_top]} {
    error "no clock_trunk_layers in $build/grade/clock_ndr.tcl"
}
close $grade
set_routing_layers -signal $signal_layers -clock $trunk_bottom-$trunk_top
foreach {layer adjustment} {Metal2 0.30 Metal3 0.20 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

package require json
set block [ord::get_db_block]
set names {}
foreach record {eco_logic.json eco_connect.json} {
    set file [open $build/reports/$record]
    set figures [json::json2dict [read $file]]
    close $file
    foreach name [dict get $figures nets_to_route] {
        dict set names $name 1
    }
}
set file [open $build/reports/eco_added.txt]
set added [split [string trim [read $file]] "\n"]
close $file
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no added cell $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set names [[$iterm getNet] getName] 1
        }
    }
}
set to_route {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend to_route $net
    }
}
set trunk [trunk_rule_nets]
foreach net $to_route {
    if {$net in $trunk} {
        error "eco: trunk net [$net getName] is among the nets to route"
    }
}
puts "eco: [llength $to_route] nets to route again"

# Guides
# The incremental global route takes the nets whose pins change while it is open, so each net to route is taken
# off its pins and put back.
global_route -start_incremental
foreach net $to_route {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
set congestion $build/reports/eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set unguided {}
foreach net $to_route {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets to route have no guides, such as [lrange $unguided 0 2]"
}

# Route with every other net held
set routed {}
foreach net $to_route {
    dict set routed [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
        lappend held $net
    }
}
foreach net $to_route {
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}
hold_nets $held
set markers $build/reports/eco_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1

# Antennas on the routed nets, with every cell of the frozen design fixed
set fixed {}
set added_names {}
foreach name $added {
    dict set added_names $name 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas]
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
release_nets

# Fill, extraction and closure, as in the timing ECO
set figures [dict create nets_rerouted [llength $to_route] antenna_nets $antenna_nets cells_added [llength $added]]
if {![eco_close $markers $figures]} {
    error "eco: nets open after routing, listed in $build/13_eco_open.txt"
}
