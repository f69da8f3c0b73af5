# Two delay cells put in front of one register's clock pin, as a careless hand edit of the tree would.
set expect "core clock skew"

set sink [lindex [get_pins -of_objects [get_cells -hierarchical *read_entry*_reg] -filter "name == CLK"] 0]
set register [sta::sta_to_db_inst [$sink instance]]
lassign [$register getLocation] x y
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach step {1 2} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $sink -buffer_name damaged_delay_$step \
        -net_name damaged_clock_$step -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
