# ----------------------------------------------------------------------------
# monarch_imd_shift.sdc  scan shift and capture constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The SoC bypasses its divider in test, so both clocks shift at 5 ns.
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Integration allows 15 ps of skew between the two clock pins, which the
# block cannot see, so it is added to every path between the domains.
set_clock_uncertainty -setup 42 -from clk     -to cfg_clk
set_clock_uncertainty -setup 42 -from cfg_clk -to clk
set_clock_uncertainty -hold  23 -from clk     -to cfg_clk
set_clock_uncertainty -hold  23 -from cfg_clk -to clk

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan mode holds for the whole test, and the resets come straight from
# their ports. scan_en stays free so that shift, capture and the clock gates'
# test enables are all timed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the ordinary margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin through the SoC's pads. A fifth of
# the shift period (1000 ps) is left outside on each side, which leaves about
# 4 ns for the scan enable to fan out to every flop and clock gate.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Scan and resets, south. In scan mode both resets bypass their
# synchronizers and reach the synchronous reset logic of every register as
# data, so the tester moves them like any other pin and they get the same
# setup and hold budgets.
set scan_pins_in  [get_ports {scan_en scan_in* rst_n}]
set scan_pins_out [get_ports scan_out*]
set_input_delay  {*}$core -max 1000 $scan_pins_in
set_input_delay  {*}$core -min 0    $scan_pins_in
set_output_delay {*}$core -max 1000 $scan_pins_out
set_output_delay {*}$core -min 0    $scan_pins_out

# Job, tile write and decision
set core_in  [get_ports {job_valid job_data* tile_valid tile_addr* tile_data* dec_ready}]
set core_out [get_ports {job_ready tile_ready dec_valid dec_data*}]
set_input_delay  {*}$core -max 1000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 1000 $core_out
set_output_delay {*}$core -min 0    $core_out

# AXI4-Lite register bank and its reset
set axi_in  [get_ports -filter "direction == input"  {s_axi_* cfg_rst_n}]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$config -max 1000 $axi_in
set_input_delay  {*}$config -min 0    $axi_in
set_output_delay {*}$config -max 1000 $axi_out
set_output_delay {*}$config -min 0    $axi_out
