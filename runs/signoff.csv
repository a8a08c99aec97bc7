name,figure,value
cni_rx,bench_flit_gbps,255.57
cni_rx,bench_interleave_flit_gbps,255.56
cni_rx,bench_steady_end_ns,16416.2
cni_rx,bench_steady_start_ns,1471.3
cni_rx,cell_area_um2,11853.4
cni_rx,core_area_um2,33774.3
cni_rx,die_area_um2,35509.9
cni_rx,excepted_endpoints,1302
cni_rx,exceptions,27
cni_rx,hold_slack_ns,0.003642
cni_rx,max_delays_ns,0.6
cni_rx,period_ns,0.941
cni_rx,power_mw,123.123
cni_rx,setup_slack_ns,0.00346
cni_rx,synth_cells,58212
cni_rx,timed_endpoints,77076
cni_rx,wire_length_um,824391
