name,figure,value
rans_decoder,bench_cycles,64178
rans_decoder,bench_latents_per_cycle,8
rans_decoder,bench_workload_end_ns,43900
rans_decoder,bench_workload_start_ns,39487.4
rans_decoder,cell_area_um2,8876.9
rans_decoder,core_area_um2,37771.7
rans_decoder,die_area_um2,39576.1
rans_decoder,excepted_endpoints,4228
rans_decoder,exceptions,20
rans_decoder,hold_slack_ns,0.004267
rans_decoder,max_delays_ns,0.68965
rans_decoder,multicycles,1
rans_decoder,period_ns,0.68965
rans_decoder,power_mw,79.3468
rans_decoder,setup_slack_ns,0.019938
rans_decoder,synth_cells,42123
rans_decoder,timed_endpoints,56528
rans_decoder,wire_length_um,502047
rans_decoder_1450_compact,bench_cycles,64178
rans_decoder_1450_compact,bench_latents_per_cycle,8
rans_decoder_1450_compact,bench_workload_end_ns,43900
rans_decoder_1450_compact,bench_workload_start_ns,39487.4
rans_decoder_1450_compact,cell_area_um2,9128.12
rans_decoder_1450_compact,core_area_um2,33310.6
rans_decoder_1450_compact,die_area_um2,35006.6
rans_decoder_1450_compact,excepted_endpoints,4228
rans_decoder_1450_compact,exceptions,20
rans_decoder_1450_compact,hold_slack_ns,0.008307
rans_decoder_1450_compact,max_delays_ns,0.68965
rans_decoder_1450_compact,multicycles,1
rans_decoder_1450_compact,period_ns,0.68965
rans_decoder_1450_compact,power_mw,43.8163
rans_decoder_1450_compact,setup_slack_ns,0.074165
rans_decoder_1450_compact,synth_cells,41303
rans_decoder_1450_compact,timed_endpoints,56632
rans_decoder_1450_compact,wire_length_um,496499
rans_decoder_1450_compact21,bench_cycles,64178
rans_decoder_1450_compact21,bench_latents_per_cycle,8
rans_decoder_1450_compact21,bench_workload_end_ns,43900
rans_decoder_1450_compact21,bench_workload_start_ns,39487.4
rans_decoder_1450_compact21,cell_area_um2,9212.87
rans_decoder_1450_compact21,core_area_um2,33310.6
rans_decoder_1450_compact21,die_area_um2,35006.6
rans_decoder_1450_compact21,excepted_endpoints,4228
rans_decoder_1450_compact21,exceptions,20
rans_decoder_1450_compact21,hold_slack_ns,0.007284
rans_decoder_1450_compact21,max_delays_ns,0.68965
rans_decoder_1450_compact21,multicycles,1
rans_decoder_1450_compact21,period_ns,0.68965
rans_decoder_1450_compact21,power_mw,43.9451
rans_decoder_1450_compact21,setup_slack_ns,0.065924
rans_decoder_1450_compact21,synth_cells,41299
rans_decoder_1450_compact21,timed_endpoints,56632
rans_decoder_1450_compact21,wire_length_um,495978
rans_decoder_1450_handshake,bench_cycles,64178
rans_decoder_1450_handshake,bench_latents_per_cycle,8
rans_decoder_1450_handshake,bench_workload_end_ns,43900
rans_decoder_1450_handshake,bench_workload_start_ns,39487.4
rans_decoder_1450_handshake,cell_area_um2,9112.05
rans_decoder_1450_handshake,core_area_um2,37771.7
rans_decoder_1450_handshake,die_area_um2,39576.1
rans_decoder_1450_handshake,excepted_endpoints,4228
rans_decoder_1450_handshake,exceptions,20
rans_decoder_1450_handshake,hold_slack_ns,0.005231
rans_decoder_1450_handshake,max_delays_ns,0.68965
rans_decoder_1450_handshake,multicycles,1
rans_decoder_1450_handshake,period_ns,0.68965
rans_decoder_1450_handshake,power_mw,43.5374
rans_decoder_1450_handshake,setup_slack_ns,0.071554
rans_decoder_1450_handshake,synth_cells,41295
rans_decoder_1450_handshake,timed_endpoints,56636
rans_decoder_1450_handshake,wire_length_um,511123
rans_decoder_1450_sram_corners,bench_cycles,64178
rans_decoder_1450_sram_corners,bench_latents_per_cycle,8
rans_decoder_1450_sram_corners,bench_workload_end_ns,43900
rans_decoder_1450_sram_corners,bench_workload_start_ns,39487.4
rans_decoder_1450_sram_corners,cell_area_um2,9193.08
rans_decoder_1450_sram_corners,core_area_um2,37771.7
rans_decoder_1450_sram_corners,die_area_um2,39576.1
rans_decoder_1450_sram_corners,excepted_endpoints,4228
rans_decoder_1450_sram_corners,exceptions,20
rans_decoder_1450_sram_corners,hold_slack_ns,0.008506
rans_decoder_1450_sram_corners,max_delays_ns,0.68965
rans_decoder_1450_sram_corners,multicycles,1
rans_decoder_1450_sram_corners,period_ns,0.68965
rans_decoder_1450_sram_corners,power_mw,43.82
rans_decoder_1450_sram_corners,setup_slack_ns,0.068327
rans_decoder_1450_sram_corners,synth_cells,41303
rans_decoder_1450_sram_corners,timed_endpoints,56636
rans_decoder_1450_sram_corners,wire_length_um,511676
rans_decoder_1600,bench_cycles,70143
rans_decoder_1600,bench_latents_per_cycle,8
rans_decoder_1600,bench_workload_end_ns,43486.6
rans_decoder_1600,bench_workload_start_ns,39487.4
rans_decoder_1600,cell_area_um2,8767.73
rans_decoder_1600,core_area_um2,37771.7
rans_decoder_1600,die_area_um2,39576.1
rans_decoder_1600,excepted_endpoints,4228
rans_decoder_1600,exceptions,20
rans_decoder_1600,hold_slack_ns,0.007061
rans_decoder_1600,max_delays_ns,1.31465
rans_decoder_1600,multicycles,1
rans_decoder_1600,period_ns,0.625
rans_decoder_1600,power_mw,87.0632
rans_decoder_1600,setup_slack_ns,0.006319
rans_decoder_1600,synth_cells,41210
rans_decoder_1600,timed_endpoints,56528
rans_decoder_1600,wire_length_um,509273
rans_decoder_1600_compact,bench_cycles,70143
rans_decoder_1600_compact,bench_latents_per_cycle,8
rans_decoder_1600_compact,bench_workload_end_ns,43486.6
rans_decoder_1600_compact,bench_workload_start_ns,39487.4
rans_decoder_1600_compact,cell_area_um2,9128.12
rans_decoder_1600_compact,core_area_um2,33310.6
rans_decoder_1600_compact,die_area_um2,35006.6
rans_decoder_1600_compact,excepted_endpoints,4228
rans_decoder_1600_compact,exceptions,20
rans_decoder_1600_compact,hold_slack_ns,0.008307
rans_decoder_1600_compact,max_delays_ns,1.31465
rans_decoder_1600_compact,multicycles,1
rans_decoder_1600_compact,period_ns,0.625
rans_decoder_1600_compact,power_mw,47.5431
rans_decoder_1600_compact,setup_slack_ns,0.009515
rans_decoder_1600_compact,synth_cells,41303
rans_decoder_1600_compact,timed_endpoints,56632
rans_decoder_1600_compact,wire_length_um,496499
rans_decoder_1600_compact21,bench_cycles,70143
rans_decoder_1600_compact21,bench_latents_per_cycle,8
rans_decoder_1600_compact21,bench_workload_end_ns,43486.6
rans_decoder_1600_compact21,bench_workload_start_ns,39487.4
rans_decoder_1600_compact21,cell_area_um2,9212.87
rans_decoder_1600_compact21,core_area_um2,33310.6
rans_decoder_1600_compact21,die_area_um2,35006.6
rans_decoder_1600_compact21,excepted_endpoints,4228
rans_decoder_1600_compact21,exceptions,20
rans_decoder_1600_compact21,hold_slack_ns,0.007284
rans_decoder_1600_compact21,max_delays_ns,1.31465
rans_decoder_1600_compact21,multicycles,1
rans_decoder_1600_compact21,period_ns,0.625
rans_decoder_1600_compact21,power_mw,47.6847
rans_decoder_1600_compact21,setup_slack_ns,0.001274
rans_decoder_1600_compact21,synth_cells,41299
rans_decoder_1600_compact21,timed_endpoints,56632
rans_decoder_1600_compact21,wire_length_um,495978
rans_decoder_1600_handshake,bench_cycles,70143
rans_decoder_1600_handshake,bench_latents_per_cycle,8
rans_decoder_1600_handshake,bench_workload_end_ns,43486.6
rans_decoder_1600_handshake,bench_workload_start_ns,39487.4
rans_decoder_1600_handshake,cell_area_um2,9112.05
rans_decoder_1600_handshake,core_area_um2,37771.7
rans_decoder_1600_handshake,die_area_um2,39576.1
rans_decoder_1600_handshake,excepted_endpoints,4228
rans_decoder_1600_handshake,exceptions,20
rans_decoder_1600_handshake,hold_slack_ns,0.005231
rans_decoder_1600_handshake,max_delays_ns,1.31465
rans_decoder_1600_handshake,multicycles,1
rans_decoder_1600_handshake,period_ns,0.625
rans_decoder_1600_handshake,power_mw,47.2384
rans_decoder_1600_handshake,setup_slack_ns,0.006904
rans_decoder_1600_handshake,synth_cells,41295
rans_decoder_1600_handshake,timed_endpoints,56636
rans_decoder_1600_handshake,wire_length_um,511123
rans_decoder_1600_power,bench_cycles,70143
rans_decoder_1600_power,bench_latents_per_cycle,8
rans_decoder_1600_power,bench_workload_end_ns,43486.6
rans_decoder_1600_power,bench_workload_start_ns,39487.4
rans_decoder_1600_power,cell_area_um2,8937.58
rans_decoder_1600_power,core_area_um2,37771.7
rans_decoder_1600_power,die_area_um2,39576.1
rans_decoder_1600_power,excepted_endpoints,4228
rans_decoder_1600_power,exceptions,20
rans_decoder_1600_power,hold_slack_ns,0.007677
rans_decoder_1600_power,max_delays_ns,1.31465
rans_decoder_1600_power,multicycles,1
rans_decoder_1600_power,period_ns,0.625
rans_decoder_1600_power,power_mw,47.2722
rans_decoder_1600_power,setup_slack_ns,0.006459
rans_decoder_1600_power,synth_cells,41708
rans_decoder_1600_power,timed_endpoints,56632
rans_decoder_1600_power,wire_length_um,499770
rans_decoder_1600_spares,bench_cycles,70143
rans_decoder_1600_spares,bench_latents_per_cycle,8
rans_decoder_1600_spares,bench_workload_end_ns,43486.6
rans_decoder_1600_spares,bench_workload_start_ns,39487.4
rans_decoder_1600_spares,cell_area_um2,8778.92
rans_decoder_1600_spares,core_area_um2,37771.7
rans_decoder_1600_spares,die_area_um2,39576.1
rans_decoder_1600_spares,excepted_endpoints,4228
rans_decoder_1600_spares,exceptions,20
rans_decoder_1600_spares,hold_slack_ns,0.006373
rans_decoder_1600_spares,max_delays_ns,1.31465
rans_decoder_1600_spares,multicycles,1
rans_decoder_1600_spares,period_ns,0.625
rans_decoder_1600_spares,power_mw,87.1305
rans_decoder_1600_spares,setup_slack_ns,0.010806
rans_decoder_1600_spares,synth_cells,41210
rans_decoder_1600_spares,timed_endpoints,56612
rans_decoder_1600_spares,wire_length_um,510967
rans_decoder_1600_sram_corners,bench_cycles,70143
rans_decoder_1600_sram_corners,bench_latents_per_cycle,8
rans_decoder_1600_sram_corners,bench_workload_end_ns,43486.6
rans_decoder_1600_sram_corners,bench_workload_start_ns,39487.4
rans_decoder_1600_sram_corners,cell_area_um2,9193.08
rans_decoder_1600_sram_corners,core_area_um2,37771.7
rans_decoder_1600_sram_corners,die_area_um2,39576.1
rans_decoder_1600_sram_corners,excepted_endpoints,4228
rans_decoder_1600_sram_corners,exceptions,20
rans_decoder_1600_sram_corners,hold_slack_ns,0.008506
rans_decoder_1600_sram_corners,max_delays_ns,1.31465
rans_decoder_1600_sram_corners,multicycles,1
rans_decoder_1600_sram_corners,period_ns,0.625
rans_decoder_1600_sram_corners,power_mw,47.5454
rans_decoder_1600_sram_corners,setup_slack_ns,0.003677
rans_decoder_1600_sram_corners,synth_cells,41303
rans_decoder_1600_sram_corners,timed_endpoints,56636
rans_decoder_1600_sram_corners,wire_length_um,511676
rans_decoder_eco,bench_cycles,64178
rans_decoder_eco,bench_latents_per_cycle,8
rans_decoder_eco,bench_workload_end_ns,43900
rans_decoder_eco,bench_workload_start_ns,39487.4
rans_decoder_eco,cell_area_um2,8876.93
rans_decoder_eco,core_area_um2,37771.7
rans_decoder_eco,die_area_um2,39576.1
rans_decoder_eco,excepted_endpoints,4228
rans_decoder_eco,exceptions,20
rans_decoder_eco,hold_slack_ns,0.004267
rans_decoder_eco,max_delays_ns,0.68965
rans_decoder_eco,multicycles,1
rans_decoder_eco,period_ns,0.68965
rans_decoder_eco,power_mw,79.3469
rans_decoder_eco,setup_slack_ns,0.019938
rans_decoder_eco,synth_cells,42119
rans_decoder_eco,timed_endpoints,56528
rans_decoder_eco,wire_length_um,502107
