"""Read-back of the abstract against the routed DEF, or against a released block's abstract."""

import argparse
import re
import sys

# DEF orientation of a pin, as a map of its local (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    start = re.search(rb"^%s \d+ ;" % name, text, re.M)
    end = re.search(rb"^END %s" % name, text, re.M)
    if not start or not end:
        raise ValueError(f"no {name.decode()} section")
    return text[start.end():end.start()]


def read_def(path):
    text = open(path, "rb").read()
    units = int(re.search(rb"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(rb"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()
    die = tuple(int(value) / units for value in corners)

    pins = {}
    for entry in section(text, b"PINS").decode().split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unparsed PINS entry: {entry.strip()[:80]}")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "at": None})
            if word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while not re.fullmatch(r"-?\d+", tokens[index]):
                    index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                box = tuple(int(value) for value in tokens[index:index + 4])
                ports[-1]["shapes"].append((layer, box))
                index += 4
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
                ports[-1]["at"] = (x, y, tokens[index + 3])
                index += 4
                continue
            index += 1
        for port in ports:
            if port["at"] is None:
                raise ValueError(f"pin {name} has a port without a placement")
            x, y, orientation = port["at"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = ORIENTATIONS[orientation](x1, y1)
                bx, by = ORIENTATIONS[orientation](x2, y2)
                pin["shapes"].append((layer, tuple(round(value / units, 3) for value in
                                                   (x + min(ax, bx), y + min(ay, by),
                                                    x + max(ax, bx), y + max(ay, by)))))
        pins[name] = pin

    layers = set()
    for name in (b"SPECIALNETS", b"NETS"):
        layers.update(layer.decode() for layer in re.findall(rb"(?:ROUTED|NEW) +(\w+)", section(text, name)))
    return die, pins, layers


def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    inside = False
    block = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            block = "pin"
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and len(words) == 1 and block == "obs":
            block = None
        elif words[0] == "DIRECTION" and block == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and block == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            if block == "pin":
                pin["shapes"].append((layer, box))
            elif block == "obs":
                obstructions.setdefault(layer, []).append(box)
    if size is None:
        raise ValueError(f"no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def edges(box, width, height):
    x1, y1, x2, y2 = box
    found = [side for side, touches in (("west", x1 <= 0.001), ("south", y1 <= 0.001),
                                        ("east", x2 >= width - 0.001), ("north", y2 >= height - 0.001))
             if touches]
    return "+".join(found) or "inside"


def compare_released(size, pins, released_path, macro):
    """Outline and pins of the abstract against those of the released block's abstract."""
    released_size, released_pins, _ = read_lef(released_path, macro)
    problems = []
    if any(abs(made - given) > 0.0005 for made, given in zip(size, released_size)):
        problems.append(f"outline {size[0]} x {size[1]} um, released {released_size[0]} x {released_size[1]} um")
    for name in sorted(set(pins) - set(released_pins)):
        problems.append(f"pin {name} is not in the released block")
    for name in sorted(set(released_pins) - set(pins)):
        problems.append(f"pin {name} of the released block is missing")
    for name in sorted(set(pins) & set(released_pins)):
        made, given = pins[name], released_pins[name]
        if (made["direction"], made["use"]) != (given["direction"], given["use"]):
            problems.append(f"pin {name} is {made['direction']} {made['use']}, released "
                            f"{given['direction']} {given['use']}")
        if sorted(made["shapes"]) != sorted(given["shapes"]):
            width, height = released_size
            made_shape = ", ".join(f"{layer} {edges(box, width, height)} {box}" for layer, box in made["shapes"][:2])
            given_shape = ", ".join(f"{layer} {edges(box, width, height)} {box}" for layer, box in given["shapes"][:2])
            problems.append(f"pin {name} is on {made_shape or 'nothing'}, released on {given_shape or 'nothing'}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--released", help="the released block's abstract, whose outline and pins this one keeps")
    parser.add_argument("--macro", default="razgrad_uoc")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if bool(arguments.def_path) == bool(arguments.released):
        parser.error("give either --def or --released")

    if arguments.released:
        try:
            size, lef_pins, _ = read_lef(arguments.lef, arguments.macro)
            problems = compare_released(size, lef_pins, arguments.released, arguments.macro)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"OUTLINE FAIL: can't read the abstracts: {error}")
            return 1
        summary = (f"{arguments.macro}: {size[0]:.3f} x {size[1]:.3f} um and {len(lef_pins)} pins "
                   f"against the released {arguments.released}")
        with open(arguments.report, "w") as report:
            report.write(summary + "\n")
            for problem in problems:
                report.write(f"OUTLINE FAIL: {problem}\n")
        print(summary)
        for problem in problems[:20]:
            print(f"OUTLINE FAIL: {problem}")
        if problems:
            print(f"OUTLINE FAIL: {len(problems)} differences from the released block")
            return 1
        print("OUTLINE PASS: outline, pin names, directions, layers and places equal the released block's")
        return 0

    try:
        die, def_pins, used_layers = read_def(arguments.def_path)
        size, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"VIEWS FAIL: abstract check can't read its inputs: {error}")
        return 1

    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0.0, 0.0) or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        problems.append(f"abstract size {size[0]} x {size[1]} um, DEF die {die}")

    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} is in the DEF and not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the abstract and not in the DEF")
    signal_pins = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        made, given = lef_pins[name], def_pins[name]
        if made["use"] == "SIGNAL":
            signal_pins += 1
        if (made["direction"], made["use"]) != (given["direction"], given["use"]):
            problems.append(f"pin {name} is {made['direction']} {made['use']} in the abstract, "
                            f"{given['direction']} {given['use']} in the DEF")
        if sorted(made["shapes"]) != sorted(given["shapes"]):
            lef_shape = ", ".join(f"{layer} {edges(box, width, height)} {box}" for layer, box in made["shapes"][:2])
            def_shape = ", ".join(f"{layer} {edges(box, width, height)} {box}" for layer, box in given["shapes"][:2])
            problems.append(f"pin {name} is on {lef_shape or 'nothing'} in the abstract, "
                            f"on {def_shape or 'nothing'} in the DEF")

    # Every metal layer that the DEF routes on must be blocked over the whole outline, and no
    # obstruction may leave it.
    outline = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in sorted(layer for layer in used_layers if re.fullmatch(r"M\d+", layer)):
        if outline not in obstructions.get(layer, []):
            problems.append(f"{layer} carries wires in the DEF and is not blocked over the outline")
    for layer, boxes in sorted(obstructions.items()):
        for box in boxes:
            if box[0] < 0 or box[1] < 0 or box[2] > outline[2] or box[3] > outline[3]:
                problems.append(f"obstruction {layer} {box} leaves the outline")

    summary = (f"{arguments.macro}: {size[0]:.3f} x {size[1]:.3f} um as the DEF; {len(lef_pins)} pins "
               f"({signal_pins} signal) against {len(def_pins)} in the DEF; wires on "
               f"{' '.join(sorted(layer for layer in used_layers if layer.startswith('M')))}; "
               f"blocked {' '.join(sorted(obstructions))}")
    with open(arguments.report, "w") as report:
        report.write(summary + "\n")
        for problem in problems:
            report.write(f"VIEWS FAIL: {problem}\n")
    print(summary)
    for problem in problems[:20]:
        print(f"VIEWS FAIL: {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} differences between {arguments.lef} and {arguments.def_path}")
        return 1
    print("VIEWS PASS: abstract agrees with the DEF in size, pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
