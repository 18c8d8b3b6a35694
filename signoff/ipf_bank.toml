include = "signoff/ipf_bank.limits.toml"
design = "designs/ipf_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
