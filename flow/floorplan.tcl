# Floorplan

source $::env(FLOW_DIR)/common.tcl
lmd_read_lefs
lmd_read_libs
read_verilog $::env(NETLIST)
link_design $design_top
lmd_read_sdc
lmd_hook floorplan_start

# Size the core for 52% utilization at a 3:2 outline. Flops count at their
# scan twin's area because they are swapped below.
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set core_margin 20.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve (1.5 h - 2 m)(h - 2 m) = core area for the die height h
set a 1.5
set b [expr {-2.0 * $core_margin * 2.5}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {ceil($die_height / 3.78) * 3.78}]
set die_width [expr {ceil(1.5 * $die_height / 0.48) * 0.48}]

# Signal pins of a DEF with the die's size: name, layer, x, y (um), size
proc lmd_def_pins {path} {
    set def_file [open $path]
    set def_units 0
    set pin ""
    set in_pins 0
    set pins {}
    while {[gets $def_file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
            set die [list [expr {double($width) / $def_units}] [expr {double($height) / $def_units}]]
        } elseif {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION} $line -> name]} {
            set pin [expr {[string match {*SPECIAL*} $line] ? "" : $name}]
        } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set pin_layer $layer
            set pin_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        } elseif {$pin ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            lappend pins [list $pin $pin_layer [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $pin_size]
            set pin ""
        }
    }
    close $def_file
    return [list $die $pins]
}

# Revision C takes revision B's die and pin positions from B's routed
# layout, so that it drops into the chip's floorplan in B's place
set outline_def ""
if {[info exists ::env(LMD_OUTLINE_DEF)]} {
    set outline_def $::env(LMD_OUTLINE_DEF)
}
set outline_pins {}
if {$outline_def ne ""} {
    lassign [lmd_def_pins $outline_def] die outline_pins
    lassign $die die_width die_height
    puts [format "floorplan: outline and %d pins of %s" [llength $outline_pins] [file tail $outline_def]]
}

# Revision D takes the chip's smaller slot, and each edge's pins in
# revision C1's order from C1's routed layout
set slot_pins {}
if {[info exists ::env(LMD_SLOT_DIE)] && $::env(LMD_SLOT_DIE) ne ""} {
    lassign $::env(LMD_SLOT_DIE) die_width die_height
    lassign [lmd_def_pins $::env(LMD_PIN_ORDER_DEF)] order_die slot_pins
    puts [format "floorplan: slot of %.2f x %.2f um, %d pins in the order of %s" $die_width $die_height \
        [llength $slot_pins] [file tail $::env(LMD_PIN_ORDER_DEF)]]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
lmd_wire_setup

# Core edges
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find macros by their cell, in name order
proc lmd_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place a macro with its lower-left corner at x, y (um), snapped to the
# manufacturing grid
proc lmd_place {name x y orient} {
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts "floorplan: $name at $x $y $orient"
}

# Macro arrangement. The line buffer stands as one column of four facing
# pairs against the west edge ("column", the default), or as two columns
# of two pairs with streets between them ("streets"), the floorplan study
# of run record 10. In revision D's slot it stands as the same column
# ("slot_column"), or as a column of three pairs with the fourth pair on
# the north edge east of it ("slot_split"), the floorplan study of run
# record 27.
set style column
if {[info exists ::env(LMD_FLOORPLAN)]} {
    set style $::env(LMD_FLOORPLAN)
}
if {$style ni {column streets slot_column slot_split slot_east slot_north}} {
    error "floorplan: unknown arrangement $style"
}
puts "floorplan: arrangement $style"

set edge_gap 10.0
set halo 4.0
set lb_width 702.83
set lb_height 136.97
set table_width 416.64
set table_height 118.78
set background_width 784.48
set column_gap 20.0
set fifo_channel 100.0
set background_channel 80.0
set street 40.0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc lmd_count {names count what} {
    if {[llength $names] != $count} {
        error "floorplan: expected $count $what, found [llength $names]"
    }
    return $names
}
set fifo_banks [lmd_count [lmd_macros RM_IHPSG13_2P_256x32_c2_bm_bist *out_fifo*] 2 "FIFO banks"]
set line_banks [lmd_count [lmd_macros RM_IHPSG13_2P_256x32_c2_bm_bist *line_buffer*] 8 "line-buffer banks"]
if {[lmd_rules_e]} {
    set table_banks [lmd_count [lmd_macros RM_IHPSG13_1P_512x32_c2_bm_bist *] 1 "row-table macros"]
    set background_banks [lmd_count [lmd_macros RM_IHPSG13_1P_512x64_c2_bm_bist *] 1 "background macros"]
    set table_height 191.34
} else {
    set table_banks [lmd_count [lmd_macros RM_IHPSG13_1P_256x32_c2_bm_bist *] 2 "row-table macros"]
    set background_banks [lmd_count [lmd_macros RM_IHPSG13_1P_256x64_c2_bm_bist *] 2 "background macros"]
}

# Take a macro's edges from where it landed, since the placer moves macros
# a little to put their pins on tracks
proc lmd_box {name} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place a facing pair: the lower macro MX with its pins up, the upper R0
# with its pins down, a channel between them
proc lmd_pair {lower upper x y height channel} {
    lmd_place $lower $x $y MX
    lmd_place $upper $x [expr {$y + $height + $channel}] R0
}

# Output FIFO: facing pair in the south-east corner, its channel at the
# point port
set fifo_x [expr {$core_x1 - $edge_gap - $lb_width}]
lmd_pair {*}$fifo_banks $fifo_x [expr {$core_y0 + $edge_gap}] $lb_height $fifo_channel
set fifo_channel_y0 [expr {$core_y0 + $edge_gap + $lb_height}]
set fifo_channel_y1 [expr {$fifo_channel_y0 + $fifo_channel}]
set fifo_top [expr {$core_y0 + $edge_gap + 2 * $lb_height + $fifo_channel}]

if {$style in {column slot_column slot_east slot_north}} {
    # Four facing pairs from the south edge to the north edge, each pair's
    # channel open to the east where the lanes are. The pairs stand back to
    # back, two halos apart, so the channels take what is left of the core
    # height: (core height - 2 edge gaps - 8 banks - 3 pair gaps) / 4.
    set pair_gap [expr {2 * $halo}]
    set channel [expr {floor(($core_height - 2 * $edge_gap - 8 * $lb_height - 3 * $pair_gap) / 4.0 / 0.01) * 0.01}]
    puts [format "floorplan: line-buffer channels of %.2f um" $channel]
    set lb_x0 [expr {$core_x0 + $edge_gap}]
    set lb_y0 [expr {$core_y0 + $edge_gap}]
    foreach {lower upper} $line_banks pair {0 1 2 3} {
        lmd_pair $lower $upper $lb_x0 [expr {$lb_y0 + $pair * (2 * $lb_height + $channel + $pair_gap)}] $lb_height $channel
    }
    set columns 1
}
if {$style in {slot_east slot_north}} {
    # Revision E: one row-table macro and one background macro. The one on
    # the FIFO pair stands back to back with it, two halos apart and pins
    # up, at the east edge; the other stands on the north edge, pins down.
    # In slot_east the row table takes the north edge against the column,
    # where D's row-table pair stood, and the background the FIFO pair; in
    # slot_north they trade places, with the background in the north-east
    # corner. Macros touch only by their halos, so no street holds rows.
    set lb_east [lindex [lmd_box [lindex $line_banks 0]] 2]
    set on_fifo_y [expr {$fifo_top + 2 * $halo}]
    if {$style eq "slot_east"} {
        lmd_place [lindex $table_banks 0] [expr {$lb_east + 2 * $halo}] [expr {$core_y1 - $edge_gap - $table_height}] R0
        lmd_place [lindex $background_banks 0] [expr {$core_x1 - $edge_gap - $background_width}] $on_fifo_y MX
    } else {
        lmd_place [lindex $background_banks 0] [expr {$core_x1 - $edge_gap - $background_width}] \
            [expr {$core_y1 - $edge_gap - $table_height}] R0
        lmd_place [lindex $table_banks 0] [expr {$core_x1 - $edge_gap - $table_width}] $on_fifo_y MX
    }
} elseif {$style in {column slot_column}} {
    # Row table: a facing pair on the north edge, east of the column past a
    # street for the row setup's wires. Each entry bit is a choice between
    # the two macros' A_DOUT pins, which then stand across the channel from
    # each other, with the choice and the entry register between them.
    set lb_east [lindex [lmd_box [lindex $line_banks 0]] 2]
    set table_channel 60.0
    lmd_pair {*}$table_banks [expr {$lb_east + 40.0}] \
        [expr {$core_y1 - $edge_gap - 2 * $table_height - $table_channel}] $table_height $table_channel

    # Background: facing pair on the east edge, midway between the FIFO
    # pair and the north edge, its channel open to the threshold's logic.
    # In D's slot that would leave it about 15 um from the row table, so
    # it stands on the FIFO pair behind a street instead.
    set background_x [expr {$core_x1 - $edge_gap - $background_width}]
    set background_span [expr {2 * $table_height + $background_channel}]
    set background_y [expr {$fifo_top + ($core_y1 - $edge_gap - $fifo_top - $background_span) / 2.0}]
    if {$style eq "slot_column"} {
        set background_y [expr {$fifo_top + $street}]
    }
    lmd_pair [lindex $background_banks 0] [lindex $background_banks 1] $background_x $background_y $table_height $background_channel
} elseif {$style eq "slot_split"} {
    # Three facing pairs from the south edge with C1's channel width, and
    # the fourth pair on the north edge east of them behind a street, its
    # channel open east to the lanes like the others
    set pair_gap [expr {2 * $halo}]
    set channel 92.0
    set lb_x0 [expr {$core_x0 + $edge_gap}]
    set lb_y0 [expr {$core_y0 + $edge_gap}]
    foreach {lower upper} [lrange $line_banks 0 5] pair {0 1 2} {
        lmd_pair $lower $upper $lb_x0 [expr {$lb_y0 + $pair * (2 * $lb_height + $channel + $pair_gap)}] $lb_height $channel
    }
    set lb_east [lindex [lmd_box [lindex $line_banks 0]] 2]
    lmd_pair {*}[lrange $line_banks 6 7] [expr {$lb_east + $street}] \
        [expr {$core_y1 - $edge_gap - 2 * $lb_height - $channel}] $lb_height $channel
    set columns 1

    # Row table: facing pair in the north-east corner
    set table_channel 60.0
    lmd_pair {*}$table_banks [expr {$core_x1 - $edge_gap - $table_width}] \
        [expr {$core_y1 - $edge_gap - 2 * $table_height - $table_channel}] $table_height $table_channel

    # Background: facing pair on the east edge, on the FIFO pair behind a
    # street
    set background_x [expr {$core_x1 - $edge_gap - $background_width}]
    lmd_pair [lindex $background_banks 0] [lindex $background_banks 1] $background_x [expr {$fifo_top + $street}] \
        $table_height $background_channel
} else {
    # Two columns of two facing pairs above the FIFO pair's height, with
    # streets between the columns and between the pairs that hold
    # placement rows for repeaters. The column street is as wide as the
    # background pair in the north-east corner allows.
    set channel 100.0
    set street 72.0
    set lb_x0 [expr {$core_x0 + $edge_gap}]
    set lb_y0 [expr {$fifo_top + 20.0}]
    foreach {lower upper} $line_banks index {0 1 2 3} {
        set column [expr {$index / 2}]
        set pair [expr {$index % 2}]
        set x [expr {$lb_x0 + $column * ($lb_width + $street)}]
        set y [expr {$lb_y0 + $pair * (2 * $lb_height + $channel + $street)}]
        lmd_pair $lower $upper $x $y $lb_height $channel
    }
    set columns 2

    # Row table: side by side on the north edge at the west, pins down
    foreach table_name $table_banks index {0 1} {
        set x [expr {$core_x0 + $edge_gap + $index * ($table_width + $column_gap)}]
        lmd_place $table_name $x [expr {$core_y1 - $edge_gap - $table_height}] R0
    }

    # Background: facing pair in the north-east corner
    set background_x [expr {$core_x1 - $edge_gap - $background_width}]
    set background_y [expr {$core_y1 - $edge_gap - 2 * $table_height - $background_channel}]
    lmd_pair [lindex $background_banks 0] [lindex $background_banks 1] $background_x $background_y $table_height $background_channel
}

# The stack's edges and channels, from where the banks landed
set lb_x0 [tcl::mathfunc::min {*}[lmap bank $line_banks { lindex [lmd_box $bank] 0 }]]
set lb_y0 [tcl::mathfunc::min {*}[lmap bank $line_banks { lindex [lmd_box $bank] 1 }]]
set lb_east [tcl::mathfunc::max {*}[lmap bank $line_banks { lindex [lmd_box $bank] 2 }]]
set lb_north [tcl::mathfunc::max {*}[lmap bank $line_banks { lindex [lmd_box $bank] 3 }]]
set channels {}
foreach {lower upper} $line_banks {
    lassign [lmd_box $lower] x0 - x1 bottom
    lassign [lmd_box $upper] - top
    lappend channels [list $x0 $bottom $x1 $top]
}

# Keep cells a few microns off every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    $inst setPlacementStatus FIRM
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Revision E keeps every strip of rows between a macro and the core's
# edge free of cells. Such a strip opens to the rest of the core at its
# ends alone, so its cells reach their loads over the macro (design review,
# D5).
if {[lmd_rules_e]} {
    set edge_strip 20.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [lmd_box [$inst getName]] x0 y0 x1 y1
        set strips {}
        if {$x0 - $core_x0 < $edge_strip} { lappend strips [list $core_x0 [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] }
        if {$core_x1 - $x1 < $edge_strip} { lappend strips [list $x1 [expr {$y0 - $halo}] $core_x1 [expr {$y1 + $halo}]] }
        if {$y0 - $core_y0 < $edge_strip} { lappend strips [list [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] $y0] }
        if {$core_y1 - $y1 < $edge_strip} { lappend strips [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] $core_y1] }
        foreach strip $strips {
            lassign $strip sx0 sy0 sx1 sy1
            create_blockage -region [list [expr {max($sx0, $core_x0)}] [expr {max($sy0, $core_y0)}] \
                [expr {min($sx1, $core_x1)}] [expr {min($sy1, $core_y1)}]]
        }
    }
}

# Revision E holds the 60 um past each line-buffer channel's east end to
# 20% density in global placement. The capture registers' fan-out, the
# read-address registers and the pixel stream's registers all gather there,
# and filled those ends to 71-91% in E's first placement, against the plan's
# 60% for every pocket (design review, D7). At 50% the end of the lower
# pixel channel still came to 71%, and at 30% to 60.7%.
if {[lmd_rules_e]} {
    set end_depth 60.0
    foreach channel_box $channels {
        lassign $channel_box x0 bottom x1 top
        set end [odb::dbBlockage_create $block [expr {round(($x1 + $halo) * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round(($x1 + $halo + $end_depth) * $dbu)}] [expr {round($top * $dbu)}]]
        $end setMaxDensity 20.0
    }
}

# Revision D keeps Metal1 wires 0.3 um off every macro. A macro's Metal1
# blockage covers all of it, and the router spaced a wire from it by the
# narrow-line rule, 0.20 um under the background pair in D's first layout,
# where the deck asks 0.22 um beside a wide line (M1.e).
if {[llength $slot_pins] > 0 || [lmd_rules_e]} {
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set clear [expr {round(0.3 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $clear}]
        set y0 [expr {[$box yMin] - $clear}]
        set x1 [expr {[$box xMax] + $clear}]
        set y1 [expr {[$box yMax] + $clear}]
        odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
        odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
        odb::dbObstruction_create $block $metal1 $x0 [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block $metal1 [$box xMax] [$box yMin] $x1 [$box yMax]
    }
}

# Fence each line-buffer channel for its fixed cells alone: the capture
# registers and the macros' tie cells, which the placement stage puts at
# the pins, and the repeaters of nets that stay inside it. Everything else
# stays out, so that a channel carries only the wires that serve its two
# banks. Trials in the first layouts that let the placer use the channels
# put lanes, the window logic and buffer trees there, and global routing
# overflowed over the macros.
set index 0
foreach channel_box $channels {
    lassign $channel_box x0 bottom x1 top
    set region [odb::dbRegion_create $block line_buffer_channel_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($bottom + $halo) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($top - $halo) * $dbu)}]
    odb::dbGroup_create $region line_buffer_channel_$index
    incr index
}

if {$style in {column slot_column slot_east slot_north}} {
    # Keep the slivers of rows between the column and the core's west,
    # south and north edges free of cells: a cell there reaches nothing
    # but over a macro
    create_blockage -region [list $core_x0 $core_y0 $lb_x0 $core_y1]
    create_blockage -region [list $core_x0 $core_y0 [expr {$lb_east + $halo}] [expr {$lb_y0 - $halo}]]
    create_blockage -region [list $core_x0 [expr {$lb_north + $halo}] [expr {$lb_east + $halo}] $core_y1]

    # Pixel stream on the west edge at the two middle channels, whose wires
    # run east through them to the receiver beside the column
    lassign [lindex $channels 1] - bottom - top
    set_io_pin_constraint -region left:[expr {$bottom + 10}]-[expr {$top - 10}] -pin_names {pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_data[4] pix_data[5] pix_data[6] pix_data[7] pix_data[8] pix_data[9] pix_data[10] pix_data[11] pix_data[12] pix_data[13] pix_data[14] pix_data[15]}
    lassign [lindex $channels 2] - bottom - top
    set_io_pin_constraint -region left:[expr {$bottom + 10}]-[expr {$top - 10}] -pin_names {pix_data[16] pix_data[17] pix_data[18] pix_data[19] pix_data[20] pix_data[21] pix_data[22] pix_data[23] pix_data[24] pix_data[25] pix_data[26] pix_data[27] pix_data[28] pix_data[29] pix_data[30] pix_data[31] pix_valid pix_sof pix_eol}

    # Clock, reset and test on the south edge, midway between the column
    # and the FIFO pair, under the logic they reach
    set south_middle [expr {($lb_east + $fifo_x) / 2}]
} elseif {$style eq "slot_split"} {
    # Keep the slivers west and south of the column and north of the
    # fourth pair free of cells
    set column_east [lindex [lmd_box [lindex $line_banks 0]] 2]
    lassign [lmd_box [lindex $line_banks 7]] north_x0 - north_x1 north_top
    create_blockage -region [list $core_x0 $core_y0 $lb_x0 $core_y1]
    create_blockage -region [list $core_x0 $core_y0 [expr {$column_east + $halo}] [expr {$lb_y0 - $halo}]]
    create_blockage -region [list [expr {$north_x0 - $halo}] [expr {$north_top + $halo}] [expr {$north_x1 + $halo}] $core_y1]
    set south_middle [expr {($column_east + $fifo_x) / 2}]
} else {
    # Pixel stream on the west edge between the lower and upper channels
    set pixel_y0 [lindex [lindex $channels 0] 1]
    set pixel_y1 [lindex [lindex $channels 1] 3]
    set_io_pin_constraint -region left:$pixel_y0-$pixel_y1 -pin_names {pix_valid pix_sof pix_eol pix_data[*]}

    # Clock, reset and test on the south edge under the line buffer
    set south_middle [expr {($lb_x0 + $lb_east) / 2}]
}

# Point port on the east edge at the FIFO channel
set_io_pin_constraint -region right:[expr {$fifo_channel_y0 - 30}]-[expr {$fifo_channel_y1 + 30}] -pin_names {pt_valid pt_ready pt_data[*]}
set_io_pin_constraint -region bottom:[expr {$south_middle - 60}]-[expr {$south_middle + 60}] -pin_names {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}
if {[llength $slot_pins] > 0} {
    # Revision D: the pins of each edge keep C1's order and spacing in
    # clusters, and each cluster moves along its edge to the middle of its
    # window, on the track grid. Pixel clusters go to the second and third
    # channels from the south, the point port to the FIFO channel.
    lassign $order_die order_width order_height
    set windows [dict create \
        west [lmap index {1 2} { expr {([lindex $channels $index 1] + [lindex $channels $index 3]) / 2.0} }] \
        east [list [expr {($fifo_channel_y0 + $fifo_channel_y1) / 2.0}]] \
        south [list $south_middle]]
    set by_edge [dict create]
    foreach entry $slot_pins {
        lassign $entry name layer x y size
        if {$x < 1.0} {
            dict lappend by_edge west [list $y {*}$entry]
        } elseif {$x > $order_width - 1.0} {
            dict lappend by_edge east [list $y {*}$entry]
        } elseif {$y < 1.0} {
            dict lappend by_edge south [list $x {*}$entry]
        } else {
            error "floorplan: pin $name of [file tail $::env(LMD_PIN_ORDER_DEF)] is on the north edge"
        }
    }
    dict for {edge entries} $by_edge {
        set pitch [expr {$edge eq "south" ? 0.48 : 0.42}]
        set clusters {}
        set cluster {}
        set last ""
        foreach entry [lsort -real -index 0 $entries] {
            if {$last ne "" && [lindex $entry 0] - $last > 100.0} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $entry
            set last [lindex $entry 0]
        }
        lappend clusters $cluster
        if {[llength $clusters] != [llength [dict get $windows $edge]]} {
            error "floorplan: [llength $clusters] pin clusters on the $edge edge, [llength [dict get $windows $edge]] windows"
        }
        foreach cluster $clusters middle [dict get $windows $edge] {
            set first [lindex $cluster 0 0]
            set span [expr {[lindex $cluster end 0] - $first}]
            set shift [expr {round(($middle - $first - $span / 2.0) / $pitch) * $pitch}]
            puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $cluster] $edge \
                [expr {$first + $shift}] [expr {$first + $span + $shift}]]
            foreach entry $cluster {
                lassign $entry - name layer x y size
                switch $edge {
                    west { set location [list $x [expr {$y + $shift}]] }
                    east { set location [list [expr {$die_width - ($order_width - $x)}] [expr {$y + $shift}]] }
                    south { set location [list [expr {$x + $shift}] $y] }
                }
                place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
            }
        }
    }
    if {[llength $slot_pins] != [llength [$block getBTerms]]} {
        error "floorplan: [llength $slot_pins] pins in C1's order, [llength [$block getBTerms]] in the design"
    }
} elseif {$outline_def eq ""} {
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0
} else {
    foreach entry $outline_pins {
        lassign $entry name layer x y size
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    }
    if {[llength $outline_pins] != [llength [$block getBTerms]]} {
        error "floorplan: [llength $outline_pins] pins in the outline, [llength [$block getBTerms]] in the design"
    }
}

# Swap every flop for its scan twin
source $::env(FLOW_DIR)/scan_swap.tcl

lmd_hook floorplan_end
lmd_save 2_floorplan
