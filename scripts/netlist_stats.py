#!/usr/bin/env python3
# ==============================================================================
# netlist_stats.py
# Gated-flop share and threshold-voltage mix
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

from netlist_reader import Connectivity, ReadError, read_lef, read_netlist

MIN_GATED_PCT = 90.0
MAX_SLVT_PCT  = 32.0

FLOP       = re.compile(r"^(DFF|SDF)")
SPARE      = re.compile(r"^spare_c\d+_")
TIE_CELL   = re.compile(r"^TIE(LO|HI)x")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_R$")
PASS_CELL  = re.compile(r"^(BUF|HB|INV|CKINV)")
FLAVOUR    = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOURS   = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

def clock_origin(connect, net):
    """Follow a clock net back through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = connect.driver_of(net)
        if driver is None:
            return "undriven", net
        source, pin = driver
        if source in ("port", "constant"):
            return source, pin
        if CLOCK_GATE.match(source.master) and pin == "GCLK":
            return "gate", source.name
        if PASS_CELL.match(source.master):
            inputs = connect.masters[source.master].inputs()
            if len(inputs) != 1:
                return "logic", source.name
            net = connect.pin_net(source, inputs[0])
            continue
        return "logic", source.name
    return "loop", net


def group_name(instance_name):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", instance_name))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of gated flops and Vt mix of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--top")
    parser.add_argument("--min-gated-pct", type=float, default=MIN_GATED_PCT)
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--list", type=int, default=8, help="ungated register groups to print")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = read_netlist(args.netlist, args.top)
        connect = Connectivity(netlist, masters)
    except (OSError, ReadError) as error:
        print(f"FAIL  netlist_stats cannot read the netlist: {error}")
        return 2

    failures = []

    def verdict(name, ok, figure, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {figure:>7s}  {detail}")
        if not ok:
            failures.append(name)

    # --------------------------------------------------------------------------
    # Cell counts
    # --------------------------------------------------------------------------

    logic = [instance for instance in netlist.instances
             if not masters[instance.master].is_macro and not masters[instance.master].is_physical]
    physical = sum(1 for instance in netlist.instances if masters[instance.master].is_physical)
    macros = sum(1 for instance in netlist.instances if masters[instance.master].is_macro)
    print(f"netlist   {args.netlist} (module {netlist.name})")
    print(f"cells     {len(logic)} standard cells, {physical} fill, tap and decap cells, {macros} macros")

    # --------------------------------------------------------------------------
    # Gated flops
    # --------------------------------------------------------------------------

    # A spare flop whose clock is tied is no register of the design and is
    # counted apart. Once an ECO clocks it, it counts like any other flop.
    def tied_clock(flop):
        driver = connect.driver_of(connect.pin_net(flop, "CLK")) if "CLK" in flop.pins else None
        return driver is not None and (driver[0] == "constant" or
                                       (driver[0] != "port" and TIE_CELL.match(driver[0].master)))

    spares = [instance for instance in logic if SPARE.match(instance.name)]
    spare_flops = [instance for instance in spares if FLOP.match(instance.master) and tied_clock(instance)]
    apart = set(spare_flops)
    flops = [instance for instance in logic if FLOP.match(instance.master) and instance not in apart]
    gates = [instance for instance in logic if CLOCK_GATE.match(instance.master)]
    origins = Counter()
    ungated = Counter()
    unknown = []
    for flop in flops:
        if "CLK" not in flop.pins:
            unknown.append(f"{flop.name} has no clock pin")
            continue
        kind, where = clock_origin(connect, connect.pin_net(flop, "CLK"))
        origins[kind] += 1
        if kind in ("undriven", "loop"):
            unknown.append(f"{flop.name} clock net {where} is {kind}")
        elif kind != "gate":
            ungated[(group_name(flop.name), kind, where)] += 1
    gated = origins["gate"]
    print(f"flops     {len(flops)}, {gated} behind {len(gates)} clock gates, "
          f"{origins['port']} on a clock port, {origins['logic'] + origins['constant']} on other logic")
    for (group, kind, where), count in ungated.most_common(args.list):
        print(f"          ungated {count:5d}  {group}  ({kind} {where})")
    print(f"spares    {len(spares)} spare and tie cells, {len(spare_flops)} spare flops with a tied clock "
          f"counted apart from the flops")

    if unknown:
        verdict("gated_flops_pct", False, "-", f"clock of {len(unknown)} flops not traced: {'; '.join(unknown[:3])}")
    elif not flops:
        verdict("gated_flops_pct", False, "-", "no flop found")
    else:
        share = 100.0 * gated / len(flops)
        verdict("gated_flops_pct", share >= args.min_gated_pct, f"{share:.1f}",
                f"{gated} of {len(flops)} flops behind clock gates, at least {args.min_gated_pct:g}%, "
                f"not counting {len(spare_flops)} idle spare flops")

    # --------------------------------------------------------------------------
    # Threshold voltage mix
    # --------------------------------------------------------------------------

    flavours = Counter()
    for instance in logic:
        match = FLAVOUR.search(instance.master)
        flavours[FLAVOURS[match.group(1)] if match else "other"] += 1
    total = len(logic)
    if total == 0:
        verdict("slvt_cells_pct", False, "-", "no standard cell found")
    else:
        mix = ", ".join(f"{name} {flavours[name]} ({100.0 * flavours[name] / total:.1f}%)"
                        for name in ("SLVT", "LVT", "RVT", "SRAM", "other") if flavours[name] or name in ("SLVT", "LVT", "RVT"))
        print(f"vt        {mix}")
        if flavours["other"]:
            verdict("slvt_cells_pct", False, "-", f"{flavours['other']} cells of no known flavour")
        else:
            share = 100.0 * flavours["SLVT"] / total
            verdict("slvt_cells_pct", share <= args.max_slvt_pct, f"{share:.1f}",
                    f"{flavours['SLVT']} of {total} standard cells are SLVT, at most {args.max_slvt_pct:g}%")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
