# kendal_mcr routing steps

# Scan enable and test mode untimed for repair, as in placement
if {$::hook_step eq "open"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Congestion maps of the global route: the die, and the spine at a larger scale
if {$::hook_step eq "after_global"} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [[[$block findInst "g_slice\\\[0\\\].u_slice"] getBBox] yMax]
  set high [[[$block findInst "g_slice\\\[4\\\].u_slice"] getBBox] yMin]
  set margin [expr {10 * $dbu}]
  set view {}
  foreach {option value} {
    {Heat Maps/Routing Congestion} true
    {Nets/Power} false
    {Nets/Ground} false
    {Nets/Signal} false
    {Nets/Clock} false
    {Instances/StdCells} false
    {Tracks/Pref} false
    {Tracks/Non Pref} false
  } {
    lappend view -display_option [list $option $value]
  }
  save_image {*}$view -width 2000 $out_dir/$level.congestion.png
  save_image {*}$view -width 2400 -area [list 0 [expr {double($low - $margin) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double($high + $margin) / $dbu}]] $out_dir/$level.spine_congestion.png
}
