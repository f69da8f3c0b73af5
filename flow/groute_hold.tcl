# Global routing, second session: hold repair on the final guides, then the stage's figures
# The first session (flow/global_route.tcl) routes, repairs slew, capacitance and setup, legalizes and repairs
# antennas. Repair in that session after antenna repair stopped at once on EST-0104 (inconsistent parasitics state) in
# trial t10, where the same repair on the saved database in a new session ran, so hold is repaired here.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/clock_network.tcl
source flow/repair.tcl
source flow/extraction.tcl
open_stage 10_groute_antennas.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
apply_lef_cut_resistance
scale_estimates_to_corners

# Layers and adjustments as in the first session, for the incremental route of the cells that repair adds. The trunk
# rule itself is in the database already; only its layers are read from the grade set-up.
set grade [open $build/grade/clock_ndr.tcl]
if {![regexp -line {^set clock_trunk_layers \{(\S+) (\S+)\}$} [read $grade] -> trunk_bottom trunk_top]} {
    error "no clock_trunk_layers in $build/grade/clock_ndr.tcl"
}
close $grade
set_routing_layers -signal $signal_layers -clock $trunk_bottom-$trunk_top
foreach {layer adjustment} {Metal2 0.30 Metal3 0.20 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The tree's cells stay where they are, as in the first session.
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
groute_state "before hold repair"

# Hold repair last, on the final guides, with only its new cells legalized
# Hold repaired ahead of a setup repair and a legalization did not last: in trial t9 (fb1f549) the fast corner's hold
# went from +0.050 ns after its repair to -0.044 ns after the setup repair that followed, and stayed there (-0.045 ns
# at bank 0's A_DIN[0]), which cost run r9's ECO stage a new route of every net. Repaired on t9's final guides, with
# every other cell locked through legalization, hold read +0.051 ns after the incremental route (setup +0.062 to
# -0.053 ns). Electrical repair is not run here: it counts the antenna diodes as loads over the fanout limit of 8 and
# buffers them away, which on the same guides took setup to -0.767 ns.
set hold_margin 0.05
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $hold_margin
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
# The report lists every overflowing edge of the grid after the incremental route.
set congestion $build/reports/congestion_hold.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    global_connect
}

# Drivers of nets over a slew or capacitance limit, sized up in place
# Antenna repair routes some nets again, with jumpers and diodes: in run r10 (b9fb1dd) no pin was over a limit before
# it and 8 after it, on net21491, which runs 0.37 pF from a buf_2 (place21491) to timebase_local[4] of banks 2, 3 and
# 7 on a guide that now goes 260 um west of its driver first (1.46 ns at bank 7 against 1 ns). repair_design is not
# run here, since it buffers the diodes away as fanout (see above). Each such net's driver takes the strongest
# variant of its own function up to a drive of 8, and is legalized with every other cell locked; up to two rounds.
proc over_limit_drivers {} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            continue
        }
        # A port has no driver inside the block to size. The report prints instance names without the database's
        # escapes.
        set cut [string last "/" $pin]
        if {$cut < 0} {
            continue
        }
        set name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "groute: no instance for the limit report's pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    return [dict values $drivers]
}
proc stronger_master {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> base drive]} {
        return ""
    }
    set best ""
    set best_drive $drive
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $best_drive && $other <= 8
                    && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
                set best $master
                set best_drive $other
            }
        }
    }
    return $best
}
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set sized {}
    foreach inst [over_limit_drivers] {
        set name [$inst getName]
        set master [stronger_master [[$inst getMaster] getName]]
        if {$master eq "" || [$inst getPlacementStatus] ne "PLACED"} {
            puts "groute: driver $name ([[$inst getMaster] getName], [$inst getPlacementStatus]) left as it is"
            continue
        }
        puts "groute: driver $name sized from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        lappend sized $inst
    }
    if {![llength $sized]} {
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    if {[catch {detailed_placement} failure]} {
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
    groute_state "after sizing round $round"
}

foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set antenna_nets [check_antennas]
groute_state final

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
set trunk_nets 0
set dropped 0
foreach entry [clock_networks] {
    lassign $entry net tree sinks
    if {[llength $tree]} {
        incr trunk_nets
        if {[$net getNonDefaultRule] eq "NULL"} {
            incr dropped
        }
    }
}
puts "clock trunk: $trunk_nets nets, $dropped without the clock_trunk rule"
stage_figures groute [dict create overflow $overflow antenna_nets $antenna_nets trunk_rule_dropped $dropped \
    pins_over_limits [electrical_violations]]
stage_paths groute
save_stage 10_groute.odb
