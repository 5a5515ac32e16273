# Copy of a flat netlist without some of its top ports: tclsh remove_ports.tcl IN OUT PORT..
# Each port's net stays as a wire, so its drivers and readers keep their connections.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list]} {
    error "$source: no module header"
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ,] {
    lappend names [string trim $name]
}
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} { error "$source: $port is not a port" }
    set names [lreplace $names $index $index]
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

# Declarations
# The direction becomes a wire, unless the netlist declares the wire as well.
foreach port $ports {
    set name [string map {[ \\[ ] \\] . \\. \\ \\\\ $ \\$} $port]
    set direction "\n\\s*(?:input|output|inout)\\s+(?:wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?$name\\s*;"
    set wire "\n\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?$name\\s*;"
    set replacement [expr {[regexp $wire $text] ? "" : "\n  wire \\1$port;"}]
    if {[regsub $direction $text $replacement text] != 1} { error "$source: no declaration of $port" }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
