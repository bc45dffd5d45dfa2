# Session set-up shared by the OpenROAD stages

source flow/tech.tcl
source flow/config.tcl

set out_dir $::env(OUT_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $out_dir/reports
set_thread_count $threads
suppress_message STA 1212

proc read_corners {corner_list} {
  global liberty extra_liberty
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
    if {[info exists extra_liberty($corner)]} {
      foreach file $extra_liberty($corner) {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc read_layout_views {} {
  global tech_lef cell_lefs sram_lefs extra_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $file
  }
}

# Wire parasitics: the kit's estimates, plus M8 and M9, which the kit leaves without
# resistance, at the extraction rules' values
proc set_parasitics {} {
  global rc_script
  source $rc_script
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# A fanout bound of the flow's own turns the scan enable and the reset into buffer trees;
# without it repair strings them into chains of a nanosecond and more.
proc open_stage {odb {corner_list {SS TT FF}}} {
  global sdc_file dont_use_layout max_fanout
  read_corners $corner_list
  read_db $odb
  read_sdc $sdc_file
  set_max_fanout $max_fanout [current_design]
  set_parasitics
  set_dont_use $dont_use_layout
}

# Level hooks
# flow/LEVEL/STAGE.tcl, where it exists, is sourced at global scope at each named step of the
# stage, with ::hook_step holding the step's name.
proc run_hook {stage step} {
  set file flow/$::level/$stage.tcl
  if {[file exists $file]} {
    set ::hook_step $step
    uplevel #0 [list source $file]
  }
}

# Parasitics from the routed layout, with the kit's via resistances
proc extract_routed {spef_file} {
  global rcx_rules cut_resistance
  set tech [ord::get_db_tech]
  foreach layer [array names cut_resistance] {
    [$tech findLayer $layer] setResistance $cut_resistance($layer)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
}

proc report_stage {name} {
  global out_dir tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cells and area, taps and macros apart
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set summary [open $out_dir/reports/$name.summary.txt w]
  puts $summary [format "%-28s %10d" "cells (no taps, no macros)" $cells]
  puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
  puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $summary [format "%-28s %10.1f ps" "setup WNS at SS" [expr {1e12 * [sta::worst_slack_scene SS max]}]]
  puts $summary [format "%-28s %10.1f ps" "setup TNS at SS" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]]
  puts $summary [format "%-28s %10.1f ps" "hold WNS at FF" [expr {1e12 * [sta::worst_slack_scene FF min]}]]
  close $summary

  set file $out_dir/reports/$name.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  report_checks -path_delay max -scenes SS -format end -group_path_count 100 -unique_paths_to_endpoint >> $file
  report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes FF -format end -group_path_count 20 >> $file
}
