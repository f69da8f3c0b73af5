# Functional ECO: legal places for the new cells with every other cell fixed, repair of the new nets only, and the
# timing of the changed paths before routing
source flow/load.tcl
source flow/extraction.tcl
open_stage eco_2_connect.odb
apply_lef_cut_resistance
scale_estimates_to_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

package require json
set file [open $build/reports/eco_logic.json]
set logic [json::json2dict [read $file]]
close $file
set block [ord::get_db_block]

# Cells and nets that were there before
# Every cell but the new ones is fixed in place, and every net that no new cell touches is left alone by repair. So is
# every cell but the loads on those nets, before which repair may put a buffer; a change of any existing cell's master
# fails the step below.
set new_cells {}
dict for {name master} [dict get $logic cells_added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no new cell $name"
    }
    dict set new_cells [$inst getName] $inst
}
set touched {}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set touched [$net getName] 1
        }
    }
}
set loads {}
foreach name [dict keys $touched] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set loads [[$iterm getInst] getName] 1
        }
    }
}
set status {}
set masters {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
        if {![dict exists $loads [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
set kept 0
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "eco: [dict size $new_cells] new cells, [dict size $touched] nets on their pins, $kept nets held"

detailed_placement
check_placement

# Repair of the new nets
# Every other net keeps its extracted parasitics from the frozen design; the new and changed nets are estimated
# from placement at the corners' scaled RC.
estimate_parasitics -placement
read_corner_spefs $::env(ECO_START_SPEF)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 30 -cap_margin 25
repair_timing -hold -hold_margin 0.2
detailed_placement
check_placement

# Restore statuses and marks
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
        $inst setDoNotTouch 0
        if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            lappend resized $name
        }
    }
}
if {[llength $resized]} {
    error "eco: repair changed [llength $resized] existing cells, such as [lrange $resized 0 2]"
}
foreach name [dict keys $status] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco: repair removed the existing cell $name"
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added [$inst getName]
    }
}
puts "eco: [llength $added] cells added after repair"

# Timing of the changed paths
# The request and clear paths run from the register file at the west to the banks, up to about 2.4 mm, and the
# fault flops reach the SRAMs' parity inputs. Each is reported at both corners before routing.
estimate_parasitics -placement
read_corner_spefs $::env(ECO_START_SPEF)
set pins {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach corner {slow fast} {
    puts [format "eco: placed, %s corner: setup %.3f ns, hold %.3f ns over the design" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    report_checks -corner $corner -path_delay max -through $pins -group_path_count 5 -format end
    report_checks -corner $corner -path_delay min -through $pins -group_path_count 5 -format end
}
report_checks -path_delay max -through $pins -format full_clock_expanded -fields {cap slew fanout}
report_checks -path_delay min -through $pins -format full_clock_expanded -fields {cap slew fanout}

set out [open $build/reports/eco_added.txt w]
puts $out [join $added "\n"]
close $out
save_stage eco_3_place.odb
