name,figure,value
channelizer,bench_butterfly_units,1
channelizer,bench_idle_end_ns,104809
channelizer,bench_idle_start_ns,102709
channelizer,bench_input_msps,525
channelizer,bench_load_end_ns,94455
channelizer,bench_load_start_ns,74022
channelizer,bench_segment_cycles,9871
channelizer,cell_area_um2,14725.7
channelizer,core_area_um2,55060.6
channelizer,die_area_um2,57147.1
channelizer,excepted_endpoints,2301
channelizer,exceptions,21
channelizer,hold_slack_ns,0.011747
channelizer,max_delays_ns,0.69
channelizer,period_ns,0.69
channelizer,power_mw,180.976
channelizer,segment_unit_cycles,9871
channelizer,setup_slack_ns,0.023968
channelizer,synth_cells,66057
channelizer,timed_endpoints,57429
channelizer,wire_length_um,1.04077e+06
