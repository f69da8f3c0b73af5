# Timing ECO on the routed database: electrical, setup and hold repair, incremental global route, new detailed route
# The stage reads the routed database, repairs only where the extracted timing misses, and writes the result as the
# database that the final views come from. With nothing to repair it writes the routed database unchanged. The
# changed nets get new guides from an incremental global route, every other net keeps its guides, and the detailed
# route starts from the guides alone. Nets that extraction then finds open get further rounds (flow/eco_reroute.tcl).
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/repair.tcl
source flow/extraction.tcl
source flow/eco_close.tcl
source flow/trunk.tcl
open_stage 12_route.odb
apply_lef_cut_resistance
scale_estimates_to_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# Routing layers and adjustments as at global routing, for the guides that repair estimates new nets from
# The trunk rule itself is in the database already; only its layers are read from the grade set-up.
set grade [open $build/grade/clock_ndr.tcl]
if {![regexp -line {^set clock_trunk_layers \{(\S+) (\S+)\}$} [read $grade] -> trunk_bottom trunk_top]} {
    error "no clock_trunk_layers in $build/grade/clock_ndr.tcl"
}
close $grade
set_routing_layers -signal $signal_layers -clock $trunk_bottom-$trunk_top
foreach {layer adjustment} {Metal2 0.30 Metal3 0.20 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, from the kit's extraction rules, at maximum RC for the slow corner and minimum RC
# for the fast one (flow/extraction.tcl). The route stage extracts them after saving its database, since extraction
# rewrites the wires that this session routes again.
read_corner_spefs $build/12_route.spef

# Repair judges new and changed nets by placement estimates until they are routed and extracted, so its setup margin
# is four times that of the global route stage.
# The stage repairs only a miss of the sign-off bars (slack below zero, a pin over its limit), since any repair costs
# a detailed route of every net; once it repairs, it repairs to these margins.
set setup_margin 0.2
set hold_margin 0.05
set misses {}
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: before, %s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
    if {$setup < 0} {
        lappend misses "setup $corner"
    }
    if {$hold < 0} {
        lappend misses "hold $corner"
    }
}

# Slew, capacitance and fanout over Liberty's and the SDC's limits, at either corner
set electrical [electrical_violations]
puts "eco: before, $electrical pins over their slew, capacitance or fanout limit"
if {$electrical} {
    lappend misses "electrical"
}

stage_paths eco_before

if {![llength $misses]} {
    # The routed database is copied as it is.
    puts "eco: nothing to repair"
    file delete -force $build/13_eco_open.txt
    set figures [dict create cells_added 0 nets_rerouted 0]
    stage_figures eco $figures
    set out [open $build/reports/eco_repair.tcl w]
    puts $out $figures
    close $out
    # The electrical touch-up (flow/eco_electrical.tcl) reads the stage's parasitics under its own name.
    foreach suffix {"" _slow _fast} {
        file copy -force $build/12_route$suffix.spef $build/13_eco$suffix.spef
    }
    file copy -force $build/12_route.odb $build/13_eco.odb
    exit
}
puts "eco: repairing [join $misses {, }]"

# Cells before the change, with their masters, places and the signal net on each pin (cell_state, flow/eco_close.tcl)
set block [ord::get_db_block]
# Pins of each trunk net before the change, to find the trunk nets that it touches
proc trunk_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set trunk_before {}
foreach net [trunk_rule_nets] {
    dict set trunk_before [$net getName] [trunk_pins $net]
}
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [cell_state $inst]
    }
}

# Repair
# Repair estimates the nets that it changes from placement, and every other net keeps its extracted parasitics, read
# again over the estimates. The global route starts only after repair, from the routed database's own guides, so that
# only the changed nets get new guides. An incremental route started ahead of repair stopped it on RSZ-0074 (found
# route to 1 pins) on the routed database of run r2.
remove_fillers
estimate_parasitics -placement
read_corner_spefs $build/12_route.spef
# Electrical repair judges new nets by placement estimates too, and the routes came out longer: on the routed database
# of run r2, 16 pins over a limit by estimate after repair were 58 once routed and extracted (scratch run r3). Its
# margins here are therefore 25% where the stages before routing keep 10%. In trial k10 the route of the ECO raised the
# slew of a net whose load repair had resized and moved (_135243_/Y, nor3_1 to nor3_2, 23 um) from 0.68 to 1.02 ns, a
# ratio of 1.5, so the slew margin is 30%.
set eco_slew_margin 30
set eco_cap_margin 25
# New buffers drive at least as a buf_2 does. Repair judges their nets by placement estimates, which fall short on
# long nets: in run r12 it put a sg13g2_buf_1 (fanout33292) on eight loads that its estimate had within the 25%
# margin; routed and extracted, the net took 0.167 pF and the buffer's output slew was 1.047 ns against the limit of
# 1 ns, the run's only electrical miss (9 pins), and 1.51 ns when the ECO routed every net from a new global route
# (trial e1). The other cells that the flow may use are unchanged, and a buf_1 already placed may still be resized.
set_dont_use sg13g2_buf_1
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
foreach corner {slow fast} {
    puts [format "eco: after repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "eco: after repair, [electrical_violations] pins over their slew, capacitance or fanout limit"

# Legal placement of what repair added or resized
# Unchanged cells are locked around detailed placement, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
if {[catch {detailed_placement} failure]} {
    # With every unchanged cell locked, a resized flop found no room within the placer's reach on run r2's routed
    # database (DPL-0036, stored_flit[135]_reg of port 1's entry 5). A moved cell counts as changed below, so its nets
    # get new guides from the incremental global route, which counts every routed wire as used: in trial k10 (on k9's
    # routed database) that fallback moved port 0's stored_flit[142] flops of entries 0, 4 and 15 by a row, their
    # scan nets' guides grew from 626 to 922 um and from 583 to 958 um, and their slew at the slow corner rose from
    # 0.74 and 0.70 ns to 1.13 and 1.06 ns, over the limit of 1 ns. So the cells near a new or changed cell are
    # unlocked first, and every cell only if that fails too. The tree's buffers and gates and every cell on a trunk
    # net (antenna diodes included) stay locked, so that the trunk keeps its wire.
    puts "eco: detailed placement with unchanged cells locked failed ($failure)"
    set tree_cells {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set tree_cells [$inst getName] 1
            }
        }
    }
    foreach net [trunk_rule_nets] {
        foreach iterm [$net getITerms] {
            dict set tree_cells [[$iterm getInst] getName] 1
        }
    }
    # Changed cells by a grid of the reach, then the locked cells within one reach of one
    set reach [expr {25 * [$block getDbUnitsPerMicron]}]
    set near {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set near "[expr {$x / $reach}],[expr {$y / $reach}]" 1
    }
    set unlocked 0
    set kept {}
    foreach inst $locked {
        lassign [$inst getLocation] x y
        set cx [expr {$x / $reach}]
        set cy [expr {$y / $reach}]
        set close 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near "[expr {$cx + $dx}],[expr {$cy + $dy}]"]} {
                    set close 1
                }
            }
        }
        if {$close && ![dict exists $tree_cells [$inst getName]]} {
            $inst setPlacementStatus PLACED
            incr unlocked
        } else {
            lappend kept $inst
        }
    }
    set locked $kept
    puts "eco: $unlocked cells near the changed ones may move"
    if {[catch {detailed_placement} failure]} {
        puts "eco: detailed placement failed again ($failure); the tree's cells alone stay locked"
        set kept {}
        foreach inst $locked {
            if {[dict exists $tree_cells [$inst getName]]} {
                lappend kept $inst
            } else {
                $inst setPlacementStatus PLACED
            }
        }
        set locked $kept
        detailed_placement
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets given new guides: every net on a pin of a new cell, of a removed cell, and of a cell whose master, place or
# pin connections changed (buffering moves loads to new nets, pin swaps exchange nets), before and after the change.
# Their wires are taken off ahead of the incremental global route, which guides them again.
set touched {}
set added 0
set present {}
proc touch {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            dict set ::touched $name $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    set state [cell_state $inst]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq $state} {
        continue
    } else {
        touch [dict values [lindex [dict get $before $name] 2]]
    }
    touch [dict values [lindex $state 2]]
}
set removed 0
dict for {name state} $before {
    if {![dict exists $present $name]} {
        incr removed
        touch [dict values [lindex $state 2]]
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added cells added, $removed removed, [dict size $touched] nets changed"
# The incremental route sees the routed wires as used capacity, so it may end with local congestion, which the
# detailed router then resolves.
set congestion $build/reports/eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# Guides for new nets that the incremental route left out
# The incremental route gives no guides to nets that repair created before it began (34 on the routed database of
# run r2). Each gets one box over its pins' routing cells on Metal2 and Metal3, with the pin cells on Metal1, for the
# detailed router to route in.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc cell_box {box} {
    global grid_x grid_y pitch_x pitch_y
    set x0 [lindex $grid_x 0]
    set y0 [lindex $grid_y 0]
    set rect [odb::Rect]
    $rect init [expr {$x0 + ([$box xMin] - $x0) / $pitch_x * $pitch_x}] [expr {$y0 + ([$box yMin] - $y0) / $pitch_y * $pitch_y}] \
        [expr {$x0 + (([$box xMax] - $x0) / $pitch_x + 1) * $pitch_x}] [expr {$y0 + (([$box yMax] - $y0) / $pitch_y + 1) * $pitch_y}]
    return $rect
}
set guided 0
dict for {name net} $touched {
    if {[llength [$net getGuides]] || [llength [$net getITerms]] < 2} {
        continue
    }
    set span {}
    foreach iterm [$net getITerms] {
        set cell [cell_box [$iterm getBBox]]
        odb::dbGuide_create $net [$tech findLayer Metal1] [$tech findLayer Metal2] $cell 0
        odb::dbGuide_create $net [$tech findLayer Metal2] [$tech findLayer Metal3] $cell 0
        if {![llength $span]} {
            set span [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $span x0 y0 x1 y1
            set span [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }
    set rect [odb::Rect]
    $rect init {*}$span
    odb::dbGuide_create $net [$tech findLayer Metal2] [$tech findLayer Metal2] $rect 0
    odb::dbGuide_create $net [$tech findLayer Metal3] [$tech findLayer Metal3] $rect 0
    incr guided
}
puts "eco: $guided new nets given guides over their pins"
# Trunk nets that the change touched: new or lost pins, or a cell on the net that is new, resized or moved
# The trunk keeps its wire through the ECO. A touched trunk net is routed again by the trunk stage's rules, on Metal4
# and Metal5 (flow/trunk_route.tcl), in a session of its own ahead of the signals' route (see the stage's recipe),
# since the router keeps the design as it read it at its first run in a session (flow/trunk.tcl).
set trunk [trunk_rule_nets]
set trunk_changed {}
foreach net $trunk {
    set name [$net getName]
    set changed [expr {![dict exists $trunk_before $name] || [dict get $trunk_before $name] ne [trunk_pins $net]}]
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {![dict exists $before $cell] || [lrange [dict get $before $cell] 0 1] ne \
                [lrange [cell_state [$iterm getInst]] 0 1]} {
            set changed 1
        }
    }
    if {$changed || [$net getWire] eq "NULL"} {
        lappend trunk_changed $net
    }
}
set trunk_names {}
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
puts "eco: [llength $trunk_changed] of [llength $trunk] trunk nets touched"

# Every other net is routed again from its guides
# A detailed route over the routed wires left open nets each time it ran on run r2's database: 192 clock nets in the
# ECO of e4a2d18, 188 in the scratch run r3 (their guides and pins unchanged, their wires rerouted by the router), and
# 15 after one more route of those 188. From no wires at all, the route stage closed every net. So every wire but the
# trunk's is taken off, and the router starts from the guides alone, as in the route stage, with the trunk held.
set unguided {}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ([dict exists $trunk_names [$net getName]] && $net ni $trunk_changed)} {
        continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unguided [$net getName]
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets to route have no guides, such as [lrange $unguided 0 2]"
}
puts "eco: wires taken off $cleared nets"
set figures [dict create cells_added $added cells_removed $removed nets_changed [dict size $touched] \
    nets_routed $cleared trunk_nets_rerouted [llength $trunk_changed] reroute_rounds 0]
if {[llength $trunk_changed]} {
    # The trunk session and the route of the rest follow in sessions of their own (ECO_ROUND=0 in
    # flow/eco_reroute.tcl).
    set out [open $build/13_eco_trunk.txt w]
    foreach net $trunk_changed {
        puts $out [$net getName]
    }
    close $out
    set out [open $build/reports/eco_repair.tcl w]
    puts $out $figures
    close $out
    save_stage 13_eco_trunk_in.odb
    puts "eco: [llength $trunk_changed] trunk nets to route by the trunk stage's rules, listed in $build/13_eco_trunk.txt"
    exit
}
hold_nets $trunk
set markers $build/reports/eco_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
set antenna_nets [eco_antennas $markers]
release_nets

# Figures for the stage and for its rerouting rounds
dict set figures antenna_nets $antenna_nets
set out [open $build/reports/eco_repair.tcl w]
puts $out $figures
close $out
eco_close $markers $figures
