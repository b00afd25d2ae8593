# Libraries and design setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design_top lmd
set build $::env(BUILD_DIR)
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
if {[info exists ::env(LMD_SRAM_MASTERS)] && $::env(LMD_SRAM_MASTERS) ne ""} {
    set sram_masters $::env(LMD_SRAM_MASTERS)
}

# Revision E's own rules of the layout: its floorplan check's findings of
# revision D (streets, pockets, scan-enable leaves) and the capture groups
# of the read clocks
proc lmd_rules_e {} {
    return [expr {[info exists ::env(LMD_RULES)] && $::env(LMD_RULES) eq "E"}]
}

# Read the technology, cells and macros
proc lmd_read_lefs {} {
    global platform kit sram_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# Read Liberty for the slow and fast corners
proc lmd_read_libs {} {
    global kit sram_masters
    define_corners slow fast
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
}

# Sign-off times the slow corner with the extraction rules' capacitance 12%
# up and the fast one 12% down (the unit in its parasitics files)
array set lmd_corner_scale {slow 1.12 fast 0.88 typ 1.0}

# Wire parasitics, tracks and layers. The placement and global-routing
# estimates take the platform's layer values at each corner with sign-off's
# capacitance scaling and the technology LEF's via resistance, so
# that they and the extraction after routing are the ones sign-off uses.
proc lmd_wire_setup {} {
    global platform lmd_corner_scale
    source $platform/setRC.tcl
    set cuts [lmd_lef_cut_resistance]
    set corners {}
    foreach corner [sta::corners] {
        if {[info exists lmd_corner_scale([$corner name])]} {
            lappend corners [$corner name]
        }
    }
    set settings [open $platform/setRC.tcl]
    while {[gets $settings line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
            foreach corner $corners {
                set_layer_rc -corner $corner -layer $layer -resistance $ohms \
                    -capacitance [expr {$farads * $lmd_corner_scale($corner)}]
            }
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
            foreach corner $corners {
                set_wire_rc -corner $corner $kind -resistance $ohms \
                    -capacitance [expr {$farads * $lmd_corner_scale($corner)}]
            }
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance} $line -> via]} {
            if {![dict exists $cuts $via]} {
                error "lmd_wire_setup: no resistance for $via in the technology LEF"
            }
            foreach corner $corners {
                set_layer_rc -corner $corner -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}]
            }
        }
    }
    close $settings
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# Resistance of each cut layer in the technology LEF, in ohms
proc lmd_lef_cut_resistance {} {
    global platform
    set cuts {}
    set lef [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $lef
    return $cuts
}

# Give each cut layer the technology LEF's resistance again for extraction.
# The platform's wire settings give the vias a tenth of it, which made some
# long nets' slew a third of sign-off's.
proc lmd_cut_resistance {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lmd_lef_cut_resistance] {
        set db_layer [$tech findLayer $layer]
        if {$db_layer ne "NULL"} {
            $db_layer setResistance $ohms
        }
    }
}

# Extract the routed wires and read them at each corner. Sign-off times the
# slow corner with the rules' capacitance 12% up and the fast one 12% down
# (the unit in its parasitics files), so each corner gets a copy so scaled.
proc lmd_extract_spef {spef corners} {
    global platform lmd_corner_scale
    lmd_cut_resistance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        set source [open $spef]
        set copy [open [file rootname $spef]_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $lmd_corner_scale($corner) PF"
            }
            puts $copy $line
        }
        close $source
        close $copy
    }
}

# Longest wire that repair leaves between a driver and its loads. The
# weakest driver that repair leaves on a net is about a sg13g2_buf_1,
# whose output slews 6.2 ns/pF at the slow corner; on Metal3 at that corner
# (1.54 ohm/um, 0.205 fF/um) it reaches 0.6 ns, revision B's 0.8 ns less a
# quarter, at 400 um (the plan, section Repair targets, gives the sum).
set lmd_max_wire_length 400

# Slew margin of repair in revision A's placement, tree and global-routing
# stages, in percent of the 0.8 ns that the layout constraints set
set lmd_slew_margin 20

# Cells the layout must not pick
set lmd_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dlhq_1 sg13g2_IOPad*}

# Open a saved stage
proc lmd_open {stage} {
    global build design_top
    lmd_read_libs
    read_db $build/$stage.odb
    lmd_wire_setup
    lmd_read_sdc
}

# Read the merged layout constraints
proc lmd_read_sdc {} {
    read_sdc $::env(SDC_FILE)

    # Repair slew against the second revision's 0.8 ns, so that its ECO is
    # spent on hold. The sign-off constraints keep 1.2 ns.
    set_max_transition 0.8 [current_design]
}

# Hook for the tool's own commands
proc lmd_hook {stage} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$stage.tcl]} {
        source $::env(HOOK_DIR)/$stage.tcl
    }
}

# Put a fixed cell into the fence whose region holds it, if any
proc lmd_join_fence {inst} {
    set box [$inst getBBox]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Boxes (dbu) of the line-buffer channel fences, in index order
proc lmd_channel_boxes {} {
    set boxes {}
    foreach group [lsort -dictionary [lmap group [[ord::get_db_block] getGroups] { $group getName }]] {
        if {![string match line_buffer_channel_* $group]} continue
        set region [[[ord::get_db_block] findGroup $group] getRegion]
        set boundary [lindex [$region getBoundaries] 0]
        lappend boxes [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
    return $boxes
}

# Index of the channel in boxes that holds a point (dbu), with 6 um of
# reach beyond its long edges for the banks' pins, or -1
proc lmd_channel_of {boxes x y} {
    set reach [expr {round(6.0 * [[ord::get_db_block] getDefUnits])}]
    set index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} {
            return $index
        }
        incr index
    }
    return -1
}

# Save a stage and its DEF
proc lmd_save {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
