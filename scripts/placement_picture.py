#!/usr/bin/env python3
"""Placement picture: standard cells coloured by unit, macros and channels named, no routing."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import DATA_MACRO, TAG_MACRO, box_of, column_plan, macro_columns, read_def, read_lef

# Legend, in order, with the instance name prefixes that belong to each entry
UNITS = [
    ("bank 0", "#1f77b4", ["g_bank[0]"]),
    ("bank 1", "#9ecae1", ["g_bank[1]"]),
    ("bank 2", "#2ca02c", ["g_bank[2]"]),
    ("bank 3", "#a1d99b", ["g_bank[3]"]),
    ("crossbar", "#e377c2", ["u_crossbar"]),
    ("selector", "#6a3d9a", ["u_selector"]),
    ("thread state", "#cab2d6", ["u_thread_state"]),
    ("fill stages", "#17becf", ["u_fill_stage"]),
    ("build buffer", "#8c564b", ["u_build_buffer"]),
    ("miss unit", "#bcbd22", ["u_miss_unit"]),
    ("request buffers", "#ff7f0e", ["g_request"]),
    ("queues", "#d62728", ["g_queue"]),
    ("drain", "#fb9a99", ["u_drain"]),
    ("counters", "#fdbf6f", ["u_counters"]),
    ("AHB-Lite, configuration, resets", "#b15928", ["u_ahb_slave", "u_config_core", "u_core_reset",
                                                    "u_fabric_reset"]),
]
OTHER = ("clock tree, port and repair buffers, taps", "#d0d0d0")
MACRO_FILL = "#f4f4f4"
INK = "#202020"
TEXT_UM = 3.0
# The default font's strokes are a few pixels wide at this scale, so they are drawn wider.
STROKE_UM = 0.12


def unit_of(name):
    """Legend entry of an instance, from the first component of its name."""
    first = name.replace("\\", "").split(".")[0]
    for index, (_label, _colour, prefixes) in enumerate(UNITS):
        if any(first == prefix or first.startswith(prefix + "[") for prefix in prefixes):
            return index
    return len(UNITS)


def macro_label(name):
    """D2 or T2, from g_bank[2].u_bank.data_array.macro"""
    bank = name.replace("\\", "").split("[")[1].split("]")[0]
    return ("D" if "data_array" in name else "T") + bank


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--title", default="", help="line printed above the block")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        sys.exit("No LEF for %s" % ", ".join(missing))
    units = design["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    font = db.TextGenerator.default_generator()

    def write(text, x, y, height=TEXT_UM, centred=True):
        shapes = font.text(text, layout.dbu, height).sized(round(STROKE_UM * units))
        width = shapes.bbox().width()
        top.shapes(ink_layer).insert(shapes.moved(x - width // 2 if centred else x, y))

    # Cells by unit
    counts = [0] * (len(UNITS) + 1)
    for name, component in design["components"].items():
        if component["master"] in (DATA_MACRO, TAG_MACRO):
            continue
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(db.Box(*box_of(component, masters, units)))

    # Macros
    for name, component in design["components"].items():
        if component["master"] not in (DATA_MACRO, TAG_MACRO):
            continue
        box = db.Box(*box_of(component, masters, units))
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(db.Region(box) - db.Region(box.enlarged(-300, -300)))
        write(macro_label(name), box.center().x, box.center().y - round(2 * units), 2 * TEXT_UM)

    # Outline and the columns named under it
    die = db.Box(*design["die"])
    top.shapes(outline_layer).insert(db.Region(die) - db.Region(die.enlarged(-400, -400)))
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows), 0)
    names = {
        "west strip": ["west", "strip"],
        "pair channel 0 and 1": ["pair", "channel", "0 and 1"],
        "centre channel": ["centre", "channel"],
        "pair channel 2 and 3": ["pair", "channel", "2 and 3"],
        "east region": ["east region"],
    }
    bar = round(1.5 * units)
    for name, left, right in column_plan(design, masters, core):
        if name not in names:
            continue
        top.shapes(outline_layer).insert(db.Box(left + 300, -3 * bar, right - 300, -2 * bar))
        for line, text in enumerate(names[name]):
            write(text, (left + right) // 2, -3 * bar - round((line + 1) * 1.5 * TEXT_UM * units))

    # Legend east of the block
    legend_x = die.right + round(12 * units)
    step = round(1.9 * TEXT_UM * units)
    y = die.top - step
    for index, label in enumerate([entry[0] for entry in UNITS] + [OTHER[0]]):
        swatch = db.Box(legend_x, y, legend_x + round(1.5 * TEXT_UM * units), y + round(TEXT_UM * units))
        top.shapes(layers[index]).insert(swatch)
        write("%s (%d)" % (label, counts[index]), legend_x + round(2.2 * TEXT_UM * units), y, centred=False)
        y -= step
    write("D0 to D3 data macros, T0 to T3 tag macros", legend_x, y - step // 2, centred=False)
    if args.title:
        write(args.title, die.left, die.top + round(2 * TEXT_UM * units), centred=False)

    # Drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = [(layers[index], entry[1]) for index, entry in enumerate(UNITS)]
    styles.append((layers[len(UNITS)], OTHER[1]))
    styles += [(macro_layer, MACRO_FILL), (outline_layer, INK), (ink_layer, INK)]
    for layer, colour in styles:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.bbox().enlarged(round(4 * units), round(4 * units))
    height = round(args.width * extent.height() / extent.width())
    view.zoom_box(extent.to_dtype(layout.dbu))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, extent.to_dtype(layout.dbu), False)

    print("placement picture %s: %d x %d pixels, %d cells, %d outside the named units"
          % (args.out, args.width, height, sum(counts), counts[-1]))


if __name__ == "__main__":
    main()
