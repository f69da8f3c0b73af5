# Timing model of the block at one corner, for chip integration
source flow/load.tcl
set corner $::env(MODEL_CORNER)
set work $::env(MODEL_WORK)
# One corner only: with several loaded, the fast model would take the slow corner's clock-to-output delays and hide
# hold misses at the chip's level.
open_stage final.odb [list $corner]
set ::clock_tree_built 1
# The grade set-up ages clock cells by the corner's role, as sign-off passes it (flow/grade.py).
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]

# Constraints without the driving cell
# The clock port's driving cell would be counted into every arc, and the chip's own drivers stand at the ports.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 1} {
    error "timing model: expected one set_driving_cell line in constraints/func.sdc, found $dropped"
}
set model_sdc $work/func.sdc
set out [open $model_sdc w]
puts $out "# Written by flow/timing_model.tcl from constraints/func.sdc without its set_driving_cell line"
puts $out [join $kept "\n"]
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Parasitics at the corner's RC: maximum for slow, minimum for fast, as extracted for typical (flow/extraction.tcl)
if {$corner eq "typ"} {
    set spef $build/final.spef
} else {
    set spef $build/final_$corner.spef
}
read_spef $spef

# Pins, capacitances and units
# The tool's own model gives the frame of the Liberty. Its arcs are not used: held to the database by
# scripts/check_timing_model.py, they came out as if the grade set-up's derates were left out, optimistic at the
# inputs and early at the outputs, and the reset release's recovery and removal came out as setup and hold.
write_timing_model -library_name levanzo_e2ec_$corner -cell_name levanzo_e2ec $work/frame.lib

proc ns {seconds} {
    return [format %.6f [sta::time_sta_ui $seconds]]
}

set figures [open $work/figures.tsv w]
puts $figures "# corner $corner"
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        puts $figures [join [list supply [$bterm getName] [$bterm getSigType]] "\t"]
    }
}

# Clock tree paths
# The earliest and the latest arrival at a register's clock pin, from each edge, become the clock port's clock tree
# path arcs. OpenSTA reads them only for an ideal clock at the chip's level, which then reaches the block's registers
# at the edge, and the arcs below count from the clock port as a propagated clock needs.
report_worst_slack -max
report_worst_slack -min
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set row {}
    foreach {transition side} {rise min fall min rise max fall max} {
        set found ""
        foreach pin [all_registers -clock_pins -clock [get_name $clock]] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
            if {$path eq "NULL"} {
                continue
            }
            set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $transition]}]]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        if {$found eq ""} {
            error "timing model: [get_name $clock] reaches no register clock pin"
        }
        lappend row [format %.6f $found]
    }
    puts $figures [join [concat clock $port $row] "\t"]
}

# Input constraints
# Each is the worst over the port's endpoints, by capture clock and edge: data delay from the port, less the capture
# clock delay, plus the library's check for setup and recovery; the reverse for hold and removal. Clock uncertainty
# is left to the chip. An end timed only by set_max_delay, as rst_n is, gets no arc.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set worst [dict create]
    foreach side {max min} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay]} {
                    error "timing model: $name reaches an output port, and combinational arcs are not written"
                }
                if {[$end is_path_delay] || ![$end is_check]} {
                    continue
                }
                set role [$end check_role]
                if {![regexp {(setup|hold|recovery|removal)} $role -> kind]} {
                    error "timing model: end of $name has check role $role"
                }
                set edge [$end target_clk_edge]
                set clock [get_name [$edge clock]]
                set sense [expr {[$edge transition] in {rise ^} ? "rising" : "falling"}]
                set start [lindex [get_property $end points] 0]
                set data [expr {[ns [$end data_arrival_time]] - [get_property $start arrival]}]
                set latency [ns [$end target_clk_delay]]
                set check [ns [$end margin]]
                if {$side eq "max"} {
                    set value [expr {$data - $latency + $check}]
                } else {
                    set value [expr {$latency - $data + $check}]
                }
                set key [list $clock ${kind}_$sense $transition]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
        }
    }
    # A reset release has a recovery and removal check on its rising edge only, marked "-" for the fall.
    foreach key [lsort -unique [lmap {key value} $worst {lrange $key 0 1}]] {
        set row {}
        foreach transition {rise fall} {
            if {[dict exists $worst [concat $key $transition]]} {
                lappend row [format %.6f [dict get $worst [concat $key $transition]]]
            } elseif {[regexp {^(recovery|removal)} [lindex $key 1]]} {
                lappend row -
            } else {
                error "timing model: $name has no $transition arc for [join $key { }]"
            }
        }
        puts $figures [join [concat input $name $key $row] "\t"]
    }
}

# Clock to output
# Each load of the table is set on every output and the parasitics read again, because set_load drops the SPEF's
# wires from a port's net. The fast model stands for hold at the chip's level, so it takes the early arrival.
# The list holds the SDC's 20 fF.
set loads {0.001 0.005 0.010 0.020 0.050 0.100 0.200}
set side [expr {$corner eq "fast" ? "min" : "max"}]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            set row {}
            foreach transition {rise fall} {
                set end [lindex [find_timing_paths -from $clock -${transition}_to $port -path_delay $side] 0]
                if {$end eq ""} {
                    continue
                }
                if {[get_property [get_property $end startpoint] is_port]} {
                    error "timing model: $name is reached from an input port, and combinational arcs are not written"
                }
                if {![regexp { (\S+) ([\^v]) clk_src} [[$end path] tag] -> launch mark]} {
                    error "timing model: no launching clock in the path to $name"
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
                set delay [ns [expr {[$end data_arrival_time] - [[sta::find_clock $launch] time $edge]}]]
                lappend row $delay [format %.6f [get_property $port slew_${side}_$transition]]
            }
            if {$row eq ""} {
                continue
            }
            if {[llength $row] != 4} {
                error "timing model: $name has an arc from $clock for one transition only"
            }
            lassign $row rise rise_slew fall fall_slew
            puts $figures [join [list output $name $launch $type $load $rise $fall $rise_slew $fall_slew] "\t"]
        }
    }
}

close $figures
