# ----------------------------------------------------------------------------
# extract.tcl  parasitics of a routed database for the ECO
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own: in a session that goes on to edit
# and save the database, it changes the routed wires.
read_db $::env(IN_ODB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
