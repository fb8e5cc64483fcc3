-DFUNCTIONAL
rtl/cr_pkg.sv
rtl/cr_reset_sync.sv
rtl/cr_clock_gate.sv
rtl/cr_gate_ctrl.sv
rtl/cr_sram_1p256x32.sv
rtl/cr_sram_1p512x32.sv
rtl/cr_sram_2p256x32.sv
rtl/cr_sram_2p512x32.sv
rtl/cr_sincos.sv
rtl/cr_rotator.sv
rtl/cr_phase_detector.sv
rtl/cr_lane.sv
rtl/cr_loop.sv
rtl/cr_lock.sv
rtl/cr_track.sv
rtl/est_power4.sv
rtl/est_capture.sv
rtl/est_butterfly.sv
rtl/est_fft.sv
rtl/est_accum.sv
rtl/est_ctrl.sv
rtl/est_top.sv
rtl/cr_regs.sv
rtl/cr_core_if.sv
rtl/siaya_cr.sv
tb/kit_models/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/siaya_cr_tb.sv
