# Channel membership of repair buffers

# Let the buffers and inverters that the repairs put inside a fenced
# channel stay there, as members of its fence. The write nets run up to
# 1,400 um along a channel to their banks and need repeaters inside it,
# and so do the capture registers' outputs on their way out.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match line_buffer_channel_* [$group getName]]} continue
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
}
puts "channel_cells: $joined buffers kept in the line-buffer channels"
