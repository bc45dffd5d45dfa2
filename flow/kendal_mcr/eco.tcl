# kendal_mcr ECO steps

# Scan enable and test mode untimed for repair, and M8 as a nominal top layer of no capacity
# for the incremental global route, as in routing
if {$::hook_step eq "open"} {
  set_false_path -from [get_ports {scan_en test_mode}]
  set_routing_layers -signal $signal_layers_min-M8 -clock $clock_layers_min-M8
  set_global_routing_layer_adjustment $signal_layers_min-$top_routing_layer 0.25
  set_global_routing_layer_adjustment M8 1.0
}
