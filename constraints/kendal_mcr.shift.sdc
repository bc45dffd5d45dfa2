# kendal_mcr scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period $period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Test pins
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode replaces the synchronized resets by their ports.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
# The SRAMs sit inside the slices, whose views carry their 10% derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set clock_at [at_mean_arrival clk]
set apb_at [at_mean_arrival apb_pclk]

# Every port at 40% of the shift period: scan chains 0 to 32 on clk, 33 on apb_pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set port_delay [expr {0.4 * $period}]
set core_in [get_ports [concat {req_valid req_vrf req_source req_group req_iif req_handle req_class req_direct req_dr desc_credit
  punt_ready} $core_scan_in]]
set core_out [get_ports [concat {req_ready desc_valid desc_handle desc_class desc_first desc_last desc_count desc_oif desc_link_reset
  punt_valid punt_reason punt_slice punt_vrf punt_handle punt_source punt_group} $core_scan_out]]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[33]}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr scan_out[33]}]
set_input_delay {*}$clock_at -max $port_delay $core_in
set_input_delay {*}$clock_at -min 0 $core_in
set_output_delay {*}$clock_at -max $port_delay $core_out
set_output_delay {*}$clock_at -min 0 $core_out
set_input_delay {*}$apb_at -max $port_delay $apb_in
set_input_delay {*}$apb_at -min 0 $apb_in
set_output_delay {*}$apb_at -max $port_delay $apb_out
set_output_delay {*}$apb_at -min 0 $apb_out

# Asynchronous resets
# In test mode the reset ports drive the reset pipelines directly, and they
# still change at any time, so they are bound to one shift period and hold is cut.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB to core crossing
# The two clocks stay unrelated in shift, and the handshake paths still exist,
# so each direction keeps its bound of one period with hold cut.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
