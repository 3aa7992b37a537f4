name,figure,value
jura_dsp,bench_idle_from_ns,621.692
jura_dsp,bench_idle_to_ns,4230.12
jura_dsp,bench_macs_per_cycle,4
jura_dsp,bench_partial_from_ns,44801
jura_dsp,bench_partial_to_ns,48444.2
jura_dsp,bench_workload_from_ns,36932
jura_dsp,bench_workload_to_ns,40531.7
jura_dsp,cell_area_um2,640984
jura_dsp,core_area_um2,1.45976e+06
jura_dsp,die_area_um2,1.50708e+06
jura_dsp,excepted_endpoints,9802
jura_dsp,exceptions,14
jura_dsp,hold_slack_ns,0.070559
jura_dsp,max_delays_ns,8.695
jura_dsp,period_ns,8.695
jura_dsp,power_mw,45.3759
jura_dsp,setup_slack_ns,0.126477
jura_dsp,synth_cells,30033
jura_dsp,timed_endpoints,31192
jura_dsp,wire_length_um,2.65253e+06
jura_dsp_133mhz,bench_idle_from_ns,504.9
jura_dsp_133mhz,bench_idle_to_ns,3609.1
jura_dsp_133mhz,bench_macs_per_cycle,4
jura_dsp_133mhz,bench_partial_from_ns,39812.3
jura_dsp_133mhz,bench_partial_to_ns,42946.4
jura_dsp_133mhz,bench_workload_from_ns,32766.1
jura_dsp_133mhz,bench_workload_to_ns,35862.9
jura_dsp_133mhz,cell_area_um2,691811
jura_dsp_133mhz,core_area_um2,1.45976e+06
jura_dsp_133mhz,die_area_um2,1.50708e+06
jura_dsp_133mhz,excepted_endpoints,10138
jura_dsp_133mhz,exceptions,15
jura_dsp_133mhz,hold_slack_ns,0.116653
jura_dsp_133mhz,max_delays_ns,7.5
jura_dsp_133mhz,peak_mmacs,533.333
jura_dsp_133mhz,period_ns,7.5
jura_dsp_133mhz,power_mw,55.0298
jura_dsp_133mhz,setup_slack_ns,0.416622
jura_dsp_133mhz,synth_cells,30635
jura_dsp_133mhz,timed_endpoints,32210
jura_dsp_133mhz,wire_length_um,2.86882e+06
jura_dsp_133mhz_compact,bench_idle_from_ns,504.9
jura_dsp_133mhz_compact,bench_idle_to_ns,3609.1
jura_dsp_133mhz_compact,bench_macs_per_cycle,4
jura_dsp_133mhz_compact,bench_partial_from_ns,39812.3
jura_dsp_133mhz_compact,bench_partial_to_ns,42946.4
jura_dsp_133mhz_compact,bench_workload_from_ns,32766.1
jura_dsp_133mhz_compact,bench_workload_to_ns,35862.9
jura_dsp_133mhz_compact,cell_area_um2,702216
jura_dsp_133mhz_compact,core_area_um2,1.33833e+06
jura_dsp_133mhz_compact,die_area_um2,1.38366e+06
jura_dsp_133mhz_compact,excepted_endpoints,10146
jura_dsp_133mhz_compact,exceptions,15
jura_dsp_133mhz_compact,hold_slack_ns,0.09358
jura_dsp_133mhz_compact,max_delays_ns,7.5
jura_dsp_133mhz_compact,peak_mmacs,533.333
jura_dsp_133mhz_compact,period_ns,7.5
jura_dsp_133mhz_compact,power_mw,54.3468
jura_dsp_133mhz_compact,setup_slack_ns,0.33839
jura_dsp_133mhz_compact,synth_cells,30700
jura_dsp_133mhz_compact,timed_endpoints,32234
jura_dsp_133mhz_compact,wire_length_um,2.69992e+06
jura_dsp_133mhz_eco2,bench_idle_from_ns,504.9
jura_dsp_133mhz_eco2,bench_idle_to_ns,3609.1
jura_dsp_133mhz_eco2,bench_macs_per_cycle,4
jura_dsp_133mhz_eco2,bench_partial_from_ns,39812.3
jura_dsp_133mhz_eco2,bench_partial_to_ns,42946.4
jura_dsp_133mhz_eco2,bench_workload_from_ns,32766.1
jura_dsp_133mhz_eco2,bench_workload_to_ns,35862.9
jura_dsp_133mhz_eco2,cell_area_um2,711446
jura_dsp_133mhz_eco2,core_area_um2,1.45976e+06
jura_dsp_133mhz_eco2,die_area_um2,1.50708e+06
jura_dsp_133mhz_eco2,excepted_endpoints,10154
jura_dsp_133mhz_eco2,exceptions,15
jura_dsp_133mhz_eco2,hold_slack_ns,0.073338
jura_dsp_133mhz_eco2,max_delays_ns,7.5
jura_dsp_133mhz_eco2,peak_mmacs,533.333
jura_dsp_133mhz_eco2,period_ns,7.5
jura_dsp_133mhz_eco2,power_mw,55.2897
jura_dsp_133mhz_eco2,setup_slack_ns,0.336266
jura_dsp_133mhz_eco2,synth_cells,30584
jura_dsp_133mhz_eco2,timed_endpoints,32254
jura_dsp_133mhz_eco2,wire_length_um,2.86211e+06
jura_dsp_133mhz_spares,bench_idle_from_ns,504.9
jura_dsp_133mhz_spares,bench_idle_to_ns,3609.1
jura_dsp_133mhz_spares,bench_macs_per_cycle,4
jura_dsp_133mhz_spares,bench_partial_from_ns,39812.3
jura_dsp_133mhz_spares,bench_partial_to_ns,42946.4
jura_dsp_133mhz_spares,bench_workload_from_ns,32766.1
jura_dsp_133mhz_spares,bench_workload_to_ns,35862.9
jura_dsp_133mhz_spares,cell_area_um2,711446
jura_dsp_133mhz_spares,core_area_um2,1.45976e+06
jura_dsp_133mhz_spares,die_area_um2,1.50708e+06
jura_dsp_133mhz_spares,excepted_endpoints,10138
jura_dsp_133mhz_spares,exceptions,15
jura_dsp_133mhz_spares,hold_slack_ns,0.084464
jura_dsp_133mhz_spares,max_delays_ns,7.5
jura_dsp_133mhz_spares,peak_mmacs,533.333
jura_dsp_133mhz_spares,period_ns,7.5
jura_dsp_133mhz_spares,power_mw,55.2582
jura_dsp_133mhz_spares,setup_slack_ns,0.359609
jura_dsp_133mhz_spares,synth_cells,30383
jura_dsp_133mhz_spares,timed_endpoints,32210
jura_dsp_133mhz_spares,wire_length_um,2.85043e+06
jura_dsp_eco1,bench_idle_from_ns,621.692
jura_dsp_eco1,bench_idle_to_ns,4230.12
jura_dsp_eco1,bench_macs_per_cycle,4
jura_dsp_eco1,bench_partial_from_ns,44801
jura_dsp_eco1,bench_partial_to_ns,48444.2
jura_dsp_eco1,bench_workload_from_ns,36932
jura_dsp_eco1,bench_workload_to_ns,40531.7
jura_dsp_eco1,cell_area_um2,642005
jura_dsp_eco1,core_area_um2,1.45976e+06
jura_dsp_eco1,die_area_um2,1.50708e+06
jura_dsp_eco1,excepted_endpoints,9806
jura_dsp_eco1,exceptions,14
jura_dsp_eco1,hold_slack_ns,0.079579
jura_dsp_eco1,max_delays_ns,8.695
jura_dsp_eco1,period_ns,8.695
jura_dsp_eco1,power_mw,45.4096
jura_dsp_eco1,setup_slack_ns,0.066261
jura_dsp_eco1,synth_cells,30110
jura_dsp_eco1,timed_endpoints,31204
jura_dsp_eco1,wire_length_um,2.66615e+06
