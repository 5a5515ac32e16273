name,figure,value
vaportrail,bench_report_cycles,302247
vaportrail,bench_subband_cycles,15685
vaportrail,cell_area_um2,28159.4
vaportrail,core_area_um2,73290.3
vaportrail,die_area_um2,74536.6
vaportrail,excepted_endpoints,372
vaportrail,exceptions,16
vaportrail,hold_slack_ns,0.00457
vaportrail,max_delays_ns,13.4042
vaportrail,period_ns,0.904224
vaportrail,power_mw,301.144
vaportrail,setup_slack_ns,0.029781
vaportrail,synth_cells,155430
vaportrail,timed_endpoints,108772
vaportrail,wire_length_um,1.53204e+06
