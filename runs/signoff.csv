name,figure,value
nootka_gtc,bench_defect_latency_margin_cycles,15
nootka_gtc,bench_image_stall_cycles,0
nootka_gtc,cell_area_um2,1.38693e+06
nootka_gtc,core_area_um2,4.89462e+06
nootka_gtc,die_area_um2,5.01763e+06
nootka_gtc,excepted_endpoints,19084
nootka_gtc,exceptions,16
nootka_gtc,hold_slack_ns,0.089204
nootka_gtc,max_delays_ns,8.695
nootka_gtc,period_ns,8.695
nootka_gtc,power_mw,63.4475
nootka_gtc,setup_slack_ns,0.869461
nootka_gtc,synth_cells,63699
nootka_gtc,timed_endpoints,67376
nootka_gtc,wire_length_um,4.5981e+06
