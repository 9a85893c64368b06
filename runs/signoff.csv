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
tiu_eco,bench_batch_cycles,225
tiu_eco,bench_cycles,4886
tiu_eco,cell_area_um2,3626.6
tiu_eco,core_area_um2,75444.6
tiu_eco,die_area_um2,75444.6
tiu_eco,excepted_endpoints,0
tiu_eco,exceptions,2
tiu_eco,hold_slack_ns,0.003864
tiu_eco,period_ns,0.833
tiu_eco,power_mw,278.421
tiu_eco,setup_slack_ns,0.03325
tiu_eco,synth_cells,19230
tiu_eco,timed_endpoints,27652
tiu_eco,wire_length_um,254664
tiu_spares,bench_batch_cycles,225
tiu_spares,bench_cycles,4886
tiu_spares,cell_area_um2,3687.79
tiu_spares,core_area_um2,75444.6
tiu_spares,die_area_um2,75444.6
tiu_spares,excepted_endpoints,0
tiu_spares,exceptions,2
tiu_spares,hold_slack_ns,0.004006
tiu_spares,period_ns,0.833
tiu_spares,power_mw,278.438
tiu_spares,released_nets_rerouted,0
tiu_spares,setup_slack_ns,0.033335
tiu_spares,synth_cells,19230
tiu_spares,timed_endpoints,27652
tiu_spares,wire_length_um,255126
tiu_status,bench_batch_cycles,225
tiu_status,bench_cycles,4886
tiu_status,cell_area_um2,3687.79
tiu_status,core_area_um2,75444.6
tiu_status,die_area_um2,75444.6
tiu_status,excepted_endpoints,0
tiu_status,exceptions,2
tiu_status,hold_slack_ns,0.003899
tiu_status,period_ns,0.833
tiu_status,power_mw,278.44
tiu_status,setup_slack_ns,0.03098
tiu_status,synth_cells,19335
tiu_status,timed_endpoints,27652
tiu_status,wire_length_um,255416
tiu_tile,bench_batch_cycles,225
tiu_tile,bench_cycles,4886
tiu_tile,cell_area_um2,3272.64
tiu_tile,core_area_um2,4785.51
tiu_tile,die_area_um2,5266.53
tiu_tile,excepted_endpoints,0
tiu_tile,exceptions,2
tiu_tile,hold_slack_ns,0.009465
tiu_tile,period_ns,0.833
tiu_tile,power_mw,17.3529
tiu_tile,setup_slack_ns,0.029181
tiu_tile,synth_cells,19361
tiu_tile,timed_endpoints,14332
tiu_tile,wire_length_um,112169
tiu_tile_spares,bench_batch_cycles,225
tiu_tile_spares,bench_cycles,4886
tiu_tile_spares,cell_area_um2,3299.41
tiu_tile_spares,core_area_um2,4785.51
tiu_tile_spares,die_area_um2,5266.53
tiu_tile_spares,excepted_endpoints,0
tiu_tile_spares,exceptions,2
tiu_tile_spares,hold_slack_ns,0.009461
tiu_tile_spares,period_ns,0.833
tiu_tile_spares,power_mw,17.3544
tiu_tile_spares,released_nets_rerouted,0
tiu_tile_spares,setup_slack_ns,0.029179
tiu_tile_spares,synth_cells,19361
tiu_tile_spares,timed_endpoints,14332
tiu_tile_spares,wire_length_um,112376
