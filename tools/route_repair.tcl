# Repair on the routed wires

# Slew, load, setup and hold are repaired on extracted parasitics, the changed nets routed and
# extracted again, and a round that makes things worse is taken back.
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains
