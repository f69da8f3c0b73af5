# Filler cells, placed ahead of detailed routing
source flow/load.tcl
open_stage 10_groute.odb {slow}

# Gate to detailed routing
# Detailed routing takes most of the run, so it starts only from a global route without overflow and with setup
# close to met. Setup reads about 0.6 ns pessimistic at global routing and recovers once the wires are extracted,
# and the ECO stage repairs what is left on extracted wires. A miss of more than a nanosecond needs a change ahead
# of routing instead.
set record [open $build/reports/groute.json]
set figures [read $record]
close $record
regexp {"overflow": ([0-9]+)} $figures -> overflow
regexp {"setup_wns_ns": (-?[0-9.]+)} $figures -> wns
set wns_floor -1.0
if {$overflow > 0 || $wns < $wns_floor} {
    puts "Error: global route has $overflow overflowing edges and setup WNS $wns ns (floor $wns_floor ns), so it is not routed in detail"
    exit 1
}

# Fill
# Plain fillers only, because the kit's decap cells break Metal1 spacing (M1.b) once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 11_fill.odb
