#!/usr/bin/env python3
"""Escape the brackets of flattened names in a DEF, as OpenROAD writes them."""

import argparse
import re

# A flattened name such as g_bank[0].u_bank._01032_ came from an escaped Verilog identifier, so
# its brackets are part of the name and OpenROAD keeps them as \[ and \]. Only the nets of the
# ports are real bus bits. Left plain, the parasitics that OpenROAD extracts from such a layout
# no longer find these instances and nets when they are read back.
UNESCAPED = re.compile(r"(?<!\\)([\[\]])")
HEAD = re.compile(r"^(\s*-\s+)(\S+)")
CONNECTION = re.compile(r"(\(\s+)(\S+)(\s+\S+\s+\))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    ports = set()
    section = None
    for line in lines:
        words = line.split()
        if words and words[0] in ("PINS", "END") and len(words) > 1:
            section = words[0] == "PINS" or None
        elif section and words[:1] == ["-"]:
            ports.add(words[1])
            if "NET" in words:
                ports.add(words[words.index("NET") + 1])

    def escape(name):
        return name if name in ports else UNESCAPED.sub(r"\\\1", name)

    # Instance and net names are escaped; pin names such as rd_out[0] of a macro are bus bits.
    def escape_head(match):
        return match.group(1) + escape(match.group(2))

    def escape_connection(match):
        instance = match.group(2)
        if instance in ("PIN", "*"):
            return match.group(0)
        return match.group(1) + escape(instance) + match.group(3)

    renamed = 0
    section = None
    with open(args.target, "w") as target:
        for line in lines:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS", "REGIONS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section and "[" in line:
                new_line = HEAD.sub(escape_head, line)
                if section != "COMPONENTS":
                    new_line = CONNECTION.sub(escape_connection, new_line)
                renamed += new_line != line
                line = new_line
            target.write(line)
    print(f"{args.target}: {renamed} lines with flattened names escaped, {len(ports)} port names kept")


if __name__ == "__main__":
    main()
