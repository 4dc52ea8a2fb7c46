#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Grade of the hand-off constraints and timing models
# ==============================================================================

import argparse
import os
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+clk_core\s+-period\s+(\S+)", re.M)
BOUND = re.compile(r"^set_max_delay\s+(\S+)\s+-ignore_clock_latency", re.M)
LIBRARY = re.compile(r"^\s*library\s*\(\s*([^)\s]+)\s*\)", re.M)


def value(text):
    try:
        return float(text)
    except ValueError:
        return None


def check_sdc(path, period, results):
    text = open(path).read()
    mode = "shift" if path.endswith("_shift.sdc") else "func"
    if "PCL_CORE_PERIOD_PS" in text or "$core_period" in text:
        results.append(("FAIL", "view_written", path, "depends on the core period variable"))
    clocks = CLOCK.findall(text)
    bounds = BOUND.findall(text)
    if len(clocks) != 1 or len(bounds) != 2:
        results.append(("FAIL", "view_period", path,
                        f"{len(clocks)} clk_core clocks and {len(bounds)} crossing bounds, not 1 and 2"))
        return
    expected_clock = 10000.0 if mode == "shift" else period
    found = [value(clocks[0])] + [value(bound) for bound in bounds]
    wanted = [expected_clock, period, period]
    for got, want, what in zip(found, wanted, ["clk_core period", "crossing bound", "crossing bound"]):
        if got is None:
            results.append(("FAIL", "view_period", path, f"{what} is not a number"))
        elif abs(got - want) > 0.5:
            results.append(("FAIL", "view_period", path, f"{what} {got:g} ps, not {want:g}"))
        else:
            results.append(("PASS", "view_period", path, f"{what} {got:g} ps"))


def check_lib(path, name, results):
    text = open(path).read(4096)
    corner = re.search(r"_(ss|ff)\.lib$", path)
    libraries = LIBRARY.findall(text)
    if not corner or len(libraries) != 1:
        results.append(("FAIL", "view_library", path, "no corner in the name or no single library group"))
        return
    wanted = f"{name}_{corner.group(1)}"
    status = "PASS" if libraries[0] == wanted else "FAIL"
    detail = libraries[0] if status == "PASS" else f"{libraries[0]}, not {wanted}"
    results.append((status, "view_library", path, detail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    results = []
    for path in args.views:
        base = os.path.basename(path)
        if not re.fullmatch(re.escape(args.name) + r"_(func|shift)\.sdc|" + re.escape(args.name) + r"_(ss|ff)\.lib", base):
            results.append(("FAIL", "view_name", path, f"not a view of {args.name}"))
        if not os.path.isfile(path):
            results.append(("FAIL", "view_read", path, "missing"))
        elif path.endswith(".sdc"):
            check_sdc(path, args.period_ps, results)
        elif path.endswith(".lib"):
            check_lib(path, args.name, results)
        else:
            results.append(("FAIL", "view_read", path, "neither constraints nor a timing model"))

    for status, figure, path, detail in results:
        print(f"{status:5} {figure:13} {path}: {detail}")
    failed = sum(status == "FAIL" for status, *_ in results)
    print(f"{'FAIL' if failed else 'PASS':5} views         grade {args.grade}, {len(args.views)} views, {failed} faults")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
