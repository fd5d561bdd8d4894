name,figure,value
denim_sci,bench_cycles,17370
denim_sci,bench_samples_per_kcycle,2000
denim_sci,cell_area_um2,27358.6
denim_sci,core_area_um2,56058.9
denim_sci,die_area_um2,58165.5
denim_sci,excepted_endpoints,342
denim_sci,exceptions,17
denim_sci,hold_slack_ns,-0.006001
denim_sci,max_delays_ns,0.889
denim_sci,period_ns,0.889
denim_sci,power_mw,72.28
denim_sci,setup_slack_ns,-0.083354
denim_sci,synth_cells,152278
denim_sci,timed_endpoints,130398
denim_sci,wire_length_um,1.58877e+06
