# mcr_slice scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode replaces the synchronized resets by their ports.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Views are written without a driving cell, because the timing model would
# count the clock port's driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set clock_at [at_mean_arrival clk]

# Every port at 40% of the shift period
set port_delay [expr {0.4 * $period}]
set inputs [get_ports -filter "direction == input" {rst_n req_* desc_* tbl_* punt_* scan_in}]
set outputs [all_outputs]
set_input_delay {*}$clock_at -max $port_delay $inputs
set_input_delay {*}$clock_at -min 0 $inputs
set_output_delay {*}$clock_at -max $port_delay $outputs
set_output_delay {*}$clock_at -min 0 $outputs
