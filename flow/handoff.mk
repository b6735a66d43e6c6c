# ----------------------------------------------------------------------------
# handoff.mk  hand-off views gathered in one folder
# ----------------------------------------------------------------------------

RUN                ?= unnamed
HANDOFF_DIR         = $(STAGE_DIR)/handoff
HANDOFF_LIST        = $(HANDOFF_DIR)/handoff.txt

# The SRAM has only a typical Liberty, so its arcs in the SS and FF models
# are the typical ones under the SDC's derate.
HANDOFF_ESTIMATES   = $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib

# Clock-to-output of a port register, at the SDC's output load (ps, fF)
# The slice script and its positions go with the views, with the settings
# that placed them, and so does the reference model.
HANDOFF_SLICE       = LANES MACRO_HALO SLICE_BANDS SLICE_SPAN SLICE_WALL_GAP SLICE_WORD_BITS PIN_REGISTERS
HANDOFF_EXTRAS      = slice/flow/slice.py slice/flow/check_slices.py slice/flow/config.mk \
  slice/slice_positions.csv $(addprefix model/,$(notdir $(wildcard model/*.py)))

HANDOFF_CLOCK_PORT  = dec_valid
HANDOFF_CLOCK_LOAD  = 5
HANDOFF_FAST_RATIO  = 0.85

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

CHECK_LEF = python3 flow/check_lef.py $(VIEW_DIR)/$(DESIGN_NAME).lef 2>&1 | tee $(REPORT_DIR)/check_lef.rpt

# The check must fail on a copy of the abstract with one M8 obstruction
CHECK_LEF_M8 = sed '0,/^    LAYER M7 ;$$/s//    LAYER M8 ;\n     RECT  0 0 1 1 ;\n    LAYER M7 ;/' \
    $(VIEW_DIR)/$(DESIGN_NAME).lef > $(REPORT_DIR)/check_lef_m8.lef && \
  if python3 flow/check_lef.py $(REPORT_DIR)/check_lef_m8.lef > $(REPORT_DIR)/check_lef_m8.rpt 2>&1; then \
    echo "Error: the LEF check passed a copy with an M8 obstruction"; exit 1; \
  else echo "LEF check case m8_obstruction: $$(tail -1 $(REPORT_DIR)/check_lef_m8.rpt) as expected"; fi

.PHONY: check-lef
check-lef: $(VIEW_DIR)/$(DESIGN_NAME).lef
	@mkdir -p $(REPORT_DIR)
	$(CHECK_LEF)
	@$(CHECK_LEF_M8)

# The speed grades share the abstract and pins, so another grade's LEF must
# equal the 1.1 GHz grade's, whose views are built first (make views).
REFERENCE_LEF ?= build/views/$(DESIGN_NAME).lef
CHECK_SHARED_LEF = if [ "$(GRADE)" = 1100 ]; then true; \
  elif cmp -s $(VIEW_DIR)/$(DESIGN_NAME).lef $(REFERENCE_LEF); then \
    echo "LEF equal to the 1.1 GHz grade's ($(REFERENCE_LEF))"; \
  else echo "Error: $(VIEW_DIR)/$(DESIGN_NAME).lef differs from $(REFERENCE_LEF), or one is missing"; exit 1; fi

.PHONY: check-shared-lef
check-shared-lef:
	@$(CHECK_SHARED_LEF)

# ----------------------------------------------------------------------------
# Clock-to-output by corner
# ----------------------------------------------------------------------------

# Rising clock-to-output of HANDOFF_CLOCK_PORT in a Liberty file, interpolated
# at HANDOFF_CLOCK_LOAD. Prints nothing if the arc is missing.
clock_to_output = awk -v port='pin("$(HANDOFF_CLOCK_PORT)")' -v load=$(HANDOFF_CLOCK_LOAD) ' \
  function numbers(text, list) { sub(/^[^(]*\(/, "", text); gsub(/[");) ]/, "", text); return split(text, list, ",") } \
  index($$0, "pin(") { in_pin = (index($$0, port) > 0); in_arc = 0; in_rise = 0 } \
  in_pin && /timing_type *: *rising_edge/ { in_arc = 1 } \
  in_arc && /cell_rise/ { in_rise = 1 } \
  in_rise && /index_1/ { count = numbers($$0, loads) } \
  in_rise && /values/ { numbers($$0, delays); \
    for (i = 1; i < count - 1 && loads[i + 1] < load; i++) ; \
    printf "%.1f\n", delays[i] + (delays[i + 1] - delays[i]) * (load - loads[i]) / (loads[i + 1] - loads[i]); exit }' $(1)

# A view timed with the slow cells would give the FF model the slow
# clock-to-output and hide hold misses at the SoC, so FF must come out well
# below SS.
CHECK_CORNERS = slow=$$($(call clock_to_output,$(VIEW_DIR)/$(DESIGN_NAME)_slow.lib)); \
  typical=$$($(call clock_to_output,$(VIEW_DIR)/$(DESIGN_NAME)_typical.lib)); \
  fast=$$($(call clock_to_output,$(VIEW_DIR)/$(DESIGN_NAME)_fast.lib)); \
  awk -v slow="$$slow" -v typical="$$typical" -v fast="$$fast" -v limit=$(HANDOFF_FAST_RATIO) 'BEGIN { \
    if (slow == "" || typical == "" || fast == "") { print "Error: no rising clock-to-output arc on $(HANDOFF_CLOCK_PORT)"; exit 1 } \
    ratio = fast / slow; \
    printf "clock-to-output $(HANDOFF_CLOCK_PORT) at $(HANDOFF_CLOCK_LOAD) fF  SS %.1f ps  TT %.1f ps  FF %.1f ps  FF/SS %.2f (limit %.2f)  %s\n", \
      slow, typical, fast, ratio, limit, (ratio <= limit ? "PASS" : "FAIL"); \
    exit (ratio > limit) }' | tee $(REPORT_DIR)/check_corners.rpt

.PHONY: check-corners
check-corners: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
	@mkdir -p $(REPORT_DIR)
	@$(CHECK_CORNERS)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The folder is emptied first, so that a failed check leaves no hand-off.
# The commit is that of the working tree, marked when it has local changes.
.PHONY: handoff
handoff: $(STAGE_DIR)/final.gds $(VIEW_FILES)
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(REPORT_DIR)
	$(CHECK_LEF)
	@$(CHECK_LEF_M8)
	@$(CHECK_SHARED_LEF)
	@$(CHECK_CORNERS)
	cp $(STAGE_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(VIEW_FILES) $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/slice/flow $(HANDOFF_DIR)/model
	cp flow/slice.py flow/check_slices.py $(HANDOFF_DIR)/slice/flow
	cp $(STAGE_DIR)/slice_positions.csv $(HANDOFF_DIR)/slice
	{ echo '# slice settings of this hand-off, written by make handoff'; \
	  $(foreach name,$(HANDOFF_SLICE),echo 'export $(name) = $($(name))';) } > $(HANDOFF_DIR)/slice/flow/config.mk
	cp model/*.py $(HANDOFF_DIR)/model
	@{ \
	  echo "$(DESIGN_NAME) hand-off views"; \
	  echo; \
	  echo "run      $(RUN)"; \
	  changes=$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no); \
	  echo "commit   $$(git describe --always --tags) $$(git rev-parse HEAD)$${changes:+ with local changes}"; \
	  echo "checked  $$(tail -1 $(REPORT_DIR)/check_lef.rpt), $$(grep -o 'FF/SS.*' $(REPORT_DIR)/check_corners.rpt)"; \
	  echo; \
	  printf '%-34s %12s  %-64s  %s\n' file bytes sha256 note; \
	  for file in $(DESIGN_NAME).gds $(notdir $(VIEW_FILES)) $(HANDOFF_EXTRAS); do \
	    case " $(HANDOFF_ESTIMATES) " in \
	      *" $$file "*) note="estimate, SRAM arcs from its typical view" ;; \
	      *) note="" ;; \
	    esac; \
	    printf '%-34s %12s  %-64s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	      $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1) "$$note"; \
	  done; \
	} > $(HANDOFF_LIST)
	@cat $(HANDOFF_LIST)
