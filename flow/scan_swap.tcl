# Scan flop swap

set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Rebuild each flop as its scan twin under the same name, with the same
# connections and the scan enable on SCE
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}
