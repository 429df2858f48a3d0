name,figure,value
nootka_gtc,bench_defect_latency_margin_cycles,15
nootka_gtc,bench_image_stall_cycles,0
nootka_gtc,cell_area_um2,1.41405e+06
nootka_gtc,core_area_um2,4.89462e+06
nootka_gtc,die_area_um2,5.01763e+06
nootka_gtc,hold_slack_ns,0.095382
nootka_gtc,period_ns,8.695
nootka_gtc,power_mw,67.7424
nootka_gtc,setup_slack_ns,0.886843
