# Power grid

source $::env(FLOW_DIR)/common.tcl
lmd_open 2_floorplan
lmd_hook pdn_start

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which are the
# block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 stripes, tied to the
# TopMetal1 straps above. The macros' VDD! pins fill the 47 um nearest their
# pin edge and VDDARRAY! the 84 um beyond, and VSS! runs their full height.
# With the line buffer in two columns, signals cross the banks on Metal5,
# so there a stripe pair every 40 um (one VDD stripe over each band) leaves
# them more tracks than one every 20 um.
set sram_pitch 20.0
if {[info exists ::env(LMD_FLOORPLAN)] && $::env(LMD_FLOORPLAN) eq "streets"} {
    set sram_pitch 40.0
}

# Hold the macros' grid 3 um above and below each macro, 1 um inside the
# 4 um by which the floorplan cuts the rows. The builder keeps the core
# grid's vias about 0.25 um clear of that region, and at 4 um the first
# row's outer rail fell within that reach on five macros and got no via.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {4.0 3.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch $sram_pitch -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
lmd_hook pdn_end
lmd_save 3_pdn
