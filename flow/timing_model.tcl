# Timing model of the block at one corner, for chip integration
# Each corner is written in a session of its own: with several loaded, the fast model would take the slow corner's
# clock-to-output delays and hide hold misses at the chip's level.
# The model is written from the functional SDC without its set_driving_cell line: write_timing_model would count the
# clock port's driving cell into every arc (about 25 ps), and the chip's own drivers stand at its ports instead.
source flow/load.tcl
set corner $::env(MODEL_CORNER)
open_stage final.odb [list $corner]
set ::clock_tree_built 1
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
set model_sdc $build/handoff/model_func_$corner.sdc
set out [open $model_sdc w]
puts $out "# Written by flow/timing_model.tcl from constraints/func.sdc without its set_driving_cell line"
puts $out [join $kept "\n"]
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]
# Parasitics at the corner's RC: maximum for slow, minimum for fast, as extracted for typical (flow/extraction.tcl)
if {$corner eq "typ"} {
    read_spef $build/final.spef
} else {
    read_spef $build/final_$corner.spef
}
write_timing_model -library_name levanzo_e2ec_$corner -cell_name levanzo_e2ec $build/handoff/levanzo_e2ec_$corner.lib
