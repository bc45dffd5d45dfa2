#!/usr/bin/env bash
# CI steps; with step names as arguments, only those run (bash scripts/ci.sh bad_inputs)
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export NUM_THREADS=4
threads=4
platform_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef

# The build folder is a link into the machine's cache, which a new machine lacks
if [ -L build ] && [ ! -d build/ ]; then
  mkdir -p "$(readlink -f build)"
fi
out=build/ci
mkdir -p "$out"

passed=0
failed=0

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
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), the end of $log:"
    tail -n 40 "$log" | sed 's/^/    /'
  fi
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

  rm -rf "$scratch"
  return $status
}

wanted=" ${*:-signoff flow early_slice early_top floorplan withdrawn_shape bad_inputs} "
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
runs bad_inputs && step bad_inputs 5m bad_inputs

echo "$passed passed, $failed failed" | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
