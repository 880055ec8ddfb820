name,figure,value
fxt_member,bench_cycles,15271
fxt_member,bench_line_gblocks_per_s,12.698
fxt_member,bench_pull_latency_cycles,8
fxt_member,cell_area_um2,5416.09
fxt_member,core_area_um2,13261.1
fxt_member,die_area_um2,13808.7
fxt_member,excepted_endpoints,824
fxt_member,exceptions,11
fxt_member,hold_slack_ns,0.001512
fxt_member,max_delays_ns,11.5
fxt_member,period_ns,1
fxt_member,power_mw,73.2047
fxt_member,setup_slack_ns,0.016603
fxt_member,synth_cells,27703
fxt_member,timed_endpoints,24115
fxt_member,wire_length_um,290735
gimli_fxt,bench_cycles,15271
gimli_fxt,bench_line_gblocks_per_s,12.698
gimli_fxt,bench_pull_latency_cycles,8
gimli_fxt,cell_area_um2,4660.82
gimli_fxt,core_area_um2,86442.5
gimli_fxt,die_area_um2,87735.6
gimli_fxt,excepted_endpoints,5698
gimli_fxt,exceptions,12
gimli_fxt,hold_slack_ns,0.003293
gimli_fxt,max_delays_ns,11
gimli_fxt,period_ns,1
gimli_fxt,power_mw,318.337
gimli_fxt,setup_slack_ns,0.009836
gimli_fxt,synth_cells,21365
gimli_fxt,timed_endpoints,25405
gimli_fxt,wire_length_um,639418
