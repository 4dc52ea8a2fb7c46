#!/usr/bin/env python3
# ==============================================================================
# spare_report.py
# Spare cell clusters of a placed or final layout
# ==============================================================================

import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

from netlist_reader import ReadError, read_lef, read_netlist

MAX_REACH_UM = 25.0

SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+?)(?:_(\d+))?$")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_list(path):
    spares = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "master", "cluster", "x_um", "y_um", "orient", "net"]:
        raise ReadError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7 or not SPARE_NAME.match(fields[0]):
            raise ReadError(f"{path}: unparsed line: {line[:80]}")
        name, master, cluster, x, y, orient, net = fields
        kind = SPARE_NAME.match(name).group(2)
        spares.append({"name": name, "master": master, "cluster": cluster, "kind": kind,
                       "x": float(x), "y": float(y), "orient": orient, "net": net})
    if not spares:
        raise ReadError(f"{path}: no spare listed")
    return spares


def read_def(path):
    """Units, placed components, and the pins and use of every net."""
    units = None
    components = {}
    nets = {}
    uses = {}
    section = None
    net = None
    in_head = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if match:
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                    components[match.group(1)] = {
                        "master": match.group(2),
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None,
                    }
                elif not stripped.startswith("+"):
                    raise ReadError(f"{path}: unparsed component: {stripped[:80]}")
                continue
            # A net's pins come before its first property, and its wires can
            # run over many lines.
            if stripped.startswith("- "):
                net = stripped.split()[1]
                nets[net] = []
                in_head = True
                stripped = stripped[2 + len(net) + 1:]
            if net is None:
                continue
            if in_head:
                head = stripped.split("+")[0]
                nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if "+" in stripped or stripped.endswith(";"):
                    in_head = False
            use = re.search(r"\+\s+USE\s+(\S+)", stripped)
            if use:
                uses[net] = use.group(1)
    if units is None or not components:
        raise ReadError(f"{path}: units or components are missing")
    return units, components, nets, uses


def read_liberty(paths, wanted):
    """Area, pin functions and leakage entries of the wanted cells."""
    cells = {}
    cell = None
    depth = 0
    group = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                if cell is None:
                    match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"area": None, "pins": {}, "leakage": []}
                        cells[match.group(1)] = cell
                        depth = 0
                        group = None
                    else:
                        continue
                opened = line.count("{")
                closed = line.count("}")
                pin = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if pin and depth == 1:
                    group = {"kind": "pin", "name": pin.group(1), "direction": None, "function": None}
                    cell["pins"][pin.group(1)] = group
                elif re.match(r"\s*leakage_power\s*\(", line) and depth == 1:
                    group = {"kind": "leakage", "value": None, "when": None, "pg": None}
                    cell["leakage"].append(group)
                elif depth == 1:
                    area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if area:
                        cell["area"] = float(area.group(1))
                elif depth == 2 and group is not None:
                    attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        key, value = attribute.groups()
                        if group["kind"] == "pin" and key in ("direction", "function"):
                            group[key] = value.strip()
                        elif group["kind"] == "leakage" and key == "value":
                            group["value"] = float(value)
                        elif group["kind"] == "leakage" and key == "when":
                            group["when"] = value.strip()
                        elif group["kind"] == "leakage" and key == "related_pg_pin":
                            group["pg"] = value.strip()
                depth += opened - closed
                if depth == 1 and closed:
                    group = None
                if depth <= 0 and closed:
                    cell = None
    return cells


# ------------------------------------------------------------------------------
# Leakage with the inputs tied low
# ------------------------------------------------------------------------------

def evaluate(expression, values):
    """A Liberty expression of pins and constants, as 0 or 1."""
    text = expression.replace("*", "&").replace("+", "|").replace("!", "~")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - set(values)
    if names:
        raise ReadError(f"unknown pins {', '.join(sorted(names))} in {expression!r}")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), text)
    if re.search(r"[^0-9&|^~() ]", text):
        raise ReadError(f"unread expression {expression!r}")
    return eval(text) & 1


def tied_leakage(cell):
    """Mean leakage in pW over the states of the outputs that the tied inputs
    leave unknown, such as a flop's output."""
    inputs = {name: 0 for name, pin in cell["pins"].items() if pin["direction"] == "input"}
    known = dict(inputs)
    unknown = []
    for name, pin in cell["pins"].items():
        if pin["direction"] != "output":
            continue
        function = pin["function"]
        if function and re.fullmatch(r"[A-Za-z0-9_!*+^&|() ]+", function) and \
                all(word in inputs or word in "01" for word in re.findall(r"\w+", function)):
            known[name] = evaluate(function, inputs)
        else:
            unknown.append(name)
    totals = []
    for state in range(2 ** len(unknown)):
        values = dict(known)
        values.update({name: (state >> bit) & 1 for bit, name in enumerate(unknown)})
        by_pg = defaultdict(list)
        fallback = defaultdict(float)
        for entry in cell["leakage"]:
            if entry["when"] is None:
                fallback[entry["pg"]] += entry["value"]
            elif evaluate(entry["when"], values):
                by_pg[entry["pg"]].append(entry["value"])
        pgs = set(by_pg) | set(fallback)
        totals.append(sum(sum(by_pg[pg]) if by_pg[pg] else fallback[pg] for pg in pgs))
    return sum(totals) / len(totals)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against their list")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--list", required=True, help="spare list written when the spares were placed")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the corner for area and leakage")
    parser.add_argument("--netlist", help="final netlist, checked for the same spares")
    parser.add_argument("--max-reach-um", type=float, default=MAX_REACH_UM)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        spares = read_list(args.list)
        units, components, nets, uses = read_def(args.layout)
        netlist = read_netlist(args.netlist) if args.netlist else None
        liberty = read_liberty(args.lib, {spare["master"] for spare in spares}) if args.lib else {}
    except (OSError, ReadError) as error:
        print(f"FAIL  spare_report cannot read its inputs: {error}")
        return 2

    failures = []

    def verdict(name, ok, figure, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {figure:>7s}  {detail}")
        if not ok:
            failures.append(name)

    def some(names):
        return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")

    listed = {spare["name"]: spare for spare in spares}
    clusters = defaultdict(list)
    for spare in spares:
        clusters[spare["cluster"]].append(spare)
    ties = {spare["cluster"]: spare for spare in spares if spare["kind"] == "tie"}
    cells = [spare for spare in spares if spare["kind"] != "tie"]

    print(f"layout    {args.layout}")
    print(f"spares    {len(cells)} spare cells and {len(ties)} tie cells in {len(clusters)} clusters, "
          f"listed in {args.list}")

    # --------------------------------------------------------------------------
    # Present and unchanged
    # --------------------------------------------------------------------------

    missing, resized, moved = [], [], []
    for spare in spares:
        component = components.get(spare["name"])
        if component is None:
            missing.append(spare["name"])
            continue
        if component["master"] != spare["master"]:
            resized.append(f"{spare['name']} is {component['master']}")
        if component["status"] != "FIXED" or component["orient"] != spare["orient"] or \
                component["x"] != round(spare["x"] * units) or component["y"] != round(spare["y"] * units):
            x = component["x"] / units if component["x"] is not None else math.nan
            y = component["y"] / units if component["y"] is not None else math.nan
            moved.append(f"{spare['name']} is {component['status']} at ({x:.3f}, {y:.3f}) {component['orient']}")
    verdict("spares_present", not missing, str(len(spares) - len(missing)),
            f"of {len(spares)} listed cells in the layout" + (f", missing {some(missing)}" if missing else ""))
    verdict("spares_unsized", not resized, str(len(resized)),
            "listed cells of another master" + (f": {some(resized)}" if resized else ""))
    verdict("spares_fixed", not moved, str(len(moved)),
            "listed cells moved, turned or not fixed" + (f": {some(moved)}" if moved else ""))

    # --------------------------------------------------------------------------
    # Ties, open outputs, scan and clock
    # --------------------------------------------------------------------------

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    untied, driving, chained = [], [], []
    for spare in spares:
        component = components.get(spare["name"])
        if component is None or component["master"] not in masters:
            continue
        members = {member["name"] for member in clusters[spare["cluster"]]}
        tie = ties.get(spare["cluster"])
        for pin, direction in masters[component["master"]].pins.items():
            if direction not in ("INPUT", "OUTPUT"):
                continue
            net = pin_net.get((spare["name"], pin))
            others = [entry for entry in nets.get(net, []) if entry[0] not in members]
            if net is not None and uses.get(net) in ("CLOCK", "SCAN"):
                chained.append(f"{spare['name']}/{pin} on {uses[net].lower()} net {net}")
            elif others:
                chained.append(f"{spare['name']}/{pin} shares {net} with {others[0][0]} {others[0][1]}")
            if spare["kind"] == "tie":
                if direction == "OUTPUT" and net != spare["net"]:
                    untied.append(f"{spare['name']}/{pin} drives {net}, not {spare['net']}")
            elif direction == "INPUT":
                if net != spare["net"] or tie is None or pin_net.get((tie["name"], "L")) != net:
                    untied.append(f"{spare['name']}/{pin} on {net}")
            elif net is not None and len(nets[net]) > 1:
                driving.append(f"{spare['name']}/{pin} drives {net}")
        if {"SI", "SE"} & set(masters[component["master"]].pins):
            chained.append(f"{spare['name']} is a scan flop")
    verdict("spares_tied", not untied, str(len(untied)),
            "spare inputs off their cluster's tie net" + (f": {some(untied)}" if untied else ""))
    verdict("spares_open", not driving, str(len(driving)),
            "spare outputs that drive a net" + (f": {some(driving)}" if driving else ""))
    verdict("spares_apart", not chained, str(len(chained)),
            "spare pins on clock, scan or functional nets" + (f": {some(chained)}" if chained else ""))

    # --------------------------------------------------------------------------
    # Final netlist
    # --------------------------------------------------------------------------

    if netlist is not None:
        instances = {instance.name: instance for instance in netlist.instances}
        faults = []
        for spare in spares:
            instance = instances.get(spare["name"])
            if instance is None:
                faults.append(f"{spare['name']} missing")
                continue
            if instance.master != spare["master"]:
                faults.append(f"{spare['name']} is {instance.master}")
                continue
            for pin, direction in masters[instance.master].pins.items():
                bits = instance.pins.get(pin, [])
                if spare["kind"] == "tie" or direction == "INPUT":
                    if direction in ("INPUT", "OUTPUT") and bits != [spare["net"]]:
                        faults.append(f"{spare['name']}/{pin} on {' '.join(bits) or 'nothing'}")
                elif direction == "OUTPUT" and bits:
                    faults.append(f"{spare['name']}/{pin} on {' '.join(bits)}")
        verdict("spares_netlist", not faults, str(len(faults)),
                f"differences in {args.netlist}" + (f": {some(faults)}" if faults else ""))

    # --------------------------------------------------------------------------
    # Kinds, area and leakage
    # --------------------------------------------------------------------------

    corners = sorted({match.group(1) for match in (re.search(r"_(SS|TT|FF)_", path) for path in args.lib) if match})
    corner = f"{', '.join(corners) or 'unnamed'} corner" if args.lib else "no Liberty given"
    kinds = defaultdict(Counter)
    for spare in spares:
        kinds[spare["kind"]][spare["master"]] += 1
    lacking = sorted({spare["master"] for spare in spares} - set(liberty))
    total_area = 0.0
    total_leakage = 0.0
    print(f"kinds     count, area and leakage with the inputs tied low ({corner})")
    for kind, counter in kinds.items():
        for master, count in counter.items():
            if master in liberty:
                area = count * liberty[master]["area"]
                leakage = count * tied_leakage(liberty[master]) / 1000.0
                total_area += area
                total_leakage += leakage
                print(f"          {kind:6s} {master:22s} {count:5d}  {area:8.3f} um2  {leakage:9.2f} nW")
            else:
                print(f"          {kind:6s} {master:22s} {count:5d}  no Liberty")
    print(f"          {'all':6s} {'':22s} {len(spares):5d}  {total_area:8.3f} um2  {total_leakage:9.2f} nW")
    if args.lib:
        verdict("spares_liberty", not lacking, str(len(lacking)),
                "spare masters without Liberty" + (f": {some(lacking)}" if lacking else ""))

    # --------------------------------------------------------------------------
    # Reach of the clusters
    # --------------------------------------------------------------------------

    centres = {}
    for cluster, members in sorted(clusters.items()):
        boxes = []
        for spare in members:
            component = components.get(spare["name"])
            if component is None or component["x"] is None or component["master"] not in masters:
                continue
            master = masters[component["master"]]
            x, y = component["x"] / units, component["y"] / units
            boxes.append((x, y, x + master.width, y + master.height))
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centres[cluster] = ((left + right) / 2, (bottom + top) / 2)
            print(f"cluster   {cluster}  centre ({centres[cluster][0]:7.2f}, {centres[cluster][1]:7.2f}) um  "
                  f"{len(members) - 1} spares")

    logic = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if name in listed or master is None or master.cls != "CORE" or component["x"] is None:
            continue
        logic.append((name, component["x"] / units + master.width / 2, component["y"] / units + master.height / 2))
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if unknown:
        verdict("spare_reach_um", False, "-", f"no LEF for {some(unknown)}")
    elif not centres or not logic:
        verdict("spare_reach_um", False, "-", "no cluster or no logic cell placed")
    else:
        worst = (-1.0, None, None)
        points = list(centres.items())
        for name, x, y in logic:
            distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in points)
            if distance > worst[0]:
                worst = (distance, f"{name} at ({x:.2f}, {y:.2f})", cluster)
        distance, where, cluster = worst
        verdict("spare_reach_um", distance <= args.max_reach_um, f"{distance:.1f}",
                f"from {where} to cluster {cluster}, the farthest of {len(logic)} logic cells, "
                f"at most {args.max_reach_um:g} um")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
