# Stage 8: fill, supplies, and the final database, DEF and netlist (FINISH_STEP=database), then
# the GDS from that DEF (FINISH_STEP=stream)
source flow/common.tcl

if {$::env(FINISH_STEP) eq "stream"} {
  # A level above takes its hardened blocks' GDS from extra_gds in its settings.
  set block_gds [expr {[info exists extra_gds] ? $extra_gds : {}}]
  set cell_views [concat [list $tech_lef] $cell_lefs $sram_lefs $extra_lefs $cell_gds $block_gds]
  exec $::env(PYTHON_EXE) flow/stream.py $klayout_tech $out_dir/final.def $out_dir/final.gds $level \
    $empty_gds_pattern {*}$cell_views >@ stdout 2>@ stderr
  exit
}

set ::clock_tree_built 1
open_stage $out_dir/7_eco.odb {SS FF}
set_propagated_clock [all_clocks]
run_hook finish open

# A net of the same name as an instance is renamed: Verilog takes both into one scope, and the
# top's own clock buffers and their nets once shared names (clk_trunk_0 and so on), which made
# the final netlist unreadable by Icarus and mismatched the SPEF's pins in OpenSTA.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    for {set k 1} {[$block findNet $new_name] ne "NULL"} {incr k} {
      set new_name ${name}_net$k
    }
    $net rename $new_name
    incr renamed
  }
}
puts "nets renamed apart from instances of the same name: $renamed"

# Fill every row; the taps stay. Each Vt in use gets its own fillers, since a gap between
# SLVT cells needs an SLVT filler to carry their implant.
set fill_masters {}
foreach vt $vt_tags {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
run_hook finish done

# The DEF and the database are written before extraction, which drops the router's patches.
write_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Timing is read back from the written parasitics: straight after extraction in the session that
# routed, slack read 75 ps better than a fresh session reading the same SPEF.
extract_routed $out_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final.spef
}
set ::free_test_pins 0
read_sdc $sdc_file
report_stage final
