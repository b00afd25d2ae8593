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

# Wire parasitics, tracks and layers
proc lmd_wire_setup {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# Give each cut layer the technology LEF's resistance again for extraction.
# The platform's wire settings give the vias a tenth of it, which made some
# long nets' slew a third of sign-off's.
proc lmd_cut_resistance {} {
    global platform
    set tech [ord::get_db_tech]
    set lef [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} {
                $db_layer setResistance $ohms
            }
        }
    }
    close $lef
}

# Extract the routed wires and read them at each corner. Sign-off times the
# slow corner with the rules' capacitance 12% up and the fast one 12% down
# (the unit in its parasitics files), so each corner gets a copy so scaled.
array set lmd_corner_scale {slow 1.12 fast 0.88 typ 1.0}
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

# Save a stage and its DEF
proc lmd_save {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
