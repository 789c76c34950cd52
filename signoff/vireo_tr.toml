include = "signoff/vireo_tr.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bump feed points, as written by flow/pdn.tcl into build/flow/power_sources.toml.
sources.VDD = [["M9", 18.160, 12.365], ["M9", 18.160, 17.365], ["M9", 18.160, 22.365], ["M9", 18.160, 62.365], ["M9", 18.160, 67.365], ["M9", 18.160, 72.365], ["M9", 18.160, 112.365], ["M9", 18.160, 117.365], ["M9", 18.160, 122.365], ["M9", 68.160, 12.365], ["M9", 68.160, 17.365], ["M9", 68.160, 22.365], ["M9", 68.160, 62.365], ["M9", 68.160, 67.365], ["M9", 68.160, 72.365], ["M9", 68.160, 112.365], ["M9", 68.160, 117.365], ["M9", 68.160, 122.365], ["M9", 118.160, 12.365], ["M9", 118.160, 17.365], ["M9", 118.160, 22.365], ["M9", 118.160, 62.365], ["M9", 118.160, 67.365], ["M9", 118.160, 72.365], ["M9", 118.160, 112.365], ["M9", 118.160, 117.365], ["M9", 118.160, 122.365], ["M9", 168.160, 12.365], ["M9", 168.160, 17.365], ["M9", 168.160, 22.365], ["M9", 168.160, 62.365], ["M9", 168.160, 67.365], ["M9", 168.160, 72.365], ["M9", 168.160, 112.365], ["M9", 168.160, 117.365], ["M9", 168.160, 122.365], ["M9", 218.160, 12.365], ["M9", 218.160, 17.365], ["M9", 218.160, 22.365], ["M9", 218.160, 62.365], ["M9", 218.160, 67.365], ["M9", 218.160, 72.365], ["M9", 218.160, 112.365], ["M9", 218.160, 117.365], ["M9", 218.160, 122.365]]
sources.VSS = [["M9", 43.160, 12.365], ["M9", 43.160, 17.365], ["M9", 43.160, 22.365], ["M9", 43.160, 62.365], ["M9", 43.160, 67.365], ["M9", 43.160, 72.365], ["M9", 43.160, 112.365], ["M9", 43.160, 117.365], ["M9", 43.160, 122.365], ["M9", 93.160, 12.365], ["M9", 93.160, 17.365], ["M9", 93.160, 22.365], ["M9", 93.160, 62.365], ["M9", 93.160, 67.365], ["M9", 93.160, 72.365], ["M9", 93.160, 112.365], ["M9", 93.160, 117.365], ["M9", 93.160, 122.365], ["M9", 143.160, 12.365], ["M9", 143.160, 17.365], ["M9", 143.160, 22.365], ["M9", 143.160, 62.365], ["M9", 143.160, 67.365], ["M9", 143.160, 72.365], ["M9", 143.160, 112.365], ["M9", 143.160, 117.365], ["M9", 143.160, 122.365], ["M9", 193.160, 12.365], ["M9", 193.160, 17.365], ["M9", 193.160, 22.365], ["M9", 193.160, 62.365], ["M9", 193.160, 67.365], ["M9", 193.160, 72.365], ["M9", 193.160, 112.365], ["M9", 193.160, 117.365], ["M9", 193.160, 122.365], ["M9", 243.160, 12.365], ["M9", 243.160, 17.365], ["M9", 243.160, 22.365], ["M9", 243.160, 62.365], ["M9", 243.160, 67.365], ["M9", 243.160, 72.365], ["M9", 243.160, 112.365], ["M9", 243.160, 117.365], ["M9", 243.160, 122.365]]
