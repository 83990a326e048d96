#!/usr/bin/env python3
"""Short timing and congestion excerpts of a finished run, for its record."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

GROUPS = [
    ("registers_to_registers", "register to register"),
    ("inputs_to_registers", "inputs to registers"),
    ("registers_to_outputs", "registers to outputs"),
    ("into_srams", "into the SRAMs"),
    ("out_of_srams", "out of the SRAMs"),
]
RESET_GROUPS = [
    ("core_reset", "core reset synchronizer to any load"),
    ("fill_gate_enable", "core reset synchronizer to the fill stage 2 clock gate enable"),
]
SRAM_FIELDS = ["address_setup", "data_setup", "input_hold", "read_setup", "read_hold"]

POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class ExcerptError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ExcerptError(f"missing or empty input {path}")
    return path


def only_match(pattern):
    found = sorted(glob.glob(pattern, recursive=True))
    if len(found) != 1:
        raise ExcerptError(f"{len(found)} files match {pattern}, expected one")
    return found[0]


def signoff_libraries(sta_script):
    """The Liberty files that the sign-off session read, in its order."""
    text = open(need(sta_script)).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise ExcerptError(f"{sta_script}: no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        raise ExcerptError(f"{sta_script}: empty library list")
    for library in libraries:
        need(library)
    return libraries


def report_worst(path, unit_ps=1000.0):
    """Worst slack in a sign-off path report, which is written in ns."""
    slacks = [float(match.group(1)) * unit_ps
              for match in map(SLACK_LINE.match, open(need(path)).read().splitlines()) if match]
    if not slacks:
        raise ExcerptError(f"{path}: no slack")
    return min(slacks)


def parse_paths(text):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        path = {"start": lines[0].split()[1], "points": [[], []], "edges": [None, None]}
        section = 0
        for line in lines[1:]:
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line[len("Path Group: "):].strip()
            elif (match := TIME_LINE.match(line)) and section < 2:
                path[match.group(2)] = float(match.group(1))
                section += 1
            elif (match := SLACK_LINE.match(line)):
                path["slack"] = float(match.group(1))
            elif section < 2 and (match := EDGE.match(line)):
                path["edges"][section] = (match.group(3), float(match.group(2)))
            elif section < 2 and (match := POINT.match(line)):
                path["points"][section].append(
                    (float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
        missing = [key for key in ("end", "group", "arrival", "required", "slack") if key not in path]
        if missing:
            raise ExcerptError(f"path from {path['start']}: no {', '.join(missing)}")
        paths.append(path)
    return paths


def belongs(pin, name):
    return pin == name or pin.startswith(name + "/")


def describe(path, stage_count):
    arrival_points, required_points = path["points"]
    launch = next((index for index, point in enumerate(arrival_points) if belongs(point[2], path["start"])), None)
    if launch is None:
        raise ExcerptError(f"path from {path['start']}: start point not in the report")
    if path["edges"][0]:
        launch_clock, launch_edge = path["edges"][0]
        start_at = arrival_points[launch][1] - launch_edge
        lines = [f"  from  {path['start']}  ({launch_clock}, {start_at:.2f} after the edge)"]
    else:
        # A set_max_delay -ignore_clock_latency path starts at time zero, with no clock edge.
        lines = [f"  from  {path['start']}  (no launch clock)"]
    end_pin = arrival_points[-1][2] if arrival_points and belongs(arrival_points[-1][2], path["end"]) else path["end"]
    capture = [point for point in required_points if belongs(point[2], path["end"])]
    if capture and path["edges"][1]:
        capture_clock, capture_edge = path["edges"][1]
        lines.append(f"  to    {end_pin}  ({capture_clock}, clock pin {capture[-1][1] - capture_edge:.2f}"
                     " after the edge)")
    else:
        lines.append(f"  to    {end_pin}")
    lines.append(f"  slack {path['slack']:.2f}   required {path['required']:.2f}   arrival {path['arrival']:.2f}"
                 f"   (path group {path['group']})")
    stages = sorted(arrival_points[launch + 1:], key=lambda point: -point[0])[:stage_count]
    if not stages:
        raise ExcerptError(f"path from {path['start']}: no stages")
    lines.append("  largest stages:")
    for delay, _time, pin, cell in stages:
        lines.append(f"    {delay:8.2f}  {pin} ({cell})")
    return lines


def parse_session(log):
    text = open(log).read()
    if "EXCERPT done" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise ExcerptError(f"{log}: the timing session did not finish\n{tail}")
    result = {"groups": {}, "srams": {}}
    for side in ("max", "min"):
        match = re.search(rf"^worst slack {side} (-?[\d.]+)", text, re.MULTILINE)
        if not match:
            raise ExcerptError(f"{log}: no worst {side} slack")
        result[side] = float(match.group(1))
    for side, name, body in re.findall(r"^EXCERPT begin (\w+) (\w+)\n(.*?)^EXCERPT end", text, re.MULTILINE | re.DOTALL):
        paths = parse_paths(body)
        if not paths:
            raise ExcerptError(f"{log}: no path in group {name}")
        result["groups"][(side, name)] = paths
    match = re.search(r"^EXCERPT register_mean (\d+) (-?[\d.]+)", text, re.MULTILINE)
    if match:
        result["registers"] = (int(match.group(1)), float(match.group(2)))
    for line in re.findall(r"^EXCERPT sram (.*)$", text, re.MULTILINE):
        words = line.split()
        record = {"lead": float(words[2])}
        for index, field in enumerate(SRAM_FIELDS):
            label, slack, pin = words[3 + 3 * index: 6 + 3 * index]
            if label != field or slack == "none":
                raise ExcerptError(f"{log}: {words[0]} has no {field} path")
            record[field] = (float(slack), pin)
        result["srams"][words[0]] = record
    return result


def congestion(route_log, marker_report):
    """The router's final congestion table, the wire length and the congestion markers left."""
    lines = open(need(route_log)).read().splitlines()
    start = next((index for index, line in enumerate(lines) if "Final congestion report" in line), None)
    if start is None:
        raise ExcerptError(f"{route_log}: no final congestion report")
    table = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        table.append(line.rstrip())
    layers = [line for line in table if re.match(r"^(M\d+|Total)\s+\d+", line)]
    if not any(line.startswith("Total") for line in layers) or len(layers) < 2:
        raise ExcerptError(f"{route_log}: congestion table without layers or total")
    length = re.search(r"Total wirelength: (\d+) um", "\n".join(lines[start:]))
    if not length:
        raise ExcerptError(f"{route_log}: no total wire length after the congestion report")
    markers = open(marker_report).read().count("violation type:") if os.path.isfile(marker_report) else None
    if markers is None:
        raise ExcerptError(f"missing {marker_report}")
    return table, int(length.group(1)), markers


def lead_window(srams):
    """Lead bounds at one corner. Each ps of lead moves the SRAM clock earlier against the
    registers, so it adds to input hold and read setup and takes from input setup and read hold."""
    bounds = {"input_hold": [], "read_setup": [], "input_setup": [], "read_hold": []}
    for name, record in srams.items():
        lead = record["lead"]
        bounds["input_hold"].append((lead - record["input_hold"][0], name))
        bounds["read_setup"].append((lead - record["read_setup"][0], name))
        setup = min(record["address_setup"][0], record["data_setup"][0])
        bounds["input_setup"].append((lead + setup, name))
        bounds["read_hold"].append((lead + record["read_hold"][0], name))
    lower = max(max(bounds["input_hold"]), max(bounds["read_setup"]))
    upper = min(min(bounds["input_setup"]), min(bounds["read_hold"]))
    return bounds, lower, upper


def run_session(arguments, corner, libraries, spef, setup, hold, sram):
    log = os.path.join(arguments.work, f"{corner}.log")
    environment = dict(
        os.environ,
        EXCERPT_LIBS=" ".join(libraries),
        EXCERPT_NETLIST=os.path.join(arguments.signoff, "layout", "final.v"),
        EXCERPT_TOP=arguments.top,
        EXCERPT_SDC=os.path.join(arguments.signoff, "timing", arguments.mode, corner, "effective.sdc"),
        EXCERPT_SPEF=spef,
        EXCERPT_CORNER=corner,
        EXCERPT_SETUP=str(int(setup)),
        EXCERPT_HOLD=str(int(hold)),
        EXCERPT_SRAM=str(int(sram)),
        EXCERPT_MACRO_CELLS=arguments.macro_cells,
        EXCERPT_MACRO_CLOCK=arguments.macro_clock,
        EXCERPT_MACRO_DATA=arguments.macro_data,
    )
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_excerpts.tcl")
    with open(log, "w") as output:
        try:
            subprocess.run([arguments.sta, "-no_splash", "-threads", str(arguments.threads), "-exit", script],
                           env=environment, stdout=output, stderr=subprocess.STDOUT,
                           timeout=arguments.timeout, check=False)
        except subprocess.TimeoutExpired:
            raise ExcerptError(f"{corner}: the timing session ran past {arguments.timeout} s")
    return corner, parse_session(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a finished sign-off run")
    parser.add_argument("--layout", required=True, help="layout work folder, with logs/ and reports/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="folder for the timing sessions' logs (default: OUT.work)")
    parser.add_argument("--title", default="", help="run name for the first line")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", default="razgrad_uoc")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--sram-corners", nargs="*", default=[],
                        help="also read the SRAM pin slacks and the clock lead window at these corners")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics for a corner that the run wrote no SPEF of its own for")
    parser.add_argument("--macro-cells", default="fakeram*")
    parser.add_argument("--macro-clock", default="clk")
    parser.add_argument("--macro-data", default="wd_in*")
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--tolerance-ps", type=float, default=0.5,
                        help="largest difference to the sign-off reports' worst slack")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.work = arguments.work or arguments.out + ".work"

    try:
        overrides = {}
        for item in arguments.spef:
            corner, _, path = item.partition("=")
            if not path:
                raise ExcerptError(f"--spef {item}: expected CORNER=FILE")
            overrides[corner] = path

        # Inputs
        need(os.path.join(arguments.signoff, "layout", "final.v"))
        corners = sorted({arguments.setup_corner, arguments.hold_corner, *arguments.sram_corners})
        plans = []
        for corner in corners:
            timing = os.path.join(arguments.signoff, "timing", arguments.mode, corner)
            need(os.path.join(timing, "effective.sdc"))
            libraries = signoff_libraries(os.path.join(timing, "sta.tcl"))
            spef = need(overrides.get(corner, os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")))
            plans.append((corner, libraries, spef, corner == arguments.setup_corner,
                          corner == arguments.hold_corner, corner in arguments.sram_corners))
        signoff_setup = report_worst(os.path.join(arguments.signoff, "timing", arguments.mode,
                                                  arguments.setup_corner, "setup.rpt"))
        signoff_hold = report_worst(os.path.join(arguments.signoff, "timing", arguments.mode,
                                                 arguments.hold_corner, "hold.rpt"))
        route_log = only_match(os.path.join(arguments.layout, "logs", "**", "5_1_grt.log"))
        marker_report = only_match(os.path.join(arguments.layout, "reports", "**", "congestion.rpt"))
        table, wire_length, markers = congestion(route_log, marker_report)

        # Timing sessions, at most --jobs at once
        os.makedirs(arguments.work, exist_ok=True)
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_session, arguments, *plan) for plan in plans]
            for future in concurrent.futures.as_completed(futures):
                corner, result = future.result()
                sessions[corner] = result

        # The session must read the design as sign-off did.
        setup_session = sessions[arguments.setup_corner]
        hold_session = sessions[arguments.hold_corner]
        for label, ours, theirs in (("setup", setup_session["max"], signoff_setup),
                                    ("hold", hold_session["min"], signoff_hold)):
            if abs(ours - theirs) > arguments.tolerance_ps:
                raise ExcerptError(f"worst {label} slack {ours:.2f} ps here, {theirs:.2f} ps in the sign-off report")
        for key, _title in GROUPS:
            if ("max", key) not in setup_session["groups"]:
                raise ExcerptError(f"{arguments.setup_corner}: no setup excerpt for {key}")
        if ("min", "all_paths") not in hold_session["groups"]:
            raise ExcerptError(f"{arguments.hold_corner}: no hold excerpt")
        for key, _title in RESET_GROUPS:
            if ("max", key) not in setup_session["groups"]:
                raise ExcerptError(f"{arguments.setup_corner}: no setup excerpt for {key}")
            if ("min", key) not in hold_session["groups"]:
                raise ExcerptError(f"{arguments.hold_corner}: no hold excerpt for {key}")
        for corner in arguments.sram_corners:
            if not sessions[corner]["srams"]:
                raise ExcerptError(f"{corner}: no SRAM pin slacks")
    except ExcerptError as problem:
        print(f"EXCERPTS FAIL: {problem}")
        return 1

    # Excerpts
    out = []
    title = f"Timing and congestion excerpts{', ' + arguments.title if arguments.title else ''}"
    out += [title, "=" * len(title), ""]
    out.append(f"Mode {arguments.mode}, sign-off netlist, constraints and parasitics, times in ps. Worst slack read")
    out.append(f"here against the sign-off reports: setup {setup_session['max']:.2f} ({signoff_setup:.2f}) at "
               f"{arguments.setup_corner}, hold {hold_session['min']:.2f} ({signoff_hold:.2f}) at {arguments.hold_corner}.")
    out.append("")
    heading = f"Worst setup path of each group at {arguments.setup_corner}"
    out += [heading, "-" * len(heading), ""]
    for key, name in GROUPS:
        paths = sorted(setup_session["groups"][("max", key)], key=lambda path: path["slack"])
        out.append(name)
        out += describe(paths[0], arguments.stages)
        others = ", ".join(f"{path['group']} {path['slack']:.2f}" for path in paths[1:])
        if others:
            out.append(f"  other path groups: {others}")
        out.append("")
    heading = f"Worst hold path at {arguments.hold_corner}"
    out += [heading, "-" * len(heading), ""]
    paths = sorted(hold_session["groups"][("min", "all_paths")], key=lambda path: path["slack"])
    out += describe(paths[0], arguments.stages)
    others = ", ".join(f"{path['group']} {path['slack']:.2f}" for path in paths[1:])
    if others:
        out.append(f"  other path groups: {others}")
    out.append("")
    heading = f"Core reset paths, setup at {arguments.setup_corner} and hold at {arguments.hold_corner}"
    out += [heading, "-" * len(heading), ""]
    for key, name in RESET_GROUPS:
        for side, session, check in (("max", setup_session, "setup"), ("min", hold_session, "hold")):
            paths = sorted(session["groups"][(side, key)], key=lambda path: path["slack"])
            out.append(f"{name}, {check}")
            out += describe(paths[0], arguments.stages)
        out.append("")
    heading = "Global route congestion"
    out += [heading, "-" * len(heading), ""]
    out += ["  " + line for line in table]
    out.append(f"  wire length {wire_length} um, {markers} congestion markers left")
    out.append("")

    if arguments.sram_corners:
        heading = "SRAM clock lead bounds"
        out += [heading, "-" * len(heading), ""]
        out.append("  Lead of each SRAM clock pin over the mean late register arrival, and the worst slack")
        out.append("  of its pins: setup to address and control, setup to write data, hold at the inputs,")
        out.append("  setup and hold of the read paths.")
        out.append("")
        out.append(f"  {'corner':6} {'SRAM':34} {'lead':>7} {'addr':>8} {'data':>8} {'hold':>8} {'read':>8} {'rhold':>8}")
        for corner in arguments.sram_corners:
            for name, record in sorted(sessions[corner]["srams"].items()):
                values = "".join(f" {record[field][0]:8.2f}" for field in SRAM_FIELDS)
                out.append(f"  {corner:6} {name:34} {record['lead']:7.2f}{values}")
        out.append("")
        out.append(f"  {'corner':6} {'hold':>18} {'read setup':>18} {'input setup':>18} {'read hold':>18}"
                   f" {'window':>16}")
        for corner in arguments.sram_corners:
            bounds, lower, upper = lead_window(sessions[corner]["srams"])
            cells = [max(bounds["input_hold"]), max(bounds["read_setup"]),
                     min(bounds["input_setup"]), min(bounds["read_hold"])]
            text = "".join(f" {value:8.2f} {short_name(name):>9}" for value, name in cells)
            out.append(f"  {corner:6}{text} {lower[0]:7.2f} to {upper[0]:.2f}")
        out.append("")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(out))
    print("\n".join(out))
    print(f"EXCERPTS PASS: {arguments.out}")
    return 0


def short_name(macro):
    """g_bank[2].u_bank.tag_array.macro as 2 tag."""
    match = re.search(r"\[(\d+)\]\.u_bank\.(\w+?)_array", macro)
    return f"{match.group(1)} {match.group(2)}" if match else macro[-9:]


if __name__ == "__main__":
    sys.exit(main())
