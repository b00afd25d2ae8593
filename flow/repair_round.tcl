# Repair rounds on a routed layout

# Time the layout on the extraction at sign-off's corners: the LEF's via
# resistance and the rules' capacitance scaled as sign-off scales it. The
# router's nominal extraction with the platform's via resistance, which the
# first releases read here, gave a third of sign-off's slew on some long
# nets (run record 08).
proc lmd_extract {name} {
    global build
    lmd_extract_spef $build/$name.spef {slow fast}
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${name}_$corner.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

# Place new and resized cells, and any cells named as movable, with every
# other cell locked, then route the changed nets again and refill
proc lmd_eco_route {name {movable {}}} {
    global build
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch] && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer Metal1 \
        -top_routing_layer TopMetal1 \
        -output_drc $build/${name}_drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Repair slew with a margin for the sign-off's maximum RC (12% more
# capacitance), then hold and setup, the last to a margin if one is given
proc lmd_repair_round {name hold_margin {slew_margin 25} {setup_margin 0}} {
    lmd_extract $name
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin 15
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4
    repair_timing -setup -setup_margin $setup_margin
    lmd_eco_route $name
    puts "repair_round: $name done"
}

# Drive each SRAM input whose slew at the slow corner, on the extraction at
# sign-off's corners, exceeds the limit less a margin from a buffer beside its pin,
# inside the macro's channel. The SRAMs' inputs allow 0.38 ns at the fast
# corner, which a slow-corner slew of about 0.52 ns reaches.
proc lmd_macro_pin_round {name limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lmd_extract $name
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {[get_property $pin slew_max] > $limit} {
                lappend pins $iterm
            }
        }
    }
    remove_fillers
    global_route -start_incremental
    foreach iterm $pins {
        set box [$iterm getBBox]
        set macro_box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[$box yMin] >= [$macro_box yMax] - 1} {
            set y [expr {[$macro_box yMax] / double($dbu) + 20.0}]
        } else {
            set y [expr {[$macro_box yMin] / double($dbu) - 20.0}]
        }
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
            -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list $x $y] -buffer_name macro_pin -net_name macro_pin]]

        # Snap to the row below the location, on the site grid
        set core [$block getCoreArea]
        set row_height [expr {round(3.78 * $dbu)}]
        set site_width [expr {round(0.48 * $dbu)}]
        set snap_x [expr {[$core xMin] + (round($x * $dbu) - [$core xMin]) / $site_width * $site_width}]
        set row [expr {(round($y * $dbu) - [$core yMin]) / $row_height}]
        set snap_y [expr {[$core yMin] + $row * $row_height}]
        $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $buffer setLocation $snap_x $snap_y
        lmd_join_fence $buffer
    }
    puts "macro_pin_round: [llength $pins] SRAM inputs over $limit ns get their own buffer"

    # Legalize the new buffers before the other cells are locked
    detailed_placement
    lmd_eco_route $name
}
