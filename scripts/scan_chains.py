#!/usr/bin/env python3
"""Scan chain lengths and polarity of a flat gate netlist, and the cell models its simulation needs."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)?\s*\)")


class NetlistError(Exception):
    pass


def read_netlist(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise NetlistError(f"no module {top} in {path}")
    instances = []
    for statement in found.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            if statement.startswith("assign"):
                raise NetlistError(f"assign statements are not traced: {statement[:80]}")
            continue
        parts = INSTANCE.match(statement)
        if not parts:
            raise NetlistError(f"unreadable statement: {statement[:120]}")
        master, name, body = parts.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = re.sub(r"\s+", "", net) if not net.startswith("\\") else net
        instances.append((master, name, pins))
    return instances


def trace_chains(instances, chain_count):
    loads = defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin == "SI" or (pin == "A" and (BUFFER.match(master) or INVERTER.match(master))):
                loads[net].append((index, pin))
    scan_flops = {index for index, (_, _, pins) in enumerate(instances) if "SI" in pins}

    chains = []
    visited = set()
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        length = 0
        polarity = 0
        while True:
            # Follow buffers and inverters to the next scan input or to the chain's output.
            frontier = [(net, 0)]
            sinks = []
            seen_nets = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen_nets:
                    continue
                seen_nets.add(current)
                if current == end:
                    sinks.append(("end", None, parity))
                for index, pin in loads.get(current, []):
                    master, _, pins = instances[index]
                    if pin == "SI":
                        sinks.append(("flop", index, parity))
                    elif "Y" in pins:
                        frontier.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
            if len(sinks) != 1:
                described = ", ".join(
                    "scan_out" if kind == "end" else instances[index][1] for kind, index, _ in sinks)
                raise NetlistError(f"chain {chain}: net {net} after {length} flops leads to "
                                   f"{len(sinks)} chain sinks ({described or 'none'})")
            kind, index, parity = sinks[0]
            polarity ^= parity
            if kind == "end":
                break
            if index in visited:
                raise NetlistError(f"chain {chain}: {instances[index][1]} is on a chain already")
            visited.add(index)
            length += 1
            master, name, pins = instances[index]
            if "QN" in pins:
                polarity ^= 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise NetlistError(f"chain {chain}: {name} ({master}) drives nothing")
        chains.append((length, polarity))

    missing = scan_flops - visited
    if missing:
        names = sorted(instances[index][1] for index in missing)[:5]
        raise NetlistError(f"{len(missing)} scan flops on no chain, for example {' '.join(names)}")
    return chains


def clock_gate_models(instances, liberty_paths):
    masters = sorted({master for master, _, _ in instances if CLOCK_GATE.match(master)})
    liberty = ""
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            liberty += library.read()
    models = []
    for master in masters:
        cell = re.search(r"cell\s*\(\s*" + re.escape(master) + r"\s*\)(.{0,400})", liberty, re.S)
        if not cell or "latch_posedge_precontrol" not in cell.group(1):
            raise NetlistError(f"{master} is not a latch_posedge_precontrol clock gate in the Liberty")
        models.append(f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    return models


def physical_stubs(instances, model_path):
    with open(model_path) as models:
        modelled = set(re.findall(r"^\s*module\s+(\S+?)\s*\(", models.read(), re.M))
    stubs = []
    missing = set()
    for master, _, pins in instances:
        if master in modelled or CLOCK_GATE.match(master) or master.startswith("fakeram"):
            continue
        if pins:
            missing.add(master)
        elif master not in {stub.split()[1] for stub in stubs}:
            stubs.append(f"module {master} ();\nendmodule\n")
    if missing:
        raise NetlistError(f"no model for {' '.join(sorted(missing))}")
    return stubs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cell-models", required=True, help="models written from the Liberty")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty files")
    parser.add_argument("--out-chains", required=True, help="one hex word a chain: length * 2 + inversion")
    parser.add_argument("--out-models", required=True, help="clock gate and physical cell models")
    arguments = parser.parse_args()

    try:
        instances = read_netlist(arguments.netlist, arguments.top)
        chains = trace_chains(instances, arguments.chains)
        models = clock_gate_models(instances, arguments.liberty)
        models += physical_stubs(instances, arguments.cell_models)
    except (OSError, NetlistError) as problem:
        print(f"SCAN FAIL: {problem}")
        return 1

    with open(arguments.out_chains, "w") as memory:
        for length, polarity in chains:
            memory.write(f"{length * 2 + polarity:x}\n")
    with open(arguments.out_models, "w") as model_file:
        model_file.write("".join(models))

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}")
    for index, (length, polarity) in enumerate(chains):
        print(f"{index:5d} {length:6d} {'yes' if polarity else 'no':>8}")
    print(f"{len(chains)} chains, {sum(length for length, _ in chains)} scan flops, "
          f"{len(models)} extra cell models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
