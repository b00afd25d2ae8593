# Spare cells

# The population follows the rule in the plan, section Spare cells: 2% of
# the logic cells, in clusters of one fixed mix, placed where the logic is.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spare_share 0.02
set spare_mix {
    sg13g2_sdfrbp_1       4 flop
    sg13g2_nand2_2        4 nand2
    sg13g2_nor2_2         4 nor2
    sg13g2_a21oi_2        2 aoi21
    sg13g2_o21ai_1        2 oai21
    sg13g2_xor2_1         2 xor2
    sg13g2_mux2_2         2 mux2
    sg13g2_inv_2          4 inv
    sg13g2_buf_4          2 buf
    sg13g2_dlygate4sd3_1  2 delay
}
set cluster_size 0
foreach {master count kind} $spare_mix {
    incr cluster_size $count
}

# Collect the cells from the first placement, without ties, port buffers
# and the channels' fixed cells. The count leaves out synthesis's buffers
# too, as the logic-cell figure of sign-off does.
set channel_boxes [lmd_channel_boxes]
set points {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[string match sg13g2_tie* [$master getName]]} continue
    if {[string match *input* [$inst getName]] || [string match *output* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend points [list $x $y $area [expr {[lmd_channel_of $channel_boxes $x $y] >= 0}]]
    if {![string match sg13g2_buf_* [$master getName]]} {
        incr logic_count
    }
}
set cluster_count [expr {int(ceil($spare_share * $logic_count / $cluster_size))}]
puts "spares: $logic_count logic cells, $cluster_count clusters of $cluster_size"

# Start the clusters at points spread by farthest-point choice, from the
# logic cell nearest the area-weighted middle
proc spare_distance {ax ay bx by} {
    return [expr {hypot($ax - $bx, $ay - $by)}]
}
set sum_x 0.0
set sum_y 0.0
set sum_area 0.0
foreach point $points {
    lassign $point x y area
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set sum_area [expr {$sum_area + $area}]
}
set middle_x [expr {$sum_x / $sum_area}]
set middle_y [expr {$sum_y / $sum_area}]
set best ""
foreach point $points {
    set distance [spare_distance [lindex $point 0] [lindex $point 1] $middle_x $middle_y]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set centers [list [lrange $point 0 1]]
    }
}
set nearest {}
foreach point $points {
    lappend nearest [spare_distance [lindex $point 0] [lindex $point 1] {*}[lindex $centers 0]]
}
while {[llength $centers] < $cluster_count} {
    set far_index 0
    set far_distance -1
    set index 0
    foreach distance $nearest {
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_index $index
        }
        incr index
    }
    set center [lrange [lindex $points $far_index] 0 1]
    lappend centers $center
    set updated {}
    foreach point $points distance $nearest {
        lappend updated [expr {min($distance, [spare_distance [lindex $point 0] [lindex $point 1] {*}$center])}]
    }
    set nearest $updated
}

# Move each cluster to the area-weighted middle of the logic it serves
proc spare_nearest {centers x y} {
    set best_index 0
    set best ""
    set index 0
    foreach center $centers {
        set distance [spare_distance $x $y {*}$center]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set best_index $index
        }
        incr index
    }
    return [list $best_index $best]
}
for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $cluster_count {0.0 0.0 0.0}]
    foreach point $points {
        lassign $point x y area
        set index [lindex [spare_nearest $centers $x $y] 0]
        lassign [lindex $sums $index] sx sy sa
        lset sums $index [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
    }
    set centers [lmap sum $sums center $centers {
        lassign $sum sx sy sa
        expr {$sa > 0 ? [list [expr {$sx / $sa}] [expr {$sy / $sa}]] : $center}
    }]
}

# Find each cluster a free block of rows near its middle: inside the rows,
# clear of fixed cells, the channels and the other clusters
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set gap $site_width
set row_count 6
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    set row_orient([$box yMin]) [$row getOrient]
}
set rows [lsort -integer -index 1 $rows]

# Cells of a cluster in row order: the flops two to a row, then the gates,
# each with its tie cell on its left
set cells {}
foreach {master count kind} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master $kind $index]
    }
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_width [$tie_master getWidth]
set gate_width 0
set flop_width 0
foreach cell $cells {
    set width [expr {$tie_width + [[$db findMaster [lindex $cell 0]] getWidth] + 2 * $gap}]
    if {[lindex $cell 1] eq "flop"} {
        incr flop_width $width
    } else {
        incr gate_width $width
    }
}
set block_width [expr {max($flop_width / 2, int(ceil($gate_width / 3.0))) + 4 * $site_width}]
set block_width [expr {($block_width + $site_width - 1) / $site_width * $site_width}]
puts "spares: cluster block [expr {$block_width / double($dbu)}] x [expr {$row_count * 3.78}] um"

proc spare_rows_cover {rows x0 y0 x1 y1} {
    set covered 0
    foreach row $rows {
        lassign $row rx0 ry rx1
        if {$ry < $y0 || $ry >= $y1} continue
        if {$rx0 <= $x0 && $rx1 >= $x1} {
            incr covered
        }
    }
    return $covered
}
proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}
set keep_out $channel_boxes
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set origins {}
foreach center $centers {
    lassign $center cx cy
    set found ""
    set found_distance ""
    foreach row $rows {
        set y0 [lindex $row 1]
        if {abs($y0 - $cy) > 120 * $dbu} continue
        set y1 [expr {$y0 + $row_count * $row_height}]
        for {set step -60} {$step <= 60} {incr step} {
            set x0 [expr {round(($cx - $block_width / 2.0) / $site_width) * $site_width + $step * 4 * $site_width}]
            set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
            set x1 [expr {$x0 + $block_width}]
            set distance [spare_distance [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $cx $cy]
            if {$found ne "" && $distance >= $found_distance} continue
            if {[spare_rows_cover $rows $x0 $y0 $x1 $y1] < $row_count} continue
            if {[spare_overlaps $keep_out $x0 $y0 $x1 $y1]} continue
            set found [list $x0 $y0 $x1 $y1]
            set found_distance $distance
        }
    }
    if {$found eq ""} {
        error "spares: no free block near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
    }
    lappend origins $found
    lappend keep_out $found
}

# Find the nets of the block's ungated flops: the clock port's net, the
# reset that most flops share, and the scan enable
set clock_net [[$block findBTerm clk] getNet]
set reset_loads {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL"} {
        dict incr reset_loads [$reset getName]
    }
}
set reset_name ""
dict for {name count} $reset_loads {
    if {$reset_name eq "" || $count > [dict get $reset_loads $reset_name]} {
        set reset_name $name
    }
}
set reset_net [$block findNet $reset_name]
set scan_enable [$block findNet scan_en]
puts "spares: flops on [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable getName]"

# Create the clusters. Every input of a spare gets its own tie cell, so
# that a later change only cuts that tie's net, and the gates and ties are
# kept from the repairs.
set created 0
set cluster 0
foreach origin $origins center $centers {
    lassign $origin x0 y0 x1 y1
    set prefix [format "spare_%02d" $cluster]
    set row 0
    set x $x0
    set placed_flops 0
    foreach cell $cells {
        lassign $cell master_name kind index
        set master [$db findMaster $master_name]
        set width [expr {$tie_width + [$master getWidth] + 2 * $gap}]

        # Fill two rows with the flops, then the rest with the gates
        if {$kind eq "flop"} {
            if {$placed_flops == 2} {
                set row 1
                set x $x0
            }
            incr placed_flops
        } elseif {$row < 2} {
            set row 2
            set x $x0
        }
        if {$x + $width > $x1} {
            incr row
            set x $x0
        }
        if {$row >= $row_count} {
            error "spares: cluster $cluster does not fit its block"
        }
        set y [expr {$y0 + $row * $row_height}]
        set orient $row_orient($y)
        set name "${prefix}_${kind}_$index"

        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set tie_net [odb::dbNet_create $block "${name}_low"]
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1

        set spare [odb::dbInst_create $block $master $name]
        $spare setOrient $orient
        $spare setLocation [expr {$x + $tie_width + $gap}] $y
        $spare setPlacementStatus FIRM
        foreach iterm [$spare getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                CLK     { $iterm connect $clock_net }
                RESET_B { $iterm connect $reset_net }
                SCE     { $iterm connect $scan_enable }
                SCD     {}
                default { $iterm connect $tie_net }
            }
        }
        if {$kind ne "flop"} {
            $spare setDoNotTouch 1
        }
        set x [expr {$x + $width}]
        incr created 2
    }
    puts [format "spares: %s at (%.1f, %.1f), block (%.1f, %.1f)" $prefix \
        [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    incr cluster
}
puts "spares: $created cells placed, ties included"

# Report the farthest logic cell from its nearest cluster, in the channels
# and outside them
set blocks_middle [lmap origin $origins {
    lassign $origin x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]
set farthest {0.0 0.0}
foreach point $points {
    lassign $point x y area in_channel
    set distance [lindex [spare_nearest $blocks_middle $x $y] 1]
    if {$distance > [lindex $farthest $in_channel]} {
        lset farthest $in_channel $distance
    }
}
puts [format "spares: farthest logic cell %.0f um from a cluster, %.0f um in the line-buffer channels" \
    [expr {[lindex $farthest 0] / $dbu}] [expr {[lindex $farthest 1] / $dbu}]]
