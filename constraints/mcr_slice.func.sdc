# mcr_slice functional constraints (ps, fF)

# Slice port budgets are the block's budget at its edge plus the top's own share
# of the path between that edge and the slice pin. The south-row descriptor sets
# desc_* and the north-row request sets req_*, since both cross the other row on M7.
#
#   slice ports         block  top share outside the slice             slice
#   req_* in, req_ready   424  port gate and buffer 50, spine            580
#                              repeater and M7 58, derate 8, clock OCV 40
#   desc_* out, credit    613  the same 156                              769
#   tbl_*, punt_*, evt_*,   -  spine register or capture 70, wire 58,    350
#   rst_n                      derate 8, clock OCV 40, spine logic 174
#   scan_in, scan_out       -  40% of the period                         377
#
# The descriptor register (LVT, about 70) and the slice output (35) then have
# 943 - 28 - 769 = 146 ps, which leaves the 41 ps of margin inside the slice.

source /opt/signoff/sdc.tcl

# Clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# Functional mode holds scan shift off and keeps the synchronized resets. The
# flow may set ::free_test_pins to time them instead, so that hold repair also
# sees the scan paths.
if {![info exists ::free_test_pins] || !$::free_test_pins} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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

# Lookup request, south edge
set request_in [get_ports {req_valid req_vrf req_source req_group req_iif req_handle req_class req_direct req_dr}]
set_input_delay {*}$clock_at -max 580 $request_in
set_input_delay {*}$clock_at -min 0 $request_in
set_output_delay {*}$clock_at -max 580 [get_ports req_ready]
set_output_delay {*}$clock_at -min 0 [get_ports req_ready]

# Descriptor credit link, north edge
set descriptor_out [get_ports {desc_valid desc_handle desc_class desc_first desc_last desc_count desc_oif desc_link_reset}]
set_output_delay {*}$clock_at -max 769 $descriptor_out
set_output_delay {*}$clock_at -min 0 $descriptor_out
set_input_delay {*}$clock_at -max 769 [get_ports desc_credit]
set_input_delay {*}$clock_at -min 0 [get_ports desc_credit]

# Spine: reset, table commands, punts and events, west edge
set spine_in [get_ports {rst_n tbl_valid tbl_sel tbl_op tbl_table tbl_index tbl_wdata punt_ready}]
set spine_out [get_ports {tbl_rvalid tbl_rdata tbl_init_done tbl_fence_done punt_valid punt_reason punt_vrf punt_handle
  punt_source punt_group evt_lookup evt_forward evt_assert evt_register evt_drop evt_punt_drop evt_list_cut evt_credit_excess}]
set_input_delay {*}$clock_at -max 350 $spine_in
set_input_delay {*}$clock_at -min 0 $spine_in
set_output_delay {*}$clock_at -max 350 $spine_out
set_output_delay {*}$clock_at -min 0 $spine_out

# Scan chains, west edge
set scan_delay [expr {0.4 * $period}]
set_input_delay {*}$clock_at -max $scan_delay [get_ports scan_in]
set_input_delay {*}$clock_at -min 0 [get_ports scan_in]
set_output_delay {*}$clock_at -max $scan_delay [get_ports scan_out]
set_output_delay {*}$clock_at -min 0 [get_ports scan_out]
if {[info exists ::free_test_pins] && $::free_test_pins} {
  set_input_delay {*}$clock_at -max $scan_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$clock_at -min 0 [get_ports {scan_en test_mode}]
}
