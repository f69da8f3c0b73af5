# Cut resistance from the technology LEF
# The platform's RC script gives Via1 to Via4 2 ohms a cut (0.4 and 0.22 ohms on the top vias), and the database keeps
# that. The kit's technology LEF gives 20 ohms on Via1 to Via4, 22 on Cont, 4 on TopVia1 and 2.2 on TopVia2. Repair
# estimates the nets that it changes with these figures, which the LEF's are put back into. Extraction of the routed
# database of run r2 gave the same SPEF with either set.
proc apply_lef_cut_resistance {} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set type ""
    set applied {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                error "technology LEF layer $layer is not in the database"
            }
            $tech_layer setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            lappend applied $layer $ohms
        }
    }
    close $lef
    if {[llength $applied] < 2 * 7} {
        error "technology LEF gives cut resistance for only [expr {[llength $applied] / 2}] layers: $applied"
    }
    puts "cut resistance from the technology LEF: $applied"
}

# Corner views of one extraction
# The kit gives one set of extraction rules. The slow corner takes maximum RC and the fast one minimum RC, which
# are taken as 12% above and below the extracted capacitance (sign-off's SPEF views of the routed database of run
# r2 carry the same factors, C_UNIT 1.12 and 0.88). Each view is the extracted SPEF with its unit of capacitance
# scaled.
set rc_corner_scale {slow 1.12 fast 0.88}
proc write_corner_spefs {spef} {
    foreach {corner scale} $::rc_corner_scale {
        set in [open $spef]
        set out [open [file rootname $spef]_$corner.spef w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            error "$spef has no line *C_UNIT 1 PF to scale"
        }
    }
}
proc read_corner_spefs {spef} {
    foreach {corner scale} $::rc_corner_scale {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Corner views of the estimates
# Repair before routing and in the ECO estimates wires from the platform's layer and wire RC, which are nominal. The
# sign-off corners take the extracted capacitance 12% up at the slow corner and 12% down at the fast one, so the
# estimates are scaled the same way at each corner. In run r8 the worst slow-corner slack went from -0.089 ns at global
# route to -0.598 ns extracted, and 105 pins were over a limit that global route's repair had cleared by estimate.
proc scale_estimates_to_corners {} {
    set script [open $::env(SET_RC)]
    set layers 0
    set wires 0
    foreach line [split [read $script] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
                -> layer ohms farads]} {
            foreach {corner scale} $::rc_corner_scale {
                set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            }
            incr layers
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
                -> kind ohms farads]} {
            foreach {corner scale} $::rc_corner_scale {
                set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
            }
            incr wires
        }
    }
    close $script
    if {$layers < 5 || $wires < 2} {
        error "$::env(SET_RC) gave $layers layers and $wires wire kinds to scale, not 5 and 2"
    }
    puts "estimates scaled to the corners: $::rc_corner_scale, $layers layers, $wires wire kinds"
}
