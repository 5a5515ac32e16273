name,figure,value
vaportrail,bench_report_cycles,302247
vaportrail,bench_subband_cycles,15685
vaportrail,cell_area_um2,28212.1
vaportrail,core_area_um2,73290.3
vaportrail,die_area_um2,74536.6
vaportrail,excepted_endpoints,372
vaportrail,exceptions,16
vaportrail,hold_slack_ns,0.000923
vaportrail,max_delays_ns,13.4042
vaportrail,period_ns,0.904224
vaportrail,power_mw,301.138
vaportrail,setup_slack_ns,0.019072
vaportrail,synth_cells,155430
vaportrail,timed_endpoints,108772
vaportrail,wire_length_um,1.52377e+06
