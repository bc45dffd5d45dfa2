#!/usr/bin/env python3
"""Scan shift through every chain of a placed level, with cells from the kit's Liberty."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# 0110 repeated, then a walking one in zeros, so that any other delay or polarity misses
PATTERN = "0110" * 8 + "0" * 15 + "1" + "0" * 15
BENCH = "tb/scan_shift_tb.sv"
CLOCK_GATE_MODEL = "sim/asap7_cells.v"
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SRAM_MODELS = {"fakeram_256x64": "sim/fakeram_256x64.v"}
LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
TIME_LIMIT_S = 1200


class CheckError(Exception):
    pass


def run(command, log, limit):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} gave no result within {limit} s (log {log})")
    except OSError as error:
        raise CheckError(f"{command[0]} cannot run ({error})")
    if status != 0:
        raise CheckError(f"{command[0]} failed, the end of {log}:\n" + "".join(open(log).readlines()[-8:]))


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    """One module as OpenROAD writes it: instances, their pin connections, and the nets' pins."""

    def __init__(self, path):
        text = open(path).read()
        self.name = re.search(r"^module\s+(\S+)", text, re.M).group(1)
        self.ports = {name: int(msb) + 1 if msb else 1
                      for msb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;", text, re.M)}
        self.masters = {}
        self.pins = {}
        self.nets = {}
        statement = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);"
        for master, name, connections in re.findall(statement, text, re.M | re.S):
            if master == "module":
                continue
            name = net_name(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
                bits = [net] if not net.startswith("{") else net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins[name][pin_bit] = net_name(bit)
                    self.nets.setdefault(net_name(bit), []).append((name, pin_bit))


def write_netlist(database, netlist, out):
    script = os.path.join(out, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], netlist + ".log", 600)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 3:
            current = int(fields[1]) if fields[2].startswith("scan_in") else None
            if current is not None:
                chains[current] = []
        elif current is not None and len(fields) == 1:
            chains[current].append(fields[0].replace("\\", ""))
        elif current is not None and len(fields) == 3 and re.fullmatch(r"scan_in\[\d+\]", fields[1]):
            # A hardened block's chain between two retiming flops of this level
            chains[current].append(("block", fields[0].replace("\\", ""), int(re.search(r"\d+", fields[1]).group(0))))
        else:
            raise CheckError(f"{path}:{number}: unexpected line '{line.strip()}'")
    return chains


def inverting_count(netlist, members, where):
    inverting = 0
    for member in members:
        master = netlist.masters.get(member)
        if master is None or not master.startswith("SDF"):
            raise CheckError(f"{where}: {member} is {'not in the netlist' if master is None else 'a ' + master}")
        pins = netlist.pins[member]
        inverting += "QN" in pins and "Q" not in pins
    return inverting


def path_inversions(netlist, net, target, where):
    """Inverters between a net and an instance pin that it reaches through buffers and inverters."""
    inversions = 0
    for _ in range(64):
        step = None
        for instance, pin in netlist.nets.get(net, []):
            if (instance, pin) == target:
                return inversions
            if re.match(r"(BUF|HB|INV)", netlist.masters[instance]) and pin == "A":
                step = instance
        if step is None:
            break
        inversions += netlist.masters[step].startswith("INV")
        net = netlist.pins[step]["Y"]
    raise CheckError(f"{where}: {target[0]}/{target[1]} is not reached from net {net}")


def block_entry(netlist, chain, blocks):
    """Follows scan_in[chain] through buffers to the scan_in pin of a hardened block."""
    net = f"scan_in[{chain}]"
    inversions = 0
    for _ in range(64):
        step = None
        for instance, pin in netlist.nets.get(net, []):
            master = netlist.masters[instance]
            entry = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if master in blocks and entry:
                return instance, master, int(entry.group(1)), inversions
            if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                step = instance
        if step is None:
            return None
        inversions += netlist.masters[step].startswith("INV")
        net = netlist.pins[step]["Y"]
    return None


def load_level(level, build, stage, out, loaded):
    """Netlist and expected chains of a level and of every hardened block inside it."""
    if level in loaded:
        return
    database = os.path.join(build, level, f"{stage}.odb")
    description = os.path.join(build, level, "scan_chains.txt")
    for path in (database, description):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    netlist_path = os.path.join(out, f"{level}.v")
    write_netlist(database, netlist_path, out)
    netlist = Netlist(netlist_path)
    blocks = sorted({master for master in netlist.masters.values() if os.path.isdir(os.path.join(build, master))})
    for block in blocks:
        load_level(block, build, stage, out, loaded)

    listed = read_chains(description)
    count = netlist.ports.get("scan_in", 0)
    if count == 0 or netlist.ports.get("scan_out") != count:
        raise CheckError(f"{level}: scan_in and scan_out ports do not match")
    expected = {}
    for chain in range(count):
        if chain in listed:
            members = [member for member in listed[chain] if isinstance(member, str)]
            length = len(members)
            inverting = inverting_count(netlist, members, f"{level} chain {chain}")
            through = ""
            for position, member in enumerate(listed[chain]):
                if isinstance(member, str):
                    continue
                _, instance, block_chain = member
                block = netlist.masters.get(instance)
                if block not in loaded:
                    raise CheckError(f"{description}: chain {chain} passes {instance}, which is no loaded block")
                block_length, block_inverting, _ = loaded[block][1][block_chain]
                length += block_length
                inverting += block_inverting
                through += f" through {instance} chain {block_chain}"
                # Inverters on the way in from the flop before and out to the flop after
                where = f"{level} chain {chain}"
                if 0 < position < len(listed[chain]) - 1:
                    before, after = listed[chain][position - 1], listed[chain][position + 1]
                    inverting += path_inversions(netlist, netlist.pins[before]["QN"],
                                                 (instance, f"scan_in[{block_chain}]"), where)
                    inverting += path_inversions(netlist, netlist.pins[instance][f"scan_out[{block_chain}]"],
                                                 (after, "SI"), where)
            expected[chain] = (length, inverting, through)
            continue
        entry = block_entry(netlist, chain, blocks)
        if entry is None:
            expected[chain] = None
            continue
        instance, block, block_chain, inversions = entry
        length, inverting, _ = loaded[block][1][block_chain]
        expected[chain] = (length, inverting + inversions, f" through {instance} chain {block_chain}")
    unknown = sorted(set(listed) - set(range(count)))
    if unknown:
        raise CheckError(f"{description} lists chains {unknown} beyond scan_in[{count - 1}:0]")
    loaded[level] = (netlist_path, expected, netlist)


def cell_models(netlists, out):
    """Cells from the kit's Liberty, the clock gate and SRAM models, and empty tap cells."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    masters = {}
    for netlist in netlists:
        for instance, master in netlist.masters.items():
            masters.setdefault(master, []).append(netlist.pins[instance])
    flavors = sorted({found.group(1) for master in masters for found in [re.search(r"_ASAP7_75t_(\w+)$", master)] if found})
    libraries = []
    for flavor in flavors:
        for pattern in LIBRARIES:
            library = os.path.join(platform, "asap7sc7p5t_" + pattern.format(vt=VT_NAMES[flavor]))
            if not os.path.isfile(library):
                raise CheckError(f"missing {library}")
            libraries.append(library)
    cells = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as ys:
        for library in libraries:
            ys.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
        ys.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", script], cells + ".log", 300)

    defined = set(re.findall(r"^module\s+(\w+)", open(cells).read(), re.M)) | {CLOCK_GATE}
    defined |= {netlist.name for netlist in netlists}
    files = [cells, CLOCK_GATE_MODEL]
    extra = os.path.join(out, "models.v")
    with open(extra, "w") as models:
        models.write("// Written by scripts/sim_scan_shift.py\n")
        for master in sorted(set(masters) - defined):
            if master in SRAM_MODELS:
                files.append(SRAM_MODELS[master])
            elif master.startswith("ICG"):
                models.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                             f"  {CLOCK_GATE} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
            elif all(not pins for pins in masters[master]):
                models.write(f"module {master};\nendmodule\n")
            else:
                raise CheckError(f"no simulation model for {master}")
    return files + [extra]


def diagnose(trace, pattern, length):
    for delay in range(len(trace) - len(pattern) + 1):
        for inverted in (False, True):
            if trace[delay:delay + len(pattern)] == flip(pattern, inverted):
                return f"the pattern came out after {delay} cycles{', inverted' if inverted else ''}"
    window = trace[length:length + len(pattern)]
    unknown = sum(bit not in "01" for bit in window)
    return f"the pattern never came out (scan_out unknown in {unknown} of the {len(window)} cycles from cycle {length})"


def flip(pattern, inverted):
    return pattern.translate(str.maketrans("01", "10")) if inverted else pattern


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="mcr_slice or kendal_mcr")
    parser.add_argument("--build", default="build", help="folder with one folder a level")
    parser.add_argument("--stage", default="4_place", help="database of each level (default 4_place)")
    parser.add_argument("--out", help="scratch folder (default BUILD/dft/scan_LEVEL)")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out = args.out or os.path.join(args.build, "dft", f"scan_{args.level}")

    try:
        for tool in ("openroad", "yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for path in (BENCH, CLOCK_GATE_MODEL, *SRAM_MODELS.values()):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)

        # netlists, chains and models
        loaded = {}
        load_level(args.level, args.build, args.stage, out, loaded)
        netlist_path, expected, netlist = loaded[args.level]
        models = cell_models([entry[2] for entry in loaded.values()], out)

        # simulation
        cycles = max(entry[0] for entry in expected.values() if entry) + len(PATTERN) + 8
        image = os.path.join(out, "scan.vvp")
        defines = [f"-DDUT={netlist.name}", f"-DCHAINS={len(expected)}"]
        if "apb_pclk" in netlist.ports:
            defines.append("-DAPB_CLOCK")
        netlists = [entry[0] for entry in loaded.values()]
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, *defines, *models, *netlists, BENCH],
            os.path.join(out, "compile.log"), 900)
        log = os.path.join(out, "run.log")
        run(["vvp", "-n", image, f"+pattern={PATTERN}", f"+cycles={cycles}"], log, TIME_LIMIT_S)
        traces = dict((int(k), trace) for k, trace in re.findall(r"^chain (\d+) (\S+)$", open(log).read(), re.M))
        if len(traces) != len(expected):
            raise CheckError(f"the run gave {len(traces)} traces for {len(expected)} chains (log {log})")
    except CheckError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    # one line a chain
    failed = 0
    for chain, entry in sorted(expected.items()):
        if entry is None:
            print(f"FAIL {args.level} chain {chain}: scan_in[{chain}] is neither listed nor led into a hardened block")
            failed += 1
            continue
        length, inverting, path = entry
        inverted = inverting % 2 == 1
        polarity = "inverted" if inverted else "not inverted"
        trace = traces[chain]
        summary = f"{length} flops{path}, {inverting} inverting"
        if trace[length:length + len(PATTERN)] == flip(PATTERN, inverted):
            print(f"PASS {args.level} chain {chain}: {summary}, pattern after exactly {length} cycles, {polarity}")
        else:
            print(f"FAIL {args.level} chain {chain}: {summary}, expected after {length} cycles {polarity}, "
                  f"{diagnose(trace, PATTERN, length)}")
            failed += 1
    print(f"{args.level}: {len(expected) - failed} chains passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
