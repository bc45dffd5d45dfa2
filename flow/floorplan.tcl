# Stage 2: outline, macros, pins, taps and the scan swap
source flow/common.tcl

# Netlist
read_corners {SS TT FF}
read_layout_views
read_verilog $out_dir/1_synth.v
link_design $level
read_sdc $sdc_file
set_parasitics

# Withdrawn shape
foreach master $withdrawn_masters {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    error "withdrawn macro $master is loaded"
  }
}

# Outline, rows, tracks, macros and pins
source flow/$level/floorplan.tcl
source flow/$level/pins.tcl
place_level_pins

# Tie cells
set tie_lib [get_name [get_property [lindex [get_lib_cells */[lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 2 $tie_lib/[join $tie_low /]
repair_tie_fanout -separation 2 $tie_lib/[join $tie_high /]

# Taps, also in the short rows beside macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source scripts/scan_swap.tcl

report_design_area
write_stage 2_floorplan
