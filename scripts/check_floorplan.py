#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Floorplan and scan targets
TARGETS = {
    "mcr_slice": {
        "aspect": 1.3,
        "utilization_pct": 53.0,
        "routing_layer": "M6",
        "supply_layer": "M6",
        "pin_layer": "M6",
        "chains": {chain: "clk" for chain in range(4)},
        "settings": {"target_utilization": ("near", 0.53), "outline_aspect": ("near", 1.3), "top_routing_layer": ("is", "M6"),
                     "pin_layer": ("is", "M6"), "macro_halo": ("at least", 1.0)},
    },
    "kendal_mcr": {
        "aspect": 2.4,
        "utilization_pct": None,
        "routing_layer": "M7",
        "supply_layer": "M9",
        "pin_layer": None,
        "chains": {**{chain: "clk" for chain in range(33)}, 33: "apb_pclk"},
        "settings": {"top_routing_layer": ("is", "M7"), "slice_channel": ("at most", 12.0), "macro_halo": ("at least", 1.0)},
    },
}
ASPECT_TOLERANCE = 0.05
UTILIZATION_BAND_PCT = 5.0
SETTING_TOLERANCE = 0.01
MINIMUM_HALO_UM = 1.0
PIN_EDGE_UM = 1.0

# Pin sides by interface; every other port is on the west edge
SIDES = [(r"^req_", "south"), (r"^desc_", "north")]

# Macro pairs whose pins face each other across a channel, and the half each macro sits in
FACING = [("u_sg_way0.u_key.u_macro", "u_sg_way0.u_data.u_macro"),
          ("u_sg_way1.u_key.u_macro", "u_sg_way1.u_data.u_macro"),
          ("u_walker.u_oif_low.u_macro", "u_walker.u_oif_high.u_macro")]
HALVES = {"u_star.u_entry.u_macro": "south", "u_walker.u_oif_low.u_macro": "north", "u_walker.u_oif_high.u_macro": "north"}
SLICE_MACRO = "fakeram_256x64"
SLICE_BLOCK = "mcr_slice"
SLICES = 8

PASSING_CELLS = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOPS = re.compile(r"^SDF")


class Report:
    def __init__(self, level):
        self.level, self.failures = level, 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {text}")
        self.failures += not passed


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box, outer):
    return box.xMin() >= outer.xMin() and box.yMin() >= outer.yMin() and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax()


def load(path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return database.getChip().getBlock()


def flow_settings(level, settings_file, names):
    """The flow's Tcl settings for the level, read by tclsh as the flow reads them."""
    script = "".join([f"set ::env(LEVEL) {level}\n", f"if {{[catch {{source {settings_file}}} message]}} {{ puts stderr $message; exit 1 }}\n"] +
                     [f"if {{[info exists {name}]}} {{ puts \"{name}\\t[set {name}]\" }}\n" for name in names])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"tclsh could not read {settings_file}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def check_settings(report, level, settings_file):
    wanted = TARGETS[level]["settings"]
    try:
        found = flow_settings(level, settings_file, wanted)
    except (OSError, ValueError) as error:
        report.item("settings", False, str(error))
        return {}
    for name, (relation, target) in wanted.items():
        value = found.get(name)
        if value is None:
            report.item(f"settings/{name}", False, f"not set by {settings_file}")
            continue
        if relation == "is":
            report.item(f"settings/{name}", value == target, f"{value} (target {target})")
            continue
        try:
            number = float(value)
        except ValueError:
            report.item(f"settings/{name}", False, f"{value} is no number")
            continue
        passed = {"near": abs(number - target) <= SETTING_TOLERANCE * max(1.0, target),
                  "at least": number >= target, "at most": number <= target}[relation]
        report.item(f"settings/{name}", passed, f"{value} ({'target' if relation == 'near' else relation} {target:g})")
    return found


def check_outline(report, level, block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / units, die.dy() / units
    target = TARGETS[level]["aspect"]
    ratio = width / height if height else 0.0
    passed = abs(ratio - target) <= ASPECT_TOLERANCE * target
    report.item("outline", passed, f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {target:g}:1 within {ASPECT_TOLERANCE:.0%})")


def check_utilization(report, level, block):
    target = TARGETS[level]["utilization_pct"]
    if target is None:
        return
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    # Filler and decap cells, which finishing adds to every empty site, are not utilization.
    def is_fill(master):
        return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not is_fill(inst.getMaster())) / units ** 2
    share = 100.0 * used / core_area if core_area else 0.0
    passed = abs(share - target) <= UTILIZATION_BAND_PCT
    report.item("utilization", passed, f"{share:.1f}% of the core (cells, taps and macros, no fill; target {target:g}% within {UTILIZATION_BAND_PCT:g} points)")


def pin_side(box, macro_box):
    """The edge of the macro nearest to the centre of its signal pins."""
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": x - macro_box.xMin(), "east": macro_box.xMax() - x, "south": y - macro_box.yMin(), "north": macro_box.yMax() - y}
    return min(distances, key=distances.get)


def signal_pin_box(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() in ("SIGNAL", "CLOCK")]
    if not boxes:
        return None
    merged = odb.Rect(boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
    for box in boxes[1:]:
        merged.merge(box)
    return merged


def check_macros(report, level, block, settings):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    wanted = SLICE_MACRO if level == "mcr_slice" else SLICE_BLOCK
    count = 7 if level == "mcr_slice" else SLICES
    of_kind = {name: inst for name, inst in macros.items() if inst.getMaster().getName() == wanted}
    others = sorted(set(macros) - set(of_kind))
    report.item("macros", len(of_kind) == count and not others,
                f"{len(of_kind)} of {wanted} (want {count})" + (f"; others: {', '.join(others[:4])}" if others else ""))

    loose = [name for name, inst in of_kind.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    outside = [name for name, inst in of_kind.items() if not inside(rect(inst.getBBox()), core)]
    report.item("macros/placed", not loose and not outside,
                "every macro fixed inside the core" if not (loose or outside) else
                f"not fixed: {', '.join(loose[:4]) or 'none'}; outside the core: {', '.join(outside[:4]) or 'none'}")

    if level == "kendal_mcr":
        turned = [f"{name} {inst.getOrient()}" for name, inst in of_kind.items() if inst.getOrient() != "R0"]
        report.item("macros/orientation", not turned, "every slice in R0" if not turned else ", ".join(turned))
    else:
        turned = [f"{name} {inst.getOrient()}" for name, inst in of_kind.items() if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
        report.item("macros/orientation", not turned, "no macro turned by 90 degrees" if not turned else ", ".join(turned))
        for first, second in FACING:
            pair = [of_kind.get(name) for name in (first, second)]
            if None in pair:
                report.item(f"macros/facing/{first}", False, f"{first} or {second} is missing")
                continue
            boxes = [rect(inst.getBBox()) for inst in pair]
            sides = [pin_side(signal_pin_box(inst), box) for inst, box in zip(pair, boxes)]
            west, east = (0, 1) if boxes[0].xMin() < boxes[1].xMin() else (1, 0)
            overlap = min(boxes[0].yMax(), boxes[1].yMax()) - max(boxes[0].yMin(), boxes[1].yMin())
            channel = (boxes[east].xMin() - boxes[west].xMax()) / units
            facing = sides[west] == "east" and sides[east] == "west" and overlap > 0 and channel > 0
            report.item(f"macros/facing/{first}", facing,
                        f"pins {sides[0]} and {sides[1]}, channel {channel:.2f} um, side by side" if overlap > 0 else "not side by side")
        middle = (core.yMin() + core.yMax()) / 2
        for name, half in HALVES.items():
            inst = of_kind.get(name)
            if inst is None:
                report.item(f"macros/half/{name}", False, "missing")
                continue
            box = rect(inst.getBBox())
            centre = (box.yMin() + box.yMax()) / 2
            report.item(f"macros/half/{name}", (centre > middle) == (half == "north"), f"centre at {centre / units:.1f} um, wanted in the {half} half")

    try:
        halo_um = float(settings.get("macro_halo", 0))
    except ValueError:
        halo_um = 0.0
    halo = int(halo_um * units)
    rings = {name: rect(inst.getBBox()) for name, inst in of_kind.items()}
    intruders = collections.Counter()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for name, ring in rings.items():
            if (box.xMax() > ring.xMin() - halo and box.xMin() < ring.xMax() + halo and
                    box.yMax() > ring.yMin() - halo and box.yMin() < ring.yMax() + halo):
                intruders[name] += 1
    report.item("macros/keepout", halo_um >= MINIMUM_HALO_UM and not intruders,
                f"no cell within {halo_um:g} um of a macro" if not intruders else
                "cells within the halo: " + ", ".join(f"{name} {count}" for name, count in intruders.most_common(4)))


def check_pins(report, level, block, settings):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech = block.getTech()
    limit = tech.findLayer(TARGETS[level]["routing_layer"]).getRoutingLevel()
    wanted_layer = TARGETS[level]["pin_layer"]
    wrong_side, wrong_layer, unplaced, total = [], [], [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        total += 1
        name = bterm.getName()
        side = next((side for pattern, side in SIDES if re.search(pattern, name)), "west")
        pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not pins:
            unplaced.append(name)
            continue
        for box in pins:
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
            if distances[side] > PIN_EDGE_UM * units + max(box.getDX(), box.getDY()):
                wrong_side.append(f"{name} ({min(distances, key=distances.get)})")
            layer = box.getTechLayer()
            if layer is None or (wanted_layer and layer.getName() != wanted_layer) or layer.getRoutingLevel() > limit:
                wrong_layer.append(f"{name} ({layer.getName() if layer else 'no layer'})")
    report.item("pins/placed", total > 0 and not unplaced, f"{total - len(unplaced)} of {total} ports have pins" +
                (f"; none for {', '.join(unplaced[:4])}" if unplaced else ""))
    report.item("pins/sides", total > 0 and not wrong_side, "req_* south, desc_* north, the rest west" if not wrong_side else
                f"{len(wrong_side)} pins off their edge: {', '.join(wrong_side[:4])}")
    layer_words = f"on {wanted_layer}" if wanted_layer else f"at or below {TARGETS[level]['routing_layer']}"
    report.item("pins/layer", total > 0 and not wrong_layer, f"every pin {layer_words}" if not wrong_layer else
                f"{len(wrong_layer)} pins not {layer_words}: {', '.join(wrong_layer[:4])}")


def clock_of(iterm, depth=0):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            if not PASSING_CELLS.match(inst.getMaster().getName()):
                return None
            inputs = [other for other in inst.getITerms() if other.isInputSignal() and other.getMTerm().getName() in ("A", "CLK")]
            return clock_of(inputs[0], depth + 1) if inputs else None
    return None


def loads(net):
    """Input pins and output ports reached from a net through buffers and inverters."""
    found, seen, queue = [], set(), [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if PASSING_CELLS.match(master) and not master.startswith("ICG"):
                queue += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
            else:
                found.append(("pin", iterm))
    return found


def trace_chain(block, chain):
    """The flops of one chain in order, the blocks it passes, and how it ends."""
    source = block.findBTerm(f"scan_in[{chain}]")
    if source is None:
        return [], [], "no scan_in port"
    flops, passed, net, seen = [], [], source.getNet(), set()
    while net is not None:
        steps = loads(net)
        ends = [bterm for kind, bterm in steps if kind == "port" and bterm.getName().startswith("scan_out")]
        nexts = [iterm for kind, iterm in steps if kind == "pin" and (
            iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"))]
        nexts = [iterm for iterm in nexts if iterm.getInst().getId() not in seen]
        if ends and not nexts:
            return flops, passed, ends[0].getName()
        if len(nexts) != 1:
            return flops, passed, "a net with no scan input or scan output" if not nexts else f"a net with {len(nexts)} scan inputs"
        iterm = nexts[0]
        inst = iterm.getInst()
        seen.add(inst.getId())
        if inst.getMaster().isBlock():
            bit = iterm.getMTerm().getName()[len("scan_in"):]
            passed.append((plain(inst.getName()), bit))
            out = inst.findITerm(f"scan_out{bit}")
            net = out.getNet() if out else None
        else:
            flops.append(inst)
            out = inst.findITerm("QN") or inst.findITerm("Q")
            net = out.getNet() if out else None
    return flops, passed, "an unconnected scan output"


def sources(iterm, depth):
    """The flops and input ports whose outputs reach a pin directly or through at most depth gates."""
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        return []
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        if FLOPS.match(inst.getMaster().getName()):
            found.append(("flop", inst))
        elif depth > 0:
            found += [one for other in inst.getITerms() if other.isInputSignal() for one in sources(other, depth - 1)]
    return found


def synchronizer_stages(plain_flops):
    """The plain flops that are reset synchronizer flops, or first or second stages of a synchronizer."""
    stages = set()
    first = set()
    for inst in plain_flops:
        resets = [inst.findITerm(pin) for pin in ("RESETN", "SETN")]
        if any(kind == "port" for pin in resets if pin is not None for kind, _ in sources(pin, 4)):
            stages.add(inst.getId())
            continue
        clock = clock_of(inst.findITerm("CLK"))
        if any(kind == "flop" and clock_of(one.findITerm("CLK")) != clock for kind, one in sources(inst.findITerm("D"), 3)):
            first.add(inst.getId())
    for inst in plain_flops:
        if any(kind == "flop" and one.getId() in first for kind, one in sources(inst.findITerm("D"), 3)):
            stages.add(inst.getId())
    # The reset synchronizer's two assertion stages follow its cleared flops in the same clock,
    # through the hold and repair buffers that the back end may put between them (five cells
    # deep on the final top)
    for _ in range(2):
        for inst in plain_flops:
            if any(kind == "flop" and one.getId() in stages for kind, one in sources(inst.findITerm("D"), 8)):
                stages.add(inst.getId())
    return stages | first


def check_chains(report, level, block):
    wanted = TARGETS[level]["chains"]
    chained = set()
    for chain, clock in wanted.items():
        flops, passed, end = trace_chain(block, chain)
        chained |= {inst.getId() for inst in flops}
        clocks = collections.Counter(clock_of(inst.findITerm("CLK")) for inst in flops if inst.findITerm("CLK"))
        words = f"{len(flops)} flops" + (f" through {', '.join(f'{name}{bit}' for name, bit in passed)}" if passed else "") + f", ends at {end}"
        good = end == f"scan_out[{chain}]" and (flops or passed) and set(clocks) <= {clock}
        if level == "kendal_mcr" and chain < 32:
            slices = [(name, bit) for name, bit in passed]
            good = good and len(slices) == 1 and slices[0][1] == f"[{chain % 4}]"
            index = re.search(r"\[(\d+)\]", slices[0][0]) if len(slices) == 1 else None
            good = good and (index is None or int(index.group(1)) == chain // 4)
        if set(clocks) - {clock}:
            words += f"; clocks {', '.join(str(name) for name in clocks)} (want {clock} alone)"
        report.item(f"chains/{chain}", bool(good), words)
    flops = [inst for inst in block.getInsts() if FLOPS.match(inst.getMaster().getName())]
    plain_flops = [inst for inst in flops if not SCAN_FLOPS.match(inst.getMaster().getName())]
    stages = synchronizer_stages(plain_flops)
    outside = [plain(inst.getName()) for inst in plain_flops if inst.getId() not in stages]
    report.item("chains/swap", not outside, f"{len(flops) - len(plain_flops)} scan flops; {len(plain_flops)} plain flops, all synchronizer stages"
                if not outside else f"{len(outside)} plain flops are no synchronizer stage: {', '.join(outside[:4])}")
    unchained = [plain(inst.getName()) for inst in flops if SCAN_FLOPS.match(inst.getMaster().getName()) and inst.getId() not in chained]
    report.item("chains/complete", not unchained, "every scan flop is on a chain" if not unchained else
                f"{len(unchained)} scan flops on no chain: {', '.join(unchained[:4])}")


def check_layers(report, level, block, settings):
    tech = block.getTech()
    target = TARGETS[level]["routing_layer"]
    level_of = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    recorded = level_of.get(block.getMaxRoutingLayer())
    report.item("layers/signal", recorded == target, f"top routing layer {recorded or 'not recorded in the database'} (target {target})")
    supply = TARGETS[level]["supply_layer"]
    limit = tech.findLayer(supply).getRoutingLevel()
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layers = [box.getTechVia().getTopLayer()] if box.getTechVia() else [box.getBlockVia().getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                used |= {layer.getName() for layer in layers if layer is not None and layer.getRoutingLevel() > 0}
    top = max(used, key=lambda name: tech.findLayer(name).getRoutingLevel()) if used else None
    passed = top is not None and tech.findLayer(top).getRoutingLevel() <= limit
    if level == "kendal_mcr":
        passed = passed and {"M8", "M9"} <= used
    report.item("layers/supply", passed, f"grid on {', '.join(sorted(used)) or 'no layer'} (top {supply})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database", nargs="?", help="placed .odb, or a .def with --lef; default build/LEVEL/4_place.odb")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a .def, after the kit's technology LEF")
    parser.add_argument("--settings", default="flow/config.tcl", help="the flow's settings, read with LEVEL set")
    args = parser.parse_args()
    database = args.database or os.path.join("build", args.level, "4_place.odb")
    if odb is None:
        try:
            os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            print(f"FAIL floorplan: openroad cannot run ({error})")
            return 1

    report = Report(args.level)
    settings = check_settings(report, args.level, args.settings)
    if not os.path.isfile(database):
        report.item("database", False, f"{database} does not exist")
        return 1
    lefs = [os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")] + args.lef
    try:
        block = load(database, lefs)
    except (OSError, ValueError, RuntimeError) as error:
        report.item("database", False, str(error))
        return 1
    report.item("database", True, f"{database}: {len(block.getInsts())} instances")
    parts = [(check_outline, ()), (check_utilization, ()), (check_macros, (settings,)), (check_pins, (settings,)),
             (check_chains, ()), (check_layers, (settings,))]
    for part, extra in parts:
        try:
            part(report, args.level, block, *extra)
        except Exception as error:  # A crash is a failure of that part, and the other parts still run.
            report.item(part.__name__.removeprefix("check_"), False, f"the check could not run: {error!r}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
