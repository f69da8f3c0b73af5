# Scan flop replacement
# This runs before the power grid because scan_replace crashes on IHP once the grid is built. Chains are stitched
# after placement.
source flow/load.tcl
open_stage 3_macros.odb {slow}

scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain
        puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
    }
}
if {$plain} {
    error "$plain flops were left without scan"
}

save_stage 4_scan.odb
