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
# from placement at the corners' scaled RC. The margins are the stages' before routing (10%), not the timing ECO's
# (30% and 25%), which routes every net again: here only the new and changed nets are routed, and the route stage
# buffers any net that its extraction still finds over a limit (flow/eco_electrical.tcl). On run r17's final
# database, with the first places of this stage, 30% put 133 buffers on 72 nets and 10% put 98 on 62.
estimate_parasitics -placement
read_corner_spefs $::env(ECO_START_SPEF)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Setup of the new paths
# Every existing cell is left alone now, and only the new cells are resized and the new nets buffered. Pin swaps,
# cloning and buffer removal would rewire or remove existing cells.
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {[catch {repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap} failure]} {
    puts "eco: setup repair stopped ($failure)"
}
detailed_placement

# Hold at the macros' inputs
# A new register that reaches an SRAM input through its repair gate misses the SRAM's hold. Repair's own hold pass
# would delay the whole net into the pin, the parity tree's path too, and works on every endpoint under its margin
# (9,485 of them at 0.2 ns in trial i2, nearly all on held nets); so delay cells go in front of the gate's input from
# the new register alone, one at a time, until the pin has the margin at both corners.
set hold_margin 0.2
set delays 0
set macro_pins {}
dict for {endpoint repair} [dict get $logic endpoints_changed] {
    set cut [string last "/" $endpoint]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$cut - 1}]]]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_pins [list $inst [$inst findITerm [string range $endpoint [expr {$cut + 1}] end]]]
    }
}
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd3_1}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
set new_clock_pins {}
dict for {name inst} $new_cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_clock_pins [sta::find_pin "$name/CLK"]
    }
}
proc new_register_hold {pin} {
    set paths [find_timing_paths -path_delay min -from $::new_clock_pins -to [sta::find_pin $pin]]
    if {![llength $paths]} {
        error "eco: no hold path from a new register to $pin"
    }
    return [get_property [lindex $paths 0] slack]
}
set microns [$block getDbUnitsPerMicron]
# Each pass judges every pin on fresh estimates and adds at most one cell to each, then legalizes, since a cell that
# legalization moves changes the delay that it adds.
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    read_corner_spefs $::env(ECO_START_SPEF)
    set short 0
    foreach entry $macro_pins {
        lassign $entry macro iterm
        # The worst hold path into the pin from a new register; the parity tree's own paths are not the ECO's
        set slack [new_register_hold [pin_name $iterm]]
        if {$slack >= $hold_margin} {
            continue
        }
        incr short
        # The repair gate: the first cell back from the pin that is not a buffer
        set gate [[driver_of [$iterm getNet]] getInst]
        while {[[$gate getMaster] getName] in $buffers} {
            set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
        }
        set target "NULL"
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set source [[driver_of [$input getNet]] getInst]
            while {[[$source getMaster] getName] in $buffers} {
                set source [[driver_of [[$source findITerm A] getNet]] getInst]
            }
            if {[dict exists $new_cells [$source getName]] && [$source findITerm SCD] ne "NULL"} {
                set target $input
            }
        }
        if {$target eq "NULL"} {
            error "eco: [pin_name $iterm] has hold slack [format %.3f $slack] ns and no new register behind its gate"
        }
        set box [$gate getBBox]
        set name eco_hold_$delays
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta::find_net [[$target getNet] getName]] \
            -load_pins [list [sta::find_pin [pin_name $target]]] \
            -location [list [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]] \
            -buffer_name $name -net_name ${name}_net
        incr delays
    }
    puts "eco: hold pass $pass, $short macro inputs under [format %.2f $hold_margin] ns"
    detailed_placement
    if {!$short} {
        break
    }
}
estimate_parasitics -placement
read_corner_spefs $::env(ECO_START_SPEF)
foreach entry $macro_pins {
    lassign $entry macro iterm
    puts [format "eco: %s hold slack %.3f ns from the new registers, %.3f ns in all" [pin_name $iterm] \
        [new_register_hold [pin_name $iterm]] [get_property [sta::find_pin [pin_name $iterm]] slack_min]]
}
puts "eco: $delays delay cells for hold at the macros' inputs"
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
