# ----------------------------------------------------------------------------
# monarch_imd.toml  sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/monarch_imd.limits.toml"
design  = "design.json"
patience = 4

# cfg_clk is clk divided by two at the SoC top with rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/synth/monarch_imd.v"
odb   = "build/final.odb"
gds   = "build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/monarch_imd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monarch_imd_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port is driven and loaded as in the SDCs
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift mode has no locked budgets; the tester's pins get 1 ns each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan mode the resets bypass the synchronizers and are driven by the tester"
