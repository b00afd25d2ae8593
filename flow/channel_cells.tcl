# Channel membership of repeaters

# Move each buffer or inverter whose loads all lie in one fenced
# line-buffer channel (bank pins at its edges included) to the middle of
# those loads, and make it a member of that fence. The write nets run up to
# 1,400 um along a channel to their banks, and the clock and reset reach
# the capture registers there, so their last repeaters must stand inside.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(6.0 * $dbu)}]
set fences {}
foreach group [$block getGroups] {
    if {[string match line_buffer_channel_* [$group getName]]} {
        set boundary [lindex [[$group getRegion] getBoundaries] 0]
        lappend fences [list $group [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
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
    if {$count == 0} continue

    # Stand at the middle of the loads, inside the fence
    lassign $home group x0 y0 x1 y1
    set x [expr {min(max($x / $count, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y / $count, $y0), $y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $group addInst $inst
    incr moved
}
puts "channel_cells: $moved repeaters moved into the line-buffer channels"
