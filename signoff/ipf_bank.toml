include = "signoff/ipf_bank.limits.toml"
design = "designs/ipf_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# the testbench runs the bank inside the top, whose hint table uses this macro
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[files]
synth = "build/ipf_bank/synth/ipf_bank.v"
def = "build/ipf_bank/orfs/results/asap7/ipf_bank/base/6_final.def"
gds = "build/ipf_bank/orfs/results/asap7/ipf_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipf_bank.sdc"]
vars = { IPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ipf_bank.sdc"]
vars = { IPF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement"

[[timing.port]]
name = "*"
input_ns = [0.04, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.5

[[timing.port]]
name = "slot_*"
input_ns = [0.04, 0.660]

[[timing.port]]
name = "offer_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["prefetch_*", "inval_req", "miss_credit", "fill_*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["entry_freed", "walking", "inval_done", "miss_valid", "miss_line", "miss_entry", "miss_prefetch", "event_*"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]
