include = "signoff/vireo_tr.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

[vars]
eco = "build/eco1"
stage = "final"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$stage.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vireo_tr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vireo_tr.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.config_acknowledge", "u_apb_regs.reload_request"]
reason = "request and acknowledge levels of the configuration transfer, and the reload request level, each a single flop into a vtr_sync_cell of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.status_request", "u_apb_regs.status_acknowledge"]
reason = "request and acknowledge levels of the status snapshot, each a single flop into a vtr_sync_cell of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_steer_sync.send_request", "u_steer_sync.ref_acknowledge"]
reason = "request and acknowledge levels of the steering transfer, each a single flop into a vtr_sync_cell of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.reload_hold"]
reason = "the datapath reset level, a single flop into a vtr_sync_cell of the ref domain, which keeps the steering acknowledge equal to the request while the dsp side restarts its request level"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.second_stage"]
reason = "the APB domain's reset level, a single flop into a vtr_sync_cell of the dsp domain, which confirms a reload only after the APB reset has stayed released"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_value", "u_apb_regs.depth_value", "u_apb_regs.kp_value", "u_apb_regs.ki_value", "u_apb_regs.skp_value", "u_apb_regs.ski_value", "u_apb_regs.delay_init_value", "u_apb_regs.tone1_freq_value", "u_apb_regs.tone2_freq_value", "u_apb_regs.ga_value", "u_apb_regs.fs_value", "u_apb_regs.tone_load_value", "u_apb_regs.reload_value"]
reason = "the configuration bank is held while a transfer is pending, and the dsp shadows load it only when the synchronized config_request differs from config_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_valid", "u_apb_regs.snapshot_delay", "u_apb_regs.snapshot_freq", "u_apb_regs.snapshot_steer", "u_apb_regs.snapshot_delay_limit", "u_apb_regs.snapshot_amp1", "u_apb_regs.snapshot_amp2", "u_apb_regs.snapshot_omega1", "u_apb_regs.snapshot_omega2", "u_apb_regs.snapshot_phase"]
reason = "the status snapshot is taken once per request and held, and the APB response selects it only after the synchronized status_acknowledge matches status_request"

[[crossing]]
scheme = "qualified"
from = ["u_steer_sync.held_word"]
reason = "the steering word is held while its request is pending, and steer_word loads it only when the synchronized send_request differs from ref_acknowledge"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "apb_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering its domain only through the two flops of its vtr_reset_sync"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, so paddr[1:0] are ignored, and no register has a field above bit 23, so pwdata[31:24] are reserved bits that ignore writes"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# No metal layer is frozen: the patch's nets are routed on M2 to M7 with a
# VIA12 at each pin, and the grid strengthening adds straps and vias on M8
# and M9. Frozen M1 counted 5,489 new VIA12 on run eco1-6's 6_repair.odb.
# The new flops join the dsp_clk and ref_clk trees, and the patch removes
# the old cones of the changed registers with their lost flops.
# except list written by eco/frozen_except.py from the patch's cell list, do not edit
except = [
  "u_delay_line/depth_lag\\[0\\]\\[0\\]$_DFF_P_", "u_delay_line/depth_lag\\[0\\]\\[1\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[0\\]\\[2\\]$_DFF_P_", "u_delay_line/depth_lag\\[0\\]\\[3\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[0\\]\\[4\\]$_DFF_P_", "u_delay_line/depth_lag\\[0\\]\\[5\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[0\\]\\[6\\]$_DFF_P_", "u_delay_line/depth_lag\\[0\\]\\[7\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[0\\]\\[8\\]$_DFF_P_", "u_delay_line/depth_lag\\[1\\]\\[0\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[1\\]\\[1\\]$_DFF_P_", "u_delay_line/depth_lag\\[1\\]\\[2\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[1\\]\\[3\\]$_DFF_P_", "u_delay_line/depth_lag\\[1\\]\\[4\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[1\\]\\[5\\]$_DFF_P_", "u_delay_line/depth_lag\\[1\\]\\[6\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[1\\]\\[7\\]$_DFF_P_", "u_delay_line/depth_lag\\[1\\]\\[8\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[2\\]\\[0\\]$_DFF_P_", "u_delay_line/depth_lag\\[2\\]\\[1\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[2\\]\\[2\\]$_DFF_P_", "u_delay_line/depth_lag\\[2\\]\\[3\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[2\\]\\[4\\]$_DFF_P_", "u_delay_line/depth_lag\\[2\\]\\[5\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[2\\]\\[6\\]$_DFF_P_", "u_delay_line/depth_lag\\[2\\]\\[7\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[2\\]\\[8\\]$_DFF_P_", "u_delay_line/depth_lag\\[3\\]\\[0\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[3\\]\\[1\\]$_DFF_P_", "u_delay_line/depth_lag\\[3\\]\\[2\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[3\\]\\[3\\]$_DFF_P_", "u_delay_line/depth_lag\\[3\\]\\[4\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[3\\]\\[5\\]$_DFF_P_", "u_delay_line/depth_lag\\[3\\]\\[6\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[3\\]\\[7\\]$_DFF_P_", "u_delay_line/depth_lag\\[3\\]\\[8\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[4\\]\\[0\\]$_DFF_P_", "u_delay_line/depth_lag\\[4\\]\\[1\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[4\\]\\[2\\]$_DFF_P_", "u_delay_line/depth_lag\\[4\\]\\[3\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[4\\]\\[4\\]$_DFF_P_", "u_delay_line/depth_lag\\[4\\]\\[5\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[4\\]\\[6\\]$_DFF_P_", "u_delay_line/depth_lag\\[4\\]\\[7\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[4\\]\\[8\\]$_DFF_P_", "u_delay_line/depth_lag\\[5\\]\\[0\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[5\\]\\[1\\]$_DFF_P_", "u_delay_line/depth_lag\\[5\\]\\[2\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[5\\]\\[3\\]$_DFF_P_", "u_delay_line/depth_lag\\[5\\]\\[4\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[5\\]\\[5\\]$_DFF_P_", "u_delay_line/depth_lag\\[5\\]\\[6\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[5\\]\\[7\\]$_DFF_P_", "u_delay_line/depth_lag\\[5\\]\\[8\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[6\\]\\[0\\]$_DFF_P_", "u_delay_line/depth_lag\\[6\\]\\[1\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[6\\]\\[2\\]$_DFF_P_", "u_delay_line/depth_lag\\[6\\]\\[3\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[6\\]\\[4\\]$_DFF_P_", "u_delay_line/depth_lag\\[6\\]\\[5\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[6\\]\\[6\\]$_DFF_P_", "u_delay_line/depth_lag\\[6\\]\\[7\\]$_DFF_P_",
  "u_delay_line/depth_lag\\[6\\]\\[8\\]$_DFF_P_", "u_jitter_estimator/c0_armed$_SDFF_PP0_", "u_jitter_estimator/c0_passed\\[0\\]$_SDFFE_PP0P_",
  "u_jitter_estimator/c0_passed\\[1\\]$_SDFFE_PP0P_", "u_jitter_estimator/c0_passed\\[2\\]$_SDFFE_PP0P_",
  "u_steer_sync/restarted$_SDFFE_PP0P_", "u_steer_sync/u_dsp_reset_sync/first_stage$_DFF_P_", "u_steer_sync/u_dsp_reset_sync/q$_DFF_P_",
  "u_steer_sync/_264_", "u_steer_sync/_263_", "u_steer_sync/_266_", "u_steer_sync/_265_", "u_steer_sync/_268_",
  "u_steer_sync/_267_", "u_steer_sync/_270_", "u_steer_sync/_269_", "u_steer_sync/_272_", "u_steer_sync/_271_",
  "u_steer_sync/_274_", "u_steer_sync/_273_", "u_steer_sync/_276_", "u_steer_sync/_275_", "u_steer_sync/_278_",
  "u_steer_sync/_277_", "u_steer_sync/_280_", "u_steer_sync/_279_", "u_steer_sync/_300_", "u_steer_sync/_299_",
  "u_steer_sync/_243_", "u_steer_sync/_242_", "u_steer_sync/_247_", "u_steer_sync/_246_", "u_steer_sync/_250_",
  "u_steer_sync/_249_", "u_steer_sync/_252_", "u_steer_sync/_251_", "u_steer_sync/_254_", "u_steer_sync/_253_",
  "u_steer_sync/_256_", "u_steer_sync/_255_", "u_steer_sync/_258_", "u_steer_sync/_257_", "u_steer_sync/_260_",
  "u_steer_sync/_259_", "u_steer_sync/_262_", "u_steer_sync/_261_", "u_steer_sync/_248_", "u_steer_sync/_244_",
  "u_steer_sync/_282_", "u_steer_sync/_281_", "u_steer_sync/_245_", "u_steer_sync/_293_", "u_steer_sync/_292_",
  "u_steer_sync/_291_", "u_steer_sync/_290_", "u_steer_sync/_289_", "u_steer_sync/_307_", "u_steer_sync/_306_",
  "u_steer_sync/_305_", "u_steer_sync/_241_", "u_steer_sync/_297_", "u_steer_sync/_296_", "u_steer_sync/_295_",
  "u_steer_sync/_294_", "u_jitter_estimator/_62060_", "u_jitter_estimator/_62059_", "u_jitter_estimator/_62058_",
  "u_jitter_estimator/_62057_", "u_jitter_estimator/_62056_", "u_jitter_estimator/_62067_", "u_jitter_estimator/_62066_",
  "u_jitter_estimator/_62065_", "u_jitter_estimator/_62064_", "u_jitter_estimator/_62063_", "u_jitter_estimator/_62076_",
  "u_jitter_estimator/_62075_", "u_jitter_estimator/_62074_", "u_jitter_estimator/_62073_", "u_jitter_estimator/_62072_",
  "u_jitter_estimator/_62082_", "u_jitter_estimator/_62081_", "u_jitter_estimator/_62080_", "u_jitter_estimator/_62079_",
  "u_jitter_estimator/_62078_", "u_jitter_estimator/_62088_", "u_jitter_estimator/_62087_", "u_jitter_estimator/_62086_",
  "u_jitter_estimator/_62085_", "u_jitter_estimator/_62084_", "u_jitter_estimator/_62094_", "u_jitter_estimator/_62093_",
  "u_jitter_estimator/_62092_", "u_jitter_estimator/_62091_", "u_jitter_estimator/_62090_", "u_jitter_estimator/_62100_",
  "u_jitter_estimator/_62099_", "u_jitter_estimator/_62098_", "u_jitter_estimator/_62097_", "u_jitter_estimator/_62096_",
  "u_jitter_estimator/_62106_", "u_jitter_estimator/_62105_", "u_jitter_estimator/_62104_", "u_jitter_estimator/_62103_",
  "u_jitter_estimator/_62102_", "u_jitter_estimator/_62112_", "u_jitter_estimator/_62111_", "u_jitter_estimator/_62110_",
  "u_jitter_estimator/_62109_", "u_jitter_estimator/_62108_", "u_jitter_estimator/_65641_", "u_jitter_estimator/_65640_",
  "u_jitter_estimator/_65639_", "u_jitter_estimator/_65638_", "u_jitter_estimator/_65637_", "u_jitter_estimator/_61982_",
  "u_jitter_estimator/_61981_", "u_jitter_estimator/_61980_", "u_jitter_estimator/_61977_", "u_jitter_estimator/_61974_",
  "u_jitter_estimator/_62018_", "u_jitter_estimator/_62017_", "u_jitter_estimator/_62016_", "u_jitter_estimator/_62015_",
  "u_jitter_estimator/_62014_", "u_jitter_estimator/_62031_", "u_jitter_estimator/_62030_", "u_jitter_estimator/_62029_",
  "u_jitter_estimator/_62028_", "u_jitter_estimator/_62027_", "u_jitter_estimator/_62044_", "u_jitter_estimator/_62043_",
  "u_jitter_estimator/_62042_", "u_jitter_estimator/_62041_", "u_jitter_estimator/_62040_", "u_jitter_estimator/_62052_",
  "u_jitter_estimator/_62051_", "u_jitter_estimator/_62050_", "u_jitter_estimator/_61979_", "u_jitter_estimator/_62049_",
  "u_jitter_estimator/_61976_", "u_jitter_estimator/_62048_", "u_jitter_estimator/_61929_", "u_jitter_estimator/_61928_",
  "u_jitter_estimator/_61927_", "u_jitter_estimator/_62118_", "u_jitter_estimator/_62117_", "u_jitter_estimator/_62116_",
  "u_jitter_estimator/_61978_", "u_jitter_estimator/_62115_", "u_jitter_estimator/_61975_", "u_jitter_estimator/_62114_",
  "u_jitter_estimator/_61926_", "u_jitter_estimator/_65541_", "u_delay_line/_08076_", "u_delay_line/_08075_",
  "u_delay_line/_08074_", "u_delay_line/_08073_", "u_delay_line/_08069_", "u_delay_line/_08059_",
  "u_delay_line/_08055_", "u_delay_line/_08084_", "u_delay_line/_08083_", "u_delay_line/_08082_",
  "u_delay_line/_08080_", "u_delay_line/_08077_", "u_delay_line/_08072_", "u_delay_line/_08053_",
  "u_delay_line/_08088_", "u_delay_line/_08087_", "u_delay_line/_08071_", "u_delay_line/_08085_",
  "u_delay_line/_08058_", "u_delay_line/_08054_", "u_delay_line/_08091_", "u_delay_line/_08090_",
  "u_delay_line/_08079_", "u_delay_line/_08078_", "u_delay_line/_08070_", "u_delay_line/_08089_",
  "u_delay_line/_08081_", "u_delay_line/_08056_", "u_delay_line/_08406_", "u_delay_line/_08405_",
  "u_delay_line/_08065_", "u_delay_line/_08064_", "u_delay_line/_08063_", "u_delay_line/_08068_",
  "u_delay_line/_08060_", "u_delay_line/_08057_", "u_delay_line/_08007_", "u_delay_line/_08006_",
  "u_delay_line/_08005_", "u_delay_line/_07990_", "u_delay_line/_07987_", "u_delay_line/_11232_",
  "u_delay_line/_08086_", "u_delay_line/_08062_", "u_delay_line/_08061_", "u_delay_line/_08004_",
  "u_delay_line/_08067_", "u_delay_line/_07988_", "u_delay_line/_08401_", "u_delay_line/_08003_",
  "u_delay_line/_07989_", "u_delay_line/_08402_", "u_delay_line/_08002_", "u_delay_line/_08066_",
  "u_delay_line/_10132_", "u_delay_line/_08001_", "u_delay_line/_08000_", "u_delay_line/_07999_",
  "u_delay_line/_07998_", "u_delay_line/_07997_", "u_delay_line/_07996_", "u_delay_line/_07995_",
  "u_delay_line/_07994_", "u_delay_line/_07993_", "u_delay_line/_07991_", "u_delay_line/_07992_",
  "wire4340", "wire4341", "u_steer_sync/_303_", "u_steer_sync/wire4346", "u_steer_sync/_302_",
  "u_steer_sync/_301_", "u_steer_sync/_240_", "u_steer_sync/_239_", "u_steer_sync/_238_", "u_steer_sync/_236_",
  "u_steer_sync/state\\[2\\]$_DFF_P_", "u_steer_sync/state\\[3\\]$_DFF_P_", "eco1_clock_leaf_buffer_0",
  "eco1_clock_leaf_buffer_1", "eco1_clock_leaf_buffer_2", "eco1_clock_leaf_buffer_3",
]
# end of the written except list
reason = "ECO 1 copies the new cones of u_steer_sync, u_jitter_estimator and u_delay_line from the resynthesized RTL. Its 70 new flops (the 63 DEPTH registers of the delay line, the C0 start count and the steering flops) are new sinks of existing dsp_clk and ref_clk leaves, or of four new dsp_clk leaf buffers (eco1_clock_leaf_buffer_0 to 3) on the parents of the leaves that would otherwise carry more registers than the released tree's largest leaf, and the cells removed are the old cones of the changed registers with the two steering state flops, state[2] and state[3], that the new RTL no longer has"

# GOALS
# Bounds on what the ECO may touch, from the netlist patch of the DEPTH
# registers and its routes on run eco1-9 (runs/eco1.rst, Goals): the
# patch's 400 cells with half as many again for the repairs' buffers (123
# on eco1-9), the patch's 223 removals, and the 2,281 nets that its routes
# may change with a fifth more for the corner fix and mending routes.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 223

[[goal]]
figure = "nets_rerouted"
max = 2740

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bump feed points, as written by flow/pdn.tcl into build/flow/power_sources.toml.
sources.VDD = [
  ["M9", 26.763, 10.365], ["M9", 26.763, 12.365], ["M9", 26.763, 14.365], ["M9", 26.763, 16.365], ["M9", 26.763, 18.365], ["M9", 26.763, 20.365], ["M9", 26.763, 22.365], ["M9", 26.763, 24.365],
  ["M9", 32.319, 10.365], ["M9", 32.319, 12.365], ["M9", 32.319, 14.365], ["M9", 32.319, 16.365], ["M9", 32.319, 18.365], ["M9", 32.319, 20.365], ["M9", 32.319, 22.365], ["M9", 32.319, 24.365],
  ["M9", 37.875, 10.365], ["M9", 37.875, 12.365], ["M9", 37.875, 14.365], ["M9", 37.875, 16.365], ["M9", 37.875, 18.365], ["M9", 37.875, 20.365], ["M9", 37.875, 22.365], ["M9", 37.875, 24.365],
  ["M9", 26.763, 60.365], ["M9", 26.763, 62.365], ["M9", 26.763, 64.365], ["M9", 26.763, 66.365], ["M9", 26.763, 68.365], ["M9", 26.763, 70.365], ["M9", 26.763, 72.365], ["M9", 26.763, 74.365],
  ["M9", 32.319, 60.365], ["M9", 32.319, 62.365], ["M9", 32.319, 64.365], ["M9", 32.319, 66.365], ["M9", 32.319, 68.365], ["M9", 32.319, 70.365], ["M9", 32.319, 72.365], ["M9", 32.319, 74.365],
  ["M9", 37.875, 60.365], ["M9", 37.875, 62.365], ["M9", 37.875, 64.365], ["M9", 37.875, 66.365], ["M9", 37.875, 68.365], ["M9", 37.875, 70.365], ["M9", 37.875, 72.365], ["M9", 37.875, 74.365],
  ["M9", 26.763, 110.365], ["M9", 26.763, 112.365], ["M9", 26.763, 114.365], ["M9", 26.763, 116.365], ["M9", 26.763, 118.365], ["M9", 26.763, 120.365], ["M9", 26.763, 122.365], ["M9", 26.763, 124.365],
  ["M9", 32.319, 110.365], ["M9", 32.319, 112.365], ["M9", 32.319, 114.365], ["M9", 32.319, 116.365], ["M9", 32.319, 118.365], ["M9", 32.319, 120.365], ["M9", 32.319, 122.365], ["M9", 32.319, 124.365],
  ["M9", 37.875, 110.365], ["M9", 37.875, 112.365], ["M9", 37.875, 114.365], ["M9", 37.875, 116.365], ["M9", 37.875, 118.365], ["M9", 37.875, 120.365], ["M9", 37.875, 122.365], ["M9", 37.875, 124.365],
  ["M9", 76.767, 10.365], ["M9", 76.767, 12.365], ["M9", 76.767, 14.365], ["M9", 76.767, 16.365], ["M9", 76.767, 18.365], ["M9", 76.767, 20.365], ["M9", 76.767, 22.365], ["M9", 76.767, 24.365],
  ["M9", 82.323, 10.365], ["M9", 82.323, 12.365], ["M9", 82.323, 14.365], ["M9", 82.323, 16.365], ["M9", 82.323, 18.365], ["M9", 82.323, 20.365], ["M9", 82.323, 22.365], ["M9", 82.323, 24.365],
  ["M9", 87.879, 10.365], ["M9", 87.879, 12.365], ["M9", 87.879, 14.365], ["M9", 87.879, 16.365], ["M9", 87.879, 18.365], ["M9", 87.879, 20.365], ["M9", 87.879, 22.365], ["M9", 87.879, 24.365],
  ["M9", 76.767, 60.365], ["M9", 76.767, 62.365], ["M9", 76.767, 64.365], ["M9", 76.767, 66.365], ["M9", 76.767, 68.365], ["M9", 76.767, 70.365], ["M9", 76.767, 72.365], ["M9", 76.767, 74.365],
  ["M9", 82.323, 60.365], ["M9", 82.323, 62.365], ["M9", 82.323, 64.365], ["M9", 82.323, 66.365], ["M9", 82.323, 68.365], ["M9", 82.323, 70.365], ["M9", 82.323, 72.365], ["M9", 82.323, 74.365],
  ["M9", 87.879, 60.365], ["M9", 87.879, 62.365], ["M9", 87.879, 64.365], ["M9", 87.879, 66.365], ["M9", 87.879, 68.365], ["M9", 87.879, 70.365], ["M9", 87.879, 72.365], ["M9", 87.879, 74.365],
  ["M9", 76.767, 110.365], ["M9", 76.767, 112.365], ["M9", 76.767, 114.365], ["M9", 76.767, 116.365], ["M9", 76.767, 118.365], ["M9", 76.767, 120.365], ["M9", 76.767, 122.365], ["M9", 76.767, 124.365],
  ["M9", 82.323, 110.365], ["M9", 82.323, 112.365], ["M9", 82.323, 114.365], ["M9", 82.323, 116.365], ["M9", 82.323, 118.365], ["M9", 82.323, 120.365], ["M9", 82.323, 122.365], ["M9", 82.323, 124.365],
  ["M9", 87.879, 110.365], ["M9", 87.879, 112.365], ["M9", 87.879, 114.365], ["M9", 87.879, 116.365], ["M9", 87.879, 118.365], ["M9", 87.879, 120.365], ["M9", 87.879, 122.365], ["M9", 87.879, 124.365],
  ["M9", 126.771, 10.365], ["M9", 126.771, 12.365], ["M9", 126.771, 14.365], ["M9", 126.771, 16.365], ["M9", 126.771, 18.365], ["M9", 126.771, 20.365], ["M9", 126.771, 22.365], ["M9", 126.771, 24.365],
  ["M9", 132.327, 10.365], ["M9", 132.327, 12.365], ["M9", 132.327, 14.365], ["M9", 132.327, 16.365], ["M9", 132.327, 18.365], ["M9", 132.327, 20.365], ["M9", 132.327, 22.365], ["M9", 132.327, 24.365],
  ["M9", 137.883, 10.365], ["M9", 137.883, 12.365], ["M9", 137.883, 14.365], ["M9", 137.883, 16.365], ["M9", 137.883, 18.365], ["M9", 137.883, 20.365], ["M9", 137.883, 22.365], ["M9", 137.883, 24.365],
  ["M9", 126.771, 60.365], ["M9", 126.771, 62.365], ["M9", 126.771, 64.365], ["M9", 126.771, 66.365], ["M9", 126.771, 68.365], ["M9", 126.771, 70.365], ["M9", 126.771, 72.365], ["M9", 126.771, 74.365],
  ["M9", 132.327, 60.365], ["M9", 132.327, 62.365], ["M9", 132.327, 64.365], ["M9", 132.327, 66.365], ["M9", 132.327, 68.365], ["M9", 132.327, 70.365], ["M9", 132.327, 72.365], ["M9", 132.327, 74.365],
  ["M9", 137.883, 60.365], ["M9", 137.883, 62.365], ["M9", 137.883, 64.365], ["M9", 137.883, 66.365], ["M9", 137.883, 68.365], ["M9", 137.883, 70.365], ["M9", 137.883, 72.365], ["M9", 137.883, 74.365],
  ["M9", 126.771, 110.365], ["M9", 126.771, 112.365], ["M9", 126.771, 114.365], ["M9", 126.771, 116.365], ["M9", 126.771, 118.365], ["M9", 126.771, 120.365], ["M9", 126.771, 122.365], ["M9", 126.771, 124.365],
  ["M9", 132.327, 110.365], ["M9", 132.327, 112.365], ["M9", 132.327, 114.365], ["M9", 132.327, 116.365], ["M9", 132.327, 118.365], ["M9", 132.327, 120.365], ["M9", 132.327, 122.365], ["M9", 132.327, 124.365],
  ["M9", 137.883, 110.365], ["M9", 137.883, 112.365], ["M9", 137.883, 114.365], ["M9", 137.883, 116.365], ["M9", 137.883, 118.365], ["M9", 137.883, 120.365], ["M9", 137.883, 122.365], ["M9", 137.883, 124.365],
  ["M9", 176.775, 10.365], ["M9", 176.775, 12.365], ["M9", 176.775, 14.365], ["M9", 176.775, 16.365], ["M9", 176.775, 18.365], ["M9", 176.775, 20.365], ["M9", 176.775, 22.365], ["M9", 176.775, 24.365],
  ["M9", 182.331, 10.365], ["M9", 182.331, 12.365], ["M9", 182.331, 14.365], ["M9", 182.331, 16.365], ["M9", 182.331, 18.365], ["M9", 182.331, 20.365], ["M9", 182.331, 22.365], ["M9", 182.331, 24.365],
  ["M9", 187.887, 10.365], ["M9", 187.887, 12.365], ["M9", 187.887, 14.365], ["M9", 187.887, 16.365], ["M9", 187.887, 18.365], ["M9", 187.887, 20.365], ["M9", 187.887, 22.365], ["M9", 187.887, 24.365],
  ["M9", 176.775, 60.365], ["M9", 176.775, 62.365], ["M9", 176.775, 64.365], ["M9", 176.775, 66.365], ["M9", 176.775, 68.365], ["M9", 176.775, 70.365], ["M9", 176.775, 72.365], ["M9", 176.775, 74.365],
  ["M9", 182.331, 60.365], ["M9", 182.331, 62.365], ["M9", 182.331, 64.365], ["M9", 182.331, 66.365], ["M9", 182.331, 68.365], ["M9", 182.331, 70.365], ["M9", 182.331, 72.365], ["M9", 182.331, 74.365],
  ["M9", 187.887, 60.365], ["M9", 187.887, 62.365], ["M9", 187.887, 64.365], ["M9", 187.887, 66.365], ["M9", 187.887, 68.365], ["M9", 187.887, 70.365], ["M9", 187.887, 72.365], ["M9", 187.887, 74.365],
  ["M9", 176.775, 110.365], ["M9", 176.775, 112.365], ["M9", 176.775, 114.365], ["M9", 176.775, 116.365], ["M9", 176.775, 118.365], ["M9", 176.775, 120.365], ["M9", 176.775, 122.365], ["M9", 176.775, 124.365],
  ["M9", 182.331, 110.365], ["M9", 182.331, 112.365], ["M9", 182.331, 114.365], ["M9", 182.331, 116.365], ["M9", 182.331, 118.365], ["M9", 182.331, 120.365], ["M9", 182.331, 122.365], ["M9", 182.331, 124.365],
  ["M9", 187.887, 110.365], ["M9", 187.887, 112.365], ["M9", 187.887, 114.365], ["M9", 187.887, 116.365], ["M9", 187.887, 118.365], ["M9", 187.887, 120.365], ["M9", 187.887, 122.365], ["M9", 187.887, 124.365],
  ["M9", 226.779, 10.365], ["M9", 226.779, 12.365], ["M9", 226.779, 14.365], ["M9", 226.779, 16.365], ["M9", 226.779, 18.365], ["M9", 226.779, 20.365], ["M9", 226.779, 22.365], ["M9", 226.779, 24.365],
  ["M9", 232.335, 10.365], ["M9", 232.335, 12.365], ["M9", 232.335, 14.365], ["M9", 232.335, 16.365], ["M9", 232.335, 18.365], ["M9", 232.335, 20.365], ["M9", 232.335, 22.365], ["M9", 232.335, 24.365],
  ["M9", 237.891, 10.365], ["M9", 237.891, 12.365], ["M9", 237.891, 14.365], ["M9", 237.891, 16.365], ["M9", 237.891, 18.365], ["M9", 237.891, 20.365], ["M9", 237.891, 22.365], ["M9", 237.891, 24.365],
  ["M9", 226.779, 60.365], ["M9", 226.779, 62.365], ["M9", 226.779, 64.365], ["M9", 226.779, 66.365], ["M9", 226.779, 68.365], ["M9", 226.779, 70.365], ["M9", 226.779, 72.365], ["M9", 226.779, 74.365],
  ["M9", 232.335, 60.365], ["M9", 232.335, 62.365], ["M9", 232.335, 64.365], ["M9", 232.335, 66.365], ["M9", 232.335, 68.365], ["M9", 232.335, 70.365], ["M9", 232.335, 72.365], ["M9", 232.335, 74.365],
  ["M9", 237.891, 60.365], ["M9", 237.891, 62.365], ["M9", 237.891, 64.365], ["M9", 237.891, 66.365], ["M9", 237.891, 68.365], ["M9", 237.891, 70.365], ["M9", 237.891, 72.365], ["M9", 237.891, 74.365],
  ["M9", 226.779, 110.365], ["M9", 226.779, 112.365], ["M9", 226.779, 114.365], ["M9", 226.779, 116.365], ["M9", 226.779, 118.365], ["M9", 226.779, 120.365], ["M9", 226.779, 122.365], ["M9", 226.779, 124.365],
  ["M9", 232.335, 110.365], ["M9", 232.335, 112.365], ["M9", 232.335, 114.365], ["M9", 232.335, 116.365], ["M9", 232.335, 118.365], ["M9", 232.335, 120.365], ["M9", 232.335, 122.365], ["M9", 232.335, 124.365],
  ["M9", 237.891, 110.365], ["M9", 237.891, 112.365], ["M9", 237.891, 114.365], ["M9", 237.891, 116.365], ["M9", 237.891, 118.365], ["M9", 237.891, 120.365], ["M9", 237.891, 122.365], ["M9", 237.891, 124.365],
]
sources.VSS = [
  ["M9", 7.317, 10.365], ["M9", 7.317, 12.365], ["M9", 7.317, 14.365], ["M9", 7.317, 16.365], ["M9", 7.317, 18.365], ["M9", 7.317, 20.365], ["M9", 7.317, 22.365], ["M9", 7.317, 24.365],
  ["M9", 12.873, 10.365], ["M9", 12.873, 12.365], ["M9", 12.873, 14.365], ["M9", 12.873, 16.365], ["M9", 12.873, 18.365], ["M9", 12.873, 20.365], ["M9", 12.873, 22.365], ["M9", 12.873, 24.365],
  ["M9", 7.317, 60.365], ["M9", 7.317, 62.365], ["M9", 7.317, 64.365], ["M9", 7.317, 66.365], ["M9", 7.317, 68.365], ["M9", 7.317, 70.365], ["M9", 7.317, 72.365], ["M9", 7.317, 74.365],
  ["M9", 12.873, 60.365], ["M9", 12.873, 62.365], ["M9", 12.873, 64.365], ["M9", 12.873, 66.365], ["M9", 12.873, 68.365], ["M9", 12.873, 70.365], ["M9", 12.873, 72.365], ["M9", 12.873, 74.365],
  ["M9", 7.317, 110.365], ["M9", 7.317, 112.365], ["M9", 7.317, 114.365], ["M9", 7.317, 116.365], ["M9", 7.317, 118.365], ["M9", 7.317, 120.365], ["M9", 7.317, 122.365], ["M9", 7.317, 124.365],
  ["M9", 12.873, 110.365], ["M9", 12.873, 112.365], ["M9", 12.873, 114.365], ["M9", 12.873, 116.365], ["M9", 12.873, 118.365], ["M9", 12.873, 120.365], ["M9", 12.873, 122.365], ["M9", 12.873, 124.365],
  ["M9", 51.765, 10.365], ["M9", 51.765, 12.365], ["M9", 51.765, 14.365], ["M9", 51.765, 16.365], ["M9", 51.765, 18.365], ["M9", 51.765, 20.365], ["M9", 51.765, 22.365], ["M9", 51.765, 24.365],
  ["M9", 57.321, 10.365], ["M9", 57.321, 12.365], ["M9", 57.321, 14.365], ["M9", 57.321, 16.365], ["M9", 57.321, 18.365], ["M9", 57.321, 20.365], ["M9", 57.321, 22.365], ["M9", 57.321, 24.365],
  ["M9", 62.877, 10.365], ["M9", 62.877, 12.365], ["M9", 62.877, 14.365], ["M9", 62.877, 16.365], ["M9", 62.877, 18.365], ["M9", 62.877, 20.365], ["M9", 62.877, 22.365], ["M9", 62.877, 24.365],
  ["M9", 51.765, 60.365], ["M9", 51.765, 62.365], ["M9", 51.765, 64.365], ["M9", 51.765, 66.365], ["M9", 51.765, 68.365], ["M9", 51.765, 70.365], ["M9", 51.765, 72.365], ["M9", 51.765, 74.365],
  ["M9", 57.321, 60.365], ["M9", 57.321, 62.365], ["M9", 57.321, 64.365], ["M9", 57.321, 66.365], ["M9", 57.321, 68.365], ["M9", 57.321, 70.365], ["M9", 57.321, 72.365], ["M9", 57.321, 74.365],
  ["M9", 62.877, 60.365], ["M9", 62.877, 62.365], ["M9", 62.877, 64.365], ["M9", 62.877, 66.365], ["M9", 62.877, 68.365], ["M9", 62.877, 70.365], ["M9", 62.877, 72.365], ["M9", 62.877, 74.365],
  ["M9", 51.765, 110.365], ["M9", 51.765, 112.365], ["M9", 51.765, 114.365], ["M9", 51.765, 116.365], ["M9", 51.765, 118.365], ["M9", 51.765, 120.365], ["M9", 51.765, 122.365], ["M9", 51.765, 124.365],
  ["M9", 57.321, 110.365], ["M9", 57.321, 112.365], ["M9", 57.321, 114.365], ["M9", 57.321, 116.365], ["M9", 57.321, 118.365], ["M9", 57.321, 120.365], ["M9", 57.321, 122.365], ["M9", 57.321, 124.365],
  ["M9", 62.877, 110.365], ["M9", 62.877, 112.365], ["M9", 62.877, 114.365], ["M9", 62.877, 116.365], ["M9", 62.877, 118.365], ["M9", 62.877, 120.365], ["M9", 62.877, 122.365], ["M9", 62.877, 124.365],
  ["M9", 101.769, 10.365], ["M9", 101.769, 12.365], ["M9", 101.769, 14.365], ["M9", 101.769, 16.365], ["M9", 101.769, 18.365], ["M9", 101.769, 20.365], ["M9", 101.769, 22.365], ["M9", 101.769, 24.365],
  ["M9", 107.325, 10.365], ["M9", 107.325, 12.365], ["M9", 107.325, 14.365], ["M9", 107.325, 16.365], ["M9", 107.325, 18.365], ["M9", 107.325, 20.365], ["M9", 107.325, 22.365], ["M9", 107.325, 24.365],
  ["M9", 112.881, 10.365], ["M9", 112.881, 12.365], ["M9", 112.881, 14.365], ["M9", 112.881, 16.365], ["M9", 112.881, 18.365], ["M9", 112.881, 20.365], ["M9", 112.881, 22.365], ["M9", 112.881, 24.365],
  ["M9", 101.769, 60.365], ["M9", 101.769, 62.365], ["M9", 101.769, 64.365], ["M9", 101.769, 66.365], ["M9", 101.769, 68.365], ["M9", 101.769, 70.365], ["M9", 101.769, 72.365], ["M9", 101.769, 74.365],
  ["M9", 107.325, 60.365], ["M9", 107.325, 62.365], ["M9", 107.325, 64.365], ["M9", 107.325, 66.365], ["M9", 107.325, 68.365], ["M9", 107.325, 70.365], ["M9", 107.325, 72.365], ["M9", 107.325, 74.365],
  ["M9", 112.881, 60.365], ["M9", 112.881, 62.365], ["M9", 112.881, 64.365], ["M9", 112.881, 66.365], ["M9", 112.881, 68.365], ["M9", 112.881, 70.365], ["M9", 112.881, 72.365], ["M9", 112.881, 74.365],
  ["M9", 101.769, 110.365], ["M9", 101.769, 112.365], ["M9", 101.769, 114.365], ["M9", 101.769, 116.365], ["M9", 101.769, 118.365], ["M9", 101.769, 120.365], ["M9", 101.769, 122.365], ["M9", 101.769, 124.365],
  ["M9", 107.325, 110.365], ["M9", 107.325, 112.365], ["M9", 107.325, 114.365], ["M9", 107.325, 116.365], ["M9", 107.325, 118.365], ["M9", 107.325, 120.365], ["M9", 107.325, 122.365], ["M9", 107.325, 124.365],
  ["M9", 112.881, 110.365], ["M9", 112.881, 112.365], ["M9", 112.881, 114.365], ["M9", 112.881, 116.365], ["M9", 112.881, 118.365], ["M9", 112.881, 120.365], ["M9", 112.881, 122.365], ["M9", 112.881, 124.365],
  ["M9", 151.773, 10.365], ["M9", 151.773, 12.365], ["M9", 151.773, 14.365], ["M9", 151.773, 16.365], ["M9", 151.773, 18.365], ["M9", 151.773, 20.365], ["M9", 151.773, 22.365], ["M9", 151.773, 24.365],
  ["M9", 157.329, 10.365], ["M9", 157.329, 12.365], ["M9", 157.329, 14.365], ["M9", 157.329, 16.365], ["M9", 157.329, 18.365], ["M9", 157.329, 20.365], ["M9", 157.329, 22.365], ["M9", 157.329, 24.365],
  ["M9", 162.885, 10.365], ["M9", 162.885, 12.365], ["M9", 162.885, 14.365], ["M9", 162.885, 16.365], ["M9", 162.885, 18.365], ["M9", 162.885, 20.365], ["M9", 162.885, 22.365], ["M9", 162.885, 24.365],
  ["M9", 151.773, 60.365], ["M9", 151.773, 62.365], ["M9", 151.773, 64.365], ["M9", 151.773, 66.365], ["M9", 151.773, 68.365], ["M9", 151.773, 70.365], ["M9", 151.773, 72.365], ["M9", 151.773, 74.365],
  ["M9", 157.329, 60.365], ["M9", 157.329, 62.365], ["M9", 157.329, 64.365], ["M9", 157.329, 66.365], ["M9", 157.329, 68.365], ["M9", 157.329, 70.365], ["M9", 157.329, 72.365], ["M9", 157.329, 74.365],
  ["M9", 162.885, 60.365], ["M9", 162.885, 62.365], ["M9", 162.885, 64.365], ["M9", 162.885, 66.365], ["M9", 162.885, 68.365], ["M9", 162.885, 70.365], ["M9", 162.885, 72.365], ["M9", 162.885, 74.365],
  ["M9", 151.773, 110.365], ["M9", 151.773, 112.365], ["M9", 151.773, 114.365], ["M9", 151.773, 116.365], ["M9", 151.773, 118.365], ["M9", 151.773, 120.365], ["M9", 151.773, 122.365], ["M9", 151.773, 124.365],
  ["M9", 157.329, 110.365], ["M9", 157.329, 112.365], ["M9", 157.329, 114.365], ["M9", 157.329, 116.365], ["M9", 157.329, 118.365], ["M9", 157.329, 120.365], ["M9", 157.329, 122.365], ["M9", 157.329, 124.365],
  ["M9", 162.885, 110.365], ["M9", 162.885, 112.365], ["M9", 162.885, 114.365], ["M9", 162.885, 116.365], ["M9", 162.885, 118.365], ["M9", 162.885, 120.365], ["M9", 162.885, 122.365], ["M9", 162.885, 124.365],
  ["M9", 201.777, 10.365], ["M9", 201.777, 12.365], ["M9", 201.777, 14.365], ["M9", 201.777, 16.365], ["M9", 201.777, 18.365], ["M9", 201.777, 20.365], ["M9", 201.777, 22.365], ["M9", 201.777, 24.365],
  ["M9", 207.333, 10.365], ["M9", 207.333, 12.365], ["M9", 207.333, 14.365], ["M9", 207.333, 16.365], ["M9", 207.333, 18.365], ["M9", 207.333, 20.365], ["M9", 207.333, 22.365], ["M9", 207.333, 24.365],
  ["M9", 212.889, 10.365], ["M9", 212.889, 12.365], ["M9", 212.889, 14.365], ["M9", 212.889, 16.365], ["M9", 212.889, 18.365], ["M9", 212.889, 20.365], ["M9", 212.889, 22.365], ["M9", 212.889, 24.365],
  ["M9", 201.777, 60.365], ["M9", 201.777, 62.365], ["M9", 201.777, 64.365], ["M9", 201.777, 66.365], ["M9", 201.777, 68.365], ["M9", 201.777, 70.365], ["M9", 201.777, 72.365], ["M9", 201.777, 74.365],
  ["M9", 207.333, 60.365], ["M9", 207.333, 62.365], ["M9", 207.333, 64.365], ["M9", 207.333, 66.365], ["M9", 207.333, 68.365], ["M9", 207.333, 70.365], ["M9", 207.333, 72.365], ["M9", 207.333, 74.365],
  ["M9", 212.889, 60.365], ["M9", 212.889, 62.365], ["M9", 212.889, 64.365], ["M9", 212.889, 66.365], ["M9", 212.889, 68.365], ["M9", 212.889, 70.365], ["M9", 212.889, 72.365], ["M9", 212.889, 74.365],
  ["M9", 201.777, 110.365], ["M9", 201.777, 112.365], ["M9", 201.777, 114.365], ["M9", 201.777, 116.365], ["M9", 201.777, 118.365], ["M9", 201.777, 120.365], ["M9", 201.777, 122.365], ["M9", 201.777, 124.365],
  ["M9", 207.333, 110.365], ["M9", 207.333, 112.365], ["M9", 207.333, 114.365], ["M9", 207.333, 116.365], ["M9", 207.333, 118.365], ["M9", 207.333, 120.365], ["M9", 207.333, 122.365], ["M9", 207.333, 124.365],
  ["M9", 212.889, 110.365], ["M9", 212.889, 112.365], ["M9", 212.889, 114.365], ["M9", 212.889, 116.365], ["M9", 212.889, 118.365], ["M9", 212.889, 120.365], ["M9", 212.889, 122.365], ["M9", 212.889, 124.365],
  ["M9", 251.781, 10.365], ["M9", 251.781, 12.365], ["M9", 251.781, 14.365], ["M9", 251.781, 16.365], ["M9", 251.781, 18.365], ["M9", 251.781, 20.365], ["M9", 251.781, 22.365], ["M9", 251.781, 24.365],
  ["M9", 257.337, 10.365], ["M9", 257.337, 12.365], ["M9", 257.337, 14.365], ["M9", 257.337, 16.365], ["M9", 257.337, 18.365], ["M9", 257.337, 20.365], ["M9", 257.337, 22.365], ["M9", 257.337, 24.365],
  ["M9", 251.781, 60.365], ["M9", 251.781, 62.365], ["M9", 251.781, 64.365], ["M9", 251.781, 66.365], ["M9", 251.781, 68.365], ["M9", 251.781, 70.365], ["M9", 251.781, 72.365], ["M9", 251.781, 74.365],
  ["M9", 257.337, 60.365], ["M9", 257.337, 62.365], ["M9", 257.337, 64.365], ["M9", 257.337, 66.365], ["M9", 257.337, 68.365], ["M9", 257.337, 70.365], ["M9", 257.337, 72.365], ["M9", 257.337, 74.365],
  ["M9", 251.781, 110.365], ["M9", 251.781, 112.365], ["M9", 251.781, 114.365], ["M9", 251.781, 116.365], ["M9", 251.781, 118.365], ["M9", 251.781, 120.365], ["M9", 251.781, 122.365], ["M9", 251.781, 124.365],
  ["M9", 257.337, 110.365], ["M9", 257.337, 112.365], ["M9", 257.337, 114.365], ["M9", 257.337, 116.365], ["M9", 257.337, 118.365], ["M9", 257.337, 120.365], ["M9", 257.337, 122.365], ["M9", 257.337, 124.365],
]
