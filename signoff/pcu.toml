# ============================================================================
# pcu.toml  Sign-off configuration of the program-context unit
# ============================================================================

include = "signoff/pcu.limits.toml"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/pcu/results/asap7/pcu/$variant/1_2_yosys.v"
odb   = "build/pcu/results/asap7/pcu/$variant/6_final.odb"
gds   = "build/pcu/results/asap7/pcu/$variant/6_final.gds"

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Both modes: the shift constraints time scan_enable from its pin instead
# of holding it at 1, so the crossings search holds it at 0 in shift mode
# as well ([[inserted]] below) and finds the functional reset paths there.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_agent.u_node.command_toggle", "u_agent.u_executor.result_toggle", "u_agent.u_executor.core_ready"]
reason = "command and result toggles and the core ready level between core_clk and ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_agent.u_node.command_opcode", "u_agent.u_node.command_macro", "u_agent.u_node.command_program",
          "u_agent.u_node.command_version", "u_agent.u_node.command_data", "u_agent.u_executor.result_word",
          "u_agent.u_executor.result_status", "u_agent.u_executor.result_outcome"]
reason = "command and result words held stable until their toggle has crossed"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added at layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to core_clk"

