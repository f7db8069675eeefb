name,figure,value
mersey_bvg,bench_latency_cycles,11
mersey_bvg,bench_scan_cycles,256
mersey_bvg,cell_area_um2,16508.8
mersey_bvg,core_area_um2,81756.2
mersey_bvg,die_area_um2,83003.6
mersey_bvg,die_aspect,1.24582
mersey_bvg,excepted_endpoints,1597
mersey_bvg,exceptions,21
mersey_bvg,hold_slack_ns,0.009553
mersey_bvg,max_delays_ns,0.711
mersey_bvg,period_ns,0.711
mersey_bvg,power_mw,140.818
mersey_bvg,setup_slack_ns,0.025427
mersey_bvg,synth_cells,90152
mersey_bvg,timed_endpoints,77440
mersey_bvg,wire_length_um,1.78755e+06
