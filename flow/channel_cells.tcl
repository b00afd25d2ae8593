# Channel membership of repeaters

# Move each buffer or inverter whose loads all lie in one fenced
# line-buffer channel (bank pins at its edges included) to the middle of
# those loads, and make it a member of that fence. The clock, the reset and
# the nets from the channel-end buffers reach their loads inside the
# channels, so their last repeaters must stand there. A repeater that the
# repairs put into a channel's fence, but whose loads are not all in it, is
# taken out and set just past the channel's east end: left in, it ran its
# net over the banks to the next channel. So is one whose loads all stand
# within 60 um of the east end and whose driver is outside, such as a
# repeater of the nets that feed the channel-end buffers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(6.0 * $dbu)}]
set end_reach [expr {round(60.0 * $dbu)}]
set fences {}
foreach group [$block getGroups] {
    if {[string match line_buffer_channel_* [$group getName]]} {
        set boundary [lindex [[$group getRegion] getBoundaries] 0]
        lappend fences [list $group [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
}
set moved 0
set evicted 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed]} continue
    set current [$inst getGroup]
    if {$current ne "NULL" && ![string match line_buffer_channel_* [$current getName]]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq "" || [llength [[$output getNet] getBTerms]] > 0} continue

    # Find the one fence that holds every load
    set home ""
    set x 0
    set y 0
    set count 0
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        set box [$load getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set found ""
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1
            if {$load_x >= $x0 && $load_x <= $x1 && $load_y >= $y0 - $reach && $load_y <= $y1 + $reach} {
                set found $fence
            }
        }
        if {$found eq "" || ($home ne "" && $found ne $home)} {
            set home ""
            set count 0
            break
        }
        set home $found
        incr x $load_x
        incr y $load_y
        incr count
    }
    # A repeater whose loads all stand at a channel's east end and whose
    # driver is outside the channel, such as a repeater of the nets that
    # feed the channel-end buffers, stays outside it
    if {$count > 0} {
        lassign $home group x0 y0 x1 y1
        set at_end 1
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL"} {
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [$iterm getBBox]
                    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$driver_x >= $x0 && $driver_x <= $x1 && $driver_y >= $y0 - $reach && $driver_y <= $y1 + $reach} {
                        set at_end 0
                    }
                }
            }
        }
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            set box [$load getBBox]
            if {[$box xMin] < $x1 - $end_reach} {
                set at_end 0
            }
        }
        if {$at_end} {
            set count 0
        }
    }
    if {$count == 0} {
        if {$current ne "NULL"} {
            set boundary [lindex [[$current getRegion] getBoundaries] 0]
            $current removeInst $inst
            $inst setLocation [expr {[$boundary xMax] + $reach}] [lindex [$inst getLocation] 1]
            incr evicted
        }
        continue
    }
    lassign $home group x0 y0 x1 y1
    if {$current eq $group} continue
    if {$current ne "NULL"} {
        $current removeInst $inst
    }

    # Stand at the middle of the loads, inside the fence
    set x [expr {min(max($x / $count, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y / $count, $y0), $y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $group addInst $inst
    incr moved
}
puts "channel_cells: $moved repeaters moved into the line-buffer channels, $evicted taken out"
