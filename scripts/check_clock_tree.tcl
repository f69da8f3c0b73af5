# Core clock skew and insertion delay over the core registers at the slow corner
source flow/load.tcl
open_stage $::env(CHECK_DATABASE) {slow}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set skew_limit 0.6
set insertion_limit 2.7

# Bad input
# A case file damages the design in memory and names the failure it expects.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# Parasitics
# A routed database is extracted with the kit's rules and read back at maximum RC (flow/extraction.tcl), a placed one
# is estimated from placement. Extraction alone leaves the timer without parasitics in this session (every driver
# unannotated), so the SPEF is written and read back, and the check fails if drivers stay unannotated or any net is
# only partly annotated.
source flow/extraction.tcl
set opens {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file mkdir $::build/reports
    set spef $::build/reports/check_clock.spef
    write_spef $spef
    write_corner_spefs $spef
    read_spef -corner slow [file rootname $spef]_slow.spef
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
            unannotated partial]} {
        puts "FAIL: no parasitic annotation report"
        exit 1
    }
    # A partly annotated net is open, and the arrivals behind it are those of a broken tree. The figures are still
    # given, and the check fails.
    if {$partial} {
        lappend opens "$partial nets are only partly annotated after extraction, so open"
    }
    set drivers 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
            incr drivers
        }
    }
    # Nets without a load, such as the unread register write-data bits, have no parasitics to read.
    if {$unannotated > 0.01 * $drivers} {
        puts "FAIL: $unannotated of $drivers nets have no parasitics after extraction"
        exit 1
    }
    set source "extracted, maximum RC"
} else {
    estimate_parasitics -placement
    set source "estimated from placement"
}

# Latest arrival of the rising edge at every core register
# SRAM clock pins are reported apart, because their launch may be set early on purpose.
proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Arrivals are searched on the first timing query.
worst_slack -max
set registers {}
set srams {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin]
    set name [get_full_name $pin]
    if {$arrival eq ""} {
        lappend unclocked $name
        continue
    }
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend srams [list $arrival $name]
    } else {
        lappend registers [list $arrival $name]
    }
}

set failures $opens
if {![llength $registers]} {
    lappend failures "no register of clk found"
} else {
    set sorted [lsort -real -index 0 $registers]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set sum 0.0
    foreach entry $registers {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set skew [expr {$latest - $earliest}]
    puts [format "clk at the slow corner (%s): %d registers, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), mean %.3f ns" \
        $source [llength $registers] $latest $insertion_limit $skew $skew_limit $mean]
    puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
    puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
    foreach entry [lsort -real -index 0 $srams] {
        puts [format "  SRAM     %.3f ns at %s" {*}$entry]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "core clock skew is %.3f ns, over %.1f ns" $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
        lappend failures [format "core clock insertion delay is %.3f ns, over %.1f ns" $latest $insertion_limit]
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins have no clock arrival, for example [lrange $unclocked 0 2]"
}

# Verdict
if {[info exists expect]} {
    foreach failure $failures {
        if {[string first $expect $failure] >= 0} {
            puts "case [file tail $::env(CHECK_CASE)]: caught: $failure"
            exit 0
        }
    }
    puts "case [file tail $::env(CHECK_CASE)]: not caught, failures $failures"
    exit 1
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
