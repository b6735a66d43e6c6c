# ----------------------------------------------------------------------------
# monarch_imd_1200.toml  sign-off configuration of the flat block, 1.2 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/monarch_imd_1200.limits.toml", "signoff/monarch_imd_common.toml"]

# A stage's database can stand in for the final one while the flow runs
# (-D stage=8_cts); sign-off itself reads the final database.
[vars]
stage = "final"

[files]
synth = "build/grade_1200/synth/monarch_imd.v"
odb   = "build/grade_1200/$stage.odb"
gds   = "build/grade_1200/$stage.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The grade's power and static drop come from the workload run at the
# grade's periods. The bench takes the clk period from +period_ns (0.909 by
# default) and toggles cfg_clk on every clk rising edge, so cfg_clk runs at
# 1.666 ns with it.
[power]
workload = "test=workload +period_ns=0.833"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional SDC takes the periods (ps) from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/monarch_imd_func.sdc"]
vars = { CLK_PERIOD_PS = "833", CFG_CLK_PERIOD_PS = "1666" }

[[mode]]
name = "shift"
sdc  = ["constraints/monarch_imd_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# In functional mode no flop selects scan_in and scan_out has no use, but
# their paths are timed and a max delay must lie above 0 against the clk
# mean. They get a fifth of the clk period outside the block, rounded up to
# a whole ps (167 ps), the share that shift mode leaves.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.167]
output_ns = [0.0, 0.167]

# ----------------------------------------------------------------------------
# Goals of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade's own goals, not release 1.1's: the 1.1 GHz grade's 98.08 mW
# scales with the clock to about 107 mW, which leaves about 3 mW for the
# leakage of lower thresholds. The hold-buffer count has no figure here, so
# flow/hold_buffers.py counts it against at most 1,500, as for the 1.1 GHz
# grade.
[[goal]]
figure = "power_mw"
max    = 110
