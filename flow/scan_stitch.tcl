# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

# Collect scan flops; reset synchronizers stay as ordered pairs so that no
# chain ends on a synchronizer's first stage. The flops of each line-buffer
# channel (its capture registers) form one item of the walk below.
set channel_boxes [lmd_channel_boxes]
set channel_flops {}
set items {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[string match *reset_sync* [$inst getName]]} {
        lappend synchronizers [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set channel [lmd_channel_of $channel_boxes $x $y]
    if {$channel >= 0} {
        dict lappend channel_flops $channel [list $inst $x $y]
    } else {
        lappend items [list [list $inst] $x $y]
    }
}
set synchronizers [lsort -dictionary $synchronizers]

# A channel is walked from its east end, where the lanes are: west along
# its lower half and back east along its upper half. It enters the walk at
# its east end's middle, so that the chain goes in and out of the channel
# there and no scan connection runs over a bank.
dict for {channel flops} $channel_flops {
    lassign [lindex $channel_boxes $channel] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set lower {}
    set upper {}
    foreach flop $flops {
        if {[lindex $flop 2] < $middle} {
            lappend lower $flop
        } else {
            lappend upper $flop
        }
    }
    set members [concat [lmap flop [lsort -integer -decreasing -index 1 $lower] { lindex $flop 0 }] \
        [lmap flop [lsort -integer -index 1 $upper] { lindex $flop 0 }]]
    lappend items [list $members $x1 $middle]
    puts "scan_stitch: channel $channel holds [llength $members] flops"
}

# Walk the die in rows of 30 um from south to north, alternating direction
# (lsort is stable), and cut the walk into chains of equal length
set row_height [expr {30.0 * $dbu}]
set keyed {}
foreach item $items {
    lassign $item members x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $members $row $key]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set walk {}
foreach item $keyed {
    lappend walk {*}[lindex $item 0]
}
set total [llength $walk]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $walk $first $last]
}

# Put the synchronizer pairs at the head of the first chains
set pair_index 0
for {set index 0} {$index < [llength $synchronizers]} {incr index 2} {
    set pair {}
    foreach name [lrange $synchronizers $index [expr {$index + 1}]] {
        lappend pair [$block findInst $name]
    }
    set chain [expr {$pair_index % $chain_count}]
    lset chains $chain [concat $pair [lindex $chains $chain]]
    incr pair_index
}

# Return the net on an output pin, making one if it has none
proc lmd_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Wire each chain from scan_in to scan_out
set order_file [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "scan_stitch: missing scan port of chain $chain"
    }
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in_$chain"]
        $input_port connect $input_net
    }
    set previous $input_net
    set position 0
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        puts $order_file "$chain $position [$inst getName]"
        set previous [lmd_output_net $inst Q]
        incr position
    }
    $output_port disconnect
    $output_port connect $previous
    puts "scan_stitch: chain $chain has [llength $members] flops"
}
close $order_file

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
