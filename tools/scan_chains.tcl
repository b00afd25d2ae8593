# Scan chain tracing

# Read the netlist, the bench's include and the stitch order if there is one
lassign $argv source target order_file
set chain_count 8

set channel [open $source r]
set text [read $channel]
close $channel

# Read instances and assigns; nets keep their spelling, escaped or not
set statements [split $text ";"]
set scan_flops {}
set plain_flops {}
foreach statement $statements {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target_net source_net]} {
        lappend loads($source_net) [list assign $target_net]
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} continue
    if {![string match sg13g2_* $master]} continue
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
        dict set pins $pin $net
        lappend loads($net) [list $instance $pin]
    }
    set cell($instance) [list $master $pins]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $instance
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops $instance
    }
}
puts "scan_chains: [llength $scan_flops] scan flops, [llength $plain_flops] plain flops"

# Find where a net leads on the scan path: the next SCD pin or the chain's
# output port, through buffers and inverters, with the inversions counted
proc next_hops {net parity output_port} {
    global loads cell
    set hops {}
    set queue [list [list $net $parity]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq $output_port} {
            lappend hops [list port $output_port $parity]
        }
        if {![info exists loads($net)]} continue
        foreach load $loads($net) {
            lassign $load instance pin
            if {$instance eq "assign"} {
                lappend queue [list $pin $parity]
                continue
            }
            lassign $cell($instance) master pins
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend hops [list flop $instance $parity]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A" && [dict exists $pins X]} {
                lappend queue [list [dict get $pins X] $parity]
            } elseif {[string match sg13g2_inv_* $master] && $pin eq "A" && [dict exists $pins Y]} {
                lappend queue [list [dict get $pins Y] [expr {!$parity}]]
            }
        }
    }
    return $hops
}

# Walk each chain
set errors 0
set chained {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output_port "scan_out\[$chain\]"
    set members {}
    set hops [next_hops "scan_in\[$chain\]" 0 $output_port]
    set output_parity ""
    while {1} {
        if {[llength $hops] != 1} {
            puts "scan_chains: chain $chain breaks after [llength $members] flops, with [llength $hops] ways on"
            incr errors
            break
        }
        lassign [lindex $hops 0] kind name parity
        if {$kind eq "port"} {
            set output_parity $parity
            break
        }
        if {[dict exists $chained $name]} {
            puts "scan_chains: chain $chain meets $name a second time"
            incr errors
            break
        }
        dict set chained $name $chain
        lappend members [list $name $parity]
        lassign $cell($name) master pins
        set hops {}
        foreach {pin inversion} {Q 0 Q_N 1} {
            if {[dict exists $pins $pin]} {
                lappend hops {*}[next_hops [dict get $pins $pin] [expr {$parity ^ $inversion}] $output_port]
            }
        }
    }
    lappend chains [list $members $output_parity]
    puts "scan_chains: chain $chain has [llength $members] flops"
}

# Every flop must be a scan flop on a chain
set unchained [expr {[llength $plain_flops] + [llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
    puts "scan_chains: $unchained flops are on no chain"
}

# Compare with the stitch script's order
set mismatches 0
if {$order_file ne ""} {
    set channel [open $order_file r]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line chain position name
        set name [string map {\\ {}} $name]
        set members [lindex $chains $chain 0]
        set traced [string trimleft [lindex $members $position 0] \\]
        if {$traced ne $name} {
            if {$mismatches < 10} {
                puts "scan_chains: chain $chain position $position is $traced in the netlist, $name in [file tail $order_file]"
            }
            incr mismatches
        }
    }
    close $channel
    puts "scan_chains: [file tail $order_file] compared, $mismatches positions differ"
}

# Write the tables and a view of every flop's value as it was shifted in
set longest 1
foreach item $chains {
    set longest [expr {max($longest, [llength [lindex $item 0]])}]
}
set out [open $target w]
puts $out "// Scan chains of [file tail $source]"
puts $out ""
puts $out "localparam int SCAN_CHAINS = $chain_count;"
puts $out "localparam int SCAN_LONGEST = $longest;"
puts $out "localparam int SCAN_TRACE_ERRORS = [expr {$errors + $mismatches}];"
puts $out "localparam int SCAN_UNCHAINED = $unchained;"
puts $out "localparam int scan_length \[SCAN_CHAINS\] = '{[join [lmap item $chains { llength [lindex $item 0] }] {, }]};"
puts $out "localparam bit scan_out_inverted \[SCAN_CHAINS\] = '{[join [lmap item $chains { expr {[lindex $item 1] eq {} ? 0 : [lindex $item 1]} }] {, }]};"
puts $out ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain 0]
    puts $out "wire \[[expr {max([llength $members], 1) - 1}]:0\] scan_chain_$chain;"
    if {![llength $members]} {
        puts $out "assign scan_chain_$chain = 1'b0;"
    }
    set position 0
    foreach member $members {
        lassign $member name parity
        set reference [expr {[string index $name 0] eq "\\" ? "dut.$name .Q" : "dut.$name.Q"}]
        if {$parity} {
            puts $out "assign scan_chain_$chain\[$position\] = ~$reference;"
        } else {
            puts $out "assign scan_chain_$chain\[$position\] = $reference;"
        }
        incr position
    }
    puts $out ""
}
puts $out "function automatic logic scan_bit(int chain, int position);"
puts $out "    case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $out "        $chain: return scan_chain_$chain\[position\];"
}
puts $out "        default: return 1'bx;"
puts $out "    endcase"
puts $out "endfunction"
close $out
puts "scan_chains: wrote [file tail $target]"
