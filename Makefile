# ----------------------------------------------------------------------------
# Makefile  monarch_imd implementation flow on ASAP7
# ----------------------------------------------------------------------------

# The kit's platform, from OpenROAD-flow-scripts as installed
export FLOW_HOME ?= /opt/orfs/flow

# Speed grade: 1100 (release 1.1, the default) or 1200. A grade other than
# 1100 takes its settings from flow/grade_GRADE.mk and builds in its own
# folder.
GRADE     ?= 1100
LANES     ?= 4
THREADS   ?= 4

include flow/config.mk
GRADE_FILE ?= flow/grade_$(GRADE).mk
ifneq ($(GRADE),1100)
include $(GRADE_FILE)
endif
BUILD_DIR ?= build

export BUILD_DIR LANES THREADS GRADE

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

ifeq ($(FLOORPLAN),trial)
STAGE_DIR    = $(BUILD_DIR)/trial
else
STAGE_DIR    = $(BUILD_DIR)
endif

NETLIST     ?= $(BUILD_DIR)/synth/monarch_imd.v
SCAN_SWAP   ?= flow/scan_swap.py
SDC_FUNC     = constraints/monarch_imd_func.sdc
RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export LIB_DIR    = $(BUILD_DIR)/lib
export REPORT_DIR = $(STAGE_DIR)/reports
LOG_DIR      = $(STAGE_DIR)/logs
HASH_DIR     = $(STAGE_DIR)/hash

OPENROAD     = openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PY  = openroad -no_splash -python -threads $(THREADS)
TIMED        = /usr/bin/time -f '$@: %e s, %M kB' -a -o $(LOG_DIR)/runtime.txt

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# Each stage depends on a hash of its input files and settings rather than on
# their dates. The hash file is rewritten only when its content changes, so an
# unchanged input never reruns a stage. File names are left out of the hash,
# so that a netlist given by another path with the same content counts as the
# same input.
define stage_hash
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1) | cut -d ' ' -f 1; $(foreach name,$(2) THREADS,echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

$(LIB_DIR)/slow.list $(LIB_DIR)/fast.list:
	@mkdir -p $(LIB_DIR)
	@for name in $(if $(findstring slow,$(@F)),$(SLOW_LIB_NAMES),$(FAST_LIB_NAMES)); do \
	  source=$$(ls $(PLATFORM_DIR)/lib/NLDM/$${name}_nldm_*.lib* | head -1); \
	  copy=$(LIB_DIR)/$$(basename $${source%.gz}); \
	  if [[ $$source == *.gz ]]; then gzip -dc $$source > $$copy; else cp $$source $$copy; fi; \
	  echo $$copy; \
	done > $@.new
	@echo $(MACRO_LIBS) >> $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is shared by both floorplans, so its hash stays in BUILD_DIR.
$(BUILD_DIR)/hash/synth.sha: FORCE
	$(call stage_hash,design.json $(RTL_FILES) flow/synth.tcl flow/cell_count.py,LANES)

$(BUILD_DIR)/synth/monarch_imd.v: $(BUILD_DIR)/hash/synth.sha
	@mkdir -p $(@D)
	TMPDIR=/tmp $(TIMED) yosys -c flow/synth.tcl -l $(BUILD_DIR)/synth/synth.log > /dev/null

.PHONY: synth
synth: $(BUILD_DIR)/synth/monarch_imd.v

# ----------------------------------------------------------------------------
# Floorplan, scan flops, power grid, lane slices
# ----------------------------------------------------------------------------

FLOORPLAN_SETTINGS = FLOORPLAN DESIGN_NAME TECH_LEF SC_LEFS MACRO_LEFS PLACE_SITE ASPECT_RATIO \
  CORE_MARGIN MACRO_HALO BANK_GAP TILE_STRIP SOURCE_BANK_GAP SLICE_WALL_GAP SLICE_SPAN SOURCE_ORIENT BANK_ORIENT BANK_ROW_GAP_TRACKS TRIAL_UTIL \
  KEEPOUT_SIZE KEEPOUT_HALO KEEPOUT_X KEEPOUT_Y KEEPOUT_LAYERS MIN_ROW_WIDTH PIN_LAYER_H \
  PIN_LAYER_V PIN_LENGTH TAP_CELL TAP_DISTANCE SCAN_FLOP

$(HASH_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stage_hash,$(NETLIST) flow/floorplan.py,$(FLOORPLAN_SETTINGS))

$(STAGE_DIR)/1_floorplan.odb: $(HASH_DIR)/floorplan.sha
	$(TIMED) $(OPENROAD_PY) flow/floorplan.py $(NETLIST) $@ 2>&1 | tee $(LOG_DIR)/1_floorplan.log

$(HASH_DIR)/scan.sha: $(STAGE_DIR)/1_floorplan.odb FORCE
	$(call stage_hash,$< $(SCAN_SWAP))

$(STAGE_DIR)/2_scan.odb: $(HASH_DIR)/scan.sha
	$(TIMED) $(OPENROAD_PY) $(SCAN_SWAP) $(STAGE_DIR)/1_floorplan.odb $@ 2>&1 | tee $(LOG_DIR)/2_scan.log

$(HASH_DIR)/pdn.sha: $(STAGE_DIR)/2_scan.odb FORCE
	$(call stage_hash,$< $(PDN_TCL))

$(STAGE_DIR)/3_pdn.odb: $(HASH_DIR)/pdn.sha
	IN_ODB=$(STAGE_DIR)/2_scan.odb OUT_ODB=$@ $(TIMED) $(OPENROAD) $(PDN_TCL) 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(HASH_DIR)/slice.sha: $(STAGE_DIR)/3_pdn.odb FORCE
	$(call stage_hash,$< flow/slice.py,LANES SLICE_WALL_GAP SLICE_SPAN SLICE_BANDS SLICE_WORD_BITS MACRO_HALO PIN_REGISTERS)

$(STAGE_DIR)/4_slice.odb $(STAGE_DIR)/slice_positions.csv &: $(HASH_DIR)/slice.sha
	$(TIMED) $(OPENROAD_PY) flow/slice.py $(STAGE_DIR)/3_pdn.odb $(STAGE_DIR)/4_slice.odb \
	  $(STAGE_DIR)/slice_positions.csv 2>&1 | tee $(LOG_DIR)/4_slice.log

.PHONY: floorplan
floorplan: $(STAGE_DIR)/1_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_SETTINGS = $(PERIOD_SETTINGS) PLACE_DENSITY PORT_BUFFER MACRO_HALO GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SETUP_MODE DONT_USE_CELLS SET_RC_TCL

$(HASH_DIR)/place.sha: $(STAGE_DIR)/4_slice.odb $(LIB_DIR)/slow.list FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(SDC_FUNC) flow/place.tcl flow/read_libs.tcl,$(PLACE_SETTINGS))

$(STAGE_DIR)/5_gpl.odb $(STAGE_DIR)/6_place.odb &: $(HASH_DIR)/place.sha
	IN_ODB=$(STAGE_DIR)/4_slice.odb GPL_ODB=$(STAGE_DIR)/5_gpl.odb OUT_ODB=$(STAGE_DIR)/6_place.odb \
	  $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log

$(STAGE_DIR)/layout.png: $(STAGE_DIR)/6_place.odb flow/layout_image.py
	echo 'read_db $<; write_def $(@:.png=.def)' | openroad -no_splash -threads $(THREADS) > $(LOG_DIR)/layout_image.log
	klayout -zz -rd def_file=$(@:.png=.def) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd positions=$(STAGE_DIR)/slice_positions.csv -rd out=$@ -r flow/layout_image.py

$(REPORT_DIR)/timing_func.rpt: $(STAGE_DIR)/6_place.odb
	DESIGN=$< MODE=func REPORT=$@ $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/timing_func.log

.PHONY: place image timing
place: $(STAGE_DIR)/6_place.odb
image: $(STAGE_DIR)/layout.png
timing: $(REPORT_DIR)/timing_func.rpt

# ----------------------------------------------------------------------------
# Global route, for the floorplan comparison
# ----------------------------------------------------------------------------

GROUTE_SETTINGS = $(PERIOD_SETTINGS) MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT SET_RC_TCL

$(HASH_DIR)/groute.sha: $(STAGE_DIR)/6_place.odb FORCE
	$(call stage_hash,$< $(LIB_DIR)/slow.list $(SDC_FUNC) flow/groute.tcl flow/read_libs.tcl,$(GROUTE_SETTINGS))

$(STAGE_DIR)/7_groute.odb: $(HASH_DIR)/groute.sha
	IN_ODB=$(STAGE_DIR)/6_place.odb OUT_ODB=$@ $(TIMED) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOG_DIR)/7_groute.log

.PHONY: groute
groute: $(STAGE_DIR)/7_groute.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-slices check-design

CHECK_FLOORPLAN = $(OPENROAD_PY) flow/check_floorplan.py $(STAGE_DIR)/6_place.odb 2>&1 \
  | tee $(REPORT_DIR)/check_floorplan.rpt
CHECK_SLICES    = $(OPENROAD_PY) flow/check_slices.py $(STAGE_DIR)/6_place.odb $(STAGE_DIR)/slice_positions.csv 2>&1 \
  | tee $(REPORT_DIR)/check_slices.rpt
CHECK_DESIGN    = for mode in func shift; do \
  IN_ODB=$(STAGE_DIR)/6_place.odb MODE=$$mode $(OPENROAD) flow/check_design.tcl 2>&1 \
    | tee $(REPORT_DIR)/check_design_$$mode.rpt || status=1; done

check-floorplan: $(STAGE_DIR)/6_place.odb
	$(CHECK_FLOORPLAN)

check-slices: $(STAGE_DIR)/6_place.odb $(STAGE_DIR)/slice_positions.csv
	$(CHECK_SLICES)

check-design: $(STAGE_DIR)/6_place.odb $(LIB_DIR)/slow.list
	status=0; $(CHECK_DESIGN); exit $$status

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

-include flow/stages.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/monarch_imd.toml
SIGNOFF_CORES ?= $(THREADS)

.PHONY: ci ci-model fourstate model-latency ci-function ci-flow ci-floorplan ci-slices ci-design-func ci-design-shift ci-scan ci-early \
  ci-grade ci-design-func-1200 ci-early-1200 grade-periods

# Model, benches and mutants

ci-model:
	python3 -m unittest discover -s model/tests -t .
	python3 model/gen_q10_table.py --check
	python3 tests/gen_cases.py --check

fourstate:
	bash tests/fourstate/run.sh

# Model unit latency on every evaluation of the workload, and a run with too
# short a budget that must fail
model-latency:
	bash tb/run_model_latency.sh $(BUILD_DIR)/model_latency

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/function

# Flow through placement

# Global placement is about nine tenths of the place session, and its
# unlegalized cells would break the halo rules of the floorplan check and the
# rail connections of the design check, so CI reads the legalized 6_place.odb.
CI_ODB = $(STAGE_DIR)/6_place.odb

ci-floorplan: $(CI_ODB)
	$(OPENROAD_PY) flow/check_floorplan.py $(CI_ODB) 2>&1 | tee $(REPORT_DIR)/check_floorplan.rpt

ci-slices: $(CI_ODB) $(STAGE_DIR)/slice_positions.csv
	$(OPENROAD_PY) flow/check_slices.py $(CI_ODB) $(STAGE_DIR)/slice_positions.csv 2>&1 \
	  | tee $(REPORT_DIR)/check_slices.rpt

# Both modes run at once, so each writes its grid reports to a folder of its own.
ci-design-func ci-design-shift: ci-design-%: $(CI_ODB) $(LIB_DIR)/slow.list
	@mkdir -p $(REPORT_DIR)/design_$*
	IN_ODB=$(CI_ODB) MODE=$* REPORT_DIR=$(REPORT_DIR)/design_$* $(OPENROAD) flow/check_design.tcl 2>&1 \
	  | tee $(REPORT_DIR)/check_design_$*.rpt

# The chains are traced where they are stitched, on the placed database. The
# order stage after the trees keeps each chain's flops, its length and the
# lockup latch, and the final database is traced again by make signoff.
ci-scan: $(STAGE_DIR)/7_stitch.odb
	$(OPENROAD_PY) flow/check_scan.py $< 2>&1 | tee $(REPORT_DIR)/check_scan_stitch.rpt

ci-flow: ci-floorplan check-floorplan-cases ci-slices ci-design-func ci-design-shift ci-scan

ci-early: $(CI_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(CI_ODB) -D stage=6_place --out $(BUILD_DIR)/signoff/early

# The 1.2 GHz grade places the same netlist in the same floorplan, so CI
# holds its constraints to its limits on the 1.1 GHz grade's placed
# database: the functional SDC at the grade's periods, as make GRADE=1200
# sets them, in the design check and in the grade's early sign-off. The
# shift SDC does not depend on the grade.
grade-periods:
	@echo CLK_PERIOD_PS=$(CLK_PERIOD_PS) CFG_CLK_PERIOD_PS=$(CFG_CLK_PERIOD_PS)

# A setting's value as this grade has it, for flow/check_grade.py
print-%:
	@echo '$($*)'

ci-design-func-1200: $(CI_ODB) $(LIB_DIR)/slow.list
	@mkdir -p $(REPORT_DIR)/design_func_1200
	periods=$$($(MAKE) -s --no-print-directory GRADE=1200 grade-periods) && echo "$$periods" && \
	  test "$$periods" != "CLK_PERIOD_PS=$(CLK_PERIOD_PS) CFG_CLK_PERIOD_PS=$(CFG_CLK_PERIOD_PS)" && \
	  env $$periods IN_ODB=$(CI_ODB) MODE=func REPORT_DIR=$(REPORT_DIR)/design_func_1200 $(OPENROAD) flow/check_design.tcl 2>&1 \
	  | tee $(REPORT_DIR)/check_design_func_1200.rpt

ci-early-1200: $(CI_ODB)
	signoff run signoff/monarch_imd_1200.toml -j $(SIGNOFF_CORES) --early $(CI_ODB) -D stage=6_place \
	  --out $(BUILD_DIR)/signoff/early_1200

# Each grade's settings file may set only known settings, each with its
# reason, and the hand-off's shared-LEF check must catch a changed LEF
ci-grade:
	bash tests/grade/run.sh $(BUILD_DIR)/grade_cases

# The parts are independent, and .ci/run starts them together with make -j.
ci: ci-model fourstate model-latency ci-function ci-flow ci-early ci-grade ci-design-func-1200 ci-early-1200

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean-stages
clean-stages:
	rm -rf $(STAGE_DIR)/*.odb $(HASH_DIR) $(STAGE_DIR)/slice_positions.csv
