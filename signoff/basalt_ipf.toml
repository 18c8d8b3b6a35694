include = ["signoff/basalt_ipf.limits.toml", "signoff/basalt_ipf.bumps.toml"]
design = "designs/basalt_ipf.json"
# the top is about 140,000 cells with four bank layouts merged, so every tool gets three times its time-out
patience = 3

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "ipf_bank"
lef = "build/ipf_bank/abstract/ipf_bank.lef"
gds = "build/ipf_bank/orfs/results/asap7/ipf_bank/base/6_final.gds"
lib = { slow = "build/ipf_bank/abstract/ipf_bank_slow.lib", typical = "build/ipf_bank/abstract/ipf_bank_typical.lib", fast = "build/ipf_bank/abstract/ipf_bank_fast.lib" }

[files]
synth = "build/basalt_ipf/synth/basalt_ipf.v"
def = "build/basalt_ipf/route/basalt_ipf.def"
gds = "build/basalt_ipf/orfs/results/asap7/basalt_ipf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/basalt_ipf.sdc"]
vars = { IPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/basalt_ipf.sdc"]
vars = { IPF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the top's five chains are stitched by location after global placement"

[[timing.port]]
name = "fetch*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "l2_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "launch_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fetch*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "launch_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[crossing]]
scheme = "synchroniser"
from = ["u_register_cfg.request"]
reason = "register port request, held high by the cfg side until it sees the acknowledge, into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_core.core_ack"]
reason = "register port acknowledge, held by the core until it sees the request low, into the cfg side's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_cfg.request_write", "u_register_cfg.request_addr", "u_register_cfg.request_wdata"]
to = ["u_register_core.write", "u_register_core.address", "u_register_core.wdata"]
reason = "the request word is held steady by the cfg side while the request is high, and the core copies it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.core_rdata"]
to = ["u_register_cfg.cfg_rdata"]
reason = "read data is held by the core while its acknowledge is high, and the cfg side captures it when the synchronized acknowledge rises"


[[coverage.exclude]]
module = "ipf_invalidate"
text = ["end else if (release_wait) begin"]
reason = "the invalidate control drops inval_req only together with setting release_wait, so active with inval_req low always has release_wait set and the arm after this test is never taken"
