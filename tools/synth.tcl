# Synthesis

set started [clock milliseconds]
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner, cells first so that they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} {
    set macros $::env(SRAM_MASTERS)
}
puts "synth: reading the slow corner libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Take wire loads from the technology, not from the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep one flip-flop type for the layout's scan swap. Scan flops, latches,
# three-state drivers and delay cells are left to later steps or never used.
# The pad library is not read, so no pad cell can be chosen.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_sighold sg13g2_lgcp_1
}

# Tie each constant output of the top apart, with no buffers between ports
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_thread_count $::env(THREADS)

# Read the RTL in the order of the file list
puts "synth: reading [llength $::env(RTL_FILES)] source files, top $top"
set include_options {}
if {[info exists ::env(RTL_INCLUDE)]} {
    foreach folder $::env(RTL_INCLUDE) {
        lappend include_options -include $folder
    }
}
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) {
        lappend define_options -define $name=1
    }
}
read_rtl -top $top {*}$include_options {*}$define_options {*}$::env(RTL_FILES)

# Keep every register of the RTL under its own name and value, so that the
# sign-off comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the cell report. Optimization still crosses their
# borders, and the small wrappers are flattened into their parents. Macro
# wrappers are flattened by name, because a kept wrapper gets buffer trees on
# the macro's tied pins.
set flatten {}
if {[info exists ::env(SYNTH_FLATTEN)]} {
    set channel [open $::env(SYNTH_FLATTEN) r]
    set flatten [split [string trim [read $channel]] \n]
    close $channel
}
if {[llength $flatten]} {
    set_keep_hierarchy -all -across -min_size 200 -as_named $flatten
} else {
    set_keep_hierarchy -all -across -min_size 200
}

# Constrain as in functional mode
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE func
puts "synth: reading [file tail $::env(SDC)] in mode $SIGNOFF_MODE"
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the instantiated clock gates, which the library marks dont_use,
# also where an enable turns out constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: keeping [llength $gates] instantiated clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Leave room for the scan mux that the layout adds ahead of every flop.
# sg13g2_sdfrbp_1 needs 0.13 to 0.17 ns more setup than sg13g2_dfrbp_1 at
# the slow corner.
set_path_margin -to [all_registers -data_pins] 0.18

puts "synth: mapping"
synthesize -stages $out_dir/stages

# Write the netlist flat, cells named by their instance path
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/cells.txt
report_results > $out_dir/timing.txt
report_checks -path_count 10 >> $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt

# Count cells by kept instance: the name up to its last kept border
proc instance_of {name} {
    set path [join [lrange [split $name /] 0 end-1] /]
    if {$path eq ""} {
        return (top)
    }
    return $path
}

foreach key {cells logic flops buffers ties macros} {
    set total($key) 0
}
set total(area) 0.0
set total(macro_area) 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    set unit [instance_of [get_full_name $cell]]
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set logic($unit) 0
        set flops($unit) 0
        set unit_area($unit) 0.0
    }
    incr total(cells)
    incr cells($unit)
    set total(area) [expr {$total(area) + $area}]
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
    if {[get_property $cell is_macro]} {
        incr total(macros)
        set total(macro_area) [expr {$total(macro_area) + $area}]
    } elseif {[string match sg13g2_tie* $master]} {
        incr total(ties)
    } elseif {[get_property $cell is_buffer]} {
        incr total(buffers)
    } else {
        incr total(logic)
        incr logic($unit)
        if {[string match sg13g2_*df* $master]} {
            incr total(flops)
            incr flops($unit)
        }
    }
}

# Write the cell report
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $out_dir/stats.txt w]
puts $report "Synthesis of $top at the slow corner (1.08 V, 125 C), mode func"
puts $report ""
puts $report [format "%-36s %8s %8s %8s %12s %12s" instance cells logic flops area_um2 logic_within]
foreach unit [lsort -dictionary [array names cells]] {
    set within $logic($unit)
    foreach other [array names logic] {
        if {[string first $unit/ $other] == 0} {
            incr within $logic($other)
        }
    }
    if {$unit eq "(top)"} {
        set within $total(logic)
    }
    puts $report [format "%-36s %8d %8d %8d %12.1f %12d" $unit $cells($unit) $logic($unit) $flops($unit) $unit_area($unit) $within]
}
puts $report ""
puts $report "Each row counts the cells of one kept instance outside the kept instances"
puts $report "below it, and logic_within adds those. Logic leaves out SRAM macros,"
puts $report "buffers and tie cells. Slacks marked ideal take ideal clocks and wires by"
puts $report "fan-out alone; the estimate at the end adds wires, the clock tree and port"
puts $report "buffers."
puts $report ""
puts $report [format "%-28s %12d" synth_cells [expr {$total(cells) - $total(macros)}]]
puts $report [format "%-28s %12d" logic_cells $total(logic)]
foreach key {flops buffers ties macros} {
    puts $report [format "%-28s %12d" $key $total($key)]
}
puts $report [format "%-28s %12.1f" area_um2 $total(area)]
puts $report [format "%-28s %12.1f" area_without_macros_um2 [expr {$total(area) - $total(macro_area)}]]
puts $report [format "%-28s %12.3f" worst_slack_ideal_ns [worst_slack -max]]
puts $report [format "%-28s %12.3f" total_negative_slack_ideal_ns [total_negative_slack -max]]
puts $report [format "%-28s %12.1f" runtime_s $seconds]
close $report
puts "synth: wrote $out_dir/$top.v and $out_dir/stats.txt in $seconds s"
