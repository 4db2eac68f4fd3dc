name,figure,value
xpic_beam,bench_throughput_msps,320
xpic_beam,cell_area_um2,527802
xpic_beam,core_area_um2,1.65386e+06
xpic_beam,die_area_um2,1.69028e+06
xpic_beam,excepted_endpoints,18
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.105219
xpic_beam,max_delays_ns,6.25
xpic_beam,period_ns,6.25
xpic_beam,power_mw,135.883
xpic_beam,setup_slack_ns,0.073891
xpic_beam,synth_cells,27445
xpic_beam,timed_endpoints,24830
xpic_beam,wire_length_um,2.028e+06
