# Equivalence job file

# The reference, candidate and stages lie in the folder's in/
set folder [lindex $argv 0]

# Let an x of the reference take any value only where the RTL leaves one
set kinds {}
set channel [open $folder/in/reference.found r]
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)} $line -> kind]} continue
    if {$kind in {x undriven full_case parallel_case z} && $kind ni $kinds} {
        lappend kinds $kind
    }
}
close $channel
if {[llength $kinds]} {
    set golden_x dont_care
    puts "eqcheck: the RTL leaves values open ([join $kinds {, }]), so golden_x is dont_care"
} else {
    set golden_x free
}

# Drop the layout's fill, decap and antenna cells, which hold no logic
set channel [open $folder/in/candidate.v r]
set candidate [read $channel]
close $channel
set physical {}
foreach master {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} {
    if {[regexp "(^|\n)\\s*$master\\s" $candidate]} {
        lappend physical $master
    }
}

set libraries [lmap library $::env(LIBS) { format '%s' $library }]
set job [open $folder/job.yaml w]
puts $job "input_paths: \[in/reference.v, in/candidate.v\]"
puts $job "verilog_design1_top: $::env(TOP)"
puts $job "verilog_design2_top: $::env(TOP)"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk\]"
puts $job "constants: {scan_en: 0, test_mode: 0}"
if {[llength $physical]} {
    puts $job "ignored_cells: \[[join $physical {, }]\]"
}
puts $job "hints: \[in/stages\]"
puts $job "budget_wall_s: $::env(BUDGET)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
