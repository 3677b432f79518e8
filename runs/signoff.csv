name,figure,value
meghna_sfd,bench_block_cycles,72.54
meghna_sfd,bench_block_offsets,9
meghna_sfd,bench_detect_latency_cycles,41
meghna_sfd,bench_single_carrier_block_cycles,76.01
meghna_sfd,cell_area_um2,1.79298e+06
meghna_sfd,core_area_um2,3.6817e+06
meghna_sfd,cycles_per_offset,8.06
meghna_sfd,detect_latency_spread,0
meghna_sfd,die_area_um2,3.72078e+06
meghna_sfd,excepted_endpoints,4
meghna_sfd,exceptions,7
meghna_sfd,hold_slack_ns,0.044159
meghna_sfd,max_delays_ns,22.05
meghna_sfd,period_ns,7.35
meghna_sfd,power_mw,69.1983
meghna_sfd,setup_slack_ns,0.055325
meghna_sfd,synth_cells,87366
meghna_sfd,timed_endpoints,68999
meghna_sfd,wire_length_um,6.39969e+06
