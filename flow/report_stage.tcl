# A routed stage's summary (report_stage), in a session of its own, from the stage's database and
# parasitics. A session that edited the level can keep annotations that outlast its edits: the
# routing tail reads each net that it joins with a set_load, which the timer keeps over the
# extracted parasitics read later in that session (RL5's RT9 read hold -12.9 ps at FF in its own
# session, +2.45 ps in a fresh one).
source flow/common.tcl

set name $::env(STAGE_DB)
set ::clock_tree_built 1
open_stage $out_dir/$name.odb {SS FF}
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$name.spef
}
set ::free_test_pins 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage $name
