# Rerouting round of the ECO stage
# Reads the database that the last session of the stage left under its scratch name, takes the wires off every net
# that its extraction found open (13_eco_open.txt), routes again, and judges closure as the first session did
# (flow/eco_close.tcl). The stage's recipe runs up to three rounds, each in a session of its own, since extraction
# rewrites the wires that a later route would read.
# Round 0 is the route of the signals after the trunk session that routes trunk nets which the ECO touched
# (13_eco_trunk.odb): every net without wire is routed from its guides. In every round the trunk is held
# (flow/trunk.tcl); a trunk net found open is not routed among the signals, and the round fails.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/extraction.tcl
source flow/repair.tcl
source flow/eco_close.tcl
source flow/trunk.tcl
set round $::env(ECO_ROUND)
open_stage [expr {$round == 0 ? "13_eco_trunk.odb" : "13_eco_unchecked.odb"}]
apply_lef_cut_resistance
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set figures_file [open $build/reports/eco_repair.tcl]
set figures [read $figures_file]
close $figures_file

set block [ord::get_db_block]
set trunk [trunk_rule_nets]
set count 0
set pins {}
if {$round > 0} {
    set listed [open $build/13_eco_open.txt]
    set pins [split [string trim [read $listed]] "\n"]
    close $listed
}
foreach pin $pins {
    set cut [string last "/" $pin]
    if {$cut < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "eco: no port $pin"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    }
    if {$net ne "NULL" && $net in $trunk} {
        error "eco: trunk net [$net getName] is open; it is not routed among the signals"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
    }
}
puts "eco: rerouting round $round, $count open nets lose their wires"
hold_nets $trunk

set markers $build/reports/eco_drc.rpt
remove_fillers
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
set antenna_nets [eco_antennas $markers]
release_nets
dict set figures antenna_nets $antenna_nets
dict set figures reroute_rounds $round
eco_close $markers $figures
