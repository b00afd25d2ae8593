# Hand-off views of one corner or one mode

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

# Leave the driving cell out of every view. The timing model would count it
# into each arc, and the written SDC would name the slow library.
set ::env(LMD_VIEWS) 1

# Write the constraints of one mode, with the port budgets taken against
# this layout's clock tree
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    write_sdc $views/lmd_$mode.sdc
    puts "views: wrote the $mode constraints in $views"
} else {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Extract the routed wires with the corner's RC, and keep the corner's
    # copy as its view
    set nominal $::env(VIEW_WORK)/$corner.spef
    lmd_extract_spef $nominal $corner
    file rename -force [file rootname $nominal]_$corner.spef $views/lmd_$corner.spef
    file delete $nominal
    read_spef $views/lmd_$corner.spef
    report_parasitic_annotation

    # Write the timing model of this corner
    write_timing_model -library_name lmd_$corner $views/lmd_$corner.lib
    report_worst_slack -max
    report_worst_slack -min

    # Write the corner-free views once, with the slow corner
    if {$corner eq "slow"} {
        write_abstract_lef $views/lmd.lef
        write_verilog $views/lmd.v
        write_verilog -include_pwr_gnd $views/lmd_pg.v
    }
    puts "views: wrote the $corner views in $views"
}
