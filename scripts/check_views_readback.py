#!/usr/bin/env python3
"""Read the top's hand-off views back and compare their port slacks with the top's sign-off run.

The block's LEF and its Liberty model at SS and at FF (with the model for early paths,
kendal_mcr.CORNER.min.lib, read with -min where the views have one) are read in a fresh OpenROAD
session each (scripts/readback_views.tcl), the block alone in a wrapper netlist, port for port, with the
block's functional SDC around it. The SDC states the specification's port budgets against the
register nearest the mean clock arrival, whose late and early arrivals the sign-off timer uses;
a model hides that register, so its arrivals are read from the required times of the descriptor
outputs in the top's own timing report of the same database (timing_top.func.CORNER.txt, the
release's flat_timing step), and virtual clocks with those latencies carry the budgets. Items:

  pins        the LEF's signal pins and the Liberty's pins are the same names with the same
              directions (the supply pins, which the model lists as plain inputs, aside)
  arrival     the reference register's arrivals could be read
  session     the session read both views and linked the wrapper without an error
  timed       every input and output port has a setup and a hold path through the model, save
              the clock ports, the unread inputs that the sign-off configuration allows, and
              the ports that the SDC holds constant or cuts for hold
  port/...    where the sign-off run's worst path of a kind (setup or hold in the functional
              mode at SS and FF, from an input or to an output) starts or ends at a port, the
              model's slack for that kind of path at that port equals it within the tolerance
  bound/...   where the sign-off run's worst path of a kind is internal, the model's worst port
              slack of that kind is no worse than it, less the tolerance, since the sign-off
              worst bounds every port path of that kind

Tolerance: 5 ps either way. Two timing sessions of this project on one routed database agree on
a port's slack within about 1 ps (the top's own timing report against the sign-off run, 0.8 ps
on desc_oif[147]), and a port budget is stated to the picosecond; a model that is off by more
than 5 ps would have an integrator's margin at the block's edge rest on the model rather than
on the layout. runs/release.rst gives the spread measured and its causes.

Exit status 1, with a FAIL line, on any miss, a missing file or an unreadable result.
"""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ["SS", "FF"]
TOLERANCE_PS = 5.0
# Ports that the functional SDC holds by case analysis or cuts for hold, so that no path of that
# kind is expected through them
CONSTANT = {"scan_en", "test_mode"}
NO_HOLD = {"rst_n", "apb_presetn"}


def lef_pins(path):
    text = open(path).read()
    macro = re.search(r"(?ms)^MACRO kendal_mcr\b(.*?)^END kendal_mcr", text)
    if macro is None:
        raise ValueError(f"{path}: no MACRO kendal_mcr")
    pins = {}
    supplies = set()
    for name, body in re.findall(r"(?ms)^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1)):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if direction is None:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins, supplies


def liberty_pins(path):
    text = open(path).read()
    widths = {}
    for bus_type, body in re.findall(r'(?ms)^\s*type \("([^"]+)"\) \{(.*?)\}', text):
        start = re.search(r"bit_from : (\d+)", body)
        end = re.search(r"bit_to : (\d+)", body)
        if start is None or end is None:
            raise ValueError(f"{path}: bus type {bus_type} has no bit range")
        widths[bus_type] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    # Walk the cell's top-level groups: a bus gives every bit its direction
    for match in re.finditer(r'(?m)^    (bus|pin)\("([^"]+)"\) \{', text):
        kind, name = match.group(1), match.group(2)
        tail = text[match.end():match.end() + 400]
        direction = re.search(r"direction : (\w+);", tail)
        if direction is None:
            raise ValueError(f"{path}: {kind} {name} has no direction")
        if kind == "pin":
            pins[name] = direction.group(1)
        else:
            bus_type = re.search(r'bus_type : "?([^";]+)"?;', tail)
            if bus_type is None or bus_type.group(1) not in widths:
                raise ValueError(f"{path}: bus {name} has no known type")
            low, high = sorted(widths[bus_type.group(1)])
            for bit in range(low, high + 1):
                pins[f"{name}[{bit}]"] = direction.group(1)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def wrapper(pins, path):
    buses = collections.OrderedDict()
    for name, direction in sorted(pins.items()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise ValueError(f"{base} mixes directions")
        if bit is not None:
            entry[1].add(bit)
    lines = ["// Generated by scripts/check_views_readback.py: the block alone, port for port",
             "module kendal_mcr_readback (" + ", ".join(buses) + ");"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:0] " if bits else ""
        if bits and len(bits) != max(bits) + 1:
            raise ValueError(f"{base} has gaps in its bits")
        lines.append(f"  {direction} {width}{base};")
    lines.append("  kendal_mcr u_block (" + ", ".join(f".{b}({b})" for b in buses) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_slacks(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock" and len(fields) == 2:
            ports[fields[1]] = None
            continue
        if len(fields) != 8 or fields[0] not in ("input", "output") or fields[2] != "setup" or fields[5] != "hold":
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        entry = {"direction": fields[0]}
        for side, value, other in ((fields[2], fields[3], fields[4]), (fields[5], fields[6], fields[7])):
            entry[side] = None if value == "none" else (float(value), other)
        ports[fields[1]] = entry
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


DESCRIPTOR = ("desc_valid", "desc_handle", "desc_class", "desc_first", "desc_last", "desc_count", "desc_oif",
              "desc_link_reset")
ROW = re.compile(r"^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$")


def sdc_figures(path):
    """The SDC's period, clk uncertainties and the descriptor outputs' budget, in ps."""
    text = open(path).read()
    found = {}
    for key, pattern in (("period", r"(?m)^set period (\S+)$"),
                         ("setup", r"(?m)^set_clock_uncertainty -setup (\S+) \[get_clocks clk\]$"),
                         ("hold", r"(?m)^set_clock_uncertainty -hold (\S+) \[get_clocks clk\]$"),
                         ("max", r"(?m)^set_output_delay \{\*\}\$clock_at -max (\S+) \$descriptor_out$"),
                         ("min", r"(?m)^set_output_delay \{\*\}\$clock_at -min (\S+) \$descriptor_out$")):
        match = re.search(pattern, text)
        if match is None:
            raise ValueError(f"{path}: no line for the {key} figure")
        found[key] = float(match.group(1))
    return found


def reference_arrivals(path, sdc):
    """The late and early clock arrival (ps) of the register that the SDC's port budgets name, read
    from the required times of the descriptor outputs in the top's own timing report: setup
    required = late + period - setup uncertainty - budget, hold required = early + hold
    uncertainty - budget."""
    late, early = set(), set()
    section = None
    for line in open(path):
        line = line.strip()
        if line.startswith("max_delay/setup group clk"):
            section = "setup"
        elif line.startswith("min_delay/hold group clk"):
            section = "hold"
        elif line.startswith("Startpoint:"):
            section = None
        match = ROW.match(line)
        if section is None or match is None or match.group(1).split("[")[0] not in DESCRIPTOR:
            continue
        required = float(match.group(2))
        if section == "setup":
            late.add(round(required - sdc["period"] + sdc["setup"] + sdc["max"], 2))
        else:
            early.add(round(required - sdc["hold"] + sdc["min"], 2))
    if len(late) != 1 or len(early) != 1:
        raise ValueError(f"{path}: expected one reference arrival each way from the descriptor outputs, read late {sorted(late)}, early {sorted(early)}")
    return late.pop(), early.pop()


# A failing item adds how many endpoints miss, and by how much in all
ITEM = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least 0\), (\S+) to (\S+?)(?:; \d+ of \d+ endpoints miss, by [0-9.eE+-]+ ns in all)?$")


def signoff_items(report):
    """{(corner, kind): (slack ps, port or None, text)} for the functional mode's slack items."""
    found = {}
    checks = report.get("checks", {})
    if "slack" not in checks:
        raise ValueError("the sign-off report has no slack check")
    for item in checks["slack"].get("items", []):
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != "func" or parts[0] not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = ITEM.match(item["text"])
        if match is None:
            raise ValueError(f"unparsed sign-off item {item['name']}: {item['text']}")
        found[(parts[2], parts[0])] = (float(match.group(1)) * 1000.0, match.group(2), match.group(3), item["text"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", default="build/handoff/kendal_mcr")
    parser.add_argument("--report", default="build/signoff/kendal_mcr/report.json")
    parser.add_argument("--sdc", default="constraints/kendal_mcr.func.sdc")
    parser.add_argument("--config", default="signoff/kendal_mcr.toml",
                        help="the sign-off configuration, whose allowed unread inputs have no path")
    parser.add_argument("--timing", default="build/kendal_mcr/reports",
                        help="the top's own timing reports (timing_top.func.CORNER.txt, flat_timing step)")
    parser.add_argument("--out", default="build/readback")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()

    failures = []
    lines = []

    def judge(name, ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    os.makedirs(args.out, exist_ok=True)
    try:
        report = json.load(open(args.report))
        items = signoff_items(report)
        lef, supplies = lef_pins(os.path.join(args.views, "kendal_mcr.lef"))
        config = tomllib.load(open(args.config, "rb"))
        unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
                  for name in entry.get("names", [])}
        libs = {corner: liberty_pins(os.path.join(args.views, f"kendal_mcr.{corner}.lib")) for corner in CORNERS}
        # A model for early paths (read_liberty -min) where the hand-off has one
        min_libs = {corner: os.path.join(args.views, f"kendal_mcr.{corner}.min.lib") for corner in CORNERS}
        min_libs = {corner: path for corner, path in min_libs.items() if os.path.exists(path)}
        for corner, path in min_libs.items():
            libs[f"{corner}.min"] = liberty_pins(path)
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL readback/inputs: {error}")
        return 1

    for corner in sorted(libs):
        # write_timing_model lists the supply pins as plain inputs; they are left unconnected
        lib = {p: d for p, d in libs[corner].items() if p not in supplies}
        supply_pins = sorted(set(libs[corner]) - set(lib))
        missing = sorted(set(lef) - set(lib))
        extra = sorted(set(lib) - set(lef))
        turned = sorted(p for p in set(lef) & set(lib) if lef[p] != lib[p])
        judge(f"readback/pins/{corner}", not (missing or extra or turned),
              f"{len(lef)} LEF signal pins, {len(lib)} Liberty pins; {len(missing)} only in the LEF "
              f"{missing[:3]}, {len(extra)} only in the Liberty {extra[:3]}, {len(turned)} with another direction {turned[:3]}; "
              f"the LEF's supply pins {sorted(supplies)}, as plain Liberty pins {supply_pins}")

    wrapper_path = os.path.join(args.out, "kendal_mcr_readback.v")
    wrapper(lef, wrapper_path)
    figures = report.get("figures", {})
    try:
        sdc = sdc_figures(args.sdc)
    except (OSError, ValueError) as error:
        print(f"FAIL readback/inputs: {error}")
        return 1
    for corner in CORNERS:
        key = f"clock_arrival_apb_pclk_func_{corner}_ns"
        try:
            late, early = reference_arrivals(os.path.join(args.timing, f"timing_top.func.{corner}.txt"), sdc)
        except (OSError, ValueError) as error:
            judge(f"readback/arrival/{corner}", False, str(error))
            continue
        if key not in figures:
            judge(f"readback/arrival/{corner}", False, f"the sign-off report has no figure {key}")
            continue
        # The APB budgets stay at the sign-off run's mean apb_pclk arrival, early and late alike:
        # no APB port is among the sign-off run's worst paths, so no APB slack is compared.
        apb = figures[key] * 1000.0
        arrivals = ["clk", f"{late:.2f}", f"{early:.2f}", "apb_pclk", f"{apb:.3f}", f"{apb:.3f}"]
        judge(f"readback/arrival/{corner}", True,
              f"budgets on clk from its reference register's late {late:.2f} ps and early {early:.2f} ps "
              f"(sign-off mean {figures.get(f'clock_arrival_clk_func_{corner}_ns', float('nan')) * 1000.0:.1f} ps), "
              f"on apb_pclk from the mean {apb:.1f} ps")
        cell_libs = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*")))
        if len(cell_libs) != 1:
            judge(f"readback/session/{corner}", False, f"expected one INVBUF RVT Liberty at {corner}, found {cell_libs}")
            continue
        slacks_path = os.path.join(args.out, f"slacks.{corner}.tsv")
        if os.path.exists(slacks_path):
            os.remove(slacks_path)
        env = dict(os.environ, TECH_LEF=tech_lef, BLOCK_LEF=os.path.join(args.views, "kendal_mcr.lef"),
                   BLOCK_LIB=os.path.join(args.views, f"kendal_mcr.{corner}.lib"), BLOCK_MIN_LIB=min_libs.get(corner, ""),
                   CELL_LIBS=" ".join(cell_libs),
                   WRAPPER=wrapper_path, SDC=args.sdc, ARRIVALS=" ".join(arrivals), SLACKS=slacks_path)
        log_path = os.path.join(args.out, f"readback.{corner}.log")
        with open(log_path, "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "readback_views.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT).returncode
        log_text = open(log_path).read()
        errors = [l for l in log_text.splitlines() if l.startswith("[ERROR") or l.startswith("Error")]
        if status != 0 or errors or not os.path.exists(slacks_path):
            judge(f"readback/session/{corner}", False, f"openroad exited {status}; {errors[:3]}; see {log_path}")
            continue
        warnings = sorted({l.split("]")[0] + "]" for l in log_text.splitlines() if l.startswith("[WARNING")})
        try:
            ports = read_slacks(slacks_path)
        except ValueError as error:
            judge(f"readback/session/{corner}", False, str(error))
            continue
        unknown = sorted(set(ports) - set(lef))
        judge(f"readback/session/{corner}", not unknown,
              f"{len(ports)} ports timed from the LEF and the {corner} Liberty"
              + (f" with its early-path model {os.path.basename(min_libs[corner])}" if corner in min_libs else " (no early-path model)")
              + f"; warnings {warnings or 'none'}"
              + (f"; ports not in the LEF {unknown[:3]}" if unknown else ""))

        # Every port is timed, save clocks and those the SDC holds or cuts
        untimed = []
        for name, entry in sorted(ports.items()):
            if entry is None or name in unread:
                continue
            base = name.split("[")[0]
            for side in ("setup", "hold"):
                if entry[side] is None and base not in CONSTANT and not (side == "hold" and base in NO_HOLD):
                    untimed.append(f"{name} {side}")
        judge(f"readback/timed/{corner}", not untimed,
              f"{len(untimed)} port paths with no slack {untimed[:4]} (clocks, the unread inputs {sorted(unread)}, "
              f"{sorted(CONSTANT)} held by case analysis and {sorted(NO_HOLD)} cut for hold are not expected to have one)")

        # Against the sign-off run
        for kind, side, direction in (("setup", "setup", "input"), ("hold", "hold", "input"),
                                      ("output_setup", "setup", "output"), ("output_hold", "hold", "output")):
            if (corner, kind) not in items:
                judge(f"readback/{kind}/{corner}", False, f"the sign-off report has no item {kind}/func/{corner}")
                continue
            reference, start, end, text = items[(corner, kind)]
            port = start if direction == "input" else end
            timed = {n: e[side] for n, e in ports.items() if e is not None and e["direction"] == direction and e[side] is not None}
            if not timed:
                judge(f"readback/{kind}/{corner}", False, f"no {direction} has a {side} slack")
                continue
            worst_name = min(timed, key=lambda n: timed[n][0])
            worst = timed[worst_name][0]
            if port in lef:
                if port not in timed:
                    judge(f"readback/port/{kind}/{corner}", False, f"the sign-off worst path's port {port} has no {side} slack in the model")
                    continue
                model = timed[port][0]
                difference = model - reference
                judge(f"readback/port/{kind}/{corner}", abs(difference) <= args.tolerance,
                      f"{port}: model {model:+.1f} ps, sign-off {reference:+.1f} ps, difference {difference:+.1f} ps "
                      f"(at most {args.tolerance:g}); the model's worst {direction} {worst_name} {worst:+.1f} ps")
            else:
                judge(f"readback/bound/{kind}/{corner}", worst >= reference - args.tolerance,
                      f"the sign-off worst is internal ({start} to {end}, {reference:+.1f} ps); the model's worst "
                      f"{direction} {side} {worst_name} {worst:+.1f} ps (at least {reference - args.tolerance:+.1f})")

    for line in lines:
        print(line)
    print(f"{'FAIL' if failures else 'PASS'} readback: {len(lines) - len(failures)} of {len(lines)} items passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
