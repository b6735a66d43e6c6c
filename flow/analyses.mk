# ----------------------------------------------------------------------------
# analyses.mk  accumulator, slice and SLVT analyses of the final database
# ----------------------------------------------------------------------------

ANALYSES_ODB  = $(STAGE_DIR)/final.odb
ANALYSES_SPEF = $(STAGE_DIR)/views/$(DESIGN_NAME)_slow.spef

.PHONY: analyses

# The final database is read as it stands. It is not a prerequisite, because
# its hash chain would rebuild the design from any changed input.
analyses: $(LIB_DIR)/slow.list
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	IN_ODB=$(ANALYSES_ODB) SPEF=$(ANALYSES_SPEF) POSITIONS=$(STAGE_DIR)/slice_positions.csv \
	  REPORT=$(REPORT_DIR)/analyses.rpt $(OPENROAD) flow/analyses.tcl 2>&1 | tee $(LOG_DIR)/analyses.log
	cat $(REPORT_DIR)/analyses.rpt
