# Nets of one clock's network, from its port through buffers, inverters and clock gates

# Each entry is {net tree_inputs sink_inputs}: the input pins on the net that pass the clock on, and those that end
# it at a register, an SRAM or any other sink.
proc clock_network {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set tree {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set passes [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
            if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set passes 1
            }
            set out NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set out [$pin getNet]
                }
            }
            if {$passes && $out ne "NULL"} {
                lappend tree $iterm
                lappend pending $out
            } else {
                lappend sinks $iterm
            }
        }
        lappend found [list $net $tree $sinks]
    }
    return $found
}

# The ports that the constraints as read make clock sources (clk and reg_clk)
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    if {![llength $ports]} {
        error "clock_ports: the constraints as read define no clock on a port"
    }
    return [lsort -unique $ports]
}

# Nets of every clock's network, port by port
proc clock_networks {} {
    set found {}
    foreach port [clock_ports] {
        lappend found {*}[clock_network $port]
    }
    return $found
}

# Register and SRAM clock pins below a net of a clock's network, through buffers, inverters and clock gates
proc network_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set passes [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
            if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set passes 1
            }
            set out NULL
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                    set out [$pin getNet]
                }
            }
            if {$passes && $out ne "NULL"} {
                lappend pending $out
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Name of a database pin as the timer gives it
proc iterm_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer at each clock port
# The tree builder places each tree's root buffer at the middle of that tree's sinks, so the port itself drove the
# wire to the roots: in run r17, 620 um from the north edge to the middle of the core, 0.108 pF behind the port's
# driver (the SDC's sg13g2_buf_4), which took 0.243 ns and gave the root a slew of 0.35 ns, with 0.221 ns more in the
# root buffer. A sg13g2_buf_16 at the pin drives that wire instead. Its net joins the trunk, which runs from the port.
proc buffer_clock_ports {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set core [$block getCoreArea]
    foreach port [clock_ports] {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $block $master "clkbuf_port_$port"]
        set root [odb::dbNet_create $block "${port}_port_root"]
        $root setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $root
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $root
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "clock tree: port $port drives clkbuf_port_$port at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
}

# Latest arrival of the rising edge at a pin, by the timer's full name
proc rise_arrival {name} {
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Late branches lose balancing delay
# The tree builder balances the latency of branches behind clock gates against the rest by delay buffers
# (delaybuf_*), by its own delay model. Timed with the grade set-up, some branches came out far later than the rest:
# in run r17, 92 registers behind five such buffers in series arrived at 2.709 to 2.785 ns (extracted), over the
# insertion target of 2.7 ns, while the mean was 2.418 ns. A delay buffer is taken out when the latest register
# below it arrives more than late_ns after the mean and the earliest one below it, once the buffer's own delay is
# taken off, still arrives no earlier than the earliest register of the clock, so that skew can only fall. The
# latest branch goes first, and each removal is counted against the arrivals of the removals before it. Arrivals are
# the timer's at the slow corner by placement estimate; the removed buffer's loads join its input net.
proc trim_balancing_buffers {clock late_ns} {
    set block [ord::get_db_block]
    # Arrivals are searched on the first timing query.
    worst_slack -max
    set arrival {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            dict set arrival [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
        }
    }
    if {![dict size $arrival]} {
        error "trim_balancing_buffers: no register of $clock has an arrival"
    }
    set sum 0.0
    set earliest Inf
    dict for {name value} $arrival {
        set sum [expr {$sum + $value}]
        set earliest [expr {min($earliest, $value)}]
    }
    set mean [expr {$sum / [dict size $arrival]}]
    set buffers {}
    foreach port [clock_ports] {
        foreach entry [clock_network $port] {
            foreach iterm [lindex $entry 1] {
                set inst [$iterm getInst]
                if {[string match delaybuf_* [$inst getName]]} {
                    set below {}
                    foreach sink [network_sinks [[$inst findITerm X] getNet]] {
                        set name [iterm_name $sink]
                        if {[dict exists $arrival $name]} {
                            lappend below $name
                        }
                    }
                    if {[llength $below]} {
                        set delay [expr {[rise_arrival "[$inst getName]/X"] - [rise_arrival "[$inst getName]/A"]}]
                        lappend buffers [list $inst $delay $below]
                    }
                }
            }
        }
    }
    set removed {}
    while 1 {
        set best ""
        set best_latest -Inf
        foreach entry $buffers {
            lassign $entry inst delay below
            if {$inst in $removed} {
                continue
            }
            set latest -Inf
            set first Inf
            foreach name $below {
                set latest [expr {max($latest, [dict get $arrival $name])}]
                set first [expr {min($first, [dict get $arrival $name])}]
            }
            if {$latest > $mean + $late_ns && $first - $delay >= $earliest && $latest > $best_latest} {
                set best $entry
                set best_latest $latest
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst delay below
        lappend removed $inst
        foreach name $below {
            dict set arrival $name [expr {[dict get $arrival $name] - $delay}]
        }
        puts [format "clock tree: %s out (%.3f ns), %d registers, latest of them %.3f ns before" \
            [$inst getName] $delay [llength $below] $best_latest]
    }
    foreach inst $removed {
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $in
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    set latest -Inf
    dict for {name value} $arrival {
        set latest [expr {max($latest, $value)}]
    }
    puts [format "clock tree: %s, %d balancing buffers out; by estimate mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
        $clock [llength $removed] $mean $earliest $latest]
    return [llength $removed]
}
