# Repair on the routed wires

# Slew, load, setup and hold are repaired on extracted parasitics, the changed nets routed and
# extracted again, and a round that makes things worse is taken back. The last route of the repair
# writes the router's violation report that the route check reads.
proc route_repair {hold_margin} {
    repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
        -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $hold_margin -all_gains \
        -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
}
route_repair $::env(ROUTE_HOLD_MARGIN)

# Clock nets next (flow/clock_repair.tcl), on the clean route that the repair leaves: the nets that
# reach CLOCK_REPAIR_SLEW on the routed wires get a repeater or a larger driver, and the router
# places, routes and extracts the edits, in up to three rounds, each judged on the wires extracted
# again. The timing that the edits move is then repaired once more, with the hold margin for the
# paths whose clocks the edits move (ROUTE_CLOCK_HOLD_MARGIN).
source $::env(CLOCK_REPAIR_TCL)
set clock_spef $::env(RESULTS_DIR)/5_2_clock_repair.spef
clock_repair_extract $clock_spef
follow_edits
set clock_edits 0
for {set round 1} {$round <= 3} {incr round} {
    set edits [clock_repair $::env(CLOCK_REPAIR_SLEW) $::env(CLOCK_REPAIR_REACH) $::env(CLOCK_REPAIR_SINK_SLEW) $::env(CLOCK_REPAIR_SPLIT)]
    if {!$edits} break
    incr clock_edits $edits
    set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
    puts "clock repair: round $round, $edits edits routed: $result"
    clock_repair_extract $clock_spef
}
puts "clock repair: [llength [clock_repair_worst $::env(CLOCK_REPAIR_SLEW)]] clock nets left at or over $::env(CLOCK_REPAIR_SLEW) ps"
file delete $clock_spef
if {$clock_edits} { route_repair $::env(ROUTE_CLOCK_HOLD_MARGIN) }
