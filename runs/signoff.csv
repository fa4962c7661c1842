name,figure,value
rsm_slice,bench_egress_load_pct,99
rsm_slice,bench_latency_cycles,14
rsm_slice,cell_area_um2,6364.27
rsm_slice,core_area_um2,24739.6
rsm_slice,die_area_um2,24819.1
rsm_slice,excepted_endpoints,0
rsm_slice,exceptions,1
rsm_slice,hold_slack_ns,0.00774
rsm_slice,period_ns,0.889
rsm_slice,power_mw,125.644
rsm_slice,setup_slack_ns,0.008115
rsm_slice,synth_cells,34968
rsm_slice,timed_endpoints,40836
rsm_slice,wire_length_um,410356
rsm_top,bench_egress_load_pct,99
rsm_top,bench_latency_cycles,14
rsm_top,cell_area_um2,6293.85
rsm_top,core_area_um2,196865
rsm_top,die_area_um2,198904
rsm_top,excepted_endpoints,0
rsm_top,exceptions,1
rsm_top,hold_slack_ns,0.004986
rsm_top,period_ns,0.889
rsm_top,power_mw,773.212
rsm_top,setup_slack_ns,0.011531
rsm_top,synth_cells,24248
rsm_top,timed_endpoints,50753
rsm_top,wire_length_um,694812
