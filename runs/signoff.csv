name,figure,value
xpic_beam,bench_throughput_msps,320
xpic_beam,cell_area_um2,534029
xpic_beam,core_area_um2,1.42099e+06
xpic_beam,die_area_um2,1.45472e+06
xpic_beam,excepted_endpoints,18
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.128169
xpic_beam,max_delays_ns,6.25
xpic_beam,period_ns,6.25
xpic_beam,power_mw,136.78
xpic_beam,setup_slack_ns,0.097732
xpic_beam,synth_cells,27445
xpic_beam,timed_endpoints,24830
xpic_beam,wire_length_um,1.9194e+06
