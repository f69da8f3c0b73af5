# Electrical touch-up of the ECO stage, on its routed and extracted database; the functional ECO's route uses it too
# The ECO stage (flow/eco.tcl) repairs slew, capacitance and fanout by placement estimates for the nets that it
# changes, and then routes every net but the trunk again from the guides, so a net can come out longer than any
# estimate. In run r17 the stage resized _139918_ (sg13g2_nor2_1 to nor2_2) and legalization moved it 11 um; its
# output net _057270_, 0.067 pF of wire and 0.91 ns of slew before, took 0.151 pF once routed again, and the slew rose
# to 1.007 ns at the driver and 1.012 ns at its load, over the limit of 1 ns. The stage did not check again after
# its route, and sign-off failed on those two pins.
#
# This session reads the stage's database with its extracted parasitics, and stops at once if no pin is over a
# limit. Otherwise it buffers each net over a limit (see Repair below), places the new buffers with every other cell
# locked, and routes only the changed nets, every other net held
# as in the functional ECO's route (flow/eco_route.tcl): round 0 makes the guides and routes; a round whose route
# meets held nets saves its database, and the next round, a session of its own, routes those nets too. The last round
# repairs antennas, puts the fillers back and extracts (flow/eco_close.tcl), which writes 13_eco.odb once every net is
# closed. The stage's recipe (flow/eco_electrical.sh) runs the rounds.
source flow/load.tcl
source flow/figures.tcl
source flow/paths.tcl
source flow/repair.tcl
source flow/extraction.tcl
source flow/eco_close.tcl
source flow/trunk.tcl
set round $::env(ELECTRICAL_ROUND)
# The touch-up's kind: electrical (slew, capacitance and fanout limits), or setup (flow/eco_setup.tcl, the functional
# ECO's only). Both go on alike after their repair.
set touchup [expr {[info exists ::env(TOUCHUP)] ? $::env(TOUCHUP) : "electrical"}]
if {$touchup ni {electrical setup}} {
    error "eco touch-up: no kind $touchup"
}
set last_round 3
open_stage [expr {$round == 0 ? "13_eco_electrical_in.odb" : "13_eco_electrical_round[expr {$round - 1}].odb"}]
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

# Nets over the fanout limit by loads other than antenna diodes, as electrical_violations counts them
# (flow/repair.tcl), whose report names pins without the database's escapes
proc fanout_miss_nets {} {
    tee -quiet -variable report {report_check_types -max_fanout -violators}
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)\s*$} $line -> pin limit fanout]} {
            continue
        }
        set cut [string last "/" $pin]
        if {$cut < 0} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            set name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco electrical: no instance for the fanout report's pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads > $limit} {
            lappend nets $net
        }
    }
    return $nets
}

set block [ord::get_db_block]
set trunk [trunk_rule_nets]
set trunk_names {}
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
set routed_list $build/reports/eco_electrical_nets.txt
set conflicts_list $build/reports/eco_electrical_conflicts.txt
set added_list $build/reports/eco_electrical_added.txt

if {$round == 0} {
    read_corner_spefs $build/13_eco.spef
    set clean $build/reports/eco_${touchup}_clean.txt
    if {$touchup eq "setup"} {
        source flow/eco_setup.tcl
    } else {
        set misses [electrical_violations]
        puts "eco electrical: $misses pins over their slew, capacitance or fanout limit, extracted"
        if {!$misses} {
            set out [open $clean w]
            puts $out "no pin over a limit"
            close $out
            exit
        }
        file delete -force $clean
        # Nets of the misses: the slew and capacitance report's pins, and the fanout misses as electrical_violations
        # counts them, leaving out antenna diodes as sign-off does.
        set missed {}
        set fanout_nets [fanout_miss_nets]
        foreach net $fanout_nets {
            dict set missed [$net getName] $net
        }
        tee -quiet -variable listing {report_check_types -max_slew -max_capacitance -violators -digits 3}
        puts $listing
        foreach line [split $listing "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
                continue
            }
            set cut [string last "/" $pin]
            if {$cut < 0} {
                set net [[$block findBTerm $pin] getNet]
            } else {
                set name [string range $pin 0 [expr {$cut - 1}]]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                }
                if {$inst eq "NULL"} {
                    error "eco electrical: no instance for the report's pin $pin"
                }
                set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
            }
            dict set missed [$net getName] $net
        }
        if {![dict size $missed]} {
            error "eco electrical: $misses pins over a limit counted, but no net of theirs found in the reports"
        }
        puts "eco electrical: nets to repair: [dict keys $missed]"

        set before {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                dict set before [$inst getName] [cell_state $inst]
            }
        }
        remove_fillers
        estimate_parasitics -placement
        read_corner_spefs $build/13_eco.spef

        # Repair: a buffer (sg13g2_buf_4, which fits the gaps that a full region leaves more often than a buf_8) beside
        # the driver takes the net's loads, so that the driver sees one input and the buffer drives
        # the wire. repair_design was tried first on run r17's ECO database: it found the slew miss of _057270_ but left it
        # (its driver is already the largest NOR2, and it buffers by the net's placement estimate, which is short), and it
        # also buffered ten drivers that are over the fanout limit only by their antenna diodes, which cost 0.14 ns of
        # setup. A fanout miss gets a buffer for each group of eight loads beyond the first seven, at the group's middle.
        set unit [$block getDbUnitsPerMicron]
        set count 0
        dict for {name net} $missed {
            set driver NULL
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver $iterm
                } elseif {[$iterm getIoType] eq "INPUT"} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "NULL"} {
                error "eco electrical: net $name over a limit has no driving cell"
            }
            set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            set sta_net [get_nets -of_objects [get_pins $driver_name]]
            if {$net in $fanout_nets} {
                set plain {}
                foreach iterm $loads {
                    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                        lappend plain $iterm
                    }
                }
                set plain [lsort -command {apply {{a b} {
                    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
                }}} $plain]
                set groups {}
                for {set i 7} {$i < [llength $plain]} {incr i 8} {
                    lappend groups [lrange $plain $i [expr {$i + 7}]]
                }
            } else {
                set groups [list {}]
            }
            foreach group $groups {
                # Names stay unique over the passes of the stage
                while {[$block findInst eco_electrical_$count] ne "NULL" || [$block findNet eco_electrical_net_$count] ne "NULL"} {
                    incr count
                }
                if {[llength $group]} {
                    set x 0
                    set y 0
                    set pins {}
                    foreach iterm $group {
                        lassign [[$iterm getInst] getLocation] ix iy
                        set x [expr {$x + $ix}]
                        set y [expr {$y + $iy}]
                        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    }
                    set x [expr {double($x) / [llength $group] / $unit}]
                    set y [expr {double($y) / [llength $group] / $unit}]
                    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
                        -buffer_name eco_electrical_$count -net_name eco_electrical_net_$count
                } else {
                    lassign [[$driver getInst] getLocation] x y
                    set x [expr {double($x) / $unit}]
                    set y [expr {double($y) / $unit}]
                    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list $x $y] \
                        -buffer_name eco_electrical_$count -net_name eco_electrical_net_$count
                }
                puts [format "eco electrical: eco_electrical_%d on %s at (%.1f, %.1f) um" $count $name $x $y]
                incr count
            }
        }
        estimate_parasitics -placement
        read_corner_spefs $build/13_eco.spef
        foreach corner {slow fast} {
            puts [format "eco electrical: after repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
                [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        }
        puts "eco electrical: after repair, [electrical_violations] pins over a limit"
    }

    # Legal placement of the new buffers. The rows near the north pins are full: on run r18's ECO database the free
    # sites within 250 um of the north-east corner were 15% of the area, in gaps of which 2,129 were narrower than a
    # sg13g2_buf_2, 234 took one and 2 took a sg13g2_buf_8, so every cell locked, a buffer found no site within 200 um,
    # and with every cell free the legalizer moved cells up to 139 um, which put other nets over their limits. So the
    # steps are: every other cell locked, within 40 um; then the cells within 25 um of a new one free to move 10 um,
    # then 40 um; then every other cell locked at any distance; and last every cell but the tree's and the trunk's free.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    proc tree_cell {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $::trunk_names [$net getName]])} {
                return 1
            }
        }
        return 0
    }
    set reach [expr {25 * [$block getDbUnitsPerMicron]}]
    set near {}
    foreach inst [$block getInsts] {
        # New cells, and cells that the setup touch-up moved
        set name [$inst getName]
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && (![dict exists $before $name]
                || [lindex [dict get $before $name] 1] ne [$inst getLocation])} {
            lassign [$inst getLocation] x y
            dict set near "[expr {$x / $reach}],[expr {$y / $reach}]" 1
        }
    }
    set close_cells {}
    foreach inst $locked {
        lassign [$inst getLocation] x y
        set close 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near "[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]"]} {
                    set close 1
                }
            }
        }
        if {$close && ![tree_cell $inst]} {
            lappend close_cells $inst
        }
    }
    # A step that fails leaves the cells that it could not place where it left them (run r18: three existing cells
    # out of their rows, which the closing placement check then failed), so every cell goes back before the next.
    # Orientation too: a step that moved a cell to another row flipped it, and a cell put back at its place with the
    # other row's orientation has its rails the wrong way round (run r18: 60 cells cut off from VDD and VSS and a
    # Metal1 short between them in sign-off).
    set places {}
    foreach inst [$block getInsts] {
        dict set places $inst [list [$inst getLocation] [$inst getOrient]]
    }
    set placed 0
    foreach {step free limit} [list locked {} 40 near $close_cells 10 near $close_cells 40 far {} 0] {
        dict for {inst place} $places {
            $inst setOrient [lindex $place 1]
            $inst setLocation {*}[lindex $place 0]
        }
        foreach inst $locked {
            $inst setPlacementStatus LOCKED
        }
        foreach inst $free {
            $inst setPlacementStatus PLACED
        }
        set command [expr {$limit ? "detailed_placement -max_displacement $limit" : "detailed_placement"}]
        if {![catch $command failure]} {
            puts "eco electrical: placed by step $step, [llength $free] cells near free, limit $limit um"
            set placed 1
            break
        }
        puts "eco electrical: placement step $step, limit $limit um, failed ($failure)"
    }
    if {!$placed} {
        dict for {inst place} $places {
            $inst setOrient [lindex $place 1]
            $inst setLocation {*}[lindex $place 0]
        }
        puts "eco electrical: every cell but the tree's and the trunk's may move"
        set kept {}
        foreach inst $locked {
            if {[tree_cell $inst]} {
                lappend kept $inst
            } else {
                $inst setPlacementStatus PLACED
            }
        }
        set locked $kept
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets to route: every net on a pin of a new cell, of a removed one, and of a cell whose master, place or pins
    # changed, before and after the change
    set names {}
    set added {}
    set present {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        set state [cell_state $inst]
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[dict get $before $name] eq $state} {
            continue
        } elseif {[lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]} {
            # Same master and place: only the pins whose net changed. A driver whose output net a new buffer took
            # over keeps its input nets as they were; on run r18's ECO database one of them was a port's net.
            set old_pins [lindex [dict get $before $name] 2]
            set new_pins [lindex $state 2]
            foreach {pin net} $old_pins {
                if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
                    dict set names $net 1
                }
            }
            foreach {pin net} $new_pins {
                if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
                    dict set names $net 1
                }
            }
            continue
        } else {
            foreach net [dict values [lindex [dict get $before $name] 2]] {
                dict set names $net 1
            }
        }
        foreach net [dict values [lindex $state 2]] {
            dict set names $net 1
        }
    }
    set removed 0
    dict for {name state} $before {
        if {![dict exists $present $name]} {
            incr removed
            foreach net [dict values [lindex $state 2]] {
                dict set names $net 1
            }
        }
    }
    set out [open $added_list w]
    puts $out [join $added "\n"]
    close $out
    # The functional ECO keeps a list of every cell that its touch-ups add, which the setup touch-up reads
    if {[info exists ::env(TOUCHUP_CELLS)] && [llength $added]} {
        set out [open $::env(TOUCHUP_CELLS) a]
        puts $out [join $added "\n"]
        close $out
    }
    set to_route {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[dict exists $trunk_names $name]} {
            error "eco electrical: trunk net $name is among the nets to route"
        }
        lappend to_route $net
    }
    puts "eco electrical: [llength $added] cells added, $removed removed, [llength $to_route] nets to route"

    # Guides: the incremental global route takes only the nets made while it is open, so each net to route is made
    # again under its own name, type and rule, with the same pins (as in flow/eco_route.tcl).
    global_route -start_incremental
    set remade {}
    foreach net $to_route {
        set name [$net getName]
        if {[llength [$net getBTerms]]} {
            # A port's net cannot be made again (destroying it stops the session with ORD-2008, run r18). It loses
            # its wire and keeps its guides, which reach its port.
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend remade $net
            continue
        }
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
    set congestion $build/reports/eco_electrical_congestion.rpt
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion
    set unguided {}
    foreach net $to_route {
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "eco electrical: [llength $unguided] nets to route have no guides, such as [lrange $unguided 0 2]"
    }
    set out [open $routed_list w]
    foreach net $to_route {
        puts $out [$net getName]
    }
    close $out
    file delete -force $conflicts_list
} else {
    # The nets of the rounds before, and the held nets that the last round met
    set names {}
    foreach list [list $routed_list $conflicts_list] {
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
            error "eco electrical: no net $name to route"
        }
        lappend to_route $net
    }
    set out [open $routed_list w]
    puts $out [join [dict keys $names] "\n"]
    close $out
    # The nets of the round are routed afresh from their guides: routed on from the last round's wire, a round on run
    # r18's ECO database stopped with DRT-0206 (checkConnectivity error).
    foreach net $to_route {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco electrical: round $round, [llength $to_route] nets to route"

# Route with every other net held, the trunk with its own spacing (flow/eco_route.tcl)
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
hold_nets $trunk
proc trunk_widening {} {
    return {}
}
hold_nets $held
set markers $build/reports/eco_electrical_drc.rpt
file delete -force $markers
detailed_route -output_drc $markers -droute_end_iter [expr {$round == 0 ? 6 : 8}] -verbose 1

set conflicts {}
if {[file exists $markers]} {
    set report [open $markers]
    foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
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
    save_stage 13_eco_electrical_round$round.odb
    set out [open $conflicts_list w]
    puts $out [join [dict keys $conflicts] "\n"]
    close $out
    puts "eco electrical: round $round meets [dict size $conflicts] held nets, which round [expr {$round + 1}] routes too"
    exit
}

# Antennas on the routed nets, every cell but the new ones fixed
set file [open $added_list]
set added_names {}
foreach name [split [string trim [read $file]] "\n"] {
    dict set added_names $name 1
}
close $file
set fixed {}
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
    detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas]
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
release_nets

# Fill, extraction and closure; the stage's figures gain the touch-up's
set figures {}
if {[file exists $build/reports/eco_repair.tcl]} {
    set file [open $build/reports/eco_repair.tcl]
    set figures [string trim [read $file]]
    close $file
}
dict set figures ${touchup}_cells_added [dict size $added_names]
dict set figures ${touchup}_nets_rerouted [llength $to_route]
dict set figures ${touchup}_route_rounds [expr {$round + 1}]
set out [open $build/reports/eco_repair.tcl w]
puts $out $figures
close $out
eco_close $markers $figures
