# Placed timing at the slow corner in the functional mode
source flow/load.tcl
open_stage placed.odb {slow}

# The SDC reads the mode and corner as signoff gives them.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set report $build/reports/placed_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pins} \
    -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} >> $report
