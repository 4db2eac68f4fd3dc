name,figure,value
xpic_beam,bench_throughput_msps,320
xpic_beam,cell_area_um2,540270
xpic_beam,core_area_um2,1.42099e+06
xpic_beam,die_area_um2,1.45472e+06
xpic_beam,excepted_endpoints,18
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.104526
xpic_beam,max_delays_ns,6.25
xpic_beam,period_ns,6.25
xpic_beam,power_mw,130.985
xpic_beam,setup_slack_ns,0.086328
xpic_beam,synth_cells,27445
xpic_beam,timed_endpoints,24830
xpic_beam,wire_length_um,1.93364e+06
xpic_beam_eco,bench_throughput_msps,320
xpic_beam_eco,cell_area_um2,540270
xpic_beam_eco,core_area_um2,1.42099e+06
xpic_beam_eco,die_area_um2,1.45472e+06
xpic_beam_eco,excepted_endpoints,18
xpic_beam_eco,exceptions,11
xpic_beam_eco,hold_slack_ns,0.104525
xpic_beam_eco,max_delays_ns,6.25
xpic_beam_eco,period_ns,6.25
xpic_beam_eco,power_mw,136.83
xpic_beam_eco,setup_slack_ns,0.086324
xpic_beam_eco,synth_cells,27371
xpic_beam_eco,timed_endpoints,24835
xpic_beam_eco,wire_length_um,1.93381e+06
xpic_top,bench_throughput_msps,1280
xpic_top,cell_area_um2,630796
xpic_top,core_area_um2,1.10975e+06
xpic_top,die_area_um2,6.99791e+06
xpic_top,excepted_endpoints,1420
xpic_top,exceptions,17
xpic_top,hold_slack_ns,0.09768
xpic_top,max_delays_ns,6.25
xpic_top,period_ns,6.25
xpic_top,power_mw,575
xpic_top,setup_slack_ns,0.0846
xpic_top,synth_cells,30911
xpic_top,timed_endpoints,31055
xpic_top,wire_length_um,2.5198e+06
xpic_top_eco,bench_throughput_msps,1280
xpic_top_eco,cell_area_um2,630907
xpic_top_eco,core_area_um2,1.10975e+06
xpic_top_eco,die_area_um2,6.99791e+06
xpic_top_eco,excepted_endpoints,1450
xpic_top_eco,exceptions,17
xpic_top_eco,hold_slack_ns,0.107308
xpic_top_eco,max_delays_ns,6.25
xpic_top_eco,period_ns,6.25
xpic_top_eco,power_mw,598.388
xpic_top_eco,setup_slack_ns,0.083583
xpic_top_eco,synth_cells,31054
xpic_top_eco,timed_endpoints,31075
xpic_top_eco,wire_length_um,2.65075e+06
