#!/usr/bin/env python3
# ==============================================================================
# utilization.py
# Core utilization of a layout from its DEF
# ==============================================================================

import argparse
import re
import sys

from netlist_reader import ReadError, read_lef

TARGET_PCT    = 53.0
TOLERANCE_PCT = 3.0


def read_def(path):
    units = None
    rows = []
    components = []
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", "COMPONENTS"]:
                    section = False
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    if not match:
                        raise ReadError(f"unparsed component: {statement.strip()[:80]}")
                    components.append((match.group(1), match.group(2)))
                    statement = ""
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((x, y, count_x, count_y, step_x, step_y, words[2]))
    if units is None or not rows or not components:
        raise ReadError(f"{path}: units, rows or components are missing")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Core utilization of a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["floorplan", "place", "cts", "route", "final"], required=True)
    parser.add_argument("--target-pct", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance-pct", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        units, rows, components = read_def(args.def_file)
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise ReadError(f"no LEF for {', '.join(unknown[:5])}")
    except (OSError, ReadError) as error:
        print(f"FAIL  utilization cannot read the layout: {error}")
        return 2

    # ------------------------------------------------------------------------
    # Core from the rows
    # ------------------------------------------------------------------------

    # The core is taken as the box around every row, since DEF does not
    # state it. Rows that the flow cut around macros stay inside that box.
    ys = sorted({row[1] for row in rows})
    if len(ys) < 2 or any(row[3] != 1 for row in rows):
        print("FAIL  utilization reads only rows of one site in height, at least two of them")
        return 2
    row_height = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = ys[-1] + row_height
    um2 = 1.0 / units ** 2
    core = (right - left) * (top - bottom) * um2

    # ------------------------------------------------------------------------
    # Areas
    # ------------------------------------------------------------------------

    cells = taps = macros = spacers = 0.0
    counts = {"cells": 0, "taps": 0, "macros": 0, "spacers": 0}
    for _, name in components:
        master = masters[name]
        area = master.width * master.height
        if master.is_macro:
            macros += area
            counts["macros"] += 1
        elif master.cls == "CORE WELLTAP":
            taps += area
            counts["taps"] += 1
        elif master.cls == "CORE SPACER":
            spacers += area
            counts["spacers"] += 1
        else:
            cells += area
            counts["cells"] += 1
    used = cells + taps + macros
    utilization = 100.0 * used / core
    density = 100.0 * (cells + taps) / (core - macros)

    print(f"layout    {args.def_file} at {args.stage}")
    print(f"core      {(right - left) / units:.3f} x {(top - bottom) / units:.3f} um, {core:.1f} um2")
    print(f"cells     {counts['cells']} cells {cells:.1f} um2, {counts['taps']} taps {taps:.1f} um2, "
          f"{counts['macros']} macros {macros:.1f} um2 ({counts['spacers']} fill and decap cells left out)")
    print(f"density   {density:.1f}% of the core outside the macros")

    if args.stage == "floorplan":
        ok = abs(utilization - args.target_pct) <= args.tolerance_pct
        print(f"{'PASS' if ok else 'FAIL'}  {'utilization_pct':20s} {utilization:7.1f}  cells, taps and macros over the core, "
              f"target {args.target_pct:g} +- {args.tolerance_pct:g}")
        return 0 if ok else 1
    ok = used > 0 and utilization < 100.0
    print(f"{'PASS' if ok else 'FAIL'}  {'utilization_pct':20s} {utilization:7.1f}  cells, taps and macros over the core "
          f"at {args.stage}, reported against the floorplan's {args.target_pct:g}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
