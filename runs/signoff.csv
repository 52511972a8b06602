name,figure,value
kakapo,bench_idle_end_ns,10289
kakapo,bench_idle_start_ns,8289
kakapo,bench_iteration_cycles,878
kakapo,bench_word5_cycles,4675
kakapo,cell_area_um2,11061.9
kakapo,core_area_um2,42200.4
kakapo,die_area_um2,43147.5
kakapo,excepted_endpoints,1248
kakapo,exceptions,14
kakapo,hold_slack_ns,0.013023
kakapo,max_delays_ns,1
kakapo,period_ns,1.111
kakapo,power_mw,72.4185
kakapo,setup_slack_ns,0.197111
kakapo,synth_cells,63356
kakapo,timed_endpoints,54236
kakapo,wire_length_um,773393
kakapo_1200,bench_idle_end_ns,9692
kakapo_1200,bench_idle_start_ns,7692
kakapo_1200,bench_iteration_cycles,878
kakapo_1200,bench_word5_cycles,4675
kakapo_1200,cell_area_um2,10847.9
kakapo_1200,core_area_um2,42200.4
kakapo_1200,die_area_um2,43147.5
kakapo_1200,excepted_endpoints,1248
kakapo_1200,exceptions,14
kakapo_1200,hold_slack_ns,0.012525
kakapo_1200,max_delays_ns,0.833
kakapo_1200,period_ns,0.833
kakapo_1200,power_mw,88.6869
kakapo_1200,setup_slack_ns,0.057992
kakapo_1200,synth_cells,60249
kakapo_1200,timed_endpoints,54764
kakapo_1200,wire_length_um,730969
kakapo_stack,bench_word5_cycles,4675
kakapo_stack,cell_area_um2,213.276
kakapo_stack,core_area_um2,394635
kakapo_stack,die_area_um2,394635
kakapo_stack,excepted_endpoints,48
kakapo_stack,exceptions,7
kakapo_stack,hold_slack_ns,0.028535
kakapo_stack,max_delays_ns,1
kakapo_stack,period_ns,1.111
kakapo_stack,power_mw,579.749
kakapo_stack,setup_slack_ns,0.100936
kakapo_stack,synth_cells,0
kakapo_stack,timed_endpoints,3618
kakapo_stack,wire_length_um,37493.9
kakapo_stack_1200,bench_word5_cycles,4675
kakapo_stack_1200,cell_area_um2,213.276
kakapo_stack_1200,core_area_um2,394635
kakapo_stack_1200,die_area_um2,394635
kakapo_stack_1200,excepted_endpoints,258
kakapo_stack_1200,exceptions,9
kakapo_stack_1200,hold_slack_ns,0.029267
kakapo_stack_1200,max_delays_ns,0.833
kakapo_stack_1200,multicycles,3
kakapo_stack_1200,period_ns,0.833
kakapo_stack_1200,power_mw,710.015
kakapo_stack_1200,setup_slack_ns,0.095458
kakapo_stack_1200,synth_cells,0
kakapo_stack_1200,timed_endpoints,3618
kakapo_stack_1200,wire_length_um,37492.7
