# Copy a flat netlist with one output port of its top turned into an inner wire
# Words: netlist in, netlist out, top module, port

lassign $argv source target top port

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the top
set header_pattern "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header ports]} {
    puts stderr "drop_output: no header of module $top in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$ports] ","] { string trim $name }]
if {[llength [lsearch -all -exact $names $port]] != 1} {
    puts stderr "drop_output: $port is not a port of $top in $source"
    exit 1
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text {*}$ports [join $names ", "]]

# Declaration
set declaration_pattern "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
set count [regsub -all $declaration_pattern $text "\\1\\2wire\\3$port;" text]
if {$count != 1} {
    puts stderr "drop_output: found $count output declarations of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
