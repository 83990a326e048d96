#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or final DEF."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP", "PAD", "COVER"}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_classes(lef_paths):
    classes = {}
    for path in lef_paths:
        master = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                elif words[0] == "CLASS" and master and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return classes


def read_components(def_path):
    declared = None
    masters = []
    inside = False
    statement = ""
    with open_text(def_path) as design:
        for line in design:
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise ValueError(f"unreadable component: {statement.strip()[:120]}")
                masters.append(words[2])
                statement = ""
        else:
            if inside:
                raise ValueError("COMPONENTS has no END")
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--max-pct", type=float, required=True, help="largest SLVT share allowed")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lef)
        masters = read_components(Path(arguments.def_path))
    except (OSError, ValueError) as problem:
        print(f"VT FAIL: {problem}")
        return 1

    # Tap, fill and decap cells and the macros carry no logic, so they are left out.
    counts = Counter()
    skipped = Counter()
    unknown = set()
    for master in masters:
        cell_class = classes.get(master)
        if cell_class is None:
            unknown.add(master)
            continue
        if cell_class in PHYSICAL_CLASSES:
            skipped[cell_class] += 1
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not suffix:
            unknown.add(master)
            continue
        counts[FLAVOURS[suffix.group(1)]] += 1

    if unknown:
        print(f"VT FAIL: {len(unknown)} masters without a LEF class or flavour: "
              + " ".join(sorted(unknown)[:10]))
        return 1
    total = sum(counts.values())
    if total == 0:
        print("VT FAIL: no standard cells in the DEF")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    print(f"{'total':8} {total:8d}   (not counted: "
          + ", ".join(f"{count} {name.lower()}" for name, count in sorted(skipped.items())) + ")")

    share = 100.0 * counts["SLVT"] / total
    if share > arguments.max_pct:
        print(f"VT FAIL: SLVT share {share:.2f}% is over {arguments.max_pct:g}%")
        return 1
    print(f"VT PASS: SLVT share {share:.2f}% (limit {arguments.max_pct:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
