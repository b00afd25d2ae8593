# Clock arrival and skew by register group

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_count 14
set groups {capture lane port other}
set group_titles {
    capture "line-buffer capture registers"
    lane    "lane registers"
    port    "port registers"
    other   "other flops"
    sram    "SRAM clock pins"
    lead    "line-buffer read clock ahead of its capture registers"
}
set lead_budget 0.4

# Read-clock window of revision C, held at the slow corner alone
set read_lead_min 0.15
set read_lead_max 0.40

# Revision E reads its two single-port macros in two cycles. Their clock
# pins sit in the tree with the registers, within the tree's 0.15 ns skew
# of the registers that launch their inputs at the slow corner.
set two_cycle_offset 0.15

proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "$what $path is missing"
    }
}

set def_path [expr {[info exists ::env(SKEW_DEF)] ? $::env(SKEW_DEF) : ""}]
set sdc_path [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/lmd.sdc"}]
set revision [expr {[info exists ::env(SKEW_REVISION)] ? $::env(SKEW_REVISION) : "A"}]
set macro_count [expr {$revision eq "E" ? 12 : 14}]
set out [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : ""}]
if {$out eq ""} {
    fail "SKEW_OUT names no output prefix"
}
need_file $def_path "routed DEF"
need_file $sdc_path "constraints"

# Pick each corner's Liberty, with the SRAMs' typical view where a corner has none
proc corner_libraries {corner} {
    global kit sram_masters cell_views sram_views
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
    set estimate 0
    foreach master $sram_masters {
        set path $kit/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
        if {![file isfile $path]} {
            set path $kit/sg13g2_sram/lib/${master}_[dict get $sram_views typ].lib
            set estimate 1
        }
        lappend files $path
    }
    return [list $files $estimate]
}

# Run one step in an openroad session of its own, keeping its log and
# showing its progress lines
proc session {step} {
    global out
    set ::env(SKEW_STEP) $step
    set log [open $out.$step.log w]
    set pipe [open "|openroad -exit -no_splash [info script] 2>@1" r]
    while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[string match "clock_skew:*" $line]} {
            puts "  $line"
        }
    }
    close $log
    if {[catch {close $pipe}]} {
        fail "the $step session failed, see $out.$step.log"
    }
}

# Parent session: extract once, then time each corner in a session of its own
if {![info exists ::env(SKEW_STEP)]} {
    file mkdir [file dirname $out]
    foreach corner [dict keys $cell_views] {
        foreach path [lindex [corner_libraries $corner] 0] {
            need_file $path "Liberty"
        }
    }
    if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
        need_file $::env(SKEW_SPEF) "SPEF"
        set ::env(SKEW_SPEF_GIVEN) 1
        puts "clock_skew: revision $revision, parasitics from $::env(SKEW_SPEF) at every corner"
    } else {
        puts "clock_skew: revision $revision, extracting $def_path"
        set ::env(SKEW_SPEF) $out.spef
        session extract
        foreach corner [dict keys $cell_views] {
            need_file ${out}_$corner.spef "extracted SPEF of the $corner corner"
        }
    }
    set spef $::env(SKEW_SPEF)

    set rows {}
    set notes {}
    foreach corner [dict keys $cell_views] {
        puts "clock_skew: revision $revision, $corner corner"
        session $corner
        set handle [open $out.$corner.csv r]
        foreach line [split [string trim [read $handle]] \n] {
            if {[string match "note,*" $line]} {
                lappend notes [string range $line 5 end]
            } else {
                lappend rows [split $line ,]
            }
        }
        close $handle
        file delete $out.$corner.csv
    }

    # Write the CSV
    set handle [open $out.csv w]
    puts $handle "revision,corner,group,pin,pins,min_ns,mean_ns,max_ns,skew_ns"
    foreach row $rows {
        puts $handle [join [linsert $row 0 $revision] ,]
    }
    close $handle

    # Write the table
    set handle [open $out.txt w]
    puts $handle "Clock arrival at the clock pins, revision $revision, functional mode (ns)"
    puts $handle "Layout $def_path, parasitics $spef[expr {[info exists ::env(SKEW_SPEF_GIVEN)] ? "" : ", with the LEF's via resistance and each corner's capacitance scaling (1.12 slow, 1.0 typical, 0.88 fast)"}]"
    puts $handle "Each pin's arrival is midway between its early and late arrival of the active edge."
    puts $handle "Skew is the latest less the earliest arrival in the group."
    puts $handle "A flop can be in more than one of the first three groups, and other flops are in none."
    foreach note $notes {
        puts $handle $note
    }
    foreach corner [dict keys $cell_views] {
        puts $handle ""
        puts $handle [format "%-4s  %-58s %5s %7s %7s %7s %7s" $corner "group or SRAM clock pin" pins min mean max skew]
        foreach row $rows {
            lassign $row row_corner group pin count low mean high skew
            if {$row_corner ne $corner || $group in {lead read single}} continue
            if {$pin eq ""} {
                puts $handle [format "%-4s  %-58s %5s %7s %7s %7s %7s" "" [dict get $group_titles $group] $count $low $mean $high $skew]
            } else {
                puts $handle [format "%-4s  %-58s %5s %7s %7s" "" "  $pin" "" "" $mean]
            }
        }
    }
    set misses {}
    if {$revision eq "E"} {
        set sram_count 10
    }
    if {$revision in {C E}} {

        # Hold every SRAM's read clock inside the window at the slow corner.
        # The other corners are shown only, since the lead scales with the
        # delay of the tree.
        puts $handle ""
        puts $handle "SRAM read clock ahead of its own capture registers (ns): the plan's window for revision C is $read_lead_min to $read_lead_max at the slow corner."
        puts $handle "The typical and fast corners are shown and not held to the window."
        puts $handle [format "%-4s  %-58s %5s %7s %7s %7s" corner "read clock pin" flops least mean most]
        set checked 0
        foreach row $rows {
            lassign $row row_corner group pin count low mean high skew
            if {$group ne "read"} continue
            puts $handle [format "%-4s  %-58s %5s %7s %7s %7s" $row_corner $pin $count $low $mean $high]
            if {$row_corner ne "slow"} continue
            incr checked
            if {![string is integer -strict $count] || $count < 1} {
                lappend misses "$pin has no capture register"
            } elseif {![string is double -strict $low] || ![string is double -strict $high]} {
                lappend misses "unreadable lead at $pin: $low to $high"
            } elseif {$low < $read_lead_min || $high > $read_lead_max} {
                lappend misses "read clock outside the window $read_lead_min to $read_lead_max, slow $pin: $low to $high ns"
            }
        }
        if {$checked != $sram_count} {
            lappend misses "$checked SRAM read clocks with leads at the slow corner, not $sram_count"
        }

        # Spread of each macro's capture registers, the width that its read
        # clock must fit into the window
        puts $handle ""
        puts $handle "Spread of each SRAM's capture registers (ns): the latest less the earliest clock arrival."
        puts $handle [format "%-4s  %-58s %5s %7s" corner "read clock pin" flops spread]
        foreach row $rows {
            lassign $row row_corner group pin count low mean high skew
            if {$group ne "read"} continue
            puts $handle [format "%-4s  %-58s %5s %7.3f" $row_corner $pin $count [expr {$high - $low}]]
        }

        # Revision E's single-port macros, read in two cycles
        if {$revision eq "E"} {
            puts $handle ""
            puts $handle "Registers that launch a single-port SRAM's inputs against its clock (ns): revision E's plan keeps them within $two_cycle_offset either way at the slow corner."
            puts $handle [format "%-4s  %-58s %5s %7s %7s %7s" corner "clock pin" flops least mean most]
            set single 0
            foreach row $rows {
                lassign $row row_corner group pin count low mean high skew
                if {$group ne "single"} continue
                puts $handle [format "%-4s  %-58s %5s %7s %7s %7s" $row_corner $pin $count $low $mean $high]
                if {$row_corner ne "slow"} continue
                incr single
                if {![string is double -strict $low] || ![string is double -strict $high]} {
                    lappend misses "unreadable offset at $pin: $low to $high"
                } elseif {$low < -$two_cycle_offset || $high > $two_cycle_offset} {
                    lappend misses "single-port clock outside $two_cycle_offset ns of its launching registers, slow $pin: $low to $high ns"
                }
            }
            if {$single != 2} {
                lappend misses "$single single-port SRAM clocks at the slow corner, not 2"
            }
        }
    } else {

        # The plan's read budget: each bank's read clock no later than any of
        # its capture registers, and at most 0.4 ns ahead of them
        puts $handle ""
        puts $handle "Line-buffer read clock ahead of its own 32 capture registers (ns): the plan wants 0 to $lead_budget."
        puts $handle [format "%-4s  %-58s %7s %7s %7s" corner bank least mean most]
        foreach row $rows {
            lassign $row row_corner group pin count low mean high skew
            if {$group ne "lead"} continue
            puts $handle [format "%-4s  %-58s %7s %7s %7s" $row_corner $pin $low $mean $high]
            if {$low < 0.0 || $high > $lead_budget} {
                lappend misses "read clock outside the budget, $row_corner $pin: $low to $high ns"
            }
        }
    }
    close $handle
    puts "clock_skew: wrote $out.txt and $out.csv"
    set handle [open $out.txt r]
    while {[gets $handle line] >= 0} {
        puts $line
    }
    close $handle
    foreach miss $misses {
        puts "clock_skew: FAIL $miss"
    }
    if {[llength $misses]} {
        exit 1
    }
    puts "CLOCK SKEW PASS"
    exit 0
}

# Read the technology, cells and SRAMs
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Extraction session: the routed wires with the kit's rules, the technology
# LEF's via resistance and sign-off's capacitance scaling, one copy a corner
# (the flow's lmd_extract_spef)
if {$::env(SKEW_STEP) eq "extract"} {
    if {![info exists ::env(BUILD_DIR)]} {
        set ::env(BUILD_DIR) [file dirname $out]
    }
    source [file join [file dirname [info script]] .. flow common.tcl]
    read_def $def_path
    lmd_extract_spef $::env(SKEW_SPEF) [dict keys $cell_views]
    puts "clock_skew: wrote $::env(SKEW_SPEF) and a copy for each corner"
    exit 0
}

# Corner session: one corner's Liberty alone, so that no delay mixes corners
set corner $::env(SKEW_STEP)
lassign [corner_libraries $corner] libraries estimate
foreach path $libraries {
    read_liberty $path
}
read_def $def_path
set corner_spef [file rootname $::env(SKEW_SPEF)]_$corner.spef
if {[info exists ::env(SKEW_SPEF_GIVEN)]} {
    set corner_spef $::env(SKEW_SPEF)
}
need_file $corner_spef "SPEF of the $corner corner"
read_spef $corner_spef
set ::env(SIGNOFF_MODE) func
set ::env(LMD_REVISION) $revision
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# Check that every loaded net has parasitics. The extraction leaves out
# drivers with no load (free Q_N pins, unused SRAM outputs), so only a loaded
# net without parasitics fails.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "unparsed annotation report: [string range $text 0 200]"
}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "unparsed annotation report: no pin $name"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        fail "net of $name has loads and no parasitics"
    }
}
puts "clock_skew: $corner: parasitics on every loaded net ($unannotated drivers without loads)"

# Find the SRAMs and the line-buffer banks among them
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ ""} [$inst getName]]
    }
}
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] SRAM macros, not $macro_count"
}
set banks [lsearch -all -inline -glob $macros *.u_line_buffer.*]
if {![llength $banks]} {
    fail "no line-buffer bank among the SRAMs"
}

# Take the capture registers as the endpoints of the banks' read data
set capture {}
foreach name $banks {
    set outputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
    foreach path_end [find_timing_paths -from $outputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_check]} {
            dict set capture [get_full_name [[get_property $path_end endpoint] instance]] 1
        }
    }
}

# Take the port registers as the ends of checked paths from the inputs and
# the starts of output paths. The reset's paths carry only a maximum delay.
set port {}
foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_check]} {
        dict set port [get_full_name [[get_property $path_end endpoint] instance]] 1
    }
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[$path_end is_output_delay] && ![$start is_top_level_port]} {
        dict set port [get_full_name [$start instance]] 1
    }
}

# Read each register's arrival of its active edge from the timer's report
set clock_edges {}
foreach clock [all_clocks] {
    set waveform [$clock waveform]
    dict set clock_edges "[get_name $clock] ^" [sta::time_sta_ui [lindex $waveform 0]]
    dict set clock_edges "[get_name $clock] v" [sta::time_sta_ui [lindex $waveform 1]]
}
set arrival {}
set register_arrival {}
set clocked_macros {}
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_full_name [$pin instance]]
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found ""
    foreach line [split [string trim $text] \n] {
        if {[string trim $line] eq ""} continue

        # Skip an arrival that no clock carries, as on an unclocked pin
        if {[regexp {^r \S+ f \S+$} [string trim $line]]} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
            fail "unparsed arrival report at $name: $line"
        }
        if {[string is double -strict $early] && [string is double -strict $late]} {
            set found [expr {($early + $late) / 2.0 - [dict get $clock_edges "$clock $edge"]}]
        }
    }
    if {$found eq ""} {
        fail "register $cell is unclocked: no clock edge reaches $name"
    }
    if {$cell in $macros} {
        dict set arrival sram $name $found
        dict set clocked_macros $cell 1
        continue
    }
    incr register_count
    dict set register_arrival $cell $found
    set member 0
    if {[dict exists $capture $cell]} {
        dict set arrival capture $name $found
        set member 1
    }
    if {[string match *.u_lane.* $cell]} {
        dict set arrival lane $name $found
        set member 1
    }
    if {[dict exists $port $cell]} {
        dict set arrival port $name $found
        set member 1
    }
    if {!$member} {
        dict set arrival other $name $found
    }
}
puts "clock_skew: $corner: $register_count flops and [expr {[dict exists $arrival sram] ? [dict size [dict get $arrival sram]] : 0}] SRAM clock pins timed"

# Check the groups and the SRAMs' clock pins
foreach group [concat $groups sram] {
    if {![dict exists $arrival $group]} {
        fail "no [dict get $group_titles $group] found"
    }
}
set sram_pins [dict get $arrival sram]
if {[dict size $sram_pins] < $macro_count} {
    fail "[dict size $sram_pins] SRAM clock pins, fewer than $macro_count"
}
foreach name $macros {
    if {![dict exists $clocked_macros $name]} {
        fail "SRAM $name has no timed clock pin"
    }
}

# Write this corner's rows for the parent session
proc row {corner group pin times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [join [list $corner $group $pin [llength $times] \
        [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]] ,]
}
set handle [open $out.$corner.csv w]
puts $handle "note,Liberty at the $corner corner: [join [lmap path $libraries {file tail $path}] {, }]."
if {$estimate} {
    puts $handle "note,Estimate: the $corner corner uses the SRAMs' typical view."
}
foreach group [concat $groups sram] {
    set pins [dict get $arrival $group]
    puts "clock_skew: $corner: [dict get $group_titles $group], [dict size $pins] pins"
    puts $handle [row $corner $group "" [dict values $pins]]
}
foreach name [lsort -dictionary [dict keys $sram_pins]] {
    puts $handle [row $corner sram $name [list [dict get $sram_pins $name]]]
}

# Revision C: how far every SRAM's read clock runs ahead of its capture
# registers, taken as the flow takes them from the read-data pins
if {$revision in {C E}} {
    foreach name [lsort -dictionary $macros] {
        set pins [get_pins -of_objects [sta::find_instance $name]]
        set port A
        set read_group read
        if {"B_CLK" in [lmap pin $pins {get_name $pin}]} {
            set port B
        } elseif {$revision eq "E"} {
            set read_group single
        }
        set clock_pin $name/${port}_CLK
        if {![dict exists $sram_pins $clock_pin]} {
            fail "no arrival at $clock_pin"
        }
        set outputs {}
        foreach pin $pins {
            if {[string match "${port}_DOUT*" [get_name $pin]]} {
                lappend outputs $pin
            }
        }
        if {![llength $outputs]} {
            fail "$name has no ${port}_DOUT pins"
        }

        # Collect the capture registers and their leads. A single-port macro
        # of revision E is held against the registers that launch its
        # inputs instead, whose one-cycle paths and input hold its clock
        # sets; its two-cycle read has time to spare.
        set registers {}
        if {$read_group eq "single"} {
            set inputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"]
            foreach path_end [find_timing_paths -to $inputs -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set start [get_property $path_end startpoint]
                if {[$path_end is_check] && ![$start is_top_level_port]} {
                    dict set registers [get_full_name [$start instance]] 1
                }
            }
            if {![dict size $registers]} {
                fail "$name has no register launching its inputs"
            }
        } else {
            foreach path_end [find_timing_paths -from $outputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[$path_end is_check]} {
                    dict set registers [get_full_name [[get_property $path_end endpoint] instance]] 1
                }
            }
        }
        if {![dict size $registers]} {
            fail "$name has no capture register on its ${port}_DOUT pins"
        }
        set leads {}
        foreach register [dict keys $registers] {
            if {![dict exists $register_arrival $register]} {
                fail "capture register $register of $name has no clock arrival"
            }
            lappend leads [expr {[dict get $register_arrival $register] - [dict get $sram_pins $clock_pin]}]
        }
        puts "clock_skew: $corner: $clock_pin, [llength $leads] capture registers"
        puts $handle [row $corner $read_group $clock_pin $leads]
    }
} else {

    # How far each bank's read clock runs ahead of its own capture registers
    foreach bank [lsort -dictionary $banks] {
        if {![regexp {g_bank\[(\d+)\]} $bank -> index]} {
            fail "unparsed bank name $bank"
        }
        set clock_pin $bank/B_CLK
        if {![dict exists $sram_pins $clock_pin]} {
            fail "no arrival at $clock_pin"
        }
        set leads {}
        dict for {name time} [dict get $arrival capture] {
            if {[string match "u_fetch.u_line_buffer.captured\\\[$index\\\]*" $name]} {
                lappend leads [expr {$time - [dict get $sram_pins $clock_pin]}]
            }
        }
        if {[llength $leads] != 32} {
            fail "bank $index has [llength $leads] capture registers, not 32"
        }
        puts $handle [row $corner lead $bank $leads]
    }
}
close $handle
