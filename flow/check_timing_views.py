"""Hold the hand-off timing views to the flat sign-off timing of the same corner."""

import argparse
import csv
import sys

QUANTITIES = {
    ("input", "late_ps"): "setup",
    ("input", "early_ps"): "hold",
    ("output", "late_ps"): "clock-to-output",
    ("output", "early_ps"): "early clock-to-output",
}


def read_ports(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "direction", "clock", "late_ps", "early_ps"}:
        raise ValueError(f"{path} holds no port figures")
    return {row["port"]: row for row in rows}


def compare_models(arguments):
    tolerance_ps = arguments.period_ps * arguments.tolerance_percent / 100.0
    lines = [f"Liberty models against flat timing with the sign-off parasitics, tolerance {tolerance_ps:.2f} ps "
             f"({arguments.tolerance_percent:g}% of the {arguments.period_ps:g} ps core period)", ""]
    problems = []
    for corner in arguments.corners:
        flat_path = arguments.flat.replace("CORNER", corner)
        model_path = arguments.model.replace("CORNER", corner)
        try:
            flat = read_ports(flat_path)
            model = read_ports(model_path)
        except (OSError, ValueError) as error:
            problems.append(f"{corner}: can't read the port figures: {error}")
            continue
        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            problems.append(f"{corner}: {len(missing)} ports in only one of the two, first {missing[0]}")
        largest = {}
        untimed = 0
        for port in sorted(set(flat) & set(model)):
            for column in ("late_ps", "early_ps"):
                quantity = QUANTITIES[(flat[port]["direction"], column)]
                reference, figure = flat[port][column], model[port][column]
                if "none" in (reference, figure):
                    if reference != figure:
                        problems.append(f"{corner} {port} {quantity}: {figure} in the model, {reference} flat")
                    untimed += 1
                    continue
                difference = float(figure) - float(reference)
                if abs(difference) > tolerance_ps:
                    problems.append(f"{corner} {port} {quantity}: {figure} ps in the model, {reference} ps flat")
                if abs(difference) > abs(largest.get(quantity, (0.0,))[0]):
                    largest[quantity] = (difference, port, reference, figure)
        lines.append(f"{corner}: {len(flat)} ports, {untimed} figures untimed in both")
        for quantity in QUANTITIES.values():
            if quantity in largest:
                difference, port, reference, figure = largest[quantity]
                lines.append(f"  largest {quantity} difference {difference:+.2f} ps at {port} "
                             f"({figure} ps in the model, {reference} ps flat)")
    return lines, problems


def worst_signoff_slack(path, side):
    worst = None
    with open(path) as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1] == side:
                value = float(fields[4]) * 1000.0
                worst = value if worst is None else min(worst, value)
    if worst is None:
        raise ValueError(f"{path} has no {side} slack")
    return worst


def compare_netlist(arguments):
    lines = [f"Hand-off netlist, parasitics and constraints against sign-off, tolerance "
             f"{arguments.setup_tolerance_ps:g} ps setup, {arguments.hold_tolerance_ps:g} ps hold", ""]
    problems = []
    for corner, side, key, tolerance in ((arguments.setup_corner, "max", "setup_ps", arguments.setup_tolerance_ps),
                                         (arguments.hold_corner, "min", "hold_ps", arguments.hold_tolerance_ps)):
        try:
            with open(arguments.measured.replace("CORNER", corner)) as file:
                measured = dict(line.rstrip("\n").split("\t") for line in file if line.strip())
            figure = float(measured[key])
            reference = worst_signoff_slack(arguments.signoff.replace("CORNER", corner), side)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{corner}: can't read the worst {key[:-3]} slack: {error}")
            continue
        difference = figure - reference
        lines.append(f"{corner}: worst {key[:-3]} slack {figure:.2f} ps from the views, {reference:.2f} ps "
                     f"at sign-off, difference {difference:+.2f} ps")
        if abs(difference) > tolerance:
            problems.append(f"{corner} worst {key[:-3]} slack {figure:.2f} ps from the views, "
                            f"{reference:.2f} ps at sign-off")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--corners", nargs="+", required=True)
    models.add_argument("--flat", required=True, help="port figures of the flat run, CORNER for the corner")
    models.add_argument("--model", required=True, help="port figures of the model, CORNER for the corner")
    models.add_argument("--period-ps", type=float, required=True, help="core period of the build")
    models.add_argument("--tolerance-percent", type=float, required=True, help="share of the period")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--measured", required=True, help="worst slacks of the views, CORNER for the corner")
    netlist.add_argument("--signoff", required=True, help="sign-off sta.tsv, CORNER for the corner")
    netlist.add_argument("--setup-corner", default="SS")
    netlist.add_argument("--hold-corner", default="FF")
    netlist.add_argument("--setup-tolerance-ps", type=float, required=True)
    netlist.add_argument("--hold-tolerance-ps", type=float, required=True)
    for command in (models, netlist):
        command.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, problems = (compare_models if arguments.command == "models" else compare_netlist)(arguments)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + [f"VIEWS FAIL: {problem}" for problem in problems]) + "\n")
    print("\n".join(lines))
    for problem in problems[:20]:
        print(f"VIEWS FAIL: {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} {arguments.command} figures out of tolerance or unread")
        return 1
    print(f"VIEWS PASS: {arguments.command} within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
