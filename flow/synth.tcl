# Synthesis of one level: mcr_slice flat, or kendal_mcr with the slice as a black box
yosys -import
source flow/tech.tcl
source flow/config.tcl

set out_dir $::env(OUT_DIR)
set top $::env(LEVEL)
file mkdir $out_dir/reports

# Kit cells and macros
foreach lib $synth_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Front end
# The hierarchy is kept through elaboration, so that the synchronizers' scopes can still be
# found once the design is flattened.
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Local copies of a flop keep a module of their own, so that opt_merge, which works within a module,
# never folds them into one flop far from most of their loads.
if {[llength [tee -q -s result.string select -list mcr_local_flop*]] > 0} {
  setattr -mod -set keep_hierarchy 1 mcr_local_flop*
}
foreach module $synth_blackboxes {
  if {[llength [tee -q -s result.string select -list t:$module]] == 0} {
    error "black box $module is never instantiated"
  }
}

# Flatten
yosys proc
flatten

# Synchronizer instances
# Their flops must stay out of the scan swap and the chains, so the flattened scopes of
# mcr_sync and mcr_reset_sync are written out by instance path.
set scopes [open $out_dir/synchronizers.txt w]
foreach cell [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [lindex [split $cell /] 1]
  set module [rtlil::get_attr -string $top $name module]
  if {[regexp {^(mcr_sync|mcr_reset_sync)(\$|$)} $module]} {
    puts $scopes [join [rtlil::get_attr -string $top $name hdlname] .]
  }
}
close $scopes

# Coarse
# FSM extraction stays off: it keeps the state registers by name for the scan chains, and it
# trips an assertion in this Yosys on the punt arbiters.
synth -top $top -flatten -run :fine -noabc -nofsm
opt_clean -purge

# Fine, without ABC or the kit's adder map
synth -top $top -run fine:check -noabc -nofsm
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_liberty {*}$dont_use_args
opt

# Logic mapping for delay
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach lib $synth_liberty {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc_delay.script -D $core_period_ps -constr $out_dir/abc.constr \
  {*}$liberty_args {*}$dont_use_args

# Netlist clean-up
# Black-box instances keep no parameters: the layout tools read them as plain cells, and the
# top never overrides the slice's defaults.
foreach module $synth_blackboxes {
  set parameters {}
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    if {[lsearch -exact $parameters $name] < 0} {
      lappend parameters $name
    }
  }
  foreach name $parameters {
    setparam -unset $name t:$module
  }
}
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports and netlist
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
