name,figure,value
cluster,bench_alu_ops_per_cycle,4
cluster,bench_bist_cycles,7056
cluster,bench_copies_per_cycle,4
cluster,bench_cycles,2496
cluster,bench_macs_per_cycle,32
cluster,bench_stream_in_beats_per_cycle,1
cluster,bench_stream_out_beats_per_cycle,1
cluster,cell_area_um2,6293.84
cluster,core_area_um2,13616.4
cluster,die_area_um2,14217.6
cluster,excepted_endpoints,0
cluster,exceptions,9
cluster,hold_slack_ns,0.010479
cluster,period_ns,1.111
cluster,power_mw,32.8991
cluster,setup_slack_ns,0.005342
cluster,synth_cells,37442
cluster,timed_endpoints,51011
cluster,wire_length_um,474795
vexec,bench_alu_ops_per_cycle,4
vexec,bench_bist_cycles,7056
vexec,bench_copies_per_cycle,4
vexec,bench_cycles,2496
vexec,bench_macs_per_cycle,32
vexec,bench_stream_in_beats_per_cycle,1
vexec,bench_stream_out_beats_per_cycle,1
vexec,cell_area_um2,8908.79
vexec,core_area_um2,89421
vexec,die_area_um2,90722.9
vexec,excepted_endpoints,3936
vexec,exceptions,22
vexec,hold_slack_ns,0.008276
vexec,max_delays_ns,1.111
vexec,period_ns,1.111
vexec,power_mw,171.353
vexec,setup_slack_ns,0
vexec,synth_cells,41700
vexec,timed_endpoints,101821
vexec,wire_length_um,634449
