# Landing check of one mode's constraints: every query matches, every endpoint is constrained
source flow/load.tcl
open_stage $::env(CHECK_DATABASE) {slow}
set failures {}

# Object queries that match nothing
# Each query of the SDC is repeated pattern by pattern, so one dead name in a list is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {"-of_objects" ni $args && [llength $args]} {
            set flags [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::checked_COMMAND {*}$flags -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::checked_COMMAND {*}$args]
    }]
}

set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
read_sdc constraints/$mode.sdc
foreach query $unmatched {
    lappend failures "$query matches nothing"
}

# Unconstrained endpoints and other gaps
set report $build/reports/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    lappend failures "check_setup reports gaps, see $report"
}

foreach failure $failures {
    puts "FAIL: $mode: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] constraint checks failed in $mode"
}
puts "constraints of $mode: every query matches, every endpoint is constrained"
