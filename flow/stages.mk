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

# SRAM clock buffers on leaves of the register tree (leaf) or on the strip
# branches (strip)
export SRAM_CLOCK_SOURCE ?= leaf

# Hold margin after the tree. Global route read FF hold 32 ps worse than this
# estimate (run 12), so the margin only saves the later repair some work.
export HOLD_MARGIN_PS   ?= 10

# Hold repair may use the kit's delay cells, which DONT_USE_CELLS keeps from
# every other repair. With BUFx2 alone, hold repair in func mode after the
# tree took 1,166 cells for 949 endpoints, and with these 600 (run 11).
export HOLD_CELLS       ?= $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
export SETUP_ITERATIONS ?= 300
export SETUP_REPAIR_TNS ?= 0

# Port registers further than this from their clock's mean move leaf (ps)
export PORT_MATCH_PS    ?= 20

# Repair at global route, with margins for extraction (ps, percent). With
# 15 ps of hold margin, run 08 still read -17.9 ps at FF after legalization
# and run 12 -7.3 ps, which the ECO then repaired, so the margin stays.
export ROUTE_SETUP_MARGIN_PS ?= 20
export ROUTE_HOLD_MARGIN_PS  ?= 15
export ROUTE_SLEW_MARGIN     ?= 15

# Detailed route
export DROUTE_END_ITER  ?= 64
export ROUTE_THREADS    ?= 14

# Fill, decap first, in every flavor so that each gap matches its neighbors' implant
FILL_MASTERS            =  DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS       ?= $(foreach vt,R L SL,$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# Stream
KLAYOUT_TECH            =  $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES               =  $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY         =  fakeram_.*

VIEW_DIR                =  $(STAGE_DIR)/views
FINAL_ODB               =  $(STAGE_DIR)/final.odb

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

CTS_SETTINGS    = $(PERIOD_SETTINGS) CTS_BUFFER CTS_DELAY_CELL CTS_MATCH_PS SRAM_CLOCK_SOURCE DONT_USE_CELLS SET_RC_TCL
REPAIR_SETTINGS = $(PERIOD_SETTINGS) HOLD_MARGIN_PS HOLD_CELLS SETUP_ITERATIONS SETUP_REPAIR_TNS DONT_USE_CELLS SET_RC_TCL
CTS_INPUTS      = $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list $(SDC_FUNC) $(SDC_SHIFT) flow/scenes.tcl

$(HASH_DIR)/cts_tree.sha: $(STAGE_DIR)/7_stitch.odb $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list FORCE
	$(call stage_hash,$< $(CTS_INPUTS) flow/cts.tcl,$(CTS_SETTINGS))

$(STAGE_DIR)/8_tree.odb: $(HASH_DIR)/cts_tree.sha
	IN_ODB=$(STAGE_DIR)/7_stitch.odb OUT_ODB=$@ \
	  $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/8_cts_tree.log

# The chains are stitched after placement, when no leaf exists yet, so that
# neighbours on a chain hung on different leaves. In release 1.0 that put
# 4,242 hold buffers on scan links. Once the trees stand, each chain takes
# its flops in the order of the clock tree before any hold repair runs.
$(HASH_DIR)/order.sha: $(STAGE_DIR)/8_tree.odb FORCE
	$(call stage_hash,$< flow/scan_order.py)

$(STAGE_DIR)/8_order.odb: $(HASH_DIR)/order.sha
	$(TIMED) $(OPENROAD_PY) flow/scan_order.py $(STAGE_DIR)/8_tree.odb $@ 2>&1 | tee $(LOG_DIR)/8_order.log

# Four sessions, each with one mode: setup at SS, then hold at SS and FF,
# in func and then in shift. Each step has its own database.
REPAIR_STEPS = setup:func:8_order:8_setup hold:func:8_setup:8_hold \
  setup:shift:8_hold:8_scan hold:shift:8_scan:8_cts

define repair_rule
$$(HASH_DIR)/repair_$(4).sha: $$(STAGE_DIR)/$(3).odb FORCE
	$$(call stage_hash,$$< $$(CTS_INPUTS) flow/repair.tcl flow/corners.tcl,$$(REPAIR_SETTINGS))

$$(STAGE_DIR)/$(4).odb: $$(HASH_DIR)/repair_$(4).sha
	REPAIR_KIND=$(1) REPAIR_MODE=$(2) IN_ODB=$$(STAGE_DIR)/$(3).odb OUT_ODB=$$@ \
	  $$(TIMED) $$(OPENROAD) flow/repair.tcl 2>&1 | tee $$(LOG_DIR)/$(4).log
endef

$(foreach step,$(REPAIR_STEPS),$(eval $(call repair_rule,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),$(word 3,$(subst :, ,$(step))),$(word 4,$(subst :, ,$(step))))))

.PHONY: cts
cts: $(STAGE_DIR)/8_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_SETTINGS  = $(PERIOD_SETTINGS) MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT \
  PORT_MATCH_PS SETUP_ITERATIONS SETUP_REPAIR_TNS HOLD_MARGIN_PS ROUTE_SETUP_MARGIN_PS \
  ROUTE_HOLD_MARGIN_PS ROUTE_SLEW_MARGIN HOLD_CELLS DONT_USE_CELLS SET_RC_TCL
DROUTE_SETTINGS = $(PERIOD_SETTINGS) DROUTE_END_ITER ROUTE_THREADS

$(HASH_DIR)/route_global.sha: $(STAGE_DIR)/8_cts.odb $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(LIB_DIR)/fast.list $(SDC_FUNC) $(SDC_SHIFT) flow/route.tcl flow/corners.tcl,$(ROUTE_SETTINGS))

$(STAGE_DIR)/9_groute.odb: $(HASH_DIR)/route_global.sha
	ROUTE_STEP=global IN_ODB=$(STAGE_DIR)/8_cts.odb OUT_ODB=$@ \
	  $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/9_groute.log

$(HASH_DIR)/route_detail.sha: $(STAGE_DIR)/9_groute.odb FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(SDC_FUNC) flow/route.tcl flow/corners.tcl,$(DROUTE_SETTINGS))

# Detailed route takes some 35 GB (run 12), so two of them must not overlap
# on a 48-GB machine: the detailed route and the ECO's incremental route of
# every build on the machine, of either grade, wait for one lock file.
ROUTE_LOCK ?= /tmp/monarch-imd-detailed-route.lock

# Detailed route runs with ROUTE_THREADS; its result depends on the count.
$(STAGE_DIR)/10_route.odb: $(HASH_DIR)/route_detail.sha
	ROUTE_STEP=detail IN_ODB=$(STAGE_DIR)/9_groute.odb OUT_ODB=$@ \
	  flock $(ROUTE_LOCK) $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/10_route.log

.PHONY: route-global
route-global: $(STAGE_DIR)/9_groute.odb

.PHONY: route
route: $(STAGE_DIR)/10_route.odb

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Hold first: a chain of hold buffers in front of each endpoint under
# ECO_HOLD_MARGIN_PS at SS or FF in either mode, routed incrementally (run 08's
# repair at global route left SRAM write-data pins short at FF). Then
# threshold swaps for setup at SS in func mode, which change no wire. Each
# step reads an extraction made in a session of its own. Shift mode has some
# 2 ns of setup slack.
export ECO_ROUNDS              ?= 20
export ECO_SETUP_MARGIN_PS     ?= 5
# Hold inside an SoC's flat timing can read 4 to 6 ps worse than the block
# alone, so the ECO leaves 6 ps at sign-off.
export ECO_HOLD_MARGIN_PS      ?= 6
export ECO_HOLD_BUFFER         ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_PS      ?= 12
export ECO_HOLD_SETUP_GUARD_PS ?= 20

# Area recovery in the same incremental route: cells with at least
# ECO_AREA_SLACK_PS of setup slack at SS are downsized until the logic cells
# come down to ECO_AREA_MAX_UM2, 100 um2 under release 1.1's goal of 12,400
# (run 17 ended at 12,449 um2 without it). Cells beside paths within
# ECO_AREA_GUARD_PS of a hold miss keep their size. An empty limit
# downsizes nothing.
export ECO_AREA_MAX_UM2        ?= 12300
export ECO_AREA_SLACK_PS       ?= 60
export ECO_AREA_GUARD_PS       ?= 15
ECO_SETTINGS = $(PERIOD_SETTINGS) ECO_ROUNDS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER ECO_HOLD_BUFFER_PS \
  ECO_HOLD_SETUP_GUARD_PS ECO_AREA_MAX_UM2 ECO_AREA_SLACK_PS ECO_AREA_GUARD_PS DONT_USE_CELLS MAX_SLEW_PS \
  ECO_SLEW_MARGIN_PS ROUTE_THREADS DROUTE_END_ITER
ECO_PINS = $(STAGE_DIR)/eco_hold_pins.txt
ECO_GUARD = $(STAGE_DIR)/eco_area_guard.txt
# The pins found by earlier attempts are kept under the hash of the stage's
# inputs, so a rerun with the same inputs starts where the last one ended.
ECO_REROUTE = $(STAGE_DIR)/eco_reroute_$$(cut -c1-12 $(HASH_DIR)/eco.sha | head -1).txt

$(HASH_DIR)/eco.sha: $(STAGE_DIR)/10_route.odb $(LIB_DIR)/slow.list FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(SDC_FUNC) $(SDC_SHIFT) flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl \
	  flow/eco_area.tcl flow/corners.tcl,$(ECO_SETTINGS))

$(STAGE_DIR)/11_eco.odb: $(HASH_DIR)/eco.sha
	IN_ODB=$(STAGE_DIR)/10_route.odb SPEF=$(STAGE_DIR)/10_route.spef \
	  $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/11_extract.log
	rm -f $(ECO_PINS) $(ECO_GUARD) && touch $(ECO_PINS) $(ECO_GUARD) $(ECO_REROUTE)
	for mode in func shift; do for corner in slow fast; do \
	  ECO_STEP=find ECO_MODE=$$mode ECO_CORNER=$$corner ECO_PINS=$(ECO_PINS) ECO_GUARD=$(ECO_GUARD) \
	    IN_ODB=$(STAGE_DIR)/10_route.odb \
	    SPEF=$(STAGE_DIR)/10_route.spef $(OPENROAD) flow/eco_hold.tcl 2>&1 \
	    | tee $(LOG_DIR)/11_hold_find_$${mode}_$$corner.log || exit 1; \
	done; done
	for attempt in 1 2 3 4; do \
	  ECO_STEP=fix ECO_PINS=$(ECO_PINS) ECO_GUARD=$(ECO_GUARD) ECO_REROUTE=$(ECO_REROUTE) IN_ODB=$(STAGE_DIR)/10_route.odb \
	    OUT_ODB=$(STAGE_DIR)/11_hold.odb SPEF=$(STAGE_DIR)/10_route.spef \
	    flock $(ROUTE_LOCK) $(TIMED) $(OPENROAD) flow/eco_hold.tcl > $(LOG_DIR)/11_hold.log 2>&1 && break; \
	  cp $(LOG_DIR)/11_hold.log $(LOG_DIR)/11_hold_$$attempt.log; \
	  grep -q 'DRT-1231' $(LOG_DIR)/11_hold.log && test $$attempt -lt 4 || { tail -20 $(LOG_DIR)/11_hold.log; exit 1; }; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOG_DIR)/11_hold.log \
	    | sort -u >> $(ECO_REROUTE); \
	done
	IN_ODB=$(STAGE_DIR)/11_hold.odb SPEF=$(STAGE_DIR)/11_hold.spef \
	  $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/11_extract_hold.log
	ECO_MODE=func IN_ODB=$(STAGE_DIR)/11_hold.odb OUT_ODB=$@ SPEF=$(STAGE_DIR)/11_hold.spef \
	  $(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/11_eco.log
	rm -f $(STAGE_DIR)/eco_hold_after.txt
	for mode in func shift; do for corner in slow fast; do \
	  ECO_STEP=find ECO_MODE=$$mode ECO_CORNER=$$corner ECO_PINS=$(STAGE_DIR)/eco_hold_after.txt IN_ODB=$@ \
	    SPEF=$(STAGE_DIR)/11_hold.spef $(OPENROAD) flow/eco_hold.tcl 2>&1 \
	    | tee $(LOG_DIR)/11_hold_after_$${mode}_$$corner.log || exit 1; \
	done; done

# Slew last: a driver whose net reaches within ECO_SLEW_MARGIN_PS of
# sign-off's 320-ps limit at SS takes the next faster flavor. Run 17's scan
# links out of two capture flops reached 328 ps. The hold search runs again
# after the swaps.
export MAX_SLEW_PS        ?= 320
export ECO_SLEW_MARGIN_PS ?= 8
ECO_SLEW_SETTINGS = $(PERIOD_SETTINGS) MAX_SLEW_PS ECO_SLEW_MARGIN_PS

$(HASH_DIR)/eco_slew.sha: $(STAGE_DIR)/11_eco.odb FORCE
	$(call stage_hash,$< $(STAGE_DIR)/11_hold.spef $(LIB_DIR)/slow.list $(SDC_FUNC) flow/eco_slew.tcl flow/corners.tcl,$(ECO_SLEW_SETTINGS))

$(STAGE_DIR)/11_slew.odb: $(HASH_DIR)/eco_slew.sha
	IN_ODB=$(STAGE_DIR)/11_eco.odb OUT_ODB=$@ SPEF=$(STAGE_DIR)/11_hold.spef \
	  $(TIMED) $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(LOG_DIR)/11_slew.log
	rm -f $(STAGE_DIR)/eco_hold_slew.txt
	for mode in func shift; do for corner in slow fast; do \
	  ECO_STEP=find ECO_MODE=$$mode ECO_CORNER=$$corner ECO_PINS=$(STAGE_DIR)/eco_hold_slew.txt IN_ODB=$@ \
	    SPEF=$(STAGE_DIR)/11_hold.spef $(OPENROAD) flow/eco_hold.tcl 2>&1 \
	    | tee $(LOG_DIR)/11_hold_slew_$${mode}_$$corner.log || exit 1; \
	done; done

.PHONY: eco
eco: $(STAGE_DIR)/11_slew.odb

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(HASH_DIR)/finish.sha: $(STAGE_DIR)/11_slew.odb FORCE
	$(call stage_hash,$< flow/finish.tcl,FILL_CELLS)

$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def &: $(HASH_DIR)/finish.sha
	IN_ODB=$(STAGE_DIR)/11_slew.odb OUT_ODB=$(STAGE_DIR)/final.odb OUT_DEF=$(STAGE_DIR)/final.def \
	  $(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/11_finish.log

$(HASH_DIR)/gds.sha: $(STAGE_DIR)/final.def FORCE
	$(call stage_hash,$< flow/gds.py $(GDS_FILES) $(KLAYOUT_TECH),GDS_ALLOW_EMPTY)

$(STAGE_DIR)/final.gds: $(HASH_DIR)/gds.sha
	$(TIMED) klayout -zz -rd def_file=$(STAGE_DIR)/final.def -rd out=$@ -rd top=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py 2>&1 | tee $(LOG_DIR)/12_gds.log

$(HASH_DIR)/image.sha: $(STAGE_DIR)/final.def $(STAGE_DIR)/slice_positions.csv FORCE
	$(call stage_hash,$< $(STAGE_DIR)/slice_positions.csv flow/layout_image.py)

$(STAGE_DIR)/layout_final.png: $(HASH_DIR)/image.sha
	klayout -zz -rd def_file=$(STAGE_DIR)/final.def -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd positions=$(STAGE_DIR)/slice_positions.csv -rd out=$@ -r flow/layout_image.py

.PHONY: final gds image-final
final: $(STAGE_DIR)/final.odb
gds: $(STAGE_DIR)/final.gds
image-final: $(STAGE_DIR)/layout_final.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner runs in a session of its own.
VIEW_CORNERS = slow typical fast
VIEW_FILES   = $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).v \
  $(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEW_DIR)/$(DESIGN_NAME)_$(corner).spef)

# Like the stages, each view is remade when the content of its inputs
# changes, not their dates, so a checkout with its build folder keeps them.
$(HASH_DIR)/views_abstract.sha: $(FINAL_ODB) FORCE
	$(call stage_hash,$< flow/views.tcl)

$(HASH_DIR)/views_func.sha $(HASH_DIR)/views_shift.sha: $(HASH_DIR)/views_%.sha: $(FINAL_ODB) FORCE
	$(call stage_hash,$< flow/views.tcl constraints/monarch_imd_$*.sdc,$(PERIOD_SETTINGS))

$(HASH_DIR)/views_slow.sha $(HASH_DIR)/views_typical.sha $(HASH_DIR)/views_fast.sha: \
  $(HASH_DIR)/views_%.sha: $(FINAL_ODB) FORCE
	$(call stage_hash,$< flow/views.tcl $(SDC_FUNC),$(PERIOD_SETTINGS))

$(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).v &: $(HASH_DIR)/views_abstract.sha
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$(FINAL_ODB) VIEW=abstract VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_abstract.log

$(VIEW_DIR)/$(DESIGN_NAME)_func.sdc $(VIEW_DIR)/$(DESIGN_NAME)_shift.sdc: \
  $(VIEW_DIR)/$(DESIGN_NAME)_%.sdc: $(HASH_DIR)/views_%.sha
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$(FINAL_ODB) VIEW=$* VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_$*.log

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib $(VIEW_DIR)/$(DESIGN_NAME)_%.spef &: $(HASH_DIR)/views_%.sha
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$(FINAL_ODB) VIEW=$* VIEW_DIR=$(VIEW_DIR) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOG_DIR)/13_views_$*.log

.PHONY: views
views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Checks of these stages
# ----------------------------------------------------------------------------

.PHONY: check-scan check-clocks check-slvt check-scan-sim

# The chains are traced on the final design, after every repair.
CHECK_SCAN     = $(OPENROAD_PY) flow/check_scan.py $(FINAL_ODB) 2>&1 | tee $(REPORT_DIR)/check_scan.rpt
CHECK_CLOCKS   = IN_ODB=$(FINAL_ODB) SPEF=$(VIEW_DIR)/$(DESIGN_NAME)_slow.spef REPORT=$(REPORT_DIR)/clocks.rpt \
  $(OPENROAD) flow/clock_report.tcl \
  > $(LOG_DIR)/clock_report.log && cat $(REPORT_DIR)/clocks.rpt
CHECK_SLVT     = $(OPENROAD_PY) flow/slvt_share.py $(FINAL_ODB) 2>&1 | tee $(REPORT_DIR)/slvt_share.rpt
SCAN_SIM_DIR   = $(STAGE_DIR)/scan_sim
SCAN_SIM_BREAK = 3

# The netlist must shift cleanly, and a copy with one chain tied off in the
# middle must fail on that chain alone. A crash of the broken run does not
# count as its expected failure.
CHECK_SCAN_SIM = $(OPENROAD_PY) flow/scan_sim.py $(FINAL_ODB) $(SCAN_SIM_DIR)/good 2>&1 \
    | tee $(REPORT_DIR)/scan_sim.rpt && \
  { $(OPENROAD_PY) flow/scan_sim.py --break $(SCAN_SIM_BREAK) $(FINAL_ODB) $(SCAN_SIM_DIR)/break 2>&1 \
    | tee $(REPORT_DIR)/scan_sim_break.rpt || true; } && \
  grep -q '^SCAN SHIFT FAIL$$' $(REPORT_DIR)/scan_sim_break.rpt && \
  grep -qE '^ +$(SCAN_SIM_BREAK) +[0-9]+ .* FAIL$$' $(REPORT_DIR)/scan_sim_break.rpt && \
  test $$(grep -cE '^ +[0-9]+ +[0-9]+ .* PASS$$' $(REPORT_DIR)/scan_sim_break.rpt) -eq 7

check-scan: $(FINAL_ODB)
	$(CHECK_SCAN)

# Release 1.1 target: at most HOLD_BUFFER_MAX hold buffers in the final
# database (5,922 in release 1.0). While it misses, the row hold_buffers in
# signoff/pending lists it, and the miss does not fail own-checks.
HOLD_BUFFER_MAX    = 1500
CHECK_HOLD_BUFFERS = $(OPENROAD_PY) flow/hold_buffers.py $(FINAL_ODB) --max $(HOLD_BUFFER_MAX) 2>&1 \
  | tee $(REPORT_DIR)/hold_buffers.rpt

.PHONY: check-hold-buffers
check-hold-buffers: $(FINAL_ODB)
	$(CHECK_HOLD_BUFFERS)

# Each floorplan rule must fail on a copy of the placed database that breaks it
.PHONY: check-floorplan-cases
check-floorplan-cases: $(STAGE_DIR)/6_place.odb
	@mkdir -p $(REPORT_DIR)
	bash tests/floorplan/run.sh $< $(STAGE_DIR)/floorplan_cases 2>&1 | tee $(REPORT_DIR)/floorplan_cases.rpt

check-clocks: $(FINAL_ODB) $(VIEW_DIR)/$(DESIGN_NAME)_slow.spef $(LIB_DIR)/slow.list
	$(CHECK_CLOCKS)

check-slvt: $(FINAL_ODB)
	$(CHECK_SLVT)

check-scan-sim: $(FINAL_ODB) $(LIB_DIR)/slow.list
	@mkdir -p $(REPORT_DIR)
	$(CHECK_SCAN_SIM)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed. signoff exits
# 0 on SIGNOFF OPEN, when every failure stands in signoff/pending.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks

own-checks: $(FINAL_ODB) $(STAGE_DIR)/slice_positions.csv $(VIEW_DIR)/$(DESIGN_NAME)_slow.spef $(LIB_DIR)/slow.list
	status=0; \
	$(CHECK_SCAN_SIM) || status=1; \
	bash tests/fourstate/run.sh || status=1; \
	$(OPENROAD_PY) flow/check_slices.py $(FINAL_ODB) $(STAGE_DIR)/slice_positions.csv 2>&1 \
	  | tee $(REPORT_DIR)/check_slices_final.rpt || status=1; \
	$(CHECK_SLVT) || status=1; \
	$(OPENROAD_PY) flow/check_floorplan.py $(FINAL_ODB) $(STAGE_DIR)/6_place.odb 2>&1 | tee $(REPORT_DIR)/check_floorplan_final.rpt || status=1; \
	$(CHECK_SCAN) || status=1; \
	$(CHECK_CLOCKS) || status=1; \
	$(CHECK_HOLD_BUFFERS) || grep -q '^hold_buffers ' signoff/pending || status=1; \
	exit $$status

signoff: $(STAGE_DIR)/final.gds $(VIEW_FILES) $(FINAL_ODB)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off folder and analyses of the final database
# ----------------------------------------------------------------------------

include flow/handoff.mk
include flow/analyses.mk
