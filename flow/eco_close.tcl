# Closing steps of the ECO stage, shared by its first session (flow/eco.tcl) and its rerouting rounds
# (flow/eco_reroute.tcl); electrical_violations is in flow/repair.tcl

# A cell's master, place and the signal net on each pin, to find what a repair changed
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# Congested guides
# The ECO's incremental global route may end with local congestion (-allow_congestion), which the detailed router
# resolves. The incremental route inside repair_antennas then marks guides in that congestion, and the router stops
# on them ([ERROR DRT-0352] Input route guides are congested, run r17's ECO stage after 102 diodes). Their flag is
# taken off, so that the router treats them as it did in the first pass.
proc clear_congested_guides {} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        set kept {}
        set congested 0
        foreach guide [$net getGuides] {
            set congested [expr {$congested || [$guide isCongested]}]
            lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
                [$guide isConnectedToTerm]]
        }
        if {!$congested} {
            continue
        }
        $net clearGuides
        foreach entry $kept {
            lassign $entry layer via_layer box jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            if {$jumper} {
                $guide setIsJumper 1
            }
            if {$to_term} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr nets
    }
    puts "eco: congested flag taken off the guides of $nets nets"
}

# Antenna repair on the rerouted nets, as in the route stage: the tree's cells and every cell on a held trunk net are
# held where they are, so that no trunk is routed again for a diode.
proc eco_antennas {markers} {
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
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1
        global_connect
        clear_congested_guides
        detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
    }
    foreach inst $tree_cells {
        $inst setPlacementStatus PLACED
    }
    return [check_antennas]
}

# Fill, save under a scratch name, extract, and judge the nets' closure
# The database is written before extraction, which rewrites the wires, and takes its stage name only once every
# loaded net is found closed. A net that is only partly annotated is open. Its driver pins are then written to
# 13_eco_open.txt for the next rerouting round, and the stage's database is not written.
proc eco_close {markers figures} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set violations 0
    if {[file exists $markers]} {
        set report [open $markers]
        set violations [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    save_stage 13_eco_unchecked.odb
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/13_eco.spef
    write_corner_spefs $::build/13_eco.spef
    read_corner_spefs $::build/13_eco.spef

    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
            $annotation -> unannotated - partial listing]} {
        error "eco: no parasitic annotation report"
    }
    # The listing gives each partly annotated driver at one space's indent and its unannotated loads at two.
    set open_drivers {}
    foreach line [split $listing "\n"] {
        if {[regexp {^ (\S.*)$} $line -> pin]} {
            lappend open_drivers $pin
        }
    }
    if {[llength $open_drivers] != $partial} {
        error "eco: $partial partly annotated drivers reported, [llength $open_drivers] listed"
    }
    puts "eco: $unannotated drivers without parasitics, $partial partly annotated"
    dict set figures router_violations $violations
    dict set figures partly_annotated_nets $partial
    dict set figures pins_over_limits [electrical_violations]
    stage_figures eco $figures
    stage_paths eco
    set listed $::build/13_eco_open.txt
    file delete -force $listed
    if {$partial} {
        set out [open $listed w]
        puts $out [join $open_drivers "\n"]
        close $out
        puts "eco: $partial nets are open after routing, listed in $listed"
        return 0
    }
    file rename -force $::build/13_eco_unchecked.odb $::build/13_eco.odb
    return 1
}
