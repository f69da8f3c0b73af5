# Setup touch-up of the functional ECO, on its routed and extracted database
# Sourced by round 0 of the touch-up session (flow/eco_electrical.tcl with TOUCHUP=setup), which has read the stage's
# database, its extracted parasitics at both corners and the flow's constraints. It ends the session at once if no
# endpoint misses setup at the slow corner. Otherwise it changes only the ECO's own cells, and the session goes on as
# for an electrical repair: legal places with every other cell locked, and a route of the changed nets alone with
# every other net held.
#
# Why after the route: the ECO's placement stage repairs setup by estimate (flow/eco_place.tcl), and the estimate is
# not what the route gives. Run r20's ECO was at +0.052 ns by estimate after placement and at -0.636 ns extracted after
# its route: the repair gate of the register port's error bit, eco_repair_102 (sg13g2_xor2_1), stood 160 um from both
# the NAND that drives it and the buffer that it drives, and the two wires took 0.048 and 0.040 pF; the answer bits'
# other repair gates and bank 0's shared gate eco_shared_78 (the OR of update_fault into the parity error) missed by
# up to 0.093 ns. The same placement routed in run r19 gave -0.524 ns, so the repair has to work on the route that the
# run gives, whatever it is.
#
# Repairs, on the worst path of each endpoint under a margin of 0.05 ns, and on the ECO's own combinational cells only
# (the cells that its placement stage and its touch-ups list); every cell of release 1.1 keeps its master and place:
# 1. Size: the cell takes the next drive of its function, where the kit has one.
# 2. Place: the cell moves to the median of the path's cell before it and its own loads (antenna diodes left out),
#    when that shortens its wires to them by more than 20 um in all.
# repair_timing is not used here: on run r20's routed ECO database, with the extracted parasitics read, its size-up
# move stopped the session (signal 11 in the global router's callback, grt::GlobalRouter::addDirtyNet).

set setup_margin 0.05
set worst [worst_slack -max -corner slow]
puts [format "eco setup: worst setup %.3f ns at the slow corner, extracted" $worst]
if {$worst >= 0} {
    set out [open $clean w]
    puts $out [format "no endpoint misses setup (worst %.4f ns)" $worst]
    close $out
    exit
}
file delete -force $clean

# The ECO's own cells
set eco_cells {}
# The placement stage's list, and the touch-ups' (TOUCHUP_CELLS, which the touch-ups of this stage write; none when
# they added no cell)
set lists [list $build/reports/eco_added.txt]
if {![info exists ::env(TOUCHUP_CELLS)]} {
    error "eco setup: TOUCHUP_CELLS, the touch-ups' list of cells, is not set"
}
if {[file exists $::env(TOUCHUP_CELLS)]} {
    lappend lists $::env(TOUCHUP_CELLS)
}
foreach list $lists {
    if {![file exists $list]} {
        error "eco setup: no list of the ECO's cells ($list)"
    }
    set file [open $list]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} {
            dict set eco_cells $name 1
        }
    }
    close $file
}
puts "eco setup: [dict size $eco_cells] cells of the ECO"

set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [cell_state $inst]
    }
}

# Endpoints under the margin and the ECO cells on their worst paths
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
puts "eco setup: [llength $ends] endpoints under [format %.2f $setup_margin] ns at the slow corner"
set unit [$block getDbUnitsPerMicron]
proc db_inst {pin} {
    set name [get_full_name [$pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set moved {}
set sized {}
set resized 0
set on_paths {}
# Masters by function and drive, for the next size up: sg13g2_<function>_<drive>
set drives {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> function drive]} {
            dict lappend drives $function $drive
        }
    }
}
foreach end $ends {
    set path [$end path]
    set pins [$path pins]
    puts [format "eco setup: %s %.3f ns" [get_full_name [$path pin]] [expr {[$end slack] * 1e9}]]
    for {set i 2} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        if {![$pin is_driver]} {
            continue
        }
        set inst [db_inst $pin]
        if {$inst eq "NULL" || ![dict exists $eco_cells [$inst getName]]
                || [[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        dict set on_paths $name 1
        # Size up to the next drive of the same function
        set master [[$inst getMaster] getName]
        if {![dict exists $sized $name] && [regexp {^(sg13g2_.+)_(\d+)$} $master -> function drive]} {
            set larger {}
            foreach other [dict get $drives $function] {
                if {$other > $drive} {
                    lappend larger $other
                }
            }
            if {[llength $larger]} {
                set to ${function}_[lindex [lsort -integer $larger] 0]
                replace_cell [get_full_name [$pin instance]] $to
                puts "eco setup: $name from $master to $to"
                incr resized
            }
            dict set sized $name 1
        }
        if {[dict exists $moved $name]} {
            continue
        }
        # Place: the median of the path's cell before it and its loads other than antenna diodes
        set out_net [[$inst findITerm [$pin port_name]] getNet]
        set previous [db_inst [lindex $pins [expr {$i - 2}]]]
        if {$previous eq "NULL" || [llength [$out_net getBTerms]]} {
            continue
        }
        set points [list [centre $previous]]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend points [centre [$iterm getInst]]
            }
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set middle [expr {[llength $points] / 2}]
        if {[llength $points] % 2} {
            set target [list [lindex $xs $middle] [lindex $ys $middle]]
        } else {
            set target [list [expr {([lindex $xs [expr {$middle - 1}]] + [lindex $xs $middle]) / 2}] \
                [expr {([lindex $ys [expr {$middle - 1}]] + [lindex $ys $middle]) / 2}]]
        }
        set here [centre $inst]
        set gain 0
        foreach point $points {
            set gain [expr {$gain + [distance $here $point] - [distance $target $point]}]
        }
        if {$gain <= 20 * $unit} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[lindex $target 0] - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {[lindex $target 1] - ([$box yMax] - [$box yMin]) / 2}]
        puts [format "eco setup: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um less wire to the cell before it and its %d loads" \
            $name [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
            [expr {double($x) / $unit}] [expr {double($y) / $unit}] [expr {double($gain) / $unit}] \
            [expr {[llength $points] - 1}]]
        $inst setLocation $x $y
        dict set moved $name 1
    }
}
puts "eco setup: [dict size $on_paths] ECO cells on those paths, $resized sized up, [dict size $moved] moved"

if {!$resized && ![dict size $moved]} {
    set out [open $clean w]
    puts $out [format "%d endpoints under the margin (worst %.4f ns), and no ECO cell on their paths to size up or move" \
        [llength $ends] $worst]
    close $out
    puts "eco setup: nothing to change"
    exit
}

# Legal places and the route of the changed nets follow in the touch-up session, which reads the fillers' absence
remove_fillers
