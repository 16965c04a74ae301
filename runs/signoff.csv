name,figure,value
channelizer,bench_butterfly_units,1
channelizer,bench_idle_end_ns,104809
channelizer,bench_idle_start_ns,102709
channelizer,bench_input_msps,525
channelizer,bench_load_end_ns,94455
channelizer,bench_load_start_ns,74022
channelizer,bench_segment_cycles,9871
channelizer,cell_area_um2,13836.4
channelizer,core_area_um2,53867.2
channelizer,die_area_um2,55931.2
channelizer,excepted_endpoints,2174
channelizer,exceptions,21
channelizer,hold_slack_ns,0.011844
channelizer,max_delays_ns,0.69
channelizer,period_ns,0.69
channelizer,power_mw,182.469
channelizer,segment_unit_cycles,9871
channelizer,setup_slack_ns,0.001722
channelizer,synth_cells,59612
channelizer,timed_endpoints,57847
channelizer,wire_length_um,922660
channelizer-r7-1,bench_butterfly_units,1
channelizer-r7-1,bench_idle_end_ns,104809
channelizer-r7-1,bench_idle_start_ns,102709
channelizer-r7-1,bench_input_msps,525
channelizer-r7-1,bench_load_end_ns,94455
channelizer-r7-1,bench_load_start_ns,74022
channelizer-r7-1,bench_segment_cycles,9871
channelizer-r7-1,cell_area_um2,14080.2
channelizer-r7-1,core_area_um2,53867.2
channelizer-r7-1,die_area_um2,55931.2
channelizer-r7-1,excepted_endpoints,2174
channelizer-r7-1,exceptions,21
channelizer-r7-1,hold_slack_ns,0.011844
channelizer-r7-1,max_delays_ns,0.69
channelizer-r7-1,period_ns,0.69
channelizer-r7-1,power_mw,182.48
channelizer-r7-1,segment_unit_cycles,9871
channelizer-r7-1,setup_slack_ns,0.002364
channelizer-r7-1,synth_cells,59715
channelizer-r7-1,timed_endpoints,57847
channelizer-r7-1,wire_length_um,926828
channelizer-spares,bench_butterfly_units,1
channelizer-spares,bench_idle_end_ns,104809
channelizer-spares,bench_idle_start_ns,102709
channelizer-spares,bench_input_msps,525
channelizer-spares,bench_load_end_ns,94455
channelizer-spares,bench_load_start_ns,74022
channelizer-spares,bench_segment_cycles,9871
channelizer-spares,cell_area_um2,14080.2
channelizer-spares,core_area_um2,53867.2
channelizer-spares,die_area_um2,55931.2
channelizer-spares,excepted_endpoints,2174
channelizer-spares,exceptions,21
channelizer-spares,hold_slack_ns,0.011844
channelizer-spares,max_delays_ns,0.69
channelizer-spares,period_ns,0.69
channelizer-spares,power_mw,182.48
channelizer-spares,segment_unit_cycles,9871
channelizer-spares,setup_slack_ns,0.002364
channelizer-spares,synth_cells,59612
channelizer-spares,timed_endpoints,57847
channelizer-spares,wire_length_um,926811
channelizer-trunk,bench_butterfly_units,1
channelizer-trunk,bench_idle_end_ns,104809
channelizer-trunk,bench_idle_start_ns,102709
channelizer-trunk,bench_input_msps,525
channelizer-trunk,bench_load_end_ns,94455
channelizer-trunk,bench_load_start_ns,74022
channelizer-trunk,bench_segment_cycles,9871
channelizer-trunk,cell_area_um2,14080.1
channelizer-trunk,core_area_um2,53867.2
channelizer-trunk,die_area_um2,55931.2
channelizer-trunk,excepted_endpoints,2174
channelizer-trunk,exceptions,20
channelizer-trunk,hold_slack_ns,0.010155
channelizer-trunk,max_delays_ns,0.69
channelizer-trunk,period_ns,0.69
channelizer-trunk,power_mw,182.501
channelizer-trunk,segment_unit_cycles,9871
channelizer-trunk,setup_slack_ns,0.001164
channelizer-trunk,synth_cells,59715
channelizer-trunk,timed_endpoints,71058
channelizer-trunk,wire_length_um,927110
