name,figure,value
tiu,bench_batch_cycles,225
tiu,bench_cycles,4886
tiu,cell_area_um2,3626.4
tiu,core_area_um2,75444.6
tiu,die_area_um2,75444.6
tiu,excepted_endpoints,0
tiu,exceptions,2
tiu,hold_slack_ns,0.003864
tiu,period_ns,0.833
tiu,power_mw,278.421
tiu,setup_slack_ns,0.033253
tiu,synth_cells,19265
tiu,timed_endpoints,27652
tiu,wire_length_um,254617
tiu_tile,bench_batch_cycles,225
tiu_tile,bench_cycles,4886
tiu_tile,cell_area_um2,3305.69
tiu_tile,core_area_um2,4782.47
tiu_tile,die_area_um2,5255.33
tiu_tile,excepted_endpoints,0
tiu_tile,exceptions,2
tiu_tile,hold_slack_ns,0.009912
tiu_tile,period_ns,0.833
tiu_tile,power_mw,17.3529
tiu_tile,setup_slack_ns,0.033099
tiu_tile,synth_cells,19398
tiu_tile,timed_endpoints,14468
tiu_tile,wire_length_um,111950
