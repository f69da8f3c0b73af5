# Clock trunk route: the trunk nets alone, on Metal4 and Metal5, with their antennas repaired
#
# Run on the filled global route (11_fill.odb to 11_trunk.odb) and, for trunk nets that the ECO changes, on the ECO's
# repaired database (TRUNK_IN, TRUNK_OUT and TRUNK_NETS, a file of net names). Every other net is left out of the
# route, and trunk nets that keep their wire are held (flow/trunk.tcl).
#
# With the routing layers at Metal2-Metal5 the router left 976.6 um of trunk on Metal2 and 2,184.0 um on Metal3 even
# with no signal in its way, reaching a pin one routing cell from the Metal4 wire by a run on a lower layer (trial
# k1). With the layers at Metal4-Metal5 it reaches every pin and the port by a via stack (trial k2).
source flow/load.tcl
source flow/trunk.tcl
set input [expr {[info exists ::env(TRUNK_IN)] ? $::env(TRUNK_IN) : "11_fill.odb"}]
set output [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : "11_trunk.odb"}]
open_stage $input {slow}
set block [ord::get_db_block]

set trunk [trunk_rule_nets]
if {![llength $trunk]} {
    error "trunk: no net under $trunk_rule_name"
}
# Nets to route: every trunk net, or those listed
set listed {}
if {[info exists ::env(TRUNK_NETS)]} {
    set file [open $::env(TRUNK_NETS)]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set listed $name 1
    }
    close $file
}
set to_route {}
set to_hold {}
foreach net $trunk {
    if {![dict size $listed] || [dict exists $listed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend to_route $net
    } elseif {[$net getWire] ne "NULL"} {
        lappend to_hold $net
    } else {
        error "trunk: trunk net [$net getName] is neither to be routed nor routed"
    }
}
if {[dict size $listed] && [llength $to_route] != [dict size $listed]} {
    error "trunk: [dict size $listed] nets listed, [llength $to_route] of them trunk nets"
}
set trunk_names {}
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend others $net
    }
}
foreach net [concat $to_route $others] {
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}
hold_nets $to_hold
skip_nets $others
puts "trunk: routing [llength $to_route] trunk nets on [join $trunk_layer_names -]"

file mkdir $build/reports
set markers $build/reports/trunk_drc.rpt
set trunk_range [join [list [lindex $trunk_layer_names 0] [lindex $trunk_layer_names end]] -]
set_routing_layers -signal $trunk_range -clock $trunk_range
set route_args [list -output_drc $markers -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

proc antenna_nets {report} {
    file delete -force $report
    set count [check_antennas -report_file $report]
    return $count
}
set antenna_report $build/reports/trunk_antennas.rpt
set antennas_first [antenna_nets $antenna_report]
puts "trunk: $antennas_first trunk nets over the antenna rule after the route"
if {$antennas_first} {
    check_antennas -verbose
}
# The cells on trunk nets stay where they are through the diodes' legalization, as in the route stage.
set trunk_cells {}
foreach net $trunk {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend trunk_cells $inst
        }
    }
}
set rounds 0
while {$rounds < 2 && [antenna_nets $antenna_report]} {
    incr rounds
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
set antennas_left [antenna_nets $antenna_report]
foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
}

set violations 0
if {[file exists $markers]} {
    set report [open $markers]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
}
release_nets
check_placement -verbose

# Figures: trunk wire by layer, router markers, antenna misses
set length [trunk_wire_by_layer $trunk]
set total 0.0
set fields [list "\"trunk_nets\": [llength $trunk]" "\"nets_routed\": [llength $to_route]" \
    "\"nets_held\": [llength $to_hold]"]
foreach name [lsort [dict keys $length]] {
    set total [expr {$total + [dict get $length $name]}]
    lappend fields [format "\"wire_%s_um\": %.1f" $name [dict get $length $name]]
}
lappend fields [format "\"wire_um\": %.1f" $total] "\"router_violations\": $violations" \
    "\"antenna_nets_first\": $antennas_first" "\"antenna_rounds\": $rounds" "\"antenna_nets\": $antennas_left"
puts "trunk: wire by layer (um): $length"
puts "trunk: $violations router markers, $antennas_left trunk nets over the antenna rule after $rounds rounds"
set out [open $build/reports/[file rootname $output].json w]
puts $out "\{[join $fields {, }]\}"
close $out
if {$violations || $antennas_left} {
    write_db $build/[file rootname $output]_failed.odb
    error "trunk: $violations router markers and $antennas_left antenna misses left on the trunk"
}
save_stage $output
