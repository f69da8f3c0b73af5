# Clock trunk: its nets, and the procedures that hold routed trunk wire while other nets are routed
#
# The detailed router rips up and reroutes any wire that is already there, and a trunk net routed among the signals
# reaches its pins by runs on Metal2 and Metal3 (runs/clock_trunk.rst, trial k1). The trunk is therefore routed in a
# stage of its own on Metal4 and Metal5 (flow/trunk_route.tcl), and every later route holds it:
#
# - hold_nets makes each trunk net special for the route. Its wire is detached and kept, and its shapes are copied as
#   special wire, which the router does not route and keeps other nets away from. The router keeps other nets only at
#   the layer's own spacing from special wire, so the shapes on the trunk layers are copied wider on every side by the
#   trunk rule's spacing less the layer's.
# - A special net keeps its global route guides, which the router still reads: it stopped on them with
#   [ERROR DRT-0218] Guide is not connected to design (trial k3). The guides are therefore taken off and put back.
# - On a database routed before, the router crashed at its end writing access points (Signal 11 in
#   odb::dbITerm::setAccessPoint from drt::io::Writer::updateDbAccessPoints) when pins of a special net carried access
#   points of the earlier route (trial k4). Those pins' access points are cleared first.
# - The router reads the design at its first run in a session and keeps that copy for every later run of the session,
#   special flags included (trial k3). A hold is therefore made before the session's first detailed_route and lasts
#   until its last one; release_nets restores the nets as ordinary wire before the database is written.
#
# skip_nets takes the other nets out of a route of the trunk alone in the same way (guides off, special), without
# wire to copy.

set trunk_rule_name clock_trunk
set trunk_layer_names {Metal4 Metal5}

# Nets under the trunk rule. Global routing gives the rule to exactly the nets of each clock (clk and reg_clk) that
# drive a buffer or a clock gate (flow/global_route.tcl), from the root to the last buffer level.
proc trunk_rule_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule_name} {
            lappend nets $net
        }
    }
    return $nets
}

# Cells on held trunk nets stay where they are through any legalization of the session (antenna repair moves cells
# to make room for diodes), since a held net's wire ends at its pins as they were. Returns the cells set FIRM here.
proc fix_trunk_cells {} {
    set fixed {}
    dict for {name entry} $::trunk_held {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend fixed $inst
            }
        }
    }
    return $fixed
}

# Guides of a net, taken off and returned as a list that put_guides restores
proc take_guides {net} {
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    return $kept
}

proc put_guides {net kept} {
    foreach entry $kept {
        lassign $entry layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        if {$jumper} {
            $guide setIsJumper 1
        }
        if {$to_term} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# Extra width on each side of a held shape, by layer: the trunk rule's spacing less the layer's own
proc trunk_widening {} {
    set tech [ord::get_db_tech]
    set rule [[ord::get_db_block] findNonDefaultRule $::trunk_rule_name]
    if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule $::trunk_rule_name]
    }
    if {$rule eq "NULL"} {
        error "trunk: no non-default rule $::trunk_rule_name"
    }
    set widening {}
    foreach name $::trunk_layer_names {
        set layer [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "trunk: rule $::trunk_rule_name has no $name"
        }
        dict set widening $name [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    return $widening
}

proc hold_box {swire layer x0 y0 x1 y1 widening} {
    set grow 0
    if {[dict exists $widening [$layer getName]]} {
        set grow [dict get $widening [$layer getName]]
    }
    odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
        [expr {$y1 + $grow}] NONE
}

# One path iterator with its path and shape, made once and reused: deleting them by hand ended a session in
# 'double free or corruption' (trial k8).
proc wire_walker {} {
    if {![info exists ::trunk_walker]} {
        set ::trunk_walker [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
    }
    return $::trunk_walker
}

# The router's patches in a wire (RECT entries: min-area patches at the via stacks down to the pins, on Metal2 and
# Metal3 for the trunk), which the path iterator leaves out. Left out of the hold, signals were routed through them:
# release run r15 had 705 Metal2 and 7 Metal3 spacing violations and 6 shorts against trunk nets at sign-off, such as
# the trunk's Metal2 patch RECT ( -100 -570 100 0 ) at the via stack of clknet_leaf_14_clk at (574.56, 667.17) over
# net14718. The decoder gives each patch's layer and point, and the wire's own entries its offsets, in the same order.
proc wire_patches {wire} {
    set offsets {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
                [$wire getData [expr {$i + 3}]]]
        }
    }
    set patches {}
    if {![llength $offsets]} {
        return $patches
    }
    set decoder [wire_decoder]
    $decoder begin $wire
    set point {}
    set index 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode == 4 || $opcode == 5} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == 8} {
            lassign $point x y
            lassign [lindex $offsets $index] dx0 dy0 dx1 dy1
            lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
                [expr {$y + $dy1}]]
            incr index
        }
    }
    if {$index != [llength $offsets]} {
        error "trunk: [llength $offsets] patches in the wire of [[$wire getNet] getName], $index decoded"
    }
    return $patches
}

proc wire_decoder {} {
    if {![info exists ::trunk_decoder]} {
        set ::trunk_decoder [odb::dbWireDecoder]
    }
    return $::trunk_decoder
}

# Hold routed nets as special wire for the routes of this session (see the head of this file)
set ::trunk_held {}
proc hold_nets {nets} {
    set widening [trunk_widening]
    set shapes 0
    foreach net $nets {
        set wire [$net getWire]
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            lassign [wire_walker] paths path item
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $item]} {
                    set shape [odb::dbWirePathShape_shape_get $item]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set point [odb::dbWirePathShape_point_get $item]
                        set x [$point getX]
                        set y [$point getY]
                        foreach box [$via getBoxes] {
                            hold_box $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $widening
                            incr shapes
                        }
                    } else {
                        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                            $widening
                        incr shapes
                    }
                }
            }
            foreach patch [wire_patches $wire] {
                lassign $patch layer x0 y0 x1 y1
                hold_box $swire $layer $x0 $y0 $x1 $y1 $widening
                incr shapes
            }
            $wire detach
        }
        dict set ::trunk_held [$net getName] [list $wire [take_guides $net]]
        $net setSpecial
    }
    puts "trunk: [llength $nets] routed nets held as special wire ($shapes shapes)"
}

# Take nets out of a route: guides off, special, no wire
set ::trunk_skipped {}
proc skip_nets {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            error "trunk: net [$net getName] to be skipped has wire"
        }
        dict set ::trunk_skipped [$net getName] [take_guides $net]
        $net setSpecial
    }
    puts "trunk: [llength $nets] nets left out of the route"
}

# Restore held and skipped nets as ordinary nets with their wire and guides
proc release_nets {} {
    set block [ord::get_db_block]
    dict for {name entry} $::trunk_held {
        lassign $entry wire guides
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                error "trunk: held net $name was given wire by the route"
            }
            $wire attach $net
        }
        put_guides $net $guides
    }
    dict for {name guides} $::trunk_skipped {
        set net [$block findNet $name]
        $net clearSpecial
        put_guides $net $guides
    }
    puts "trunk: [dict size $::trunk_held] held and [dict size $::trunk_skipped] skipped nets restored"
    set ::trunk_held {}
    set ::trunk_skipped {}
}

# Trunk wire by layer in um, from the routed shapes (vias left out)
proc trunk_wire_by_layer {nets} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set length {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        lassign [wire_walker] paths path item
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                if {[$shape isVia]} {
                    continue
                }
                set dx [$shape getDX]
                set dy [$shape getDY]
                set run [expr {double(max($dx, $dy) - min($dx, $dy)) / $unit}]
                set name [[$shape getTechLayer] getName]
                if {![dict exists $length $name]} {
                    dict set length $name 0.0
                }
                dict set length $name [expr {[dict get $length $name] + $run}]
            }
        }
    }
    return $length
}
