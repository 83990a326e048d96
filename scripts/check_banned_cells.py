#!/usr/bin/env python3
"""Check that a layout uses none of the cells that the late kit update bans."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_banned(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            names.add(line.split("\t")[0].strip())
    return names


def read_components(path):
    """Instance and master of every component of a DEF."""
    components = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return components
        if inside:
            found = COMPONENT.match(line)
            if found:
                components.append((found.group(1), found.group(2)))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the updated kit")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        components = read_components(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"BANNED FAIL: {error}")
        return 1
    if not banned or not components:
        print("BANNED FAIL: empty ban list or layout")
        return 1

    found = Counter(master for name, master in components if master in banned)
    for master, count in sorted(found.items()):
        print(f"  {master:32s} {count}")
    if found:
        print(f"BANNED FAIL: {sum(found.values())} instances of {len(found)} banned cells")
        return 1
    print(f"BANNED PASS: none of the {len(banned)} banned cells among {len(components)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
