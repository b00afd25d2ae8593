# Capture register placement

# Place each capture register in the channel row next to the B_DOUT pin that
# it samples, and fix it there. The macro's read data arrives 5.3 ns after
# the clock and may drive only 60 fF, so the wire must stay short.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set gap [expr {round(4.0 * $dbu)}]
set placed 0
foreach bank_inst [$block getInsts] {
    set bank_name [string map [list "\\" ""] [$bank_inst getName]]
    if {![regexp {line_buffer\.g_bank\[(\d+)\]} $bank_name -> bank]} continue
    set box [$bank_inst getBBox]

    # Choose the row beside the pin edge, inside the channel
    set y ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {[$bank_inst getOrient] eq "MX"} {
            set fits [expr {[$row_box yMin] >= [$box yMax] + $gap}]
            set better [expr {$y eq "" || [$row_box yMin] < $y}]
        } else {
            set fits [expr {[$row_box yMax] <= [$box yMin] - $gap}]
            set better [expr {$y eq "" || [$row_box yMin] > $y}]
        }
        if {$fits && $better} {
            set y [$row_box yMin]
            set orient [$row getOrient]
        }
    }
    if {$y eq ""} {
        error "capture_place: no row beside bank $bank"
    }

    # Walk the bits in x order so that the registers never overlap
    set bits {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set pin [$bank_inst findITerm "B_DOUT\[$bit\]"]
        set pin_box [$pin getBBox]
        lappend bits [list $bit [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
    set next_free [$box xMin]
    set last_free [$box xMax]
    set positions {}
    foreach item [lsort -integer -index 1 $bits] {
        lassign $item bit pin_x
        set flop ""
        foreach inst [$block getInsts] {
            if {[string match "u_fetch.u_line_buffer.captured\\\[$bank\\\]\\\[$bit\\\]*" [string map [list "\\" ""] [$inst getName]]]} {
                set flop $inst
                break
            }
        }
        if {$flop eq ""} {
            error "capture_place: no capture register for bank $bank bit $bit"
        }
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {$x < $next_free} {
            set x [expr {[$core xMin] + (($next_free - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        }
        lappend positions [list $flop $x $width]
        set next_free [expr {$x + $width}]
    }

    # Push back from the macro's far end where the row ran past it
    for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $positions $index] flop x width
        if {$x + $width > $last_free} {
            set x [expr {[$core xMin] + (($last_free - $width - [$core xMin]) / $site_width) * $site_width}]
        }
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lmd_join_fence $flop
        set last_free $x
        incr placed
    }
}
puts "capture_place: $placed capture registers fixed at their pins"
