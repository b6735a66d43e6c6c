# ----------------------------------------------------------------------------
# config.mk  flow settings of monarch_imd by stage
# ----------------------------------------------------------------------------

export DESIGN_NAME            = monarch_imd
export PLATFORM               = asap7
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Clocks (ps), read by the functional SDC
# ----------------------------------------------------------------------------

# The 1.1 GHz grade. flow/grade_1200.mk sets the 1.2 GHz grade's periods.
export CLK_PERIOD_PS          = 909
export CFG_CLK_PERIOD_PS      = 1818
PERIOD_SETTINGS               = CLK_PERIOD_PS CFG_CLK_PERIOD_PS

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export TECH_LEF               = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS                = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS             = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

LIB_GROUPS                    = AO INVBUF OA SIMPLE SEQ
SLOW_LIB_NAMES                = $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),asap7sc7p5t_$(group)_$(vt)_SS))
FAST_LIB_NAMES                = $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),asap7sc7p5t_$(group)_$(vt)_FF))
export MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SCAN_FLOP              = SDFHx1_ASAP7_75t_R
export SET_RC_TCL             = $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN             ?= wall
export PLACE_SITE             = asap7sc7p5t
export ASPECT_RATIO           = 1.6
export CORE_MARGIN            = 1.08
export MACRO_HALO             = 2.0
export BANK_GAP               = 4.0
export TILE_STRIP             = 8.0
export SOURCE_BANK_GAP        = 12.0
export SOURCE_ORIENT          = R0
export TRIAL_UTIL             = 0.54

export KEEPOUT_SIZE           = 18.0
export KEEPOUT_HALO           = 2.0
export KEEPOUT_X              = 0.40
export KEEPOUT_Y              = 0.55
export KEEPOUT_LAYERS         = M1 M2 M3 M4
export MIN_ROW_WIDTH          = 5.0

export PIN_LAYER_H            = M4
export PIN_LAYER_V            = M5
export PIN_LENGTH             = 0.192

export TAP_CELL               = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE           = 25

# Banks in the order L0 to L3, G0 to G3
ifeq ($(FLOORPLAN),trial)
export BANK_ORIENT            = MY R0 MY R0 MY R0 MY R0
export UTIL_MIN               = 0.50
export UTIL_MAX               = 0.70
else
export BANK_ORIENT            = MY MY MY MY MY MY MY MY
export BANK_ROW_GAP_TRACKS    = 2
export UTIL_MIN               = 0.535
export UTIL_MAX               = 0.545
endif

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL                = flow/pdn.tcl

# ----------------------------------------------------------------------------
# Lane slices
# ----------------------------------------------------------------------------

export SLICE_WALL_GAP         = 11.0
export SLICE_SPAN             = 85.0
export SLICE_BANDS            = 8
export SLICE_WORD_BITS        = product:16 history:8 column:8 square:16
export SLICE_TOLERANCE_SITES  = 2

# Registers fixed beside the pin of the port they capture (PORT:PATTERN).
# tile_valid enters on the west edge. With the registers that capture it
# placed east of the bank wall, its paths crossed the wall inside the port's
# 352 ps and missed by 75.9 ps after the trees' repair (run 17), as at 833 ps
# in run 15. They stand in the tile strip beside the pin, so that the wall is
# crossed by their paths to the window logic, which have the whole period.
export PIN_REGISTERS          = tile_valid:u_tile.tile_ready_reg tile_valid:u_tile.count* tile_valid:u_tile.tail_reg

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export PORT_BUFFER            = BUFx4_ASAP7_75t_R
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_MODE             = func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export ROUTING_ADJUSTMENT     = 0.25
