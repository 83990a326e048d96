#!/usr/bin/env python3
"""Clock insertion and skew at the registers, and the SRAM clock lead, at each corner."""

import argparse
import csv
import math
import statistics
import sys
from collections import defaultdict

COLUMNS = ["corner", "clock", "kind", "master", "pin", "arrival_ps"]


class ArrivalError(Exception):
    pass


def read_arrivals(path):
    periods = {}
    registers = defaultdict(list)
    macros = []
    corners = set()
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != COLUMNS:
            raise ArrivalError(f"{path}: header is not {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ArrivalError(f"{path}:{number}: {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            corners.add(record["corner"])
            try:
                late = float(record["arrival_ps"])
            except ValueError:
                raise ArrivalError(f"{path}:{number}: no arrival for {record['pin'] or record['clock']}")
            if not math.isfinite(late) or abs(late) > 1e6:
                raise ArrivalError(f"{path}:{number}: {record['pin']} has no clock arrival ({late})")
            if record["kind"] == "period":
                periods[record["clock"]] = late
            elif not record["clock"] or " " in record["clock"]:
                raise ArrivalError(f"{path}:{number}: {record['pin']} has clocks '{record['clock']}'")
            elif record["kind"] == "register":
                registers[record["clock"]].append(late)
            elif record["kind"] == "macro":
                macros.append((record["clock"], record["pin"], late))
            else:
                raise ArrivalError(f"{path}:{number}: unknown kind {record['kind']}")
    if len(corners) != 1:
        raise ArrivalError(f"{path}: {len(corners)} corners, expected one")
    return corners.pop(), periods, registers, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", nargs="+", required=True, help="one CSV a corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", required=True, help="clock of the SRAMs")
    parser.add_argument("--period-ps", type=float, required=True, help="that clock's period")
    parser.add_argument("--macros", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--lead-ps", nargs=3, action="append", required=True, metavar=("CORNER", "LEAST", "MOST"),
                        help="how far the SRAM clock pins may arrive ahead of the mean register arrival")
    arguments = parser.parse_args()

    failures = []
    windows = {}
    for corner, least, most in arguments.lead_ps:
        try:
            windows[corner] = (float(least), float(most))
        except ValueError:
            parser.error(f"--lead-ps {corner} {least} {most}: not a number")
    seen = set()
    register_rows = []
    macro_rows = []
    for path in arguments.arrivals:
        try:
            corner, periods, registers, macros = read_arrivals(path)
        except (OSError, ArrivalError) as problem:
            failures.append(str(problem))
            continue
        seen.add(corner)

        # The period shows that the constraints were read in ps and in the functional mode.
        period = periods.get(arguments.clock)
        if period is None or abs(period - arguments.period_ps) > 0.5:
            failures.append(f"{corner}: {arguments.clock} period {period}, expected {arguments.period_ps:g} ps")

        for clock, arrivals in sorted(registers.items()):
            register_rows.append((corner, clock, len(arrivals), min(arrivals),
                                  statistics.fmean(arrivals), max(arrivals)))
        if arguments.clock not in registers:
            failures.append(f"{corner}: no register on {arguments.clock}")
            continue

        mean = statistics.fmean(registers[arguments.clock])
        if len(macros) != arguments.macros:
            failures.append(f"{corner}: {len(macros)} SRAM clock pins, expected {arguments.macros}")
        if corner not in windows:
            failures.append(f"{corner}: no lead window")
            continue
        least, most = windows[corner]
        for clock, pin, arrival in sorted(macros, key=lambda macro: macro[1]):
            lead = mean - arrival
            good = clock == arguments.clock and least <= lead <= most
            macro_rows.append((corner, pin, arrival, lead, good))
            if not good:
                failures.append(f"{corner}: {pin} on {clock} arrives {lead:.1f} ps ahead of the registers")

    for corner in set(arguments.corners) - seen:
        failures.append(f"{corner}: no arrivals")

    print(f"{'corner':7} {'clock':5} {'registers':>9} {'earliest':>9} {'mean':>9} {'latest':>9} {'skew':>7}   (ps)")
    for corner, clock, count, earliest, mean, latest in register_rows:
        print(f"{corner:7} {clock:5} {count:9d} {earliest:9.1f} {mean:9.1f} {latest:9.1f} {latest - earliest:7.1f}")
    print()
    print(f"{'corner':7} {'SRAM clock pin':45} {'arrival':>9} {'ahead':>7}   (ps, of the mean register arrival)")
    for corner, pin, arrival, lead, good in macro_rows:
        print(f"{corner:7} {pin:45} {arrival:9.1f} {lead:7.1f} {'' if good else '  out of range'}")
    print()

    if failures:
        for failure in failures[:20]:
            print(f"CLOCKS FAIL: {failure}")
        return 1
    print("CLOCKS PASS: every SRAM clock pin within its window, "
          + ", ".join(f"{corner} {windows[corner][0]:g} to {windows[corner][1]:g} ps" for corner in sorted(seen)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
