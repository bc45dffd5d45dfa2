#!/usr/bin/env python3
"""Static IR drop of the top with each slice's current spread over the M7 strap crossings above it.

The sign-off analysis gives each slice its whole current at one grid node, the one nearest the
slice's centre. This analysis, of the project's own, puts the same current on every crossing of
the top's M7 straps with the slice's M6 supply straps, in equal parts, through sink instances of
its own with a pin on M7. Everything else follows the sign-off run that it reads: the top's
database, the cells' power (power/instances.tsv), the slice's power (its run's power_mw), the bump
sources ([power] in the configuration) and the supply. It reports the worst drop at the
crossings and at the top's cells, and fails above the top's limit.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

RAILS = {"VDD": "POWER", "VSS": "GROUND"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/kendal_mcr/final.odb")
    parser.add_argument("--config", default="signoff/kendal_mcr.toml")
    parser.add_argument("--top-run", default="build/signoff/kendal_mcr", help="the top's sign-off folder")
    parser.add_argument("--block-run", default="build/signoff/mcr_slice", help="the slice's sign-off folder")
    parser.add_argument("--out", default="build/ci/ir_spread")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--most-pct", type=float, default=2.0, help="the top's limit (%% of the supply)")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    block_power = json.load(open(os.path.join(args.block_run, "report.json")))["figures"]["power_mw"] * 1e-3
    powers = {}
    with open(os.path.join(args.top_run, "power", "instances.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            powers[row["instance"]] = float(row["total_w"])
    if not powers or any(rail not in sources for rail in RAILS):
        sys.exit("FAIL ir_spread: no cell power or no sources for VDD and VSS")

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    for rail, sig in RAILS.items():
        script = os.path.join(args.out, f"{rail}.tcl")
        with open(script, "w") as tcl:
            tcl.write(TCL.format(odb=args.odb, net=rail, sig=sig, supply=args.supply,
                                 block_power=block_power, out=os.path.join(args.out, f"{rail}.voltage.csv")))
            # The data go in files of their own: a long literal in the script itself is parsed
            # line by line, which takes OpenROAD minutes.
            data = os.path.join(args.out, f"{rail}.powers.txt")
            with open(data, "w") as handle:
                for name, watts in powers.items():
                    handle.write(f"{name}\t{watts}\n")
            tcl.write(f"set powers [dict create]\nset handle [open {{{data}}}]\n")
            tcl.write("while {[gets $handle line] >= 0} {\n  lassign [split $line \\t] name watts\n"
                      "  dict set powers $name $watts\n}\nclose $handle\n")
            tcl.write("set sources [list " + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[rail]) + "]\n")
            tcl.write(f"run {{{os.path.join(args.out, rail + '.sinks.odb')}}} {{{os.path.join(args.out, rail + '.sinks.txt')}}} "
                      f"$::env(IR_SPREAD_PHASE)\n")
        log = os.path.join(args.out, f"{rail}.log")
        # The sinks' master is new to the timer unless the database is read again, so one session
        # places the sinks and writes a database, and a second analyses it.
        with open(log, "w") as handle:
            for phase in ("prepare", "analyse"):
                result = subprocess.run([args.openroad, "-no_init", "-exit", script], stdout=handle,
                                        stderr=subprocess.STDOUT, env=dict(os.environ, IR_SPREAD_PHASE=phase))
                if result.returncode != 0:
                    break
        text = open(log).read()
        found = re.search(r"^sinks (\d+) over (\d+) slices", text, re.M)
        if result.returncode != 0 or found is None or "SCRIPT FINISHED" not in text:
            print(f"FAIL ir_spread/{rail}: the analysis did not finish (see {log})")
            failures += 1
            continue
        sinks, worst_sink, worst_cell = 0, 0.0, 0.0
        with open(os.path.join(args.out, f"{rail}.voltage.csv"), newline="") as handle:
            for row in csv.DictReader(handle):
                value = float(row["Voltage"])
                drop = args.supply - value if sig == "POWER" else value
                if row["Instance"].startswith("ir_sink_"):
                    sinks += 1
                    worst_sink = max(worst_sink, drop)
                else:
                    worst_cell = max(worst_cell, drop)
        if sinks != int(found.group(1)):
            print(f"FAIL ir_spread/{rail}: {found.group(1)} sinks placed, {sinks} in the voltage report")
            failures += 1
            continue
        worst = max(worst_sink, worst_cell)
        percent = 100.0 * worst / args.supply
        verdict = "PASS" if percent <= args.most_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_spread/{rail}: {percent:.3f} % (at most {args.most_pct}), {1e3 * worst:.2f} mV; "
              f"slices' M7 crossings {1e3 * worst_sink:.2f} mV over {sinks} sinks in {found.group(2)} slices, "
              f"top cells {1e3 * worst_cell:.2f} mV")
    return 1 if failures else 0


TCL = r"""
proc run {{sinks_db sinks_file phase}} {{
  global powers sources
  if {{$phase eq "analyse"}} {{
    analyse $sinks_db $sinks_file
    return
  }}
  read_db {odb}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet {net}]

  # A sink: a pin on M7, on the strap at a crossing
  set lib [odb::dbLib_create $db ir_sinks $tech]
  set master [odb::dbMaster_create $lib IR_SINK]
  $master setWidth 54
  $master setHeight 270
  $master setType CORE
  set mterm [odb::dbMTerm_create $master {net} INOUT {sig}]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin [$tech findLayer M7] -16 -16 16 16
  $master setFrozen

  # M7 straps of the rail
  set straps {{}}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia] && [[$box getTechLayer] getName] eq "M7"}} {{
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }}
    }}
  }}

  set sinks 0
  set slices 0
  set listing [open $sinks_file w]
  foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] getType] ne "BLOCK"}} {{
      continue
    }}
    set bbox [$inst getBBox]
    # The slice's supply straps on M6, in the top's coordinates
    set rows {{}}
    if {{[$inst getOrient] ne "R0"}} {{
      error "[$inst getName] is not placed R0"
    }}
    lassign [$inst getOrigin] ox oy
    foreach mpin [[[$inst getMaster] findMTerm {net}] getMPins] {{
      foreach geometry [$mpin getGeometry] {{
        if {{[[$geometry getTechLayer] getName] eq "M6"}} {{
          lappend rows [list [expr {{$ox + [$geometry xMin]}}] \
            [expr {{$oy + ([$geometry yMin] + [$geometry yMax]) / 2}}] [expr {{$ox + [$geometry xMax]}}]]
        }}
      }}
    }}
    set points {{}}
    foreach strap $straps {{
      lassign $strap sx0 sy0 sx1 sy1
      set x [expr {{($sx0 + $sx1) / 2}}]
      foreach row $rows {{
        lassign $row rx0 y rx1
        if {{$x > $rx0 && $x < $rx1 && $y > $sy0 && $y < $sy1}} {{
          lappend points [list $x $y]
        }}
      }}
    }}
    set points [lsort -unique $points]
    if {{[llength $points] == 0}} {{
      error "no M7 strap of {net} crosses the supply straps of [$inst getName]"
    }}
    incr slices
    set watts [expr {{{block_power} / [llength $points]}}]
    foreach point $points {{
      lassign $point x y
      set sink [odb::dbInst_create $block $master ir_sink_[incr sinks]]
      $sink setLocation [expr {{$x - 27}}] [expr {{$y - 135}}]
      $sink setPlacementStatus FIRM
      [$sink findITerm {net}] connect $net
      puts $listing "[$sink getName] $watts"
    }}
    puts $listing "[$inst getName] 0.0"
  }}
  close $listing
  puts "sinks $sinks over $slices slices"
  write_db $sinks_db
}}

proc analyse {{sinks_db sinks_file}} {{
  global powers sources
  read_db $sinks_db
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet {net}]
  foreach other [$block getNets] {{
    if {{[$other getSigType] eq "POWER"}} {{
      set_pdnsim_net_voltage -net [$other getName] -voltage {supply}
    }} elseif {{[$other getSigType] eq "GROUND"}} {{
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }}
  }}

  foreach inst [$block getInsts] {{
    set name [string map {{\\ {{}}}} [$inst getName]]
    if {{[dict exists $powers $name]}} {{
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    }}
  }}
  set listing [open $sinks_file]
  while {{[gets $listing line] >= 0}} {{
    set watts [lindex $line end]
    set name [string range $line 0 end-[expr {{[string length $watts] + 1}}]]
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
  }}
  close $listing
  # Sources: the bumps' points on M9, as one pin of the rail
  # The rail's own pins become plain wires, so that only the bumps feed it.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {{
    foreach pin [$port getBPins] {{
      foreach box [$pin getBoxes] {{
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }}
      odb::dbBPin_destroy $pin
    }}
  }}
  set port [lindex [$net getBTerms] 0]
  if {{$port eq ""}} {{
    set port [odb::dbBTerm_create $net ir_spread_source]
  }}
  set pin [odb::dbBPin_create $port]
  foreach source $sources {{
    lassign $source layer x y
    set cx [expr {{round($x * $dbu)}}]
    set cy [expr {{round($y * $dbu)}}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {{$cx - 100}}] [expr {{$cy - 100}}] [expr {{$cx + 100}}] [expr {{$cy + 100}}]
  }}
  $pin setPlacementStatus FIRM
  analyze_power_grid -net {net} -voltage_file {out}
  puts "SCRIPT FINISHED"
}}
"""

if __name__ == "__main__":
    sys.exit(main())
