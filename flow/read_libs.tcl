# ----------------------------------------------------------------------------
# read_libs.tcl  SS Liberty, run-time copies listed by the Makefile
# ----------------------------------------------------------------------------

# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212

set list_file [open $::env(LIB_DIR)/slow.list]
foreach lib [split [string trim [read $list_file]] "\n"] {
  read_liberty $lib
}
close $list_file
