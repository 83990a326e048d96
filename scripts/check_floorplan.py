#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# Floorplan and scan targets
ASPECT_RATIO = 2.0
UTILIZATION = 53.0
# Taps, port buffers and timing repair may add this many points by the end of placement.
UTILIZATION_GROWTH = 5.0
SCAN_CHAINS = 32
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_TOP_LAYER = "M9"
STRAP_FREE_LAYERS = ["M6", "M7"]
SHORTEST_ROW_UM = 14.0
LOCAL_DENSITY = 0.70
DENSITY_BIN_UM = 10
DATA_MACRO = "fakeram7_256x256"
TAG_MACRO = "fakeram7_64x256"
FILL_BUS_WIRES = 625
# Each pair sends two 256-bit read buses east.
READ_BUS_WIRES = 512
CUT_STEP_UM = 1.0
PIN_SIDES = [
    ("fill_in_", "south"),
    ("fill_out_", "north"),
    ("bld_", "north"),
    ("ren_", "east"),
    ("lsu_", "east"),
    ("lkp_", "west"),
    ("scan_", "west"),
    # AHB-Lite, hclk and hresetn
    ("h", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size and pin directions of every master."""
    masters = {}
    for path in paths:
        name = None
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                master = {"size": None, "pins": {}, "blocked": set()}
                masters[name] = master
                obstruction = False
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = None
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "LAYER" and obstruction:
                master["blocked"].add(words[1])
            elif words == ["END"]:
                obstruction = False
    return masters


def read_technology(paths):
    """Preferred direction of every routing layer and the names of the fixed vias."""
    directions = {}
    vias = set()
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer and words[1] in ("HORIZONTAL", "VERTICAL"):
                directions[layer] = words[1]
            elif words and words[0] == "VIA" and len(words) >= 2:
                vias.add(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return {"directions": directions, "vias": vias}


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip().startswith("-")]


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [
        (int(x), int(y), int(count), int(step))
        for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    ]

    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.split()
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) if placement else 0,
            "y": int(placement.group(3)) if placement else 0,
            "orient": placement.group(4) if placement else "N",
            "halo": [int(v) for v in halo.groups()] if halo else [0, 0, 0, 0],
        }
    design["components"] = components

    pins = {}
    for entry in statements(section(text, "PINS")):
        name = entry.split()[1]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        pins[name] = {
            "direction": re.search(r"DIRECTION (\S+)", entry).group(1),
            "layers": set(re.findall(r"LAYER (\S+)", entry)),
            "special": "+ SPECIAL" in entry,
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
        }
    design["pins"] = pins

    design["blockages"] = [
        [int(v) for v in box]
        for box in re.findall(r"PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                              section(text, "BLOCKAGES"))
    ]
    # Straps and rails have two points; a via has one point and a via name. DRC fill patches in
    # the via stacks are no straps.
    design["strap_layers"] = set(re.findall(
        r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE (?:STRIPE|RING|FOLLOWPIN) \( [^)]* \) \(", section(text, "SPECIALNETS")))

    nets = {}
    for entry in statements(section(text, "NETS")):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets
    return design


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, name, passed, detail):
        print("%-5s %-22s %s" % ("PASS" if passed else "MISS", name, detail))
        if not passed:
            self.misses += 1


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(checker, settings):
    checker.report("utilization setting", float(settings.get("FLOORPLAN_UTILIZATION", 0)) == UTILIZATION,
                   "FLOORPLAN_UTILIZATION = %s" % settings.get("FLOORPLAN_UTILIZATION"))
    checker.report("outline setting", float(settings.get("FLOORPLAN_ASPECT_RATIO", 0)) == ASPECT_RATIO,
                   "FLOORPLAN_ASPECT_RATIO = %s" % settings.get("FLOORPLAN_ASPECT_RATIO"))
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    layers += (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    checker.report("routing layers", all(layer in SIGNAL_LAYERS for layer in layers)
                   and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                   "signals and pins on %s" % " ".join(sorted(set(str(layer) for layer in layers))))
    checker.report("scan chain setting", settings.get("SCAN_CHAINS") == str(SCAN_CHAINS),
                   "SCAN_CHAINS = %s" % settings.get("SCAN_CHAINS"))
    halos = [float(settings.get(name, 0)) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    checker.report("macro halo setting", min(halos) > 0, "MACRO_ROWS_HALO_X/Y = %g/%g um" % tuple(halos))


def check_outline(checker, design, masters):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    checker.report("outline", abs(width / height - ASPECT_RATIO) < 1e-3,
                   "die %.2f x %.2f um, %.3f : 1, long edges north and south" % (width, height, width / height))

    rows = design["rows"]
    row_levels = sorted({r[1] for r in rows})
    row_height = min(upper - lower for lower, upper in zip(row_levels, row_levels[1:]))
    core = (min(r[0] for r in rows), row_levels[0],
            max(r[0] + r[2] * r[3] for r in rows), row_levels[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = 0
    for component in design["components"].values():
        left, bottom, right, top = box_of(component, masters, units)
        placed_area += (right - left) * (top - bottom)
    utilization = 100.0 * placed_area / core_area
    checker.report("utilization", UTILIZATION - 1 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                   "%.1f%% of the core, cells, taps and macros (%.0f to %.0f%% allowed after repair)"
                   % (utilization, UTILIZATION - 1, UTILIZATION + UTILIZATION_GROWTH))

    # Local density: cell area over row area in square bins that are at least half rows
    bin_size = DENSITY_BIN_UM * units
    row_area = defaultdict(int)
    for x, y, count, step in rows:
        left = x
        while left < x + count * step:
            right = min(x + count * step, (left // bin_size + 1) * bin_size)
            row_area[(left // bin_size, y // bin_size)] += (right - left) * row_height
            left = right
    cell_area = defaultdict(int)
    for component in design["components"].values():
        if masters[component["master"]]["size"][1] * units > row_height * 2:
            continue
        left, bottom, right, top = box_of(component, masters, units)
        cell_area[(left // bin_size, bottom // bin_size)] += (right - left) * (top - bottom)
    densities = [cell_area[key] / area for key, area in row_area.items() if area >= bin_size * bin_size / 2]
    checker.report("local density", max(densities) <= LOCAL_DENSITY,
                   "at most %.0f%% in %d um bins (%.0f%% allowed)"
                   % (100 * max(densities), DENSITY_BIN_UM, 100 * LOCAL_DENSITY))

    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    checker.report("placed", not unplaced, "%d unplaced instances" % len(unplaced))
    short = [r for r in rows if r[2] * r[3] < SHORTEST_ROW_UM * units]
    checker.report("row lengths", not short,
                   "%d rows, %d under %g um" % (len(rows), len(short), SHORTEST_ROW_UM))
    return core


def check_macros(checker, design, masters, core):
    units = design["units"]
    components = design["components"]
    data = sorted((c for c in components.values() if c["master"] == DATA_MACRO), key=lambda c: c["x"])
    tags = sorted((c for c in components.values() if c["master"] == TAG_MACRO), key=lambda c: c["x"])
    checker.report("macro count", len(data) == 4 and len(tags) == 4,
                   "%d data and %d tag macros" % (len(data), len(tags)))
    if len(data) != 4 or len(tags) != 4:
        return None

    fixed = all(c["status"] in ("FIXED", "COVER") for c in data + tags)
    checker.report("macros fixed", fixed, "every macro FIXED")
    flush = all(c["y"] == core[1] for c in data)
    checker.report("data on south edge", flush, "data macros at y = %s um"
                   % sorted(set(c["y"] / units for c in data)))

    columns_ok = True
    gaps_blocked = True
    for column, (data_macro, tag_macro) in enumerate(zip(data, tags)):
        data_box = box_of(data_macro, masters, units)
        tag_box = box_of(tag_macro, masters, units)
        gap = tag_box[1] - data_box[3]
        if tag_macro["x"] != data_macro["x"] or not 0 <= gap <= 2.5 * units:
            columns_ok = False
        if gap > 0:
            gap_box = (data_box[0], data_box[3], data_box[2], tag_box[1])
            covered = any(b[0] <= gap_box[0] and b[1] <= gap_box[1] and b[2] >= gap_box[2] and b[3] >= gap_box[3]
                          for b in design["blockages"])
            gaps_blocked = gaps_blocked and covered
    checker.report("tags above data", columns_ok, "each tag directly above its data macro, same column")
    checker.report("gap blockages", gaps_blocked, "placement blockage over every data to tag gap")

    # The western macro of each pair is mirrored so its pins, on the master's west edge, face east.
    expected = ["FN", "N", "FN", "N"]
    found = [c["orient"] for c in data]
    tag_found = [c["orient"] for c in tags]
    checker.report("macro orientation", found == expected and tag_found == expected,
                   "data %s, tags %s, expected %s" % (" ".join(found), " ".join(tag_found), " ".join(expected)))

    halo_hits = 0
    macros = [box_of(c, masters, units) for c in data + tags]
    keep_outs = [(b[0] - c["halo"][0], b[1] - c["halo"][1], b[2] + c["halo"][2], b[3] + c["halo"][3])
                 for b, c in zip(macros, data + tags)]
    keep_outs += [tuple(b) for b in design["blockages"]]
    for component in components.values():
        if component["master"] in (DATA_MACRO, TAG_MACRO):
            continue
        cell = box_of(component, masters, units)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            halo_hits += 1
    checker.report("keep-outs", halo_hits == 0 and all(max(c["halo"]) > 0 for c in data + tags),
                   "%d cells inside macro halos or placement blockages" % halo_hits)

    # The centre channel lies between the two bank pairs.
    return (box_of(data[1], masters, units)[2], box_of(data[2], masters, units)[0])


def check_pins(checker, design, window):
    die = design["die"]
    units = design["units"]
    tolerance = units
    wrong_side = []
    wrong_layer = []
    outside_window = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layers"] != {SUPPLY_TOP_LAYER}:
                wrong_layer.append(name)
            continue
        if not pin["layers"] <= set(SIGNAL_LAYERS):
            wrong_layer.append(name)
        if pin["location"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["location"]
        distance, side = min(((x - die[0], "west"), (die[2] - x, "east"),
                              (y - die[1], "south"), (die[3] - y, "north")))
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if distance > tolerance or side != expected:
            wrong_side.append(name)
        if name.startswith("fill_") and window and not window[0] <= x <= window[1]:
            outside_window.append(name)
    checker.report("pin sides", not wrong_side,
                   "%d signal pins, %d off their interface's edge%s"
                   % (sum(not p["special"] for p in design["pins"].values()), len(wrong_side),
                      (" (%s)" % ", ".join(wrong_side[:5])) if wrong_side else ""))
    checker.report("pin layers", not wrong_layer,
                   "signal pins on M1 to M7, supply pins on %s; %d wrong" % (SUPPLY_TOP_LAYER, len(wrong_layer)))
    if window:
        checker.report("fill window", not outside_window,
                       "fill pins between %.1f and %.1f um; %d outside"
                       % (window[0] / units, window[1] / units, len(outside_window)))
    checker.report("strap layers", not design["strap_layers"] & set(STRAP_FREE_LAYERS)
                   and SUPPLY_TOP_LAYER in design["strap_layers"],
                   "supply straps on %s" % " ".join(sorted(design["strap_layers"])))


def check_scan(checker, design, masters):
    components = design["components"]
    nets = design["nets"]
    connection = {}
    loads = defaultdict(list)
    driver = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                connection[("PIN", pin)] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            connection[(inst, pin)] = net
            if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def pins_of(inst):
        return masters[components[inst]["master"]]["pins"]

    def is_buffer(inst):
        pins = pins_of(inst)
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1

    def source(net):
        """Driver of a net, looking back through buffers and inverters."""
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN" or not is_buffer(inst):
                return driver[net]
            net = connection.get((inst, next(p for p, d in pins_of(inst).items() if d == "INPUT")))
        return None

    def sinks(net):
        """Loads of a net, looking forward through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            for inst, pin in loads[pending.pop()]:
                if inst != "PIN" and is_buffer(inst):
                    output = next(p for p, d in pins_of(inst).items() if d == "OUTPUT")
                    if (inst, output) in connection:
                        pending.append(connection[(inst, output)])
                else:
                    found.append((inst, pin))
        return found

    def clock_domain(inst):
        """Clock port behind a register, through clock gates and buffers."""
        net = connection.get((inst, "CLK"))
        while net:
            start = source(net)
            if start is None:
                return None
            if start[0] == "PIN":
                return start[1]
            if "GCLK" in pins_of(start[0]):
                net = connection.get((start[0], "CLK"))
            else:
                return None
        return None

    scan_flops = {name for name, c in components.items() if "SI" in masters[c["master"]]["pins"]}
    seen = set()
    chains = []
    broken = []
    for index in range(SCAN_CHAINS):
        net = connection.get(("PIN", "scan_in[%d]" % index))
        members = []
        while net:
            scan_inputs = [inst for inst, pin in sinks(net) if pin == "SI"]
            if len(scan_inputs) != 1:
                break
            inst = scan_inputs[0]
            if inst in seen:
                broken.append("scan_in[%d] loops" % index)
                break
            seen.add(inst)
            members.append(inst)
            net = connection.get((inst, "QN"))
        if not members or ("PIN", "scan_out[%d]" % index) not in sinks(net):
            broken.append("chain %d" % index)
        chains.append(members)

    checker.report("scan chains", not broken and len(chains) == SCAN_CHAINS,
                   "%d chains from scan_in to scan_out, %d broken%s"
                   % (len(chains), len(broken), (" (%s)" % ", ".join(broken[:4])) if broken else ""))
    checker.report("scan coverage", seen == scan_flops,
                   "%d of %d scan flops on a chain" % (len(seen & scan_flops), len(scan_flops)))

    mixed = []
    crossing_ends = []
    lengths = defaultdict(list)
    for index, members in enumerate(chains):
        domains = {clock_domain(inst) for inst in members}
        if len(domains) != 1 or None in domains:
            mixed.append(index)
            continue
        domain = domains.pop()
        lengths[domain].append(len(members))
        start = source(connection.get((members[-1], "D"))) if members else None
        if start and start[0] != "PIN" and start[0] in scan_flops and clock_domain(start[0]) != domain:
            crossing_ends.append(index)
    summary = ", ".join("%s: %d chains of %d to %d" % (d, len(l), min(l), max(l)) for d, l in sorted(lengths.items()))
    checker.report("scan domains", not mixed, "%s; %d chains mix or lose their clock" % (summary, len(mixed)))
    checker.report("scan chain ends", not crossing_ends,
                   "%d chains end on a flop that captures from another clock" % len(crossing_ends))


def macro_columns(design, masters):
    """x extent of each data and tag column, west to east, and the height that the macros span."""
    units = design["units"]
    components = design["components"].values()
    data = sorted((c for c in components if c["master"] == DATA_MACRO), key=lambda c: c["x"])
    tags = sorted((c for c in components if c["master"] == TAG_MACRO), key=lambda c: c["x"])
    columns = []
    for data_macro, tag_macro in zip(data, tags):
        data_box = box_of(data_macro, masters, units)
        tag_box = box_of(tag_macro, masters, units)
        columns.append((min(data_box[0], tag_box[0]), max(data_box[2], tag_box[2])))
    span = (min(box_of(c, masters, units)[1] for c in data), max(box_of(c, masters, units)[3] for c in tags))
    return columns, span


def column_plan(design, masters, core):
    """The floorplan's columns, west to east, as (name, left, right)."""
    columns, _span = macro_columns(design, masters)
    (d0, d1, d2, d3) = columns
    return [
        ("west strip", core[0], d0[0]),
        ("D0 and T0", d0[0], d0[1]),
        ("pair channel 0 and 1", d0[1], d1[0]),
        ("D1 and T1", d1[0], d1[1]),
        ("centre channel", d1[1], d2[0]),
        ("D2 and T2", d2[0], d2[1]),
        ("pair channel 2 and 3", d2[1], d3[0]),
        ("D3 and T3", d3[0], d3[1]),
        ("east region", d3[1], core[2]),
    ]


def report_columns(design, masters, core):
    units = design["units"]
    _columns, span = macro_columns(design, masters)
    plan = column_plan(design, masters, core)

    cell_area = defaultdict(int)
    for component in design["components"].values():
        if component["master"] in (DATA_MACRO, TAG_MACRO):
            continue
        left, bottom, right, top = box_of(component, masters, units)
        centre = ((left + right) // 2, (bottom + top) // 2)
        if not span[0] <= centre[1] < span[1]:
            continue
        for name, column_left, column_right in plan:
            if column_left <= centre[0] < column_right:
                cell_area[name] += (right - left) * (top - bottom)

    print("Columns as built, west to east, in um. Each width runs between the core edges and the")
    print("outlines of the placed macros. Cells is the area of the standard cells, taps included, over")
    print("the area of the column from %.2f to %.2f um, the height that the macro columns span."
          % (span[0] / units, span[1] / units))
    print("    %-22s %8s %8s %8s %7s" % ("column", "from", "to", "width", "cells"))
    for name, left, right in plan:
        fill = 100.0 * cell_area[name] / ((right - left) * (span[1] - span[0]))
        print("    %-22s %8.2f %8.2f %8.2f %6.1f%%" % (name, left / units, right / units, (right - left) / units, fill))
    for name, first, last in (("bank pair 0 and 1", 1, 3), ("bank pair 2 and 3", 5, 7)):
        print("    %-22s %8.2f %8.2f %8.2f" % (name, plan[first][1] / units, plan[last][2] / units,
                                               (plan[last][2] - plan[first][1]) / units))
    print("    %-22s %8.2f %8.2f %8.2f" % ("core", core[0] / units, core[2] / units, (core[2] - core[0]) / units))
    return plan, span


class RoutingError(Exception):
    pass


def def_statements(path, name, optional=False):
    """Statements of one section of a DEF, read line by line."""
    inside = False
    statement = []
    for line in open(path):
        if not inside:
            inside = line.startswith(name + " ")
            continue
        if line.startswith("END " + name):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if inside:
        raise RoutingError("%s: section %s has no end" % (path, name))
    if not optional:
        raise RoutingError("%s: no section %s" % (path, name))


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_wiring(tokens, start, vias, segments):
    """Straight segments of one net's wiring from tokens[start], up to the next property."""
    position = start
    while position < len(tokens) and tokens[position] != "+":
        layer = tokens[position]
        position += 1
        point = None
        after_via = False
        while position < len(tokens) and tokens[position] not in ("+", "NEW"):
            token = tokens[position]
            if token == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise RoutingError("point ( %s )" % " ".join(values))
                new = tuple(int(values[i]) if values[i] != "*" else point[i] for i in (0, 1))
                if point is not None:
                    if after_via:
                        raise RoutingError("wire continues after a via on %s" % layer)
                    if new[0] != point[0] and new[1] != point[1]:
                        raise RoutingError("diagonal wire on %s" % layer)
                    if new != point:
                        segments.append((layer, point, new))
                point = new
                position = closing + 1
            elif token == "RECT":
                position = tokens.index(")", position) + 1
            elif token == "VIRTUAL":
                closing = tokens.index(")", position)
                point = (int(tokens[position + 2]), int(tokens[position + 3]))
                position = closing + 1
            elif token in ("TAPER", "NEW"):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token in vias:
                after_via = True
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
            else:
                raise RoutingError("unread token '%s' on %s" % (token, layer))
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
    return position


def read_routing(path, technology):
    """Macros, tracks and straight wire segments of a routed DEF."""
    routing = {"macros": set(), "tracks": defaultdict(set), "nets": {}}
    with open(path) as header:
        for line in header:
            if line.startswith("UNITS DISTANCE MICRONS"):
                routing["units"] = int(line.split()[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                if words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise RoutingError("%s: unread line %s" % (path, line.strip()))
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[8:-1]:
                    routing["tracks"][(layer, words[1])].update(range(start, start + count * step, step))
            elif line.startswith("COMPONENTS"):
                break
    if "units" not in routing:
        raise RoutingError("%s: no UNITS line" % path)

    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if words[2] in (DATA_MACRO, TAG_MACRO):
            placement = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if not placement:
                raise RoutingError("%s: macro %s is not placed" % (path, words[1]))
            routing["macros"].add((words[2], int(placement.group(1)), int(placement.group(2)), placement.group(3)))

    vias = set(technology["vias"])
    for statement in def_statements(path, "VIAS", optional=True):
        vias.add(statement.split()[1])

    for statement in def_statements(path, "NETS"):
        tokens = statement.replace(";", " ").split()
        name = tokens[1]
        position = 2
        terminals = []
        while position < len(tokens) and tokens[position] == "(":
            closing = tokens.index(")", position)
            terminals.append(tuple(tokens[position + 1:closing]))
            position = closing + 1
        segments = []
        while position < len(tokens):
            if tokens[position] != "+":
                raise RoutingError("net %s: unread token '%s'" % (name, tokens[position]))
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                try:
                    position = parse_wiring(tokens, position, vias, segments)
                except (RoutingError, ValueError, IndexError) as problem:
                    raise RoutingError("net %s: %s" % (name, problem))
            else:
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
        # The stage registers' clock, enable and scan-enable nets are no part of the bus.
        fill_bus = any(inst == "PIN" and pin.startswith("fill_")
                       or inst.startswith("u_fill_stage.") and pin in ("D", "Q", "QN")
                       for inst, pin, *_ in terminals)
        routing["nets"][name] = {"segments": segments, "fill_bus": fill_bus}
    return routing


def line_crossings(routing, vertical, across, along):
    """Wires and nets that cross lines CUT_STEP_UM apart.

    For vertical wires the lines are horizontal, reach from across[0] to across[1] in x, and are
    placed from along[0] to along[1] in y. For horizontal wires x and y change places.
    """
    step = round(CUT_STEP_UM * routing["units"])
    count = int((along[1] - along[0]) // step)
    lines = [along[0] + step // 2 + index * step for index in range(count)]
    wires = defaultdict(lambda: [0] * count)
    nets = [0] * count
    fill_nets = [0] * count
    for net in routing["nets"].values():
        crossed = set()
        for layer, first, second in net["segments"]:
            if vertical:
                if first[0] != second[0] or not across[0] <= first[0] <= across[1]:
                    continue
                low, high = sorted((first[1], second[1]))
            else:
                if first[1] != second[1] or not across[0] <= first[1] <= across[1]:
                    continue
                low, high = sorted((first[0], second[0]))
            lowest = max(0, (low - along[0] - step // 2) // step + 1)
            highest = min(count - 1, -((along[0] + step // 2 - high) // step) - 1)
            for index in range(lowest, highest + 1):
                wires[layer][index] += 1
                crossed.add(index)
        for index in crossed:
            nets[index] += 1
            if net["fill_bus"]:
                fill_nets[index] += 1
    return lines, wires, nets, fill_nets


def report_channel_wires(routing, technology, settings, masters, plan, span):
    units = routing["units"]
    signal = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings.get("MIN_ROUTING_LAYER", "M1")):
                           SIGNAL_LAYERS.index(settings.get("MAX_ROUTING_LAYER", "M7")) + 1]
    blocked = masters[DATA_MACRO]["blocked"] | masters[TAG_MACRO]["blocked"]
    regions = [
        ("pair channel 0 and 1", True, plan[2], None),
        ("centre channel", True, plan[4], FILL_BUS_WIRES),
        ("pair channel 2 and 3", True, plan[6], None),
        ("over D1 and T1", False, plan[3], READ_BUS_WIRES),
        ("over D2 and T2", False, plan[5], READ_BUS_WIRES),
        ("over D3 and T3", False, plan[7], 2 * READ_BUS_WIRES),
    ]
    print("Wires through the channels, from the routed DEF. A wire is a straight routed segment of a")
    print("signal or clock net that crosses a line drawn across a channel (south to north wires) or")
    print("across a macro column (west to east wires). The lines lie %g um apart, between %.2f and"
          % (CUT_STEP_UM, span[0] / units))
    print("%.2f um for a channel and over the whole width of a column. Nets gives the fewest and the"
          % (span[1] / units))
    print("most nets that cross one line, and the layers give the wires on the busiest line against")
    print("the tracks in their direction inside the channel, or over the macros on the layers that")
    print("they leave free. Planned is the fill bus in the centre channel and the read buses over")
    print("each macro column.")
    for name, vertical, (_name, left, right), planned in regions:
        if vertical:
            across, along, direction, axis = (left, right), span, "VERTICAL", "X"
        else:
            across, along, direction, axis = span, (left, right), "HORIZONTAL", "Y"
        lines, wires, nets, fill_nets = line_crossings(routing, vertical, across, along)
        busiest = max(range(len(lines)), key=lambda index: nets[index])
        layers = []
        for layer in signal:
            tracks = sum(across[0] <= t <= across[1] for t in routing["tracks"].get((layer, axis), ()))
            offered = technology["directions"].get(layer) == direction and not (not vertical and layer in blocked)
            used = wires[layer][busiest] if layer in wires else 0
            if offered and tracks:
                layers.append("%s %d of %d tracks (%.1f%%)" % (layer, used, tracks, 100.0 * used / tracks))
            elif offered:
                layers.append("%s %d, no tracks" % (layer, used))
            elif used and layer in blocked and not vertical:
                layers.append("%s %d on a layer that the macros block" % (layer, used))
            elif used:
                layers.append("%s %d against its direction" % (layer, used))
        for layer in sorted(set(wires) - set(signal)):
            if wires[layer][busiest]:
                layers.append("%s %d outside the signal layers" % (layer, wires[layer][busiest]))
        text = "nets %d to %d, most at %s = %.2f" % (min(nets), max(nets), "y" if vertical else "x",
                                                      lines[busiest] / units)
        if name == "centre channel":
            text += "; fill bus %d to %d, planned %d" % (min(fill_nets), max(fill_nets), planned)
        elif planned:
            text += "; planned %d" % planned
        print("    %-22s %s" % (name, text))
        print("    %-22s %s" % ("", ", ".join(layers)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--routed-def", help="routed DEF of the same floorplan, for the wires through the channels")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        sys.exit("No LEF for %s" % ", ".join(missing))

    checker = Checker()
    check_settings(checker, settings)
    core = check_outline(checker, design, masters)
    window = check_macros(checker, design, masters, core)
    check_pins(checker, design, window)
    check_scan(checker, design, masters)

    # Figures, no items
    columns = report_columns(design, masters, core) if window else None
    problem = None
    if args.routed_def:
        technology = read_technology(args.lef)
        placed = {(c["master"], c["x"], c["y"], c["orient"]) for c in design["components"].values()
                  if c["master"] in (DATA_MACRO, TAG_MACRO)}
        try:
            routing = read_routing(args.routed_def, technology)
        except (RoutingError, OSError) as error:
            problem = "routed DEF unread: %s" % error
        else:
            if not columns:
                problem = "no macro columns to count wires in"
            elif routing["units"] != design["units"]:
                problem = "the routed DEF has %d units per um, the placed DEF %d" % (routing["units"], design["units"])
            elif routing["macros"] != placed:
                problem = "the routed DEF's macros are not those of the placed DEF"
            else:
                report_channel_wires(routing, technology, settings, masters, *columns)
        if problem:
            print("FIGURES FAIL: %s" % problem)
    print("%d misses" % checker.misses)
    return 1 if checker.misses or problem else 0


if __name__ == "__main__":
    sys.exit(main())
