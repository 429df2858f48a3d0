-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/line_control.v
rtl/stream_in.v
rtl/correlator.v
rtl/accumulator.v
rtl/prefix_adder.v
rtl/normalizer.v
rtl/smoother.v
rtl/warp.v
rtl/judge.v
rtl/ring.v
rtl/sram_sp_512x64.v
rtl/sram_tp_512x32.v
rtl/clock_gate.v
rtl/sync_cell.v
rtl/reset_sync.v
rtl/nootka_gtc.v
tb/nootka_gtc_tb.sv
