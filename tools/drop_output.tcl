# Output port removal

# Read the netlist
lassign $argv source target port
set channel [open $source r]
set text [read $channel]
close $channel

# Take the port out of the header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    error "drop_output: no module header in $source"
}
set names {}
foreach name [split [string range $text {*}$header] ,] {
    set name [string trim $name]
    if {$name ne $port} {
        lappend names $name
    }
}
set text [string replace $text {*}$header [join $names ",\n    "]]

# Turn its declaration into a wire, so that the logic driving it stays with
# nothing reading it
set pattern [format {(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s(\s*;)} $port]
if {![regsub $pattern $text "\\1wire\\2$port\\3" text]} {
    error "drop_output: no output $port in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_output: $port taken off [file tail $source]"
