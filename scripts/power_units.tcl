# Instance power of a routed layout

source $::env(FLOW_DIR)/common.tcl

proc fail {message} {
    puts "power_units: FAIL $message"
    exit 1
}

foreach name {POWER_DEF POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name names no file"
    }
}
set def_file $::env(POWER_DEF)
set activity_file $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
foreach file [list $def_file $activity_file] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}
file mkdir $out

# Read the activity: one entry a line, transitions per second and duty.
# The file may end in the Tcl block that applies the entries, which is
# skipped as a whole. Any other line fails the run.
puts "power_units: reading activity from $activity_file"
set stream [open $activity_file]
set lines [split [read $stream] "\n"]
close $stream
set entry_pattern {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$}
set number 0
set tail ""
foreach line $lines {
    incr number
    if {$tail ne ""} {
        append tail $line "\n"
        continue
    }
    if {[string trim $line] eq ""} continue
    if {[regexp $entry_pattern $line -> raw density duty]} {
        if {![string is double -strict $density] || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
            fail "activity line $number has no valid density and duty: $line"
        }
        set activity([subst -nocommands -novariables $raw]) [list $density $duty]
        continue
    }
    if {[string match "foreach *" $line]} {
        set tail "$line\n"
        set tail_start $number
        continue
    }
    fail "activity line $number is not an entry: [string range $line 0 119]"
}
if {$tail ne "" && ![info complete $tail]} {
    fail "activity lines $tail_start to $number are neither entries nor one closing block"
}
if {[array size activity] == 0} {
    fail "$activity_file holds no entries"
}
if {![info exists activity(clk)]} {
    fail "$activity_file gives no activity for clk"
}
puts "power_units: [array size activity] entries[expr {$tail ne "" ? ", closing block of lines $tail_start to $number skipped" : ""}]"

# Read the typical corner. OpenROAD ignores the activity set on a net that
# a clocked macro output drives, so the macros are read from copies whose
# clock-to-output arcs are combinational. Their power tables are unchanged.
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[info exists ::env(POWER_CELL_LIBERTY)] && $::env(POWER_CELL_LIBERTY) ne ""} {
    set cell_liberty $::env(POWER_CELL_LIBERTY)
    if {![file isfile $cell_liberty]} {
        fail "$cell_liberty is missing"
    }
}
puts "power_units: cells from $cell_liberty"
read_liberty $cell_liberty
file mkdir $out/liberty
foreach master $sram_masters {
    set stream [open $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib]
    set text [read $stream]
    close $stream
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    set copy [open $out/liberty/${master}_typ.lib w]
    puts -nonewline $copy $text
    close $copy
    puts "power_units: $master read with $arcs clock-to-output arcs made combinational"
    read_liberty $out/liberty/${master}_typ.lib
}
lmd_read_lefs
puts "power_units: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Drive and load the ports as the constraints do. No clock is defined:
# with one, the timer gives every pin of the clock network the clock's own
# rate and drops the annotated rate of the gated branches.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Extract the routed wires, read the parasitics given as POWER_SPEF, or
# estimate them from the placement of a layout that has no wires yet
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file isfile $::env(POWER_SPEF)]} {
        fail "$::env(POWER_SPEF) is missing"
    }
    puts "power_units: reading parasitics from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} elseif {$routed == 0} {
    puts "power_units: no routed nets, estimating the wires from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    puts "power_units: extracting"
    lmd_extract_spef $out/layout.spef {typ}
    read_spef $out/layout_typ.spef
}

# Apply the activity to every pin and input port by name
puts "power_units: applying activity"
set applied 0
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr applied
    }
}
foreach port [all_inputs] {
    set key [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr applied
    }
}
puts "power_units: $applied pins and ports annotated"

# Count the connected cell pins whose power uses no annotated activity
set counted 0
set missing [open $out/unannotated.txt w]
set missing_count 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr counted
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $missing [get_full_name $pin]
            incr missing_count
        }
    }
}
close $missing
puts "power_units: $missing_count of $counted cell pins without annotated activity"
if {$missing_count > 0} {
    fail "$missing_count cell pins have no activity, listed in $out/unannotated.txt"
}

# Report the groups and each instance
report_power -digits 6 > $out/report_power.txt
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_units: instance power written to $out/instances.tsv"

# Trace the clock from the port through buffers and clock gates. A cell
# behind a gate belongs to that gate's branch.
proc plain {name} {
    string map {\\ {}} $name
}

set clock_table [open $out/clock.tsv w]
puts $clock_table "instance\tcell\tpin\trole\tbranch"
set clock_bterm [$block findBTerm clk]
if {$clock_bterm eq "NULL"} {
    fail "the layout has no clk port"
}
set queue [list [list [$clock_bterm getNet] root]]
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net branch
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$cell eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
            puts $clock_table [join [list $name $cell $pin gate $name] \t]
            set next [[$inst findITerm GCLK] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next $name]
            }
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
            set role [expr {[string match read_clock_buf* $name] ? "read_clock" : "tree"}]
            puts $clock_table [join [list $name $cell $pin $role $branch] \t]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $branch]
                }
            }
        } else {
            puts $clock_table [join [list $name $cell $pin sink $branch] \t]
        }
    }
}
close $clock_table
puts "power_units: clock network written to $out/clock.tsv"

# Write every signal net's driver and loads
set net_table [open $out/nets.tsv w]
puts $net_table "net\tdriver\tloads"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name [plain [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $name
        } else {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
        } else {
            lappend loads "port:[$bterm getName]"
        }
    }
    puts $net_table [join [list [plain [$net getName]] $driver [join $loads " "]] \t]
}
close $net_table
puts "power_units: nets written to $out/nets.tsv"
puts "power_units: done"
