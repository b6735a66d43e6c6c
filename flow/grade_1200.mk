# ----------------------------------------------------------------------------
# grade_1200.mk  settings of the 1.2 GHz speed grade, by stage
# ----------------------------------------------------------------------------

# Read by the Makefile after flow/config.mk when GRADE=1200, so every value
# here takes the place of the 1.1 GHz grade's. stages.mk gives its own
# settings with ?=, so the values set here stand. What is not named here is
# the 1.1 GHz grade's setting, unchanged. The plan and budget of the grade
# stand in the implementation plan, section "Speed grade at 1.2 GHz".

# ----------------------------------------------------------------------------
# Build folder and sign-off configuration
# ----------------------------------------------------------------------------

# The grade has its own databases, and signs off against its own limits.
BUILD_DIR                = build/grade_1200
SIGNOFF_CONFIG           = signoff/monarch_imd_1200.toml

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------

# Core clock at 1.2 GHz, and the config clock, still clk divided by two
export CLK_PERIOD_PS     = 833
export CFG_CLK_PERIOD_PS = 1666

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The wall SRAMs' clock pins hang on the tile strip's branches instead of
# leaves of the register tree. Fed from leaves, their clocks arrived 7 to
# 90 ps after the clk mean at FF and took 1,076 hold buffers in release
# 1.0; fed from the strip, a trial to global route of the 1.1 GHz grade
# (run 13) had 799 hold buffers against 910 and better setup and hold.
export SRAM_CLOCK_SOURCE = strip

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair works on every failing endpoint, not only the worst. After the
# tree, 457 endpoints failed at 833 ps (run 15), and repairing the worst
# alone left the rest as they were.
export SETUP_REPAIR_TNS  = 100

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The grade has no cell-area goal, so the ECO downsizes nothing.
export ECO_AREA_MAX_UM2  =
