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
