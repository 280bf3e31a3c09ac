# ============================================================================
# pcu.toml  Sign-off configuration of the program-context unit
# ============================================================================

include = "signoff/pcu.limits.toml"
design  = "design.json"

[files]
synth = "build/pcu/results/asap7/pcu/base/1_2_yosys.v"
odb   = "build/pcu/results/asap7/pcu/base/6_final.odb"
gds   = "build/pcu/results/asap7/pcu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]
