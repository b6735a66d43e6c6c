# ----------------------------------------------------------------------------
# stages.mk  scan stitch, clock trees, routing, finishing and views
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

SDC_SHIFT               =  constraints/monarch_imd_shift.sdc

# Clock trees and post-tree repair (ps)
export CTS_BUFFER       ?= BUFx12_ASAP7_75t_L
export CTS_DELAY_CELL   ?= BUFx4_ASAP7_75t_R
export CTS_MATCH_PS     ?= 10
export HOLD_MARGIN_PS   ?= 10
export SETUP_ITERATIONS ?= 300
export SETUP_REPAIR_TNS ?= 0

# Detailed route
export DROUTE_END_ITER  ?= 64

# Fill, decap first, in every flavor so that each gap matches its neighbors' implant
FILL_MASTERS            =  DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS       ?= $(foreach vt,R L SL,$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# Stream
KLAYOUT_TECH            =  $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES               =  $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY         =  fakeram_.*

VIEW_DIR                =  $(STAGE_DIR)/views

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(HASH_DIR)/stitch.sha: $(STAGE_DIR)/6_place.odb FORCE
	$(call stage_hash,$< flow/scan_stitch.py $(SCAN_SWAP))

$(STAGE_DIR)/7_stitch.odb: $(HASH_DIR)/stitch.sha
	$(TIMED) $(OPENROAD_PY) flow/scan_stitch.py $(STAGE_DIR)/6_place.odb $@ 2>&1 | tee $(LOG_DIR)/7_stitch.log

.PHONY: stitch
stitch: $(STAGE_DIR)/7_stitch.odb

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------

CTS_SETTINGS = CTS_BUFFER CTS_DELAY_CELL CTS_MATCH_PS HOLD_MARGIN_PS SETUP_ITERATIONS SETUP_REPAIR_TNS \
  DONT_USE_CELLS SET_RC_TCL

$(HASH_DIR)/cts.sha: $(STAGE_DIR)/7_stitch.odb $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list $(SDC_FUNC) $(SDC_SHIFT) flow/cts.tcl,$(CTS_SETTINGS))

# Five sessions, each with one mode and one corner: the trees, then setup
# at SS and hold at FF in func, then the same in shift.
CTS_STEPS = tree:7_stitch:8_tree setup:8_tree:8_setup hold_func:8_setup:8_hold \
  setup_shift:8_hold:8_scan hold_shift:8_scan:8_cts
CTS_FILES = $(foreach step,$(CTS_STEPS),$(STAGE_DIR)/$(lastword $(subst :, ,$(step))).odb)

$(CTS_FILES) &: $(HASH_DIR)/cts.sha
	$(foreach step,$(CTS_STEPS),$(call cts_step,$(subst :, ,$(step))))

define cts_step
CTS_STEP=$(word 1,$(1)) IN_ODB=$(STAGE_DIR)/$(word 2,$(1)).odb OUT_ODB=$(STAGE_DIR)/$(word 3,$(1)).odb \
	  $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/8_cts_$(word 1,$(1)).log
	
endef

.PHONY: cts
cts: $(STAGE_DIR)/8_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_SETTINGS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT \
  DROUTE_END_ITER SET_RC_TCL

$(HASH_DIR)/route.sha: $(STAGE_DIR)/8_cts.odb FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(SDC_FUNC) flow/route.tcl flow/read_libs.tcl,$(ROUTE_SETTINGS))

$(STAGE_DIR)/9_groute.odb $(STAGE_DIR)/10_route.odb &: $(HASH_DIR)/route.sha
	IN_ODB=$(STAGE_DIR)/8_cts.odb GROUTE_ODB=$(STAGE_DIR)/9_groute.odb OUT_ODB=$(STAGE_DIR)/10_route.odb \
	  $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/9_route.log

.PHONY: route
route: $(STAGE_DIR)/10_route.odb

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(HASH_DIR)/finish.sha: $(STAGE_DIR)/10_route.odb FORCE
	$(call stage_hash,$< flow/finish.tcl,FILL_CELLS)

$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def &: $(HASH_DIR)/finish.sha
	IN_ODB=$(STAGE_DIR)/10_route.odb OUT_ODB=$(STAGE_DIR)/final.odb OUT_DEF=$(STAGE_DIR)/final.def \
	  $(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/11_finish.log

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.def flow/gds.py
	$(TIMED) klayout -zz -rd def_file=$< -rd out=$@ -rd top=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py 2>&1 | tee $(LOG_DIR)/12_gds.log

.PHONY: final gds
final: $(STAGE_DIR)/final.odb
gds: $(STAGE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner runs in a session of its own.
VIEW_CORNERS = slow typical fast
VIEW_FILES   = $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).v \
  $(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEW_DIR)/$(DESIGN_NAME)_$(corner).spef)

$(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).v &: $(STAGE_DIR)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$< VIEW=abstract VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_abstract.log

$(VIEW_DIR)/$(DESIGN_NAME)_func.sdc $(VIEW_DIR)/$(DESIGN_NAME)_shift.sdc: \
  $(VIEW_DIR)/$(DESIGN_NAME)_%.sdc: $(STAGE_DIR)/final.odb flow/views.tcl constraints/monarch_imd_%.sdc
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$< VIEW=$* VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_$*.log

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib $(VIEW_DIR)/$(DESIGN_NAME)_%.spef &: $(STAGE_DIR)/final.odb flow/views.tcl $(SDC_FUNC)
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$< VIEW=$* VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_$*.log

.PHONY: views
views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Checks of these stages
# ----------------------------------------------------------------------------

.PHONY: check-scan check-clocks check-slvt

# The chains are traced on the routed design, after every repair.
check-scan: $(STAGE_DIR)/10_route.odb
	$(OPENROAD_PY) flow/check_scan.py $< 2>&1 | tee $(REPORT_DIR)/check_scan.rpt

check-clocks: $(STAGE_DIR)/8_cts.odb $(LIB_DIR)/slow.list
	IN_ODB=$< REPORT=$(REPORT_DIR)/clocks.rpt $(OPENROAD) flow/clock_report.tcl > $(LOG_DIR)/clock_report.log

check-slvt: $(STAGE_DIR)/8_cts.odb
	$(OPENROAD_PY) flow/slvt_share.py $< 2>&1 | tee $(REPORT_DIR)/slvt_share.rpt
