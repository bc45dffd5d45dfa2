#!/usr/bin/env bash
# CI steps; with step names as arguments, only those run (bash scripts/ci.sh bad_inputs).
# 'release' runs the whole build to GDS, the sign-off command on both levels and every project check.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=4
out=build/ci
if [ "${1:-}" = release ]; then
  threads=8
  out=build/signoff
  set -- build signoff_slice signoff_top flat_timing four_state scan_slice scan_top vt withdrawn_shape_final \
    floorplan_slice floorplan_top channels ir_sum ir_spread
fi
export NUM_THREADS=$threads
platform_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef

# The build folder is a link into the machine's cache, which a new machine lacks
if [ -L build ] && [ ! -d build/ ]; then
  mkdir -p "$(readlink -f build)"
fi
mkdir -p "$out"

passed=0
failed=0
results=()
rm -f "$out/steps.txt.new"

step() {
  local name=$1 limit=$2
  shift 2
  local log=$out/$name.log start=$SECONDS
  local run=(timeout -k 1m "$limit")
  if [ "$(type -t "$1")" = function ]; then
    run=()
  fi
  if "${run[@]}" "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    results+=("PASS $name ($((SECONDS - start)) s)")
    echo "${results[-1]}"
  else
    failed=$((failed + 1))
    results+=("FAIL $name ($((SECONDS - start)) s)")
    echo "${results[-1]}, the end of $log:"
    tail -n 40 "$log" | sed 's/^/    /'
  fi
  echo "${results[-1]}" >>"$out/steps.txt.new"
  grep -E "^(PASS|FAIL) |^SIGNOFF (PASS|FAIL|OPEN)" "$log" | sed 's/^/    /' >>"$out/steps.txt.new"
}

# A project check must exit non-zero and print a FAIL line on its bad input
fails_on() {
  local name=$1 expected=$2
  shift 2
  local log=$scratch/$name.log
  if "$@" >"$log" 2>&1; then
    echo "$name passed on its bad input"
    return 1
  fi
  if ! grep -q "^FAIL .*$expected" "$log"; then
    echo "$name failed without the line FAIL ... $expected:"
    cat "$log"
    return 1
  fi
  echo "$name fails as it should:"
  grep "^FAIL" "$log" | sed 's/^/    /'
}

bad_inputs() {
  scratch=$(mktemp -d)
  local cases=tests/cases status=0

  # The withdrawn shape in a netlist, a DEF and a database made from that DEF
  cp -r $cases/bad_withdrawn_shape "$scratch/build"
  cat >"$scratch/database.tcl" <<EOF
read_lef $platform_lef/asap7_tech_1x_201209.lef
read_lef $platform_lef/fakeram_256x64.lef
read_lef $platform_lef/fakeram_256x128.lef
read_def $scratch/build/kendal_mcr/4_place.def
write_db $scratch/build/kendal_mcr/4_place.odb
EOF
  openroad -no_splash -no_init -exit "$scratch/database.tcl" >"$scratch/database.log" 2>&1 || status=1
  fails_on withdrawn_shape "4_place.odb: 1 instance" \
    python3 scripts/check_withdrawn_shape.py --build "$scratch/build" || status=1

  fails_on floorplan "macros/facing" \
    python3 scripts/check_floorplan.py mcr_slice $cases/bad_floorplan/mcr_slice.def \
    --settings $cases/bad_floorplan/settings.tcl \
    --lef "$platform_lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$platform_lef/fakeram_256x64.lef" \
    --lef "$platform_lef/fakeram_256x128.lef" || status=1

  fails_on vt "vt/kendal_mcr" python3 scripts/check_vt.py kendal_mcr=$cases/bad_vt/kendal_mcr.v || status=1

  fails_on channels "channels/south: 20.00 um" \
    python3 scripts/check_channels.py $cases/bad_channels/kendal_mcr.def --lef $cases/bad_channels/mcr_slice.lef || status=1

  fails_on ir_sum "ir/VDD: 3.571 %" \
    python3 scripts/check_ir_sum.py --top $cases/bad_ir/top --block $cases/bad_ir/block || status=1

  # The four-state run with a clock-gate enable that leaves out its domain's reset (review row R6)
  fails_on four_state "10 unknown output bits" \
    python3 scripts/sim_four_state.py --patch $cases/four_state_bad_gate.patch --out "$scratch/four_state" || status=1

  fails_on flat_timing "flat/func/FF: setup 40.1 ps, hold -6.4 ps" python3 scripts/check_flat_timing.py --reports $cases/bad_flat_timing || status=1
  fails_on flat_electrical "flat/func/SS electrical: 3 pins over their slew limit" \
    python3 scripts/check_flat_timing.py --reports $cases/bad_flat_electrical || status=1

  rm -rf "$scratch"
  return $status
}

wanted=" ${*:-signoff flow early_slice early_top floorplan withdrawn_shape four_state bad_inputs} "
runs() {
  [[ $wanted == *" $1 "* ]]
}

# Sources: lock, design, the testbench, its coverage and mutants
runs signoff && step signoff 60m \
  signoff run signoff/kendal_mcr.toml --only lock,design,bench,coverage,mutants -j $threads --out $out/signoff_kendal_mcr

# The slice through global placement, and the top's synthesis
runs flow && step flow 75m make ci-flow

# Constraints and taps before routing
runs early_slice && step early_slice 10m \
  signoff run signoff/mcr_slice.toml --early build/mcr_slice/4_place.odb -j $threads --out $out/early_mcr_slice
runs early_top && step early_top 10m \
  signoff run signoff/kendal_mcr.toml --early build/kendal_mcr/1_synth.v -j $threads --out $out/early_kendal_mcr

# Project checks
runs floorplan && step floorplan 5m python3 scripts/check_floorplan.py mcr_slice build/mcr_slice/4_place.odb
runs withdrawn_shape && step withdrawn_shape 5m python3 scripts/check_withdrawn_shape.py
# No control output unknown after reset, in a four-state simulation of the RTL (review row R6)
runs four_state && step four_state 10m python3 scripts/sim_four_state.py --out $out/four_state
runs bad_inputs && step bad_inputs 5m bad_inputs

# Release: every level to GDS and its views, the sign-off command on each, the slice first.
# The slice's sign-off runs on six jobs beside the top's build, which reads only the slice's views
# and final GDS; the top's detailed routing starts some 90 minutes after the slice's sign-off, which
# takes about 20. Its log is written in the background and shown in its step once the top is built.
slice_signoff=(signoff run signoff/mcr_slice.toml --record -j 6)
slice_pid=
slice_signoff_wait() {
  local status=0
  wait "$slice_pid" || status=$?
  cat "$out/signoff_slice.background.log"
  [ "$status" -eq 0 ] || echo "the slice's sign-off exited with $status"
  return "$status"
}
if runs build; then
  step build_slice 240m make slice-gds slice-views
  if runs signoff_slice; then
    timeout -k 1m 120m "${slice_signoff[@]}" >"$out/signoff_slice.background.log" 2>&1 &
    slice_pid=$!
  fi
  # The top's stages took about five and a half hours in the closure runs (global route 50 min,
  # detailed route 45, two ECO passes of about an hour each, the routing tail 88, the final stage 5)
  step build_top 420m make top-gds
fi
if runs signoff_slice; then
  if [ -n "$slice_pid" ]; then
    step signoff_slice 0 slice_signoff_wait
  else
    step signoff_slice 120m "${slice_signoff[@]}"
  fi
fi
runs signoff_top && step signoff_top 180m signoff run signoff/kendal_mcr.toml --record -j $threads

# Flat timing across the hierarchy, and the top on the slice's views, at SS and FF
flat_timing() {
  local run view mode corner log status=0
  for run in flat.func.SS flat.func.FF flat.shift.SS flat.shift.FF top.func.SS top.func.FF; do
    IFS=. read -r view mode corner <<<"$run"
    log=$out/flat_timing.$run.log
    # OpenSTA alone: OpenROAD's read_verilog wants a technology LEF first (ORD-2010).
    VIEW=$view MODE=$mode CORNER=$corner sta -no_init -no_splash -threads $threads -exit \
      flow/kendal_mcr/flat_timing.tcl >"$log" 2>&1 || { tail -5 "$log"; status=1; }
  done
  python3 scripts/check_flat_timing.py --reports build/kendal_mcr/reports || status=1
  return $status
}
runs flat_timing && step flat_timing 60m flat_timing

# Project checks on the routed levels
runs scan_slice && step scan_slice 20m python3 scripts/sim_scan_shift.py mcr_slice --stage final
runs scan_top && step scan_top 30m python3 scripts/sim_scan_shift.py kendal_mcr --stage final
runs vt && step vt 10m python3 scripts/check_vt.py
# Every netlist, DEF and database of the build, once both levels are built
runs withdrawn_shape_final && step withdrawn_shape_final 10m python3 scripts/check_withdrawn_shape.py
runs floorplan_slice && step floorplan_slice 5m python3 scripts/check_floorplan.py mcr_slice build/mcr_slice/final.odb
runs floorplan_top && step floorplan_top 5m python3 scripts/check_floorplan.py kendal_mcr build/kendal_mcr/final.odb
runs channels && step channels 5m python3 scripts/check_channels.py build/kendal_mcr/final.odb
runs ir_sum && step ir_sum 5m python3 scripts/check_ir_sum.py
# The top's drop with each slice's current on the M7 crossings above it where the slice draws it,
# where the sign-off analysis puts it at one node (signoff/pending, kendal_mcr:ir)
runs ir_spread && step ir_spread 60m python3 scripts/ir_spread.py --out $out/ir_spread

{
  cat "$out/steps.txt.new" 2>/dev/null
  echo "$passed passed, $failed failed"
} >"$out/summary.txt"
rm -f "$out/steps.txt.new"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
