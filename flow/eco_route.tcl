# Functional ECO: the changed nets alone are routed again, every other net keeps its wire, and fillers go back
# The nets to route are those that the logic and connection steps changed and every net on a pin of a new cell. They
# get new guides from an incremental global route over the routed design, and the router sees every other net as
# held special wire (flow/trunk.tcl), the clock trunk with its own spacing.
#
# A held net cannot give way, and the router leaves shorts where a new cell's pin can only be reached through one
# (trial i1: 611 violations after two passes, such as eco_repair_79_Y against net18003 on Metal2 at a pin of the
# register file). So a round that ends with violations against held nets saves its database, and the next round,
# a session of its own, routes those nets too, from their wire, with the rest still held. The stage's recipe runs up
# to five rounds (ECO_ROUND 0 to 4), each of a few passes, since a pass goes over the whole die even for one
# violation (about 3 minutes); what the last one leaves is left to sign-off.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/extraction.tcl
source flow/repair.tcl
source flow/eco_close.tcl
source flow/trunk.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set last_round 4
open_stage [expr {$round == 0 ? "eco_3_place.odb" : "13_eco_round[expr {$round - 1}].odb"}]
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
set trunk [trunk_rule_nets]
set trunk_names {}
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set file [open $build/reports/eco_added.txt]
set added [split [string trim [read $file]] "\n"]
close $file
set routed_list $build/reports/eco_routed_nets.txt

if {$round == 0} {
    # Nets changed by the logic and connection steps, and every net on a pin of a new cell
    set names {}
    foreach record {eco_logic.json eco_connect.json} {
        set file [open $build/reports/$record]
        set figures [json::json2dict [read $file]]
        close $file
        foreach name [dict get $figures nets_to_route] {
            dict set names $name 1
        }
    }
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
            if {[dict exists $trunk_names $name]} {
                error "eco: trunk net $name is among the nets to route"
            }
            lappend to_route $net
        }
    }

    # Guides
    # The incremental global route takes only the nets made while it is open, so each net to route is made again
    # under its own name, type and rule, with the same pins.
    global_route -start_incremental
    set remade {}
    foreach net $to_route {
        set name [$net getName]
        set type [$net getSigType]
        set rule [$net getNonDefaultRule]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        foreach bterm $bterms {
            $bterm connect $net
        }
        lappend remade $net
    }
    set to_route $remade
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
    set out [open $routed_list w]
    foreach net $to_route {
        puts $out [$net getName]
    }
    close $out
} else {
    # The nets of the rounds before, and the held nets that the last round met
    set names {}
    foreach list [list $routed_list $build/reports/eco_conflicts.txt] {
        set file [open $list]
        foreach name [split [string trim [read $file]] "\n"] {
            dict set names $name 1
        }
        close $file
    }
    set to_route {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name to route"
        }
        lappend to_route $net
    }
    set out [open $routed_list w]
    puts $out [join [dict keys $names] "\n"]
    close $out
}
puts "eco: round $round, [llength $to_route] nets to route"

# Route with every other net held
set routed {}
foreach net $to_route {
    dict set routed [$net getName] 1
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}
set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $routed $name] && ![dict exists $trunk_names $name]
            && [$net getWire] ne "NULL"} {
        lappend held $net
    }
}
# The trunk is held with its own spacing, and every other net at the layers' own: a signal held widened on Metal4
# and Metal5 would stand closer to its routed neighbours than the widened shape allows.
hold_nets $trunk
proc trunk_widening {} {
    return {}
}
hold_nets $held
set markers $build/reports/eco_drc.rpt
file delete -force $markers
detailed_route -output_drc $markers -droute_end_iter [expr {$round == 0 ? 6 : 8}] -verbose 1

# Antennas on the routed nets, ahead of the search for held nets that the route met, since a diode that the repair
# adds can only be reached past a held net too: in run r17 and in a trial on its final database the last round ended
# with a Metal2 short between a new net's diode and a held net (net34328 and _009927_ in r17, net34269 and _045921_
# in the trial), which no later round took in, and sign-off failed routing and DRC on it. The diodes stay for the
# next round. Every cell of the frozen design is fixed meanwhile.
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
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    clear_congested_guides
    detailed_route -output_drc $markers -droute_end_iter [expr {$round == $last_round ? 64 : 8}] -verbose 1
}
set antenna_nets [check_antennas]
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Held nets that the route met
set conflicts {}
if {[file exists $markers]} {
    set report [open $markers]
    foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
        # Taken apart by spaces, not as a Tcl list, which would drop the escapes of the names
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)$} $source -> name] && ![dict exists $routed $name]
                    && ![dict exists $trunk_names $name]} {
                dict set conflicts $name 1
            }
        }
    }
    close $report
}
if {[dict size $conflicts] && $round < $last_round} {
    release_nets
    save_stage 13_eco_round$round.odb
    set out [open $build/reports/eco_conflicts.txt w]
    puts $out [join [dict keys $conflicts] "\n"]
    close $out
    puts "eco: round $round meets [dict size $conflicts] held nets, which round [expr {$round + 1}] routes too"
    exit
}

release_nets

# Fill, extraction and closure, as in the timing ECO
set figures [dict create nets_rerouted [llength $to_route] antenna_nets $antenna_nets cells_added [llength $added] \
    route_rounds [expr {$round + 1}]]
# Kept for the electrical touch-up after the route (flow/eco_electrical.tcl), which adds its own
set out [open $build/reports/eco_repair.tcl w]
puts $out $figures
close $out
if {![eco_close $markers $figures]} {
    error "eco: nets open after routing, listed in $build/13_eco_open.txt"
}
