# Worst paths by group at the slow corner

# Take the routed layout from WORST_PATHS_DEF, so that the same report can
# be made on any build. The DEF is read rather than the database, because
# the router writes a database schema newer than openroad reads. The report
# and the SPEF go beside it.
if {![info exists ::env(WORST_PATHS_DEF)] || ![file exists $::env(WORST_PATHS_DEF)]} {
    puts "worst_paths: FAIL set WORST_PATHS_DEF to a routed DEF"
    exit 1
}
set def_path [file normalize $::env(WORST_PATHS_DEF)]
set out_dir [file dirname $def_path]
set stem [file rootname [file tail $def_path]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set project [file dirname [file dirname [file normalize [info script]]]]
set path_count 5

# Read the slow corner alone
puts "worst_paths: reading the slow corner and $def_path"
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $def_path

# Extract the routed wires with OpenROAD's extraction
puts "worst_paths: extracting parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/${stem}_worst_paths.spef
read_spef $out_dir/${stem}_worst_paths.spef

# List the drivers left without parasitics. In the routed A they are all
# unconnected outputs (Q_N of flops, unused SRAM A_DOUT pins).
report_parasitic_annotation

# Read the functional mode's constraints against the built clock tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/lmd.sdc
set_propagated_clock [all_clocks]

# Tell the SRAM macros by their masters, since their Liberty does not mark
# them as macros
proc is_sram {cell} {
    string match RM_IHPSG13_* [get_property $cell ref_name]
}

# Split a path's data delay into cell and wire parts
proc path_parts {path_end} {
    set parts [dict create cell 0.0 wire 0.0 cells 0]
    set previous ""
    set driven_port 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        dict set parts arrival $arrival
        if {$previous eq ""} {
            dict set parts start $arrival
            set previous $arrival
            set driven_port [expr {[get_property $pin is_port] && [get_property $pin direction] eq "input"}]
            continue
        }
        set step [expr {$arrival - $previous}]
        set previous $arrival

        # Count the input port's driving cell, which the step after the
        # port holds, as a cell
        if {$driven_port || ([get_property $pin direction] eq "output" && ![get_property $pin is_port])} {
            dict set parts cell [expr {[dict get $parts cell] + $step}]
            if {!$driven_port} {
                dict incr parts cells
            }
        } else {
            dict set parts wire [expr {[dict get $parts wire] + $step}]
        }
        set driven_port 0
    }
    return $parts
}

# Describe each path at once, because the next search frees its path ends
proc describe {path_ends} {
    set found {}
    foreach path_end $path_ends {
        set parts [path_parts $path_end]
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        sta::with_output_to_variable text [list sta::report_path_end $path_end]
        set clocks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
        set launch [expr {[llength $clocks] == 4 ? [lindex $clocks 1] : 0.0}]
        set capture [expr {[llength $clocks] == 4 ? [lindex $clocks 3] : 0.0}]
        set check 0.0
        regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:library setup time|output external delay)} $text -> check
        set line [format "%7.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %5d  %s -> %s" \
            $slack $launch [expr {[dict get $parts start] - $launch}] [dict get $parts cell] \
            [dict get $parts wire] $capture [expr {-$check}] [dict get $parts cells] $start $end]
        lappend found [list $slack $end $line $text]
    }
    return $found
}

# Print the worst path to each of the group's worst endpoints, as a table
# and in full
proc report_group {name paths} {
    global report path_count
    set best {}
    foreach path [lsort -real -index 0 $paths] {
        set end [lindex $path 1]
        if {![dict exists $best $end]} {
            dict set best $end $path
        }
    }
    set worst [lrange [dict values $best] 0 [expr {$path_count - 1}]]
    if {[llength $worst] == 0} {
        puts "worst_paths: FAIL group $name matched no path"
        exit 1
    }
    puts $report "\n== $name\n"
    puts $report [format "%7s %6s %6s %6s %6s %6s %6s %5s  %s -> %s" \
        slack launch start cell wire capture check cells startpoint endpoint]
    foreach path $worst {
        puts $report [lindex $path 2]
    }
    foreach path $worst {
        puts $report "\n[lindex $path 3]"
    }
    puts "worst_paths: $name, worst slack [format %.3f [lindex $worst 0 0]] ns"
}

# Select the endpoints and startpoints of each group
proc registers_in {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[is_sram $cell]} continue
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}
set line_banks {}
foreach cell [get_cells *] {
    if {[is_sram $cell] && [string match *line_buffer* [get_full_name $cell]]} {
        lappend line_banks $cell
    }
}
set read_pins [get_pins -of_objects $line_banks -filter "direction == output"]
set lane_registers [registers_in {u_fetch.* u_ridge.* u_threshold.*}]
set setup_registers [registers_in {u_row_setup.*}]
puts "worst_paths: [llength $line_banks] line-buffer banks, [llength $lane_registers] lane, fetch, ridge and threshold registers, [llength $setup_registers] row setup registers"

# Find the worst paths of each group
set report_path $out_dir/${stem}_worst_paths.rpt
set report [open $report_path w]
puts $report "Worst setup paths of $def_path, mode func, slow corner (1.08 V, 125 C), OpenROAD extraction"
puts $report "Columns in ns: launch and capture are the clock network delays, start the clock to"
puts $report "output (the access time at an SRAM) or the input delay, cell and wire the data path's"
puts $report "cell and net delays (an input port's driving cell counts as a cell), check the setup"
puts $report "time or the output delay."
sta::set_report_path_digits 3
set options [list -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]

report_group "all endpoints" [describe [find_timing_paths {*}$options]]
report_group "SRAM read to capture" [describe [find_timing_paths {*}$options -through $read_pins]]

# Compare each bank's clock with its capture registers' on its worst read
puts $report "\n== line-buffer banks, worst read of each\n"
puts $report [format "%7s %6s %6s %6s %6s %6s %6s %5s  %s -> %s" \
    slack launch start cell wire capture check cells startpoint endpoint]
foreach bank $line_banks {
    set pins [get_pins -of_objects $bank -filter "direction == output"]
    set path [lindex [describe [find_timing_paths -path_delay max -through $pins]] 0]
    puts $report [lindex $path 2]
}
puts "worst_paths: line-buffer banks, one read each"

report_group "lane datapath" [describe [find_timing_paths {*}$options -from $lane_registers -to $lane_registers]]
set paths [describe [find_timing_paths {*}$options -to $setup_registers]]
lappend paths {*}[describe [find_timing_paths {*}$options -from $setup_registers]]
report_group "row setup" $paths
report_group "row setup, register to register" [describe [find_timing_paths {*}$options -from $setup_registers -to $setup_registers]]
set outputs [describe [find_timing_paths {*}$options -to [get_ports {pt_valid pt_data[*]}]]]
set paths [concat $outputs [describe [find_timing_paths {*}$options -from [get_ports pt_ready]]]]
report_group "point port" $paths
report_group "point port, outputs" $outputs
report_group "pixel input" [describe [find_timing_paths {*}$options -from [get_ports {pix_valid pix_sof pix_eol pix_data[*]}]]]
close $report
puts "worst_paths: wrote $report_path"
