# Netlist of a layout stage

source $::env(FLOW_DIR)/common.tcl

foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "netlist_from_def: FAIL $name names no file"
        exit 1
    }
}
if {![file isfile $::env(NETLIST_DEF)]} {
    puts "netlist_from_def: FAIL $::env(NETLIST_DEF) is missing"
    exit 1
}

# Read the layout and write its cells and nets by their layout names
lmd_read_lefs
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist_from_def: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"
