name,figure,value
fxt_member,bench_cycles,15271
fxt_member,bench_line_gblocks_per_s,12.698
fxt_member,bench_pull_latency_cycles,8
fxt_member,cell_area_um2,4984.17
fxt_member,core_area_um2,13073.1
fxt_member,die_area_um2,13616.9
fxt_member,excepted_endpoints,824
fxt_member,exceptions,11
fxt_member,hold_slack_ns,0.000563
fxt_member,max_delays_ns,11.5
fxt_member,period_ns,1
fxt_member,power_mw,72.7696
fxt_member,setup_slack_ns,0.003822
fxt_member,synth_cells,27016
fxt_member,timed_endpoints,24458
fxt_member,wire_length_um,281244
gimli_fxt,bench_cycles,15271
gimli_fxt,bench_line_gblocks_per_s,12.698
gimli_fxt,bench_pull_latency_cycles,8
gimli_fxt,cell_area_um2,4345.01
gimli_fxt,core_area_um2,85383
gimli_fxt,die_area_um2,86668.2
gimli_fxt,excepted_endpoints,5698
gimli_fxt,exceptions,12
gimli_fxt,hold_slack_ns,0.008855
gimli_fxt,max_delays_ns,11
gimli_fxt,period_ns,1
gimli_fxt,power_mw,316.289
gimli_fxt,setup_slack_ns,0.005643
gimli_fxt,synth_cells,21420
gimli_fxt,timed_endpoints,25405
gimli_fxt,wire_length_um,647427
