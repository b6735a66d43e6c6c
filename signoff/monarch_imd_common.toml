# ----------------------------------------------------------------------------
# monarch_imd_common.toml  sign-off entries shared by both speed grades
# ----------------------------------------------------------------------------

# Included by signoff/monarch_imd.toml (1.1 GHz) and
# signoff/monarch_imd_1200.toml (1.2 GHz), each after its locked limits.
# What follows the period or the build folder stands in the grade's file.

design   = "design.json"
patience = 4

# cfg_clk is clk divided by two at the SoC top with rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_cfg"]
reason = "lockup latch where chain 6 passes from the cfg_clk flops to the clk flops"

# ----------------------------------------------------------------------------
# Ports the design leaves constant or unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[12]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]",
          "s_axi_wstrb[3]"]
reason = "registers are word aligned and at most 12 bits wide, so the low address bits, the upper write data and its strobes are not used"

[[allow]]
what   = "unread_input"
names  = ["job_data[16]"]
reason = "reserved bit of the job header word, ignored by the job queue"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan mode the resets bypass the synchronizers and reach the registers as data, timed like every other tester pin against the clock mean for setup and hold"
