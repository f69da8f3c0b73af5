# Port timing of the block at one corner, from the final database or from its timing model in an empty top
# The flat side writes the arrival at each input port, which the model side then applies, so both time the same
# paths: worst setup, hold, recovery and removal slack from each input, and the arrival at each output.
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set loads $::env(CHECK_LOADS)
set output_side [expr {$corner eq "fast" ? "min" : "max"}]

proc ns {value} {
    return [format %.4f $value]
}

# Worst slack of every check that a path from the input port ends on, by capture clock, role and transition
proc input_slacks {port} {
    set worst [dict create]
    set arrivals [dict create]
    foreach path_side {max min} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $path_side -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                if {[$end is_path_delay] || ![$end is_check]} {
                    continue
                }
                set role [$end check_role]
                if {$role ni {setup hold recovery removal}} {
                    error "[get_full_name $port]: path end with check role $role"
                }
                set clock [get_name [get_property $end endpoint_clock]]
                set start [lindex [get_property $end points] 0]
                dict set arrivals $path_side [get_property $start arrival]
                set key [list $clock $role $transition]
                set slack [get_property $end slack]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
            }
        }
    }
    return [list $worst $arrivals]
}

# Arrival at the output port from each clock's edge at time zero, for the model's side of the corner
proc output_arrivals {port path_side} {
    set found [dict create]
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_to $port -path_delay $path_side -group_path_count 1000] {
            if {![$end is_output_delay]} {
                continue
            }
            set clock [get_name [get_property $end startpoint_clock]]
            set arrival [$end data_arrival_time]
            set key [list $clock $transition]
            if {![dict exists $found $key] || ($path_side eq "max" ? $arrival > [dict get $found $key] :
                                               $arrival < [dict get $found $key])} {
                dict set found $key $arrival
            }
        }
    }
    return $found
}

# Flat side
if {$side eq "flat"} {
    source flow/load.tcl
    open_stage final.odb [list $corner]
    set ::clock_tree_built 1
    # The grade set-up ages clock cells by the corner's role, as for the model (flow/timing_model.tcl).
    set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    set spef $::env(CHECK_SPEF)
    read_spef $spef
    # Uncertainty is the chip's, and the model leaves it out.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set out [open $work/flat_$corner.tsv w]
    foreach clock [all_clocks] {
        puts $out [join [list clock [get_name $clock] [get_property $clock period]] "\t"]
    }
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        lassign [input_slacks $port] worst arrivals
        if {![dict size $worst]} {
            puts $out [join [list unchecked $name] "\t"]
            continue
        }
        set clocks [lsort -unique [lmap {key value} $worst {lindex $key 0}]]
        if {[llength $clocks] != 1} {
            error "$name is captured by several clocks: $clocks"
        }
        # A port checked on one side only takes the same arrival on the other.
        foreach {path_side other} {max min min max} {
            if {![dict exists $arrivals $path_side]} {
                dict set arrivals $path_side [dict get $arrivals $other]
            }
        }
        puts $out [join [list input $name [lindex $clocks 0] [ns [dict get $arrivals max]] \
            [ns [dict get $arrivals min]]] "\t"]
        dict for {key slack} $worst {
            puts $out [join [concat slack $name $key [ns $slack]] "\t"]
        }
    }
    foreach load $loads {
        # set_load drops the extracted wire of the port's net, so the parasitics are read again after it.
        set_load $load [all_outputs]
        read_spef $spef
        foreach port [all_outputs] {
            set name [get_full_name $port]
            dict for {key arrival} [output_arrivals $port $output_side] {
                puts $out [join [concat arrival $name $key $load [ns [sta::time_sta_ui $arrival]]] "\t"]
            }
        }
    }
    close $out
    exit
}

# Model side
read_liberty $::env(CHECK_MODEL)
read_verilog $work/top.v
link_design check_top

set flat [open $work/flat_$corner.tsv]
set lines [split [string trim [read $flat]] "\n"]
close $flat
foreach line $lines {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        clock {
            lassign $fields - name period
            create_clock -name $name -period $period [get_ports $name]
        }
        input {
            lassign $fields - name clock latest earliest
            set_input_delay -clock $clock -max $latest [get_ports $name]
            set_input_delay -clock $clock -min $earliest [get_ports $name]
        }
        arrival {
            lassign $fields - name clock
            set output_clock($name) $clock
        }
    }
}
foreach {name clock} [array get output_clock] {
    set_output_delay -clock $clock 0 [get_ports $name]
}
# Propagated, as at the chip's level, so that the model's clock tree paths count where OpenSTA uses them
set_propagated_clock [all_clocks]

set out [open $work/model_$corner.tsv w]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    lassign [input_slacks $port] worst arrivals
    dict for {key slack} $worst {
        puts $out [join [concat slack $name $key [ns $slack]] "\t"]
    }
}
foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        dict for {key arrival} [output_arrivals $port $output_side] {
            puts $out [join [concat arrival $name $key $load [ns [sta::time_sta_ui $arrival]]] "\t"]
        }
    }
}
close $out
