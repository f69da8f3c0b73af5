# Stage figures, printed and kept for the run table

# Timing at both corners, utilization without fill, and any figures the stage adds
proc stage_figures {stage {more {}}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }

    set figures [dict create stage $stage]
    dict set figures setup_wns_ns [format %.3f [worst_slack -max -corner slow]]
    dict set figures setup_tns_ns [format %.2f [total_negative_slack -max -corner slow]]
    dict set figures setup_fast_ns [format %.3f [worst_slack -max -corner fast]]
    dict set figures hold_slow_ns [format %.3f [worst_slack -min -corner slow]]
    dict set figures hold_fast_ns [format %.3f [worst_slack -min -corner fast]]
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.0f $cell_area]
    dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict for {key value} $more {
        dict set figures $key $value
    }

    set fields {}
    dict for {key value} $figures {
        if {[string is double -strict $value]} {
            lappend fields "\"$key\": $value"
        } else {
            lappend fields "\"$key\": \"$value\""
        }
        puts [format "%-18s %s" $key $value]
    }
    file mkdir $::build/reports
    set out [open $::build/reports/$stage.json w]
    puts $out "\{[join $fields {, }]\}"
    close $out
}
