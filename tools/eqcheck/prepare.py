#!/usr/bin/env python3
"""Lay out an equivalence job: inputs one folder below the job, and the job file from a template."""

import argparse
import os
import re
import shutil
import sys


def remove_ports(text, ports):
    """Turn output ports of the top into plain wires, so the netlist matches a reference without them."""
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, 1)
        if count != 1:
            sys.exit(f"prepare.py: no output declaration of {port} in the netlist")
        header_end = text.index(");")
        header = re.sub(r",\s*" + re.escape(port) + r"\b", "", text[:header_end], count=1)
        text = header + text[header_end:]
    return text


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True, help="job file with the claim and budgets")
    parser.add_argument("--job-dir", required=True, help="folder of the job; its inputs go into in/")
    parser.add_argument("--reference", required=True, help="reference netlist of the RTL, with its .boxes beside it")
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--hints", help="folder of synthesis stages that guides the search")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file; repeat for each")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to take off the netlist")
    args = parser.parse_args()

    # The checker refuses paths through symbolic links, so everything goes by its real path.
    job_dir = os.path.realpath(args.job_dir)
    inputs = os.path.join(job_dir, "in")
    shutil.rmtree(job_dir, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(args.netlist) as source:
        netlist = source.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(remove_ports(netlist, args.remove_port))
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    libraries = [os.path.realpath(path) for path in args.lib]
    for path in libraries:
        if not os.path.isfile(path):
            sys.exit(f"prepare.py: no Liberty file {path}")

    with open(args.template) as template:
        settings = template.read().rstrip("\n")
    lines = [
        settings,
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "liberty_files: " + quoted_list(libraries),
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        lines.append("hints: " + quoted_list(hints))
    with open(os.path.join(job_dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
