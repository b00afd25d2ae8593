# Macro wrapper paths

# Read the elaborated hierarchy, the top and the macro masters
lassign $argv source top target
set masters [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# List the instances of each module
set module ""
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {(?:^|\s)module\s+([^\s(]+)\s*\(} $statement -> name]} {
        set module $name
        set instances($module) {}
        continue
    }
    if {$module eq ""} continue
    regsub {^((end|endcase|endgenerate)\s+)+} $statement {} statement
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> master instance]} {
        if {$master in {module input output inout wire reg logic assign}} continue
        lappend instances($module) $master [string trimleft $instance \\]
    }
}

# Find the wrappers, which hold a macro directly
set wrappers {}
foreach {module list} [array get instances] {
    foreach {master instance} $list {
        if {$master in $masters} {
            dict set wrappers $module $instance
        }
    }
}

# Walk down from the top and keep the first path to each wrapper
set found {}
proc walk {module path} {
    global instances wrappers found
    if {![info exists instances($module)]} return
    foreach {master instance} $instances($module) {
        if {[dict exists $wrappers $master]} {
            if {![dict exists $found $master]} {
                dict set found $master [join [concat $path [list $instance.[dict get $wrappers $master]]] /]
            }
        } else {
            walk $master [concat $path [list $instance]]
        }
    }
}
walk $top {}

# Write one cell path a wrapper, kept levels joined by / as
# set_keep_hierarchy -as_named takes them
set channel [open $target w]
dict for {module path} $found {
    puts $channel $path
    puts "macro_wrappers: $module flattened by $path"
}
close $channel
