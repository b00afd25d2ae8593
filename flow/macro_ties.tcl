# Tie cells of the SRAM macros

# Drive the constant inputs of every macro (BIST, bit masks, unused data)
# from tie cells in the second row off its pin edge, eight pins each, and fix
# them there. One tie cell a pin, as the placer would make, crowded the
# line-buffer channels and pushed ties across the macros.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
set gap [expr {round(4.0 * $dbu)}]
set tie_cells {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set fanout 8
set created 0
set tie_nets {}

# Return the constant on a net (L_LO or L_HI) through buffers and
# inverters back to a tie cell, or nothing
proc lmd_constant {net} {
    set invert 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tielo* $master] || [string match sg13g2_tiehi* $master]} {
            set high [string match sg13g2_tiehi* $master]
            return [expr {$high ^ $invert ? "L_HI" : "L_LO"}]
        }
        if {[string match sg13g2_buf_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set invert [expr {!$invert}]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    # Find the second row off the pin edge
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {[$macro getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $gap} {
            lappend rows [list [$row_box yMin] [$row getOrient]]
        } elseif {[$macro getOrient] ne "MX" && [$row_box yMax] <= [$box yMin] - $gap} {
            lappend rows [list [$row_box yMin] [$row getOrient]]
        }
    }
    set rows [lsort -unique -integer -index 0 $rows]
    if {[llength $rows] < 2} {
        error "macro_ties: no rows beside [$macro getName]"
    }
    if {[$macro getOrient] eq "MX"} {
        lassign [lindex $rows 1] y orient
    } else {
        lassign [lindex $rows end-1] y orient
    }

    # Collect the macro's tied pins by value, in x order
    foreach {master port} $tie_cells {
        set pins {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            if {[lmd_constant $net] ne $port} continue
            set pin_box [$iterm getBBox]
            lappend pins [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
        set pins [lsort -integer -index 1 $pins]

        # Give each run of eight pins its own tie cell
        set tie_master [$db findMaster $master]
        for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
            set group [lrange $pins $first [expr {$first + $fanout - 1}]]
            set name "[string map {. _ \\ {} [ _ ] _} [$macro getName]]_tie_${master}_$first"
            set tie [odb::dbInst_create $block $tie_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $port] connect $net
            set x 0
            foreach item $group {
                lassign $item iterm pin_x
                $iterm disconnect
                $iterm connect $net
                incr x $pin_x
            }
            set x [expr {$x / [llength $group] - [$tie_master getWidth] / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            lappend tie_spots([$macro getName]) [list $tie $x $y $orient]
            lappend tie_nets $net
            incr created
        }
    }
}

# Place the ties of each macro in x order without overlap, and fix them
foreach name [array names tie_spots] {
    set next_free 0
    foreach item [lsort -integer -index 1 $tie_spots($name)] {
        lassign $item tie x y orient
        if {$x < $next_free} {
            set x $next_free
        }
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        lmd_join_fence $tie
        set next_free [expr {$x + [[$tie getMaster] getWidth]}]
    }
}

# Keep repairs off the new ties
foreach name [array names tie_spots] {
    foreach item $tie_spots($name) {
        [lindex $item 0] setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Remove the synthesized tie cells and their buffers that no longer drive
# anything, until none is left
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tie|buf_|inv_)} $master] || [$inst getPlacementStatus] eq "FIRM"} continue
        set loads -1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "macro_ties: $created tie cells fixed beside the macros, $removed left unused and removed"
