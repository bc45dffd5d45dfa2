# kendal_mcr functional constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set apb_period 5000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Test pins
# Functional mode holds scan shift off and keeps the synchronized resets. The
# flow may set ::free_test_pins to time them instead, so that hold repair also
# sees the scan paths.
if {![info exists ::free_test_pins] || !$::free_test_pins} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
# The SRAMs sit inside the slices, whose views carry their 10% derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set clock_at [at_mean_arrival clk]
set apb_at [at_mean_arrival apb_pclk]

# Lookup request, south edge
set request_in [get_ports {req_valid req_vrf req_source req_group req_iif req_handle req_class req_direct req_dr}]
set_input_delay {*}$clock_at -max 424 $request_in
set_input_delay {*}$clock_at -min 0 $request_in
set_output_delay {*}$clock_at -max 424 [get_ports req_ready]
set_output_delay {*}$clock_at -min 0 [get_ports req_ready]

# Descriptor credit link, north edge
set descriptor_out [get_ports {desc_valid desc_handle desc_class desc_first desc_last desc_count desc_oif desc_link_reset}]
set_output_delay {*}$clock_at -max 613 $descriptor_out
set_output_delay {*}$clock_at -min 0 $descriptor_out
set_input_delay {*}$clock_at -max 613 [get_ports desc_credit]
set_input_delay {*}$clock_at -min 0 [get_ports desc_credit]

# Punt port, west edge
set punt_out [get_ports {punt_valid punt_reason punt_slice punt_vrf punt_handle punt_source punt_group}]
set_output_delay {*}$clock_at -max 377 $punt_out
set_output_delay {*}$clock_at -min 0 $punt_out
set_input_delay {*}$clock_at -max 377 [get_ports punt_ready]
set_input_delay {*}$clock_at -min 0 [get_ports punt_ready]

# APB, west edge
set apb_delay [expr {0.5 * $apb_period}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_at -max $apb_delay $apb_in
set_input_delay {*}$apb_at -min 0 $apb_in
set_output_delay {*}$apb_at -max $apb_delay $apb_out
set_output_delay {*}$apb_at -min 0 $apb_out

# Scan chains, west edge: 0 to 32 on clk, 33 on apb_pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_delay [expr {0.4 * $period}]
set_input_delay {*}$clock_at -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$clock_at -min 0 [get_ports $core_scan_in]
set_output_delay {*}$clock_at -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$clock_at -min 0 [get_ports $core_scan_out]
set apb_scan_delay [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_at -max $apb_scan_delay [get_ports {scan_in[33]}]
set_input_delay {*}$apb_at -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb_at -max $apb_scan_delay [get_ports {scan_out[33]}]
set_output_delay {*}$apb_at -min 0 [get_ports {scan_out[33]}]
if {[info exists ::free_test_pins] && $::free_test_pins} {
  set_input_delay {*}$clock_at -max $scan_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$clock_at -min 0 [get_ports {scan_en test_mode}]
}

# Asynchronous resets
# Both resets assert asynchronously and are released through synchronizers in
# their own domains, so the raw port is bound to one core period and hold is cut.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB to core crossing
# The request, acknowledge and ready flags pass through two-flop synchronizers
# and the address, data and read data are held until acknowledged, so each
# direction is bounded to one core period with hold cut.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
