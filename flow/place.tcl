# Stage 4: global placement, scan stitching, electrical and setup repair, legalization
source flow/common.tcl

open_stage $out_dir/3_pdn.odb
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
run_hook place open

# Synthesis buffers go, so that placement sees the logic and repair buffers by distance.
remove_buffers

# Timing-driven global placement
set place_modes [expr {$place_routability ? {-timing_driven -routability_driven} : {-timing_driven}}]
global_placement {*}$place_modes -density $place_density

# Blockages (the strips beside the slice's macro pins, the top's channels) only steer global
# placement. Legalization would treat them as hard, so they go now and leave their room to
# repeaters and later hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Scan chains on the placed flops
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design

# Legalization
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Setup repair
# What placement leaves are port fan-outs (tbl_valid, rst_n and req_valid into hundreds of
# flops within their budgets) and port paths on weak buffers; sizing them here is cheaper
# than after the tree. Hold waits for the tree.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 4_place

# Reports read the SDC as sign-off does, with the test pins held.
set ::free_test_pins 0
read_sdc $sdc_file
report_stage 4_place

# Picture
source flow/shapes.tcl
write_shapes $out_dir/4_place.shapes
exec $::env(PYTHON_EXE) flow/image.py $out_dir/4_place.shapes $out_dir/$level.placed.png 2>@ stderr
