name,figure,value
vaportrail,bench_report_cycles,302247
vaportrail,bench_subband_cycles,15685
vaportrail,cell_area_um2,27889.5
vaportrail,core_area_um2,73290.3
vaportrail,die_area_um2,74536.6
vaportrail,excepted_endpoints,368
vaportrail,exceptions,18
vaportrail,hold_slack_ns,0.005464
vaportrail,max_delays_ns,13.4042
vaportrail,period_ns,0.904224
vaportrail,power_mw,300.882
vaportrail,setup_slack_ns,0.014544
vaportrail,synth_cells,155993
vaportrail,timed_endpoints,108828
vaportrail,wire_length_um,1.50366e+06
