# Global route of a placed database (DB) to judge the floorplan's tracks; reports go to REPORTS

read_db $::env(DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(REPORTS)/place_congestion.rpt -allow_congestion
