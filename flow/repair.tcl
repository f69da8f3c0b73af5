# Repair helpers shared by the stages after the clock tree

# Chains of setup-repair buffers
# repair_timing can string dozens of rebuffer cells, each driving the next alone, on a side path of a net that it
# splits again and again, and then fail on that path. Such chains are removed, and the net is buffered once more from
# a clean start. Left without that, the chain's first gate drove 0.23 pF at a slew of 2.9 ns (global route of
# 1b1954d). Only cells named by the repair's rebuffer move are taken, and only in runs
# of at least min_length, so that single repair buffers and the hold cells stay.
proc remove_rebuffer_chains {{min_length 4}} {
    set block [ord::get_db_block]
    set in_chain {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set out [$inst findITerm X]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set in_chain [$inst getName] 1
            dict set in_chain [[lindex $loads 0] getName] 1
        }
    }
    # Runs of linked cells
    set names [dict keys $in_chain]
    set removed {}
    set chains 0
    set seen {}
    foreach name $names {
        if {[dict exists $seen $name]} {
            continue
        }
        # Walk back to the start of the run, then forward to its end.
        set start [$block findInst $name]
        while 1 {
            set driver [[[$start findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set previous [$driver getInst]
            if {![dict exists $in_chain [$previous getName]] || [dict exists $seen [$previous getName]]} {
                break
            }
            set start $previous
        }
        set run {}
        set cell $start
        while {$cell ne "NULL" && [dict exists $in_chain [$cell getName]] && ![dict exists $seen [$cell getName]]} {
            dict set seen [$cell getName] 1
            lappend run [$cell getName]
            set next NULL
            set loads {}
            foreach iterm [[[$cell findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 1} {
                set next [lindex $loads 0]
            }
            set cell $next
        }
        if {[llength $run] >= $min_length} {
            lappend removed {*}$run
            incr chains
        }
    }
    puts "rebuffer chains: $chains runs of $min_length or more, [llength $removed] cells removed"
    # An empty argument would strip every buffer, the clock tree's too.
    # The nets that the chains served are then driven by their first gate alone, and may be long: electrical repair
    # buffers them again as wires, before the next timing repair.
    if {[llength $removed]} {
        remove_buffers {*}$removed
        repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    }
    return [llength $removed]
}

# Pins over a slew, capacitance or fanout limit
# Sign-off counts an antenna diode as capacitance and not as fanout, so a net counts here only when its loads without
# diodes exceed the limit. On the routed database of run r9 the report listed 15 drivers over 8, every one of them
# only through its diodes. sta::max_fanout_violation_count stops openroad with a segmentation fault on this design,
# so the report is read instead.
proc electrical_violations {} {
    tee -quiet -variable report {report_check_types -max_fanout -violators}
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)\s*$} $line -> pin limit fanout]} {
            continue
        }
        # The report prints instance names without the database's escapes.
        set cut [string last "/" $pin]
        if {$cut < 0} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            set name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance for the fanout report's pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads > $limit} {
            dict set drivers $pin 1
        }
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [dict size $drivers]}]
}

# Figures of a step, written to the log, so that each step's change of slack and limits can be read there
proc groute_state {step} {
    estimate_parasitics -global_routing
    puts [format "groute %s: setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast, %d pins over a limit" $step \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        [electrical_violations]]
}
