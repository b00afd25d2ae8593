# Clock tree queries

# Arrival of the clock's rising edge at a pin, at the slow corner: the
# late one, or the mean of early and late as the skew check takes it
proc lmd_clock_arrival {pin {which late}} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_full_name $pin]]
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> clock early late]} {
            if {[string is double -strict $late] && $which eq "late"} {
                return $late
            }
            if {[string is double -strict $late] && [string is double -strict $early]} {
                return [expr {($early + $late) / 2.0}]
            }
        }
    }
    error "read_clocks: no clock arrival at [get_full_name $pin]"
}

# Driver instance of a net, or "" for the clock port
proc lmd_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# True if a clock net is reached from the port through buffers alone, so
# that no clock gate stands between the root and a macro hung on it
proc lmd_free_clock_net {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [lmd_net_driver $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Loads on a net
proc lmd_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Center of an instance's pin in microns
proc lmd_iterm_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Free clock nets of the tree, each with its driver's arrival and place
proc lmd_free_tree_nets {block {which late}} {
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [lmd_net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        if {![lmd_free_clock_net $net]} continue
        set output [$driver findITerm X]
        set output_pin [get_pins -of_objects [sta::find_instance [string map {\\ ""} [$driver getName]]] -filter "direction == output"]
        lappend tree_nets [list $net [lmd_clock_arrival $output_pin $which] {*}[lmd_iterm_xy $output]]
    }
    return $tree_nets
}

# Clock pins of a macro's capture registers, the ends of timed paths from
# the read data of one port
proc lmd_capture_clock_pins {inst_name port} {
    set outputs {}
    foreach output [get_pins -of_objects [sta::find_instance $inst_name] -filter "direction == output"] {
        if {[string match "${port}_DOUT*" [get_name $output]]} {
            lappend outputs $output
        }
    }
    set clock_pins {}
    foreach path_end [find_timing_paths -from $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$path_end is_check]} continue
        set register [[get_property $path_end endpoint] instance]
        lappend clock_pins [get_pins -of_objects $register -filter "is_clock"]
    }
    return $clock_pins
}

# Clock arrivals of a macro's capture registers
proc lmd_capture_arrivals {inst_name port {which late}} {
    return [lmap clock_pin [lmd_capture_clock_pins $inst_name $port] { lmd_clock_arrival $clock_pin $which }]
}

# Read clock pins of the macros: port B of the two-port macros, the only
# port of the single-port ones. Revision E reads its single-port macros in
# two cycles, so they need no lead and stay where the tree put them.
proc lmd_read_clock_pins {block} {
    set two_cycle_reads [expr {[info exists ::env(LMD_RULES)] && $::env(LMD_RULES) eq "E"}]
    set read_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm B_CLK]
        if {$pin eq "NULL" && $two_cycle_reads} continue
        if {$pin eq "NULL"} {
            set pin [$inst findITerm A_CLK]
        }
        lappend read_pins $pin
    }
    return $read_pins
}
