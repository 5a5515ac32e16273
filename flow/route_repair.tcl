# Repair on the routed wires

# Estimates before routing read the lanes beside the keep-out tens of picoseconds off either way, so
# the last setup and hold misses are repaired on extracted parasitics and the changed nets routed
# again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -skip_vt_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
