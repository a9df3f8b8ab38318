# Jellyfish-TDEC sign-off
include = "signoff/tdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tdec/results/ihp-sg13g2/tdec/base/1_2_yosys.v"
odb = "build/tdec/results/ihp-sg13g2/tdec/base/6_final.odb"
gds = "build/tdec/results/ihp-sg13g2/tdec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[coverage.exclude]]
module = "sequencer"
text = ["default: begin"]
reason = "the state register holds only the eleven named codes, so no input leads to the default arm"

[[coverage.exclude]]
module = "demapper"
text = ["(car_load[0] > 4'd10)", "(car_load[1] > 4'd10)"]
reason = "both carrier sources limit the loading to 10 before the demapper, the ingest at the port and the re-estimator when it reads the carrier store"

[[coverage.exclude]]
module = "demap_lane"
text = ["(load > 4'd10)"]
reason = "both carrier sources limit the loading to 10 before the demapper, the ingest at the port and the re-estimator when it reads the carrier store"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_7"]
reason = "lockup latch where scan chain 7 passes from the clk flops to the ring_clk flops, open while clk is low"

[[allow]]
what = "unread_input"
names = ["fft_data[58]", "fft_data[59]", "fft_data[60]", "fft_data[61]", "fft_data[62]"]
reason = "bits 62 to 58 are zero fields in both beat kinds of the FFT stream, and the decoder ignores them"
