name,figure,value
jvu_channel,bench_cycles,9799
jvu_channel,bench_fill_gbps,51.2
jvu_channel,bench_fred_cycles,286
jvu_channel,bench_launch_spread_cycles,2.24
jvu_channel,bench_pin_to_bank_cycles,8.19
jvu_channel,cell_area_um2,5057.74
jvu_channel,core_area_um2,9620.23
jvu_channel,die_area_um2,10051.1
jvu_channel,excepted_endpoints,2066
jvu_channel,exceptions,28
jvu_channel,hold_slack_ns,0.006231
jvu_channel,max_delays_ns,1
jvu_channel,period_ns,1.176
jvu_channel,power_mw,7.25195
jvu_channel,setup_slack_ns,0.01868
jvu_channel,synth_cells,33866
jvu_channel,timed_endpoints,20801
jvu_channel,wire_length_um,177370
jvu_top,bench_cycles,9799
jvu_top,bench_fill_gbps,51.2
jvu_top,bench_fred_cycles,286
jvu_top,bench_launch_spread_cycles,2.24
jvu_top,bench_pin_to_bank_cycles,8.19
jvu_top,cell_area_um2,3388.25
jvu_top,core_area_um2,82845.7
jvu_top,die_area_um2,84271.9
jvu_top,excepted_endpoints,1408
jvu_top,exceptions,36
jvu_top,hold_slack_ns,0.013337
jvu_top,max_delays_ns,1
jvu_top,period_ns,1.176
jvu_top,power_mw,74.6012
jvu_top,setup_slack_ns,0.027527
jvu_top,synth_cells,19790
jvu_top,timed_endpoints,18755
jvu_top,wire_length_um,297812
