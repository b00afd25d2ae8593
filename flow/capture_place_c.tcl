# Capture registers of the other SRAMs

# Revision C fixes the capture registers of the SRAMs other than the line
# buffer after the first placement. A capture register is one that a read
# data pin reaches through at most two gates, and it goes to the nearest
# free sites to the mean of the pins that it samples, since at 160 MHz a
# macro read leaves under half a nanosecond for the gate and the wire. The
# second row off each pin edge is left to the tie cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
set gap [expr {round(4.0 * $dbu)}]
set flop_pattern sg13g2_*df*

# Instances that a net drives, by input pin
proc lmd_net_loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Capture registers of one read pin, through up to two gates
proc lmd_capture_registers {pin} {
    global flop_pattern
    set found {}
    set frontier [list [$pin getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach load [lmd_net_loads_of $net] {
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[string match $flop_pattern [$master getName]]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    }
                } elseif {$depth < 2} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

# Rows that the tie cells take: the second row off each pin edge
set tie_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set beside {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {[$inst getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $gap} {
            lappend beside [$row_box yMin]
        } elseif {[$inst getOrient] ne "MX" && [$row_box yMax] <= [$box yMin] - $gap} {
            lappend beside [$row_box yMin]
        }
    }
    set beside [lsort -unique -integer $beside]
    if {[llength $beside] >= 2} {
        dict set tie_rows [lindex $beside [expr {[$inst getOrient] eq "MX" ? 1 : "end-1"}]] 1
    }
}

# Sites taken in each row, as x intervals
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free sites to a point, within reach (um)
proc lmd_free_spot {x y width {reach_um 120.0}} {
    global block taken site_width core
    set best ""
    set best_cost 1e18
    set reach [expr {round($reach_um * [$block getDefUnits])}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {[dict exists $::tie_rows $row_y]} continue
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach || $dy >= $best_cost} continue
        set intervals [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set start [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site_width}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} continue
                set free 1
                foreach interval $intervals {
                    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x0 $row_y [$row getOrient]]
                }
                break
            }
            if {$best ne "" && $step * $site_width > $best_cost} break
        }
    }
    return $best
}

# Collect each capture register's read pins
set sources {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    if {[string match *line_buffer* [$macro getName]]} continue

    # Revision E reads its single-port macros in two cycles, so their
    # capture registers go where their loads pull them instead
    if {[lmd_rules_e] && [$macro findITerm B_CLK] eq "NULL"} continue
    set port [expr {[$macro findITerm B_CLK] ne "NULL" ? "B" : "A"}]
    foreach pin [$macro getITerms] {
        if {![string match "${port}_DOUT*" [[$pin getMTerm] getName]]} continue
        set pin_box [$pin getBBox]
        set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        foreach flop [lmd_capture_registers $pin] {
            dict lappend sources [$flop getName] $pin_point
        }
    }
}

# Fix each at the mean of its pins, in the order of the pins' x
set order {}
dict for {name points} $sources {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    lappend order [list $name [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set fixed 0
foreach item [lsort -integer -index 1 $order] {
    lassign $item name x y
    set flop [$block findInst $name]
    set width [[$flop getMaster] getWidth]
    set spot [lmd_free_spot $x $y $width]
    if {$spot eq ""} {
        error "capture_place: no free site near the read pins of $name"
    }
    lassign $spot x0 row_y orient
    $flop setOrient $orient
    $flop setLocation $x0 $row_y
    $flop setPlacementStatus FIRM
    dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]
    incr fixed
}
puts "capture_place: $fixed capture registers of the other SRAMs fixed beside their read pins"

# Fix the point port's head registers, which drive pt_valid and pt_data,
# beside their pins, with their port buffers between them and the pins.
# Each side of them has about 1.2 ns at 160 MHz.
set port_fixed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pt_* $name] || [$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "capture_place: port $name has no buffer"
    }
    set driver ""
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match $flop_pattern [[$driver getMaster] getName]]} {
        error "capture_place: port $name is not driven from a register"
    }
    foreach inst [list $buffer $driver] {
        set width [[$inst getMaster] getWidth]
        set spot [lmd_free_spot $x $y $width 300.0]
        if {$spot eq ""} {
            error "capture_place: no free site near the pin of $name"
        }
        lassign $spot x0 row_y orient
        $inst setOrient $orient
        $inst setLocation $x0 $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]
    }
    incr port_fixed
}
puts "capture_place: $port_fixed point-port registers and their buffers fixed beside their pins"
