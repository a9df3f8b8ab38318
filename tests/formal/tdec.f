// Whole-decoder read for the group proofs

--ignore-assertions

// Blackbox the SRAM macros from the PDK. The behavioural cores are read only so that the macro
// files elaborate, and the 64x64 metric macro comes from macros.v, where the miter can cut it.
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
--blackboxed-module RM_IHPSG13_1P_512x64_c2_bm_bist
--blackboxed-module RM_IHPSG13_1P_512x32_c2_bm_bist
--blackboxed-module RM_IHPSG13_2P_512x32_c2_bm_bist
