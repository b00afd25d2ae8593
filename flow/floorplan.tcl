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

set edge_gap 10.0
set receive_column 60.0
set channel 100.0
set pair_gap 40.0
set column_gap 20.0
set stack_gap 20.0
set lb_width 702.83
set lb_height 136.97

# Output FIFO: facing pair in the south-east corner
set fifo_banks [lmd_macros RM_IHPSG13_2P_256x32_c2_bm_bist *out_fifo*]
if {[llength $fifo_banks] != 2} {
    error "floorplan: expected 2 FIFO banks, found [llength $fifo_banks]"
}
set fifo_x [expr {$core_x1 - $edge_gap - $lb_width}]
lmd_place [lindex $fifo_banks 0] $fifo_x [expr {$core_y0 + $edge_gap}] MX
lmd_place [lindex $fifo_banks 1] $fifo_x [expr {$core_y0 + $edge_gap + $lb_height + $channel}] R0
set fifo_channel_y0 [expr {$core_y0 + $edge_gap + $lb_height}]
set fifo_channel_y1 [expr {$fifo_channel_y0 + $channel}]
set fifo_top [expr {$core_y0 + $edge_gap + 2 * $lb_height + $channel}]

# Line buffer: even banks in the west column, odd banks east of it, each
# column two facing pairs whose channels hold the capture registers. A
# corridor west of it brings the writes into the channels from the west,
# and read data leaves them to the east. The stack stands above the FIFO
# pair's height, because at the same height the FIFO closed the east end
# of the lower channel.
set lb_x0 [expr {$core_x0 + $receive_column}]
set lb_y0 [expr {$fifo_top + $stack_gap}]
set line_banks [lmd_macros RM_IHPSG13_2P_256x32_c2_bm_bist *line_buffer*]
if {[llength $line_banks] != 8} {
    error "floorplan: expected 8 line-buffer banks, found [llength $line_banks]"
}
foreach bank_name $line_banks bank [list 0 1 2 3 4 5 6 7] {
    set column [expr {$bank / 4}]
    set pair [expr {($bank % 4) / 2}]
    set upper [expr {$bank % 2}]
    set x [expr {$lb_x0 + $column * ($lb_width + $column_gap)}]
    set y [expr {$lb_y0 + $pair * (2 * $lb_height + $channel + $pair_gap) + $upper * ($lb_height + $channel)}]
    lmd_place $bank_name $x $y [expr {$upper ? "R0" : "MX"}]
}
# Take the stack's edges from where the banks landed, since the placer
# moves macros a little to put their pins on tracks
proc lmd_box {name} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set lb_x0 [lindex [lmd_box [lindex $line_banks 0]] 0]
set lb_east [lindex [lmd_box [lindex $line_banks 7]] 2]
set lb_north [lindex [lmd_box [lindex $line_banks 7]] 3]
set column_gap_x0 [lindex [lmd_box [lindex $line_banks 0]] 2]
set column_gap_x1 [lindex [lmd_box [lindex $line_banks 4]] 0]
set channel_y {}
foreach pair {0 1} {
    lappend channel_y [list [lindex [lmd_box [lindex $line_banks [expr {2 * $pair}]]] 3] \
        [lindex [lmd_box [lindex $line_banks [expr {2 * $pair + 1}]]] 1]]
}


# Row table: side by side on the north edge at the west, pins down
set table_banks [lmd_macros RM_IHPSG13_1P_256x32_c2_bm_bist *]
if {[llength $table_banks] != 2} {
    error "floorplan: expected 2 row-table macros, found [llength $table_banks]"
}
set table_width 416.64
set table_height 118.78
foreach table_name $table_banks index {0 1} {
    set x [expr {$core_x0 + $edge_gap + $index * ($table_width + $column_gap)}]
    lmd_place $table_name $x [expr {$core_y1 - $edge_gap - $table_height}] R0
}

# Background: facing pair in the north-east corner
set background_banks [lmd_macros RM_IHPSG13_1P_256x64_c2_bm_bist *]
if {[llength $background_banks] != 2} {
    error "floorplan: expected 2 background macros, found [llength $background_banks]"
}
set background_width 784.48
set background_channel 80.0
set background_x [expr {$core_x1 - $edge_gap - $background_width}]
lmd_place [lindex $background_banks 1] $background_x [expr {$core_y1 - $edge_gap - $table_height}] R0
lmd_place [lindex $background_banks 0] $background_x [expr {$core_y1 - $edge_gap - 2 * $table_height - $background_channel}] MX

# Keep cells a few microns off every macro
set halo 4.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    $inst setPlacementStatus FIRM
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the gaps inside the line-buffer stack, between its
# pairs and between its columns. Cells there can reach the channels only
# over the macros.
set stack_x1 [expr {$lb_east + $halo}]
set stack_y1 [expr {$lb_north + $halo}]
set pair_gap_y0 [lindex [lmd_box [lindex $line_banks 1]] 3]
set pair_gap_y1 [lindex [lmd_box [lindex $line_banks 2]] 1]
create_blockage -region [list [expr {$lb_x0 - $halo}] $pair_gap_y0 $stack_x1 $pair_gap_y1]
create_blockage -region [list $column_gap_x0 [expr {$lb_y0 - $halo}] $column_gap_x1 $stack_y1]

# Fence the line-buffer channels for their fixed cells alone: the capture
# registers and the macros' tie cells, which the placement stage puts at
# the pins. Everything else stays out, so that the channels carry only the
# wires that enter from the west and leave to the east. Trials that let
# the placer use them put lanes, the window logic and buffer trees there,
# and global routing overflowed over the macros.
foreach pair {0 1} {
    lassign [lindex $channel_y $pair] bottom top
    set region [odb::dbRegion_create $block line_buffer_channel_$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($lb_x0 * $dbu)}] [expr {round(($bottom + $halo) * $dbu)}] \
        [expr {round($lb_east * $dbu)}] [expr {round(($top - $halo) * $dbu)}]
    odb::dbGroup_create $region line_buffer_channel_$pair
}

# Keep the column west of the line buffer free of cells, as a corridor
# for the pixel inputs and the write nets on their way into the channels.
# A trial that fenced the stream receiver there crowded the corridor with
# its nets to the configuration above the stack.
create_blockage -region [list $core_x0 [expr {$lb_y0 - $halo}] [expr {$lb_x0 - $halo}] [expr {$lb_north + $halo}]]

# Pixel stream on the west edge beside the receive column, between the
# channels' heights
set pixel_y0 [expr {$lb_y0 + $lb_height}]
set pixel_y1 [expr {$pixel_y0 + 2 * $lb_height + 2 * $channel + $pair_gap}]
set_io_pin_constraint -region left:$pixel_y0-$pixel_y1 -pin_names {pix_valid pix_sof pix_eol pix_data[*]}

# Point port on the east edge at the FIFO channel
set_io_pin_constraint -region right:[expr {$fifo_channel_y0 - 30}]-[expr {$fifo_channel_y1 + 30}] -pin_names {pt_valid pt_ready pt_data[*]}

# Clock, reset and test on the south edge under the line buffer
set south_middle [expr {($lb_x0 + $lb_east) / 2}]
set_io_pin_constraint -region bottom:[expr {$south_middle - 60}]-[expr {$south_middle + 60}] -pin_names {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0

# Swap every flop for its scan twin
source $::env(FLOW_DIR)/scan_swap.tcl

lmd_hook floorplan_end
lmd_save 2_floorplan
