# Jellyfish-TDEC demapper fix on the updated kit
include = ["signoff/tdec.limits.toml", "signoff/chip_feed.toml"]
# The RTL is the frozen RTL with the patches in eco/ applied (make eco-rtl)
design = "build/eco/design.json"
patience = 8

[vars]
variant = "kit3"
base = "closing2"
flow = "fixed"

[files]
synth = "build/tdec/results/ihp-sg13g2/tdec/$flow/1_2_yosys.v"
odb = "build/tdec/results/ihp-sg13g2/tdec/$variant/6_final.odb"
gds = "build/tdec/results/ihp-sg13g2/tdec/$variant/6_final.gds"

# Updated kit from make kit
[platform]
lef = ["build/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# Each corner's rules carry the corner's capacitance spread as well as the update, because the sign-off
# scales only the kit's own rules file by corner.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit/slow_1p08V_125C.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit/typ_1p20V_25C.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit/fast_1p32V_m40C.rules"

[frozen]
start = "build/tdec/results/ihp-sg13g2/tdec/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update and the demapper fix are taken in by ECOs on the signed-off routed database, which add and replace cells and reroute nets inside a fixed outline and pin plan"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage", "u_ring_reset.u_sync.q"]
reason = "the ring reset asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.q", "u_cfg_sync.u_core_reset_ring.u_sync.first_stage", "u_cfg_sync.u_core_reset_ring.u_sync.q"]
reason = "the core reset releases through a two-stage synchronizer in clk, and the ring node sees it through one in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold"]
to = ["u_cfg_sync.erase_threshold", "u_cfg_sync.estimator_gain", "u_cfg_sync.iterations_pass1", "u_cfg_sync.iterations_pass2"]
reason = "held configuration, captured in clk only after the synchronized request rises and stable until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_hold"]
to = ["u_cfg_sync.ring_block_count", "u_cfg_sync.ring_status_byte"]
reason = "held status, captured in ring_clk only after the synchronized request rises and stable until the acknowledge falls"
