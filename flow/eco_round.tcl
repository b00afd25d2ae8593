# Revision B's repair on sign-off's RC corners

source $::env(FLOW_DIR)/repair_round.tcl

# Strongest cell of a master's family, such as sg13g2_buf_16 for
# sg13g2_buf_2
proc lmd_strongest {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        return $master
    }
    set best $master
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size] && $size > $drive
                && $name ni $::lmd_dont_use} {
                set drive $size
                set best $name
            }
        }
    }
    return $best
}

# Keep the repair off the long nets that miss the slew limit, and size up
# their drivers instead. Split by the repair, such a net keeps its whole
# length between two new buffers, one at each end, and when it crosses the
# SRAM stack the router takes the new net round the die's edge (4 mm for an
# 800 um crossing, 1.78 ns of slew). Its own wire, routed with the rest of
# revision A, is short enough for a stronger driver. A net whose driver is
# already the strongest of its family is kept from the repair too, since
# the repair's split of such nets was worse (1.56 ns).
proc lmd_protect_long_nets {limit reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set resized {}
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set far 0
        set slow 0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $driver_x)
                + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $driver_y)}]
            set far [expr {max($far, $distance)}]
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $limit} {
                set slow 1
            }
        }
        if {!$slow || $far < $reach} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set stronger [lmd_strongest $master]
        if {$stronger ne $master} {
            replace_cell [sta::db_to_sta_inst $inst] $stronger
            lappend resized $inst
        }
        $net setDoNotTouch 1
        lappend nets $net
    }
    puts "protect_long_nets: [llength $nets] nets over $limit ns reach past $reach um, [llength $resized] drivers sized up"
    return [list $nets $resized]
}

# Route the round's changes with the dont_touch cells held too, which
# revision A's rounds leave free to move
proc lmd_eco_route_frozen {name movable} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
            $inst setPlacementStatus LOCKED
        }
    }
    lmd_eco_route $name $movable
}

# Lock the clock tree's cells, which the repairs would otherwise push
# aside to make room for the drivers that they size up
proc lmd_lock_clock_tree {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
}

# One round: the long nets first, then slew, hold and setup on the rest
proc lmd_eco_round {name hold_margin {slew_margin 25}} {
    lmd_extract $name
    lmd_lock_clock_tree
    remove_fillers
    global_route -start_incremental
    lassign [lmd_protect_long_nets [expr {0.8 * (1.0 - $slew_margin / 100.0)}] 300.0] nets resized
    repair_design -slew_margin $slew_margin -cap_margin 15
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4
    repair_timing -setup -setup_margin 0
    lmd_eco_route_frozen $name $resized
    foreach net $nets {
        $net setDoNotTouch 0
    }
    puts "eco_round: $name done"
}
