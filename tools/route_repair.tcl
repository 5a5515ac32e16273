# Repair on the routed wires

# Slew, load, setup and hold are repaired on extracted parasitics, the changed nets routed and
# extracted again, and a round that makes things worse is taken back. The last route of the repair
# writes the router's violation report that the route check reads.
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
