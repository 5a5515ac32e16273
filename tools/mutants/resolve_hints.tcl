# Netlist names for eqcheck hints: tclsh resolve_hints.tcl HINTS NETLIST OUTPUT
#
# A hint names a flop of the synthesized netlist as B:cell:NAME or B:cell:NAME[MSB:LSB], by its
# register's name. Synthesis gives the flop's output net a number, so each such name is replaced
# here by the net on the flop's output pin, most significant bit first. The checker takes the bits
# of a bus of the reference one by one, so A:bits:NAME[MSB:LSB] stands for A:NAME[MSB] .. A:NAME[LSB].

lassign $argv hints_file netlist_file output_file

# Output net of each flop
set channel [open $netlist_file]
set instance ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(DFF|SDF)\S*\s+(\\\S+|\S+)\s*\($} $line -> kind name]} {
        set instance [string trimleft $name \\]
        regsub {\$_[A-Z0-9_]+$} $instance {} instance
        continue
    }
    if {$instance ne "" && [regexp {^\s*\.(QN|Q)\((\\\S+ |[^)]+)\)} $line -> pin net]} {
        set output($instance) [string trim $net]
        set instance ""
    }
}
close $channel

proc net_of {name} {
    if {![info exists ::output($name)]} {
        puts stderr "resolve_hints: no flop for $name in the netlist"
        exit 1
    }
    return "B:$::output($name)"
}

# Names in the hints
set text [read [set channel [open $hints_file]]]
close $channel
set result ""
foreach line [split $text \n] {
    set words {}
    foreach word [split $line " "] {
        if {[regexp {^B:cell:(.*)\[(\d+):(\d+)\]$} $word -> base msb lsb]} {
            for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
                lappend words [net_of "$base\[$bit\]"]
            }
        } elseif {[regexp {^A:bits:(.*)\[(\d+):(\d+)\]$} $word -> base msb lsb]} {
            for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
                lappend words "A:\\$base\[$bit\]"
            }
        } elseif {[regexp {^B:cell:(.*)$} $word -> base]} {
            lappend words [net_of $base]
        } else {
            lappend words $word
        }
    }
    append result [join $words " "] \n
}
set channel [open $output_file w]
puts -nonewline $channel [string trimright $result \n]\n
close $channel
