# Hand-off views of one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read one corner alone, so that no view takes another corner's delays
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner].lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_files $corner].lib
}
read_db $build/8_final.odb
lmd_wire_setup
set ::clock_tree_built 1
set ::env(LMD_VIEWS) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/lmd_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name lmd_$corner $views/lmd_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef $views/lmd.lef
    write_verilog $views/lmd.v
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $::env(SDC_FILE)
        write_sdc $views/lmd_$mode.sdc
    }
}
puts "views: wrote the $corner views in $views"
