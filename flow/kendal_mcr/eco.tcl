# kendal_mcr ECO steps

# Scan enable and test mode untimed for repair, as in placement
if {$::hook_step eq "open"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}
