# Revision B1: the patch on revision B's routed layout

source $::env(FLOW_DIR)/common.tcl
lmd_read_libs
read_db $::env(ECO_START)
lmd_hook eco_b1_start
set block [ord::get_db_block]

# Connect one pin of a spare, of a base cell's free output or of a changed
# point to a new or a base net. A pin leaves its tie net or old net first.
set eco_new {}
set eco_grown {}
set eco_left {}
proc lmd_eco_connect {instance_name pin kind net_name} {
    global block eco_new eco_grown eco_left
    set inst [$block findInst $instance_name]
    if {$inst eq "NULL"} {
        error "eco_b1: no instance $instance_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco_b1: no base net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend eco_new $net
    } elseif {$kind eq "base"} {
        lappend eco_grown $net
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_b1: $instance_name has no pin $pin"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        $iterm disconnect
        lappend eco_left $old
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
}
source $::env(ECO_PATCH)

# Remove the nets that the patch leaves with no load, such as the spares'
# tie nets, so that no wire stays on them. The others that lost a pin are
# routed again.
set eco_cut {}
set removed 0
foreach net [lsort -unique $eco_left] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
        odb::dbNet_destroy $net
        incr removed
    } else {
        lappend eco_cut $net
    }
}
set grown {}
foreach net [lsort -unique $eco_grown] {
    if {$net ni $eco_cut} {
        lappend grown $net
    }
}
set eco_grown $grown
puts "eco_b1: [llength $eco_new] new nets, [llength $eco_grown] base nets gain pins, [llength $eco_cut] lose pins, $removed removed"

# List the nets for the hold of the other wires
foreach {name nets} [list eco_new $eco_new eco_grown $eco_grown eco_cut $eco_cut] {
    set listing [open $build/$name.txt w]
    foreach net $nets {
        puts $listing [$net getName]
    }
    close $listing
}
write_def $build/eco_patched.def
