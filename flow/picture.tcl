# Layout picture

source $::env(FLOW_DIR)/common.tcl
lmd_read_lefs
read_def $::env(PICTURE_DEF)

# Leave the wires and supply straps out of the picture, so that the cells
# and macros show. The design read here is thrown away.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
# Keep only the standard cells that a pattern names, such as the spares
if {[info exists ::env(PICTURE_KEEP)] && $::env(PICTURE_KEEP) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_KEEP) [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
