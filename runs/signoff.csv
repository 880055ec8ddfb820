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
