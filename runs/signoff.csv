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
nootka_gtc-2.0,bench_defect_latency_margin_cycles,15
nootka_gtc-2.0,bench_image_stall_cycles,0
nootka_gtc-2.0,cell_area_um2,1.42615e+06
nootka_gtc-2.0,core_area_um2,4.89462e+06
nootka_gtc-2.0,die_area_um2,5.01763e+06
nootka_gtc-2.0,excepted_endpoints,19960
nootka_gtc-2.0,exceptions,16
nootka_gtc-2.0,hold_slack_ns,0.08342
nootka_gtc-2.0,max_delays_ns,8.695
nootka_gtc-2.0,period_ns,8.695
nootka_gtc-2.0,power_mw,43.2731
nootka_gtc-2.0,setup_slack_ns,0.821352
nootka_gtc-2.0,synth_cells,63997
nootka_gtc-2.0,timed_endpoints,68410
nootka_gtc-2.0,wire_length_um,4.57061e+06
nootka_gtc-2.1,bench_defect_latency_margin_cycles,15
nootka_gtc-2.1,bench_image_stall_cycles,0
nootka_gtc-2.1,cell_area_um2,1.43173e+06
nootka_gtc-2.1,core_area_um2,4.89462e+06
nootka_gtc-2.1,die_area_um2,5.01763e+06
nootka_gtc-2.1,excepted_endpoints,19960
nootka_gtc-2.1,exceptions,16
nootka_gtc-2.1,hold_slack_ns,0.09537
nootka_gtc-2.1,max_delays_ns,8.695
nootka_gtc-2.1,period_ns,8.695
nootka_gtc-2.1,power_mw,43.6016
nootka_gtc-2.1,setup_slack_ns,0.841201
nootka_gtc-2.1,synth_cells,63997
nootka_gtc-2.1,timed_endpoints,68410
nootka_gtc-2.1,wire_length_um,4.54705e+06
nootka_gtc-2.2,bench_defect_latency_margin_cycles,15
nootka_gtc-2.2,bench_image_stall_cycles,0
nootka_gtc-2.2,cell_area_um2,1.43173e+06
nootka_gtc-2.2,core_area_um2,4.89462e+06
nootka_gtc-2.2,die_area_um2,5.01763e+06
nootka_gtc-2.2,excepted_endpoints,19966
nootka_gtc-2.2,exceptions,16
nootka_gtc-2.2,hold_slack_ns,0.095362
nootka_gtc-2.2,max_delays_ns,8.695
nootka_gtc-2.2,period_ns,8.695
nootka_gtc-2.2,power_mw,43.6098
nootka_gtc-2.2,setup_slack_ns,0.841202
nootka_gtc-2.2,synth_cells,63891
nootka_gtc-2.2,timed_endpoints,68420
nootka_gtc-2.2,wire_length_um,4.54924e+06
nootka_gtc-2.3,bench_defect_latency_margin_cycles,15
nootka_gtc-2.3,bench_image_stall_cycles,0
nootka_gtc-2.3,cell_area_um2,1.45272e+06
nootka_gtc-2.3,core_area_um2,4.89462e+06
nootka_gtc-2.3,die_area_um2,5.01763e+06
nootka_gtc-2.3,excepted_endpoints,19968
nootka_gtc-2.3,exceptions,16
nootka_gtc-2.3,hold_slack_ns,0.099612
nootka_gtc-2.3,max_delays_ns,8.695
nootka_gtc-2.3,period_ns,8.695
nootka_gtc-2.3,power_mw,43.6688
nootka_gtc-2.3,setup_slack_ns,0.604696
nootka_gtc-2.3,synth_cells,64163
nootka_gtc-2.3,timed_endpoints,68430
nootka_gtc-2.3,wire_length_um,4.79082e+06
nootka_gtc-eco,bench_defect_latency_margin_cycles,15
nootka_gtc-eco,bench_image_stall_cycles,0
nootka_gtc-eco,cell_area_um2,1.38706e+06
nootka_gtc-eco,core_area_um2,4.89462e+06
nootka_gtc-eco,die_area_um2,5.01763e+06
nootka_gtc-eco,excepted_endpoints,19086
nootka_gtc-eco,exceptions,16
nootka_gtc-eco,hold_slack_ns,0.089202
nootka_gtc-eco,max_delays_ns,8.695
nootka_gtc-eco,period_ns,8.695
nootka_gtc-eco,power_mw,63.4534
nootka_gtc-eco,setup_slack_ns,0.869495
nootka_gtc-eco,synth_cells,63633
nootka_gtc-eco,timed_endpoints,67382
nootka_gtc-eco,wire_length_um,4.59972e+06
nootka_gtc-eco-1.2,bench_defect_latency_margin_cycles,15
nootka_gtc-eco-1.2,bench_image_stall_cycles,0
nootka_gtc-eco-1.2,cell_area_um2,1.38719e+06
nootka_gtc-eco-1.2,core_area_um2,4.89462e+06
nootka_gtc-eco-1.2,die_area_um2,5.01763e+06
nootka_gtc-eco-1.2,excepted_endpoints,19086
nootka_gtc-eco-1.2,exceptions,16
nootka_gtc-eco-1.2,hold_slack_ns,0.089202
nootka_gtc-eco-1.2,max_delays_ns,8.695
nootka_gtc-eco-1.2,period_ns,8.695
nootka_gtc-eco-1.2,power_mw,63.4004
nootka_gtc-eco-1.2,setup_slack_ns,0.869507
nootka_gtc-eco-1.2,synth_cells,63744
nootka_gtc-eco-1.2,timed_endpoints,67382
nootka_gtc-eco-1.2,wire_length_um,4.60343e+06
