# Spare cells

# The population follows the rule in the plan, section Spare cells: 2% of
# the logic cells, in clusters of one mix that follows the logic's own,
# placed where the logic is.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spare_share 0.02

# Collect the cells from the first placement, the fixed capture registers
# and channel-end buffers included, without ties and port buffers
set channel_boxes [lmd_channel_boxes]
set points {}
set class_counts {}
set spare_classes {
    flop  {^sg13g2_s?dfrbp}
    aoi21 {^sg13g2_a2[12]}
    oai21 {^sg13g2_o21}
    nand2 {^sg13g2_(nand|and)}
    nor2  {^sg13g2_(nor|or)}
    xor2  {^sg13g2_x(n)?or}
    inv   {^sg13g2_inv}
    mux2  {^sg13g2_mux}
}
foreach {class pattern} $spare_classes {
    dict set class_counts $class 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match sg13g2_tie* $master_name]} continue
    if {[string match *input* [$inst getName]] || [string match *output* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend points [list $x $y $area [expr {[lmd_channel_of $channel_boxes $x $y] >= 0}]]
    foreach {class pattern} $spare_classes {
        if {[regexp $pattern $master_name]} {
            dict incr class_counts $class
            break
        }
    }
}
set logic_count [tcl::mathop::+ {*}[dict values $class_counts]]
puts "spares: logic shares [join [lmap {class pattern} $spare_classes {
    format {%s %.1f%%} $class [expr {100.0 * [dict get $class_counts $class] / $logic_count}]
}] {, }]"

# Share a cluster's 24 logic spares among the classes as the logic shares
# its cells, two of each at least, and add four buffers for repeaters and
# two delay cells for hold
set slots 24
set mix {}
set given 0
set remainders {}
foreach {class pattern} $spare_classes {
    set exact [expr {$slots * double([dict get $class_counts $class]) / $logic_count}]
    set count [expr {max(2, int($exact))}]
    dict set mix $class $count
    incr given $count
    lappend remainders [list $class [expr {$exact - int($exact)}] [expr {$exact >= 2}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $slots} break
    lassign $item class fraction above_minimum
    if {!$above_minimum} continue
    dict incr mix $class
    incr given
}
set spare_masters {
    flop sg13g2_sdfrbp_1 aoi21 sg13g2_a21oi_2 oai21 sg13g2_o21ai_1 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2
    xor2 sg13g2_xor2_1 inv sg13g2_inv_2 mux2 sg13g2_mux2_2 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
}
dict set mix buf 4
dict set mix delay 2
set spare_mix {}
set cluster_size 0
dict for {class count} $mix {
    lappend spare_mix [dict get $spare_masters $class] $count $class
    incr cluster_size $count
}
puts "spares: mix of a cluster: [join [lmap {master count class} $spare_mix { list $count $class }] {, }]"
set cluster_count [expr {int(ceil($spare_share * $logic_count / $cluster_size))}]
puts "spares: $logic_count logic cells, $cluster_count clusters of $cluster_size"

# Measure distances and the area-weighted middle of the logic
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

# Index of the nearest center to a point, and its distance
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

# Hold one cluster at each line-buffer channel's east end, where the
# channel's capture registers and fan-out leave it, since no spare fits in
# the full channels. Start the others from the logic cell nearest the
# area-weighted middle, then from the cell farthest from every start.
# Revision E holds them 100 um past the end instead of 30, clear of the
# 60 um at the end that the floorplan check holds under 60% (design review,
# D7), which they had filled to 69-87% with the read-address registers.
set end_offset 30.0
if {[lmd_rules_e]} {
    set end_offset 100.0
}
set centers {}
foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    lappend centers [list [expr {$x1 + $end_offset * $dbu}] [expr {($y0 + $y1) / 2.0}]]
}
set held_count [llength $centers]
set best ""
foreach point $points {
    if {[lindex $point 3]} continue
    set distance [spare_distance [lindex $point 0] [lindex $point 1] $middle_x $middle_y]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set start [lrange $point 0 1]
    }
}
lappend centers $start
set nearest {}
foreach point $points {
    lappend nearest [lindex [spare_nearest $centers [lindex $point 0] [lindex $point 1]] 1]
}
while {[llength $centers] < $cluster_count} {
    set far_index 0
    set far_distance -1
    set index 0
    foreach distance $nearest point $points {
        if {$distance > $far_distance && ![lindex $point 3]} {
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

# Move each free cluster to the area-weighted middle of the logic it serves
for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $cluster_count {0.0 0.0 0.0}]
    foreach point $points {
        lassign $point x y area
        set index [lindex [spare_nearest $centers $x $y] 0]
        lassign [lindex $sums $index] sx sy sa
        lset sums $index [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
    }
    set index 0
    set centers [lmap sum $sums center $centers {
        lassign $sum sx sy sa
        incr index
        expr {$index > $held_count && $sa > 0 ? [list [expr {$sx / $sa}] [expr {$sy / $sa}]] : $center}
    }]
}

# Find each cluster a free block of rows near its middle: inside the rows,
# clear of fixed cells, the channels and the other clusters
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set gap $site_width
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
set flop_count [dict get $mix flop]
set flop_rows [expr {($flop_count + 1) / 2}]
set block_width [expr {max(2 * $flop_width / $flop_count, round(50.0 * $dbu)) + 4 * $site_width}]
set block_width [expr {($block_width + $site_width - 1) / $site_width * $site_width}]
set row_count [expr {$flop_rows + int(ceil(double($gate_width) / ($block_width - 12 * $site_width))) + 1}]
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

    # Search 120 um about the middle, and twice, four and eight times as
    # far while nothing is found: in revision D's narrow channels the
    # middle of a cluster's logic can fall on a line-buffer bank
    foreach reach {1 2 4 8} {
        foreach row $rows {
            set y0 [lindex $row 1]
            if {abs($y0 - $cy) > 120 * $reach * $dbu} continue
            set y1 [expr {$y0 + $row_count * $row_height}]
            for {set step [expr {-60 * $reach}]} {$step <= 60 * $reach} {incr step} {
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
        if {$found ne ""} break
        puts "spares: no free block within [expr {120 * $reach}] um of ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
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

        # Put the flops two to a row, then the gates in the rows above
        if {$kind eq "flop"} {
            if {$placed_flops % 2 == 0} {
                set row [expr {$placed_flops / 2}]
                set x $x0
            }
            incr placed_flops
        } elseif {$row < $flop_rows} {
            set row $flop_rows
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
