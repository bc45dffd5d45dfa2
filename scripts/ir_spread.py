#!/usr/bin/env python3
"""Static IR drop of the top with each slice's current where the slice draws it.

The sign-off analysis gives each slice its whole current at one grid node, the one nearest the
slice's centre. This analysis, of the project's own, puts the slice's current on the crossings of
the top's M7 straps with the slice's M6 supply straps, through sink instances of its own with a
pin on M7, each crossing weighted by where the slice draws its power: every instance of the
slice's sign-off run (its power/instances.tsv, placed as in the slice's final database) goes to
the crossing nearest it, and an SRAM or any other macro is cut into 0.5 um squares of its
footprint, each to its nearest crossing, so that the macros' power lands at the crossings above
and beside them. The M6-to-M7 via array at each crossing (the kit's cut resistance over its
cuts) is then put in series with its sink: the drop at the slice's M6 pin is the M7 node's drop
plus the sink's current through the via array.

Everything else follows the sign-off run that it reads: the top's database, the top cells' power
(power/instances.tsv), the bump sources ([power] in the configuration) and the supply. Drops are
percentages of 0.7 V, the supply of the typical corner at which the sign-off command analyses
power and drop. The analysis reports the worst drop at the slices' M6 pins and at the top's
cells against the top's limit (2%), and that drop at the pins plus the slice's own worst drop
(its sign-off run's ir/RAIL.voltage.csv, fed at its M6 pins) against the sum's (3%). It fails
above either, and when anything it reads is missing or does not add up.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

import numpy

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
SQUARE_UM = 0.5


def drop_of(voltage, sig, supply):
    return supply - voltage if sig == "POWER" else voltage


def read_tsv(path, key, value):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {key, value} <= set(reader.fieldnames):
            raise ValueError(f"{path}: no {key} and {value} columns")
        for row in reader:
            rows[row[key].replace("\\", "")] = float(row[value])
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def openroad(tool, script, log, phase):
    with open(log, "a") as handle:
        result = subprocess.run([tool, "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, IR_SPREAD_PHASE=phase))
    text = open(log).read()
    return result.returncode == 0 and f"PHASE {phase} FINISHED" in text


def power_table(path):
    """[power] of a sign-off configuration, with the files that it includes."""
    config = tomllib.load(open(path, "rb"))
    table = dict(config.get("power", {}))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        for key, value in power_table(other).items():
            table.setdefault(key, value)
    return table


def slice_draw(instances, powers, added_mw):
    """Points of the slice (um, slice coordinates) and their power (W), with the power that the
    sign-off run adds to each instance of a macro."""
    points, watts = [], []
    used = 0
    for name, master, kind, x0, y0, x1, y1 in instances:
        power = powers.get(name)
        if power is None:
            continue
        power += 1e-3 * added_mw.get(master, 0.0)
        used += 1
        if kind == "macro":
            nx = max(1, round((x1 - x0) / SQUARE_UM))
            ny = max(1, round((y1 - y0) / SQUARE_UM))
            xs = x0 + (numpy.arange(nx) + 0.5) * (x1 - x0) / nx
            ys = y0 + (numpy.arange(ny) + 0.5) * (y1 - y0) / ny
            grid_x, grid_y = numpy.meshgrid(xs, ys)
            points.append(numpy.column_stack([grid_x.ravel(), grid_y.ravel()]))
            watts.append(numpy.full(nx * ny, power / (nx * ny)))
        else:
            points.append(numpy.array([[(x0 + x1) / 2, (y0 + y1) / 2]]))
            watts.append(numpy.array([power]))
    return numpy.concatenate(points), numpy.concatenate(watts), used


def nearest(points, crossings):
    """Index of the crossing nearest each point."""
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = ((chunk[:, None, :] - crossings[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 4096] = distance.argmin(axis=1)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", default="build/kendal_mcr/final.odb", help="the top's database")
    parser.add_argument("--block-odb", default="build/mcr_slice/final.odb", help="the slice's database")
    parser.add_argument("--config", default="signoff/kendal_mcr.toml")
    parser.add_argument("--top-run", default="build/signoff/kendal_mcr", help="the top's sign-off folder")
    parser.add_argument("--block-run", default="build/signoff/mcr_slice", help="the slice's sign-off folder")
    parser.add_argument("--block-config", default="signoff/mcr_slice.toml",
                        help="the slice's configuration, for the power that it adds to each macro (power.macro_mw)")
    parser.add_argument("--out", default="build/ci/ir_spread")
    parser.add_argument("--supply", type=float, default=0.7, help="the supply of the analysed corner (V)")
    parser.add_argument("--most-pct", type=float, default=2.0, help="the top's limit (%% of the supply)")
    parser.add_argument("--sum-pct", type=float, default=3.0, help="the limit of both levels summed (%% of the supply)")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    try:
        config = tomllib.load(open(args.config, "rb"))
        sources = config.get("power", {}).get("sources", {})
        if any(rail not in sources for rail in RAILS):
            raise ValueError(f"{args.config}: no power.sources for VDD and VSS")
        top_powers = read_tsv(os.path.join(args.top_run, "power", "instances.tsv"), "instance", "total_w")
        block_powers = read_tsv(os.path.join(args.block_run, "power", "instances.tsv"), "instance", "total_w")
        block_power_mw = json.load(open(os.path.join(args.block_run, "report.json")))["figures"]["power_mw"]
        macro_added_mw = power_table(args.block_config).get("macro_mw", {})
        for path in (args.odb, args.block_odb):
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir_spread: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "slice.log")
    open(log, "w").close()

    # The slice's instances, in its own coordinates
    listing = os.path.join(args.out, "slice.instances.txt")
    script = os.path.join(args.out, "slice.tcl")
    with open(script, "w") as tcl:
        tcl.write(SLICE_TCL.format(odb=args.block_odb, out=listing))
    if not openroad(args.openroad, script, log, "slice"):
        print(f"FAIL ir_spread: the slice's instances were not read (see {log})")
        return 1
    instances = []
    with open(listing) as handle:
        for line in handle:
            name, master, kind, *box = line.rstrip("\n").split("\t")
            instances.append((name.replace("\\", ""), master, kind, *map(float, box)))
    points, watts, used = slice_draw(instances, block_powers, macro_added_mw)
    total_mw = 1e3 * watts.sum()
    missing = len(block_powers) - used
    # The instances' powers must add up to the run's power, and each must be placed
    if missing or abs(total_mw - block_power_mw) > 0.01 * block_power_mw:
        print(f"FAIL ir_spread: the slice's instances carry {total_mw:.2f} mW of its run's {block_power_mw:.2f} mW, "
              f"{missing} powered instances not in {args.block_odb}")
        return 1
    macro_mw = sum(1e3 * block_powers[name] + macro_added_mw.get(master, 0.0)
                   for name, master, kind, *_ in instances if kind == "macro" and name in block_powers)

    failures = 0
    for rail, sig in RAILS.items():
        log = os.path.join(args.out, f"{rail}.log")
        open(log, "w").close()
        crossings_file = os.path.join(args.out, f"{rail}.crossings.txt")
        sinks_file = os.path.join(args.out, f"{rail}.sinks.txt")
        powers_file = os.path.join(args.out, f"{rail}.powers.txt")
        voltage_file = os.path.join(args.out, f"{rail}.voltage.csv")
        # The data go in files of their own: a long literal in the script itself is parsed
        # line by line, which takes OpenROAD minutes.
        with open(powers_file, "w") as handle:
            for name, power in top_powers.items():
                handle.write(f"{name}\t{power}\n")
        script = os.path.join(args.out, f"{rail}.tcl")
        with open(script, "w") as tcl:
            tcl.write(TOP_TCL.format(odb=args.odb, net=rail, sig=sig, supply=args.supply,
                                     crossings=crossings_file, sinks=sinks_file, powers=powers_file,
                                     sinks_db=os.path.join(args.out, f"{rail}.sinks.odb"), voltage=voltage_file))
            tcl.write("set sources [list " + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[rail]) + "]\n")
            tcl.write("run $::env(IR_SPREAD_PHASE)\n")

        # The crossings of each slice, with the cuts of their via arrays
        if not openroad(args.openroad, script, log, "crossings"):
            print(f"FAIL ir_spread/{rail}: the crossings were not read (see {log})")
            failures += 1
            continue
        slices, crossings, cut_ohm = {}, [], None
        with open(crossings_file) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "cut_ohm":
                    cut_ohm = float(fields[1])
                elif fields[0] == "slice":
                    slices[fields[1]] = (float(fields[2]), float(fields[3]))
                else:
                    crossings.append((fields[1], float(fields[2]), float(fields[3]), int(fields[4])))
        if not cut_ohm or cut_ohm <= 0 or not slices or any(cuts < 1 for *_, cuts in crossings):
            print(f"FAIL ir_spread/{rail}: no cut resistance for the M6-M7 vias, no slice, or a crossing "
                  f"without a via (see {crossings_file})")
            failures += 1
            continue

        # Each slice's power to its crossings
        sinks = []
        for name, (ox, oy) in slices.items():
            own = [(x, y, cuts) for slice_name, x, y, cuts in crossings if slice_name == name]
            at = numpy.array([(x - ox, y - oy) for x, y, _ in own])
            share = numpy.bincount(nearest(points, at), weights=watts, minlength=len(own))
            for (x, y, cuts), power in zip(own, share):
                sinks.append((name, x, y, cuts, power))
        with open(sinks_file, "w") as handle:
            for number, (name, x, y, cuts, power) in enumerate(sinks, start=1):
                handle.write(f"ir_sink_{number} {x} {y} {power}\n")
            for name in slices:
                handle.write(f"slice {name}\n")

        if not (openroad(args.openroad, script, log, "prepare") and openroad(args.openroad, script, log, "analyse")):
            print(f"FAIL ir_spread/{rail}: the analysis did not finish (see {log})")
            failures += 1
            continue

        # Drops: the M7 node of each sink plus its via array, and the top's cells
        slice_names = {name.replace("\\", "") for name in slices}
        node = {}
        worst_cell = 0.0
        with open(voltage_file, newline="") as handle:
            for row in csv.DictReader(handle):
                value = drop_of(float(row["Voltage"]), sig, args.supply)
                if row["Instance"].startswith("ir_sink_"):
                    node[row["Instance"]] = value
                elif row["Instance"].replace("\\", "") not in slice_names:
                    worst_cell = max(worst_cell, value)
        if len(node) != len(sinks):
            print(f"FAIL ir_spread/{rail}: {len(sinks)} sinks placed, {len(node)} in the voltage report")
            failures += 1
            continue
        worst_pin, worst_at = 0.0, None
        for number, (name, x, y, cuts, power) in enumerate(sinks, start=1):
            via = power / args.supply * cut_ohm / cuts
            value = node[f"ir_sink_{number}"] + via
            if value > worst_pin:
                worst_pin, worst_at = value, (name, x, y, node[f"ir_sink_{number}"], via, power, cuts)
        block_drop = slice_own_drop(os.path.join(args.block_run, "ir", f"{rail}.voltage.csv"), sig, args.supply)
        if block_drop is None:
            print(f"FAIL ir_spread/{rail}: no drop in the slice's run ({args.block_run}/ir/{rail}.voltage.csv)")
            failures += 1
            continue

        name, x, y, at_node, via, power, cuts = worst_at
        top = max(worst_pin, worst_cell)
        percent = 100.0 * top / args.supply
        verdict = "PASS" if percent <= args.most_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_spread/{rail}: {percent:.3f} % (at most {args.most_pct}), {1e3 * top:.2f} mV; "
              f"slices' M6 pins {1e3 * worst_pin:.2f} mV ({name} at ({x:.3f}, {y:.3f}) um: M7 {1e3 * at_node:.2f} mV, "
              f"via {1e3 * via:.2f} mV for {1e3 * power:.3f} mW over {cuts} cuts), top cells {1e3 * worst_cell:.2f} mV; "
              f"{len(sinks)} crossings in {len(slices)} slices, {total_mw:.2f} mW a slice ({macro_mw:.2f} mW in macros)")
        summed = worst_pin + block_drop
        percent = 100.0 * summed / args.supply
        verdict = "PASS" if percent <= args.sum_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_spread/{rail}/summed: {percent:.3f} % (at most {args.sum_pct}), {1e3 * summed:.2f} mV; "
              f"{1e3 * worst_pin:.2f} mV at the slices' M6 pins and {1e3 * block_drop:.2f} mV inside the slice")
    return 1 if failures else 0


def slice_own_drop(path, sig, supply):
    try:
        with open(path, newline="") as handle:
            values = [drop_of(float(row["Voltage"]), sig, supply) for row in csv.DictReader(handle)]
    except (OSError, KeyError, TypeError, ValueError):
        return None
    return max(values) if values else None


SLICE_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open {{{out}}} w]
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set kind [expr {{[[$inst getMaster] isBlock] ? "macro" : "cell"}}]
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $kind \
    [expr {{double([$box xMin] - [$die xMin]) / $dbu}}] [expr {{double([$box yMin] - [$die yMin]) / $dbu}}] \
    [expr {{double([$box xMax] - [$die xMin]) / $dbu}}] [expr {{double([$box yMax] - [$die yMin]) / $dbu}}]] "\t"]
}}
close $handle
puts "PHASE slice FINISHED"
"""

TOP_TCL = r"""
proc cut_count {{sbox}} {{
  set via [$sbox getBlockVia]
  if {{$via ne "NULL" && [$via hasParams]}} {{
    set params [$via getViaParams]
    return [expr {{[$params getNumCutRows] * [$params getNumCutCols]}}]
  }}
  if {{$via eq "NULL"}} {{
    set via [$sbox getTechVia]
  }}
  set cuts 0
  foreach box [$via getBoxes] {{
    if {{[[$box getTechLayer] getType] eq "CUT"}} {{
      incr cuts
    }}
  }}
  return $cuts
}}

proc via_layers {{sbox}} {{
  set via [$sbox getBlockVia]
  if {{$via eq "NULL"}} {{
    set via [$sbox getTechVia]
  }}
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}}

proc crossings {{}} {{
  read_db {odb}
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet {net}]
  set handle [open {{{crossings}}} w]
  puts $handle "cut_ohm [[$tech findLayer V6] getResistance]"

  # M7 straps and M6-M7 vias of the rail
  set straps {{}}
  set vias {{}}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} {{
        if {{[via_layers $box] eq {{M6 M7}}}} {{
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [cut_count $box]]
        }}
      }} elseif {{[[$box getTechLayer] getName] eq "M7"}} {{
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }}
    }}
  }}

  foreach inst [$block getInsts] {{
    if {{![[$inst getMaster] isBlock]}} {{
      continue
    }}
    if {{[$inst getOrient] ne "R0"}} {{
      error "[$inst getName] is not placed R0"
    }}
    lassign [$inst getOrigin] ox oy
    puts $handle "slice [$inst getName] [expr {{double($ox) / $dbu}}] [expr {{double($oy) / $dbu}}]"
    set bbox [$inst getBBox]
    set own_vias {{}}
    foreach via $vias {{
      lassign $via vx0 vy0 vx1 vy1
      if {{$vx1 >= [$bbox xMin] && $vx0 <= [$bbox xMax] && $vy1 >= [$bbox yMin] && $vy0 <= [$bbox yMax]}} {{
        lappend own_vias $via
      }}
    }}
    # The slice's supply straps on M6, in the top's coordinates
    set rows {{}}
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
    foreach point $points {{
      lassign $point x y
      # The via array that joins the strap to the pin here
      set cuts 0
      foreach via $own_vias {{
        lassign $via vx0 vy0 vx1 vy1 count
        if {{$x >= $vx0 && $x <= $vx1 && $y >= $vy0 && $y <= $vy1}} {{
          incr cuts $count
        }}
      }}
      puts $handle "crossing [$inst getName] [expr {{double($x) / $dbu}}] [expr {{double($y) / $dbu}}] $cuts"
    }}
  }}
  close $handle
}}

# A sink: a pin on M7, on the strap at a crossing
proc prepare {{}} {{
  read_db {odb}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet {net}]
  set lib [odb::dbLib_create $db ir_sinks $tech]
  set master [odb::dbMaster_create $lib IR_SINK]
  $master setWidth 54
  $master setHeight 270
  $master setType CORE
  set mterm [odb::dbMTerm_create $master {net} INOUT {sig}]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin [$tech findLayer M7] -16 -16 16 16
  $master setFrozen
  set handle [open {{{sinks}}}]
  while {{[gets $handle line] >= 0}} {{
    if {{[lindex $line 0] eq "slice"}} {{
      continue
    }}
    lassign $line name x y
    set sink [odb::dbInst_create $block $master $name]
    $sink setLocation [expr {{round($x * $dbu) - 27}}] [expr {{round($y * $dbu) - 135}}]
    $sink setPlacementStatus FIRM
    [$sink findITerm {net}] connect $net
  }}
  close $handle
  write_db {sinks_db}
}}

proc analyse {{}} {{
  global sources
  read_db {sinks_db}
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

  # The top's cells at their sign-off power; the slices' power is in the sinks alone
  set powers [dict create]
  set handle [open {{{powers}}}]
  while {{[gets $handle line] >= 0}} {{
    lassign [split $line \t] name watts
    dict set powers $name $watts
  }}
  close $handle
  foreach inst [$block getInsts] {{
    set name [string map {{\\ {{}}}} [$inst getName]]
    if {{[dict exists $powers $name]}} {{
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    }}
  }}
  set handle [open {{{sinks}}}]
  while {{[gets $handle line] >= 0}} {{
    if {{[lindex $line 0] eq "slice"}} {{
      set name [string range $line 6 end]
      psm::set_inst_power [$block findInst $name] [sta::cmd_scene] 0.0
    }} else {{
      lassign $line name x y watts
      psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
    }}
  }}
  close $handle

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
  analyze_power_grid -net {net} -voltage_file {voltage}
}}

proc run {{phase}} {{
  $phase
  puts "PHASE $phase FINISHED"
}}
"""

if __name__ == "__main__":
    sys.exit(main())
