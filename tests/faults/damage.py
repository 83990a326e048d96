"""Plant one known fault in a built file, for the fault entries of the sign-off configurations.

Each damaged file is written beside the original and then put in its place, so a link in the
build folder is replaced and never written through.
"""

import argparse
import os
import re
import sys


def replace(path, text):
    mode = "wb" if isinstance(text, bytes) else "w"
    with open(path + ".damaged", mode) as file:
        file.write(text)
    os.replace(path + ".damaged", path)


def section_bounds(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    return start.end(), end.start()


def move_pin(arguments):
    """A port pin placed on the west edge instead of its own."""
    text = open(arguments.def_path).read()
    start, end = section_bounds(text, "PINS")
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\w+)" %
                         re.escape(arguments.pin), re.S)
    pins, count = pattern.subn(lambda match: match.group(1) + "0" + match.group(3) + "E",
                               text[start:end], count=1)
    if count != 1:
        sys.exit(f"no pin {arguments.pin}")
    replace(arguments.def_path, text[:start] + pins + text[end:])


def swap_flavour(arguments):
    """Every RVT cell swapped for its SLVT twin."""
    text = open(arguments.def_path).read()
    start, end = section_bounds(text, "COMPONENTS")
    cells, count = re.subn(r"(_ASAP7_75t_)R\b", r"\1SL", text[start:end])
    print(f"{count} cells swapped")
    replace(arguments.def_path, text[:start] + cells + text[end:])


def disconnect(arguments):
    """The pin of the first instance of a master taken off its net."""
    text = open(arguments.def_path).read()
    start, end = section_bounds(text, "COMPONENTS")
    match = re.search(r"^\s*- (\S+) %s\b" % re.escape(arguments.master), text[start:end], re.M)
    if not match:
        sys.exit(f"no instance of {arguments.master}")
    instance = match.group(1)
    start, end = section_bounds(text, "NETS")
    nets, count = re.subn(r" \( %s %s \)" % (re.escape(instance), arguments.pin), "", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{instance}/{arguments.pin} is on no net")
    print(f"{instance}/{arguments.pin} disconnected")
    replace(arguments.def_path, text[:start] + nets + text[end:])


def swap_driver(arguments):
    """The cell that drives a given sink pin swapped for another master."""
    text = open(arguments.def_path).read()
    instance, pin = arguments.sink.split("/")
    start, end = section_bounds(text, "NETS")
    # The hand-off DEF escapes the brackets of flattened names.
    sinks = ["( %s %s )" % (name, pin) for name in (instance, re.sub(r"([\[\]])", r"\\\1", instance))]
    for entry in text[start:end].split(";"):
        if any(sink in entry for sink in sinks):
            drivers = [name for name, terminal in re.findall(r"\( (\S+) (\S+) \)", entry) if terminal == "Y"]
            break
    else:
        sys.exit(f"{arguments.sink} is on no net")
    if len(drivers) != 1:
        sys.exit(f"{arguments.sink}: drivers {drivers}")
    start, end = section_bounds(text, "COMPONENTS")
    cells, count = re.subn(r"^(\s*- %s )\S+" % re.escape(drivers[0]), r"\g<1>" + arguments.master,
                           text[start:end], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no component {drivers[0]}")
    print(f"{drivers[0]} is now {arguments.master}")
    replace(arguments.def_path, text[:start] + cells + text[end:])


def drop_row(arguments):
    """One changed instance left out of the ECO's report."""
    lines = open(arguments.file).read().splitlines(keepends=True)
    print(f"dropped: {lines[arguments.line].strip()}")
    replace(arguments.file, "".join(lines[:arguments.line] + lines[arguments.line + 1:]))


def drop_lines(arguments):
    """Lines that match a pattern taken out of a text view."""
    lines = open(arguments.file).read().splitlines(keepends=True)
    kept = [line for line in lines if not re.search(arguments.pattern, line)]
    if len(kept) == len(lines):
        sys.exit(f"no line of {arguments.file} matches {arguments.pattern}")
    print(f"{len(lines) - len(kept)} lines dropped")
    replace(arguments.file, "".join(kept))


def drop_net(arguments):
    """The parasitics of the first net with a driver and a load taken out of a SPEF."""
    text = open(arguments.spef).read()
    for block in re.finditer(r"^\*D_NET .*?^\*END\s*$", text, re.M | re.S):
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(?:CAP|RES|END)", block.group(0), re.M | re.S)
        if connections and len(re.findall(r"^\*[IP] ", connections.group(1), re.M)) >= 2:
            print(f"dropped: {block.group(0).splitlines()[0]}")
            replace(arguments.spef, text[:block.start()] + text[block.end():])
            return
    sys.exit(f"no net with a driver and a load in {arguments.spef}")


def pin_layer(arguments):
    """An abstract pin moved to another layer."""
    text = open(arguments.lef).read()
    pattern = re.compile(r"(  PIN %s\n.*?LAYER )(\w+)" % re.escape(arguments.pin), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + arguments.layer, text, count=1)
    if count != 1:
        sys.exit(f"no pin {arguments.pin}")
    replace(arguments.lef, text)


def shift_pin(arguments):
    """An abstract pin moved along its edge by a few tracks."""
    text = open(arguments.lef).read()
    pattern = re.compile(r"(  PIN %s\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)" % re.escape(arguments.pin), re.S)

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        if x1 <= 0.001 or x2 >= arguments.width - 0.001:
            y1, y2 = y1 + arguments.distance, y2 + arguments.distance
        else:
            x1, x2 = x1 + arguments.distance, x2 + arguments.distance
        return match.group(1) + f"{x1:g} {y1:g} {x2:g} {y2:g}"

    text, count = pattern.subn(moved, text, count=1)
    if count != 1:
        sys.exit(f"no pin {arguments.pin}")
    replace(arguments.lef, text)


def other_corner(arguments):
    """A timing model that carries another corner's figures under its own name."""
    text = open(arguments.source).read()
    own = re.search(r"library \((\w+)\)", open(arguments.lib).read()).group(1)
    replace(arguments.lib, re.sub(r"library \(\w+\)", f"library ({own})", text, count=1))


def stray_shape(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    top.shapes(layout.layer(19, 0)).insert(db.DBox(box.right + 1, box.bottom, box.right + 2, box.bottom + 1))
    layout.write(arguments.gds + ".damaged.gds")
    os.replace(arguments.gds + ".damaged.gds", arguments.gds)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move-pin")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--pin", required=True)
    command.set_defaults(run=move_pin)

    command = commands.add_parser("swap-flavour")
    command.add_argument("--def", dest="def_path", required=True)
    command.set_defaults(run=swap_flavour)

    command = commands.add_parser("disconnect")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--master", required=True)
    command.add_argument("--pin", required=True)
    command.set_defaults(run=disconnect)

    command = commands.add_parser("swap-driver")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--sink", required=True, help="INSTANCE/PIN")
    command.add_argument("--master", required=True)
    command.set_defaults(run=swap_driver)

    command = commands.add_parser("drop-row")
    command.add_argument("--file", required=True)
    command.add_argument("--line", type=int, default=1)
    command.set_defaults(run=drop_row)

    command = commands.add_parser("drop-lines")
    command.add_argument("--file", required=True)
    command.add_argument("--pattern", required=True)
    command.set_defaults(run=drop_lines)

    command = commands.add_parser("pin-layer")
    command.add_argument("--lef", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--layer", required=True)
    command.set_defaults(run=pin_layer)

    command = commands.add_parser("shift-pin")
    command.add_argument("--lef", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--distance", type=float, default=1.08, help="um along the pin's edge")
    command.add_argument("--width", type=float, default=333.18, help="outline width, um")
    command.set_defaults(run=shift_pin)

    command = commands.add_parser("other-corner")
    command.add_argument("--lib", required=True)
    command.add_argument("--source", required=True)
    command.set_defaults(run=other_corner)

    command = commands.add_parser("drop-net")
    command.add_argument("--spef", required=True)
    command.set_defaults(run=drop_net)

    command = commands.add_parser("stray-shape")
    command.add_argument("--gds", required=True)
    command.set_defaults(run=stray_shape)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
