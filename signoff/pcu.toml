# ============================================================================
# pcu.toml  Sign-off configuration of the program-context unit
# ============================================================================

include = "signoff/pcu.limits.toml"
design  = "design.json"

[files]
synth = "build/pcu/results/1_2_yosys.v"
odb   = "build/pcu/results/6_final.odb"
gds   = "build/pcu/results/6_final.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]
