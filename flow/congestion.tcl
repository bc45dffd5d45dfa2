# Global-route estimate of the placed level: overflow by layer and a congestion report
# The database is only read; routing proper comes later.
source flow/common.tcl

read_db $out_dir/4_place.odb
set_global_routing_layer_adjustment $signal_layers_min-$top_routing_layer 0.25
set_routing_layers -signal $signal_layers_min-$top_routing_layer -clock $clock_layers_min-$top_routing_layer
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $out_dir/reports/congestion.rpt
