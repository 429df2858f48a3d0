run,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc
first_synthesis_25,synth,73618,1153036,-1.22,,,,
first_synthesis_15,synth,63957,1027026,-1.40,,,,
place_first,place,,,-0.91,-327,,,
place_pipelined,place,64886,1063330,-1.22,-338,,,
place_gated_capture,place,,,-0.56,-162,,,
route_trial_f39ffe6,finish,,,-0.14,-17.0,0.05,1,0
signoff_first,signoff,,,2.47,0,-0.038,1,1
signoff_freeze,signoff,63455,1050534,0.887,0,0.095,1,0
trunk_layers,route,,,-0.34,-58.4,0.10,1,0
timing_correlation,finish,,,-0.264,-39.5,0.032,2,0
rtl_fixes,finish,63985,1054244,-0.19,-20.2,,0,0
handoff_views,finish,,,-0.26,-39.47,0.03,,0
flow_plain_aim,finish,,,0.744,0,0.067,2,0
flow_plain_aim_slew10,finish,,,0.701,0,0.038,2,0
clock_gating,finish,63428,1051410,0.844,0,0.084,1,0
signoff_closing,signoff,63699,,0.869,0,0.089,1,0
release_1.0,signoff,63699,,0.869,0,0.089,1,0
eco_1.1,signoff,63633,,0.869,0,0.089,,0
eco_1.2,signoff,63744,,0.870,0,0.089,,0
power_2.0_t0,signoff,63754,,0.396,0,0.048,,
power_2.0_t1,signoff,63780,,,,,,
power_2.0_t2,signoff,64167,,0.940,0,0.076,,
power_2.0,signoff,63997,,0.821,0,0.083,,0
power_2.0_lead,signoff,63997,,0.821,0,0.083,,0
spares_2.1,signoff,63997,,0.841,0,0.095,,0
eco_2.2,signoff,63891,,0.841,0,0.095,,0
repairs_2.3,signoff,64163,,0.605,0,0.100,,0
