#!/usr/bin/env python3
# ==============================================================================
# hold_report.py
# Hold buffers of a layout by the paths they repair
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

from netlist_reader import Connectivity, ReadError, read_lef, read_netlist

# The resizer names every buffer of its hold repair hold<N>, in the flow and
# in the ECO alike. Only the databases of the stages tell the two apart.
HOLD_NAME    = re.compile(r"^hold\d+$")
SRAM_MASTERS = {"fakeram_256x128": "grid bank", "fakeregfile_64x64": "record macro"}
PLACED       = ("PLACED", "FIXED", "FIRM", "COVER")
POWER_PREFIX = {"f": 1e-6, "p": 1e-3, "n": 1.0, "u": 1e3, "m": 1e6}

# Endpoint kinds in the order that settles a buffer with several nearest ones
KINDS = ["scan", "sram", "register", "port", "gate_enable", "scan_enable", "flop_pin", "unknown"]
KIND_TEXT = {
    "port":        "output ports",
    "gate_enable": "clock-gate enables",
    "scan_enable": "scan enables",
    "flop_pin":    "other register pins",
}
BIT = {kind: 1 << index for index, kind in enumerate(KINDS)}
CLASSES = [
    ("scan",     "scan hop into SI",     ("scan",)),
    ("sram",     "SRAM input",           ("sram",)),
    ("register", "register to register", ("register",)),
    ("other",    "other",                ("port", "gate_enable", "scan_enable", "flop_pin")),
]
NONE = (float("inf"), 0, 0, frozenset())


# ------------------------------------------------------------------------------
# Layouts and libraries
# ------------------------------------------------------------------------------

def read_components(path):
    """Master and placement status of every component of a DEF."""
    components = {}
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ReadError(f"{path}: unparsed component: {statement.strip()[:80]}")
            status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", statement)
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), status.group(1) if status else "UNPLACED")
            statement = ""
    if not components:
        raise ReadError(f"{path}: no COMPONENTS section")
    return components


def power_scale(unit):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([fpnum])W\s*", unit)
    if not match:
        raise ReadError(f"leakage unit {unit!r} not read")
    return float(match.group(1) or 1) * POWER_PREFIX[match.group(2)]


def read_leakage(paths, wanted):
    """Leakage groups, output functions and conditions of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        header = {"scale": None, "voltage": None, "temperature": None}
        corner = re.search(r"_(SS|TT|FF)_", path)
        header["corner"] = corner.group(1) if corner else "unnamed"
        cell = None
        depth = 0
        group = None
        with opener(path, "rt") as text:
            for line in text:
                if cell is None:
                    setting = re.match(r'\s*(leakage_power_unit|nom_voltage|nom_temperature)\s*:\s*"?([^";]*)', line)
                    if setting:
                        key, value = setting.groups()
                        if key == "leakage_power_unit":
                            header["scale"] = power_scale(value)
                        else:
                            header[key[4:]] = float(value)
                        continue
                    match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                    if not match or match.group(1) not in wanted or match.group(1) in cells:
                        continue
                    if header["scale"] is None:
                        raise ReadError(f"{path}: no leakage_power_unit before cell {match.group(1)}")
                    cell = {"file": path, "header": dict(header), "leakage": [], "functions": {}, "total": None}
                    cells[match.group(1)] = cell
                    depth = 0
                    group = None
                opened = line.count("{")
                closed = line.count("}")
                pin = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if depth == 1 and pin:
                    group = {"pin": pin.group(1)}
                elif depth == 1 and re.match(r"\s*cell_leakage_power\s*:", line):
                    total = re.match(r'\s*cell_leakage_power\s*:\s*"?([^";\s]+)"?\s*;', line)
                    if total is None:
                        raise ReadError(f"{path}: unparsed line in cell {match.group(1)}: {line.strip()}")
                    cell["total"] = float(total.group(1)) * header["scale"]
                elif depth == 1 and re.match(r"\s*leakage_power\s*\(", line):
                    group = {"value": None, "when": None, "pg": None}
                    cell["leakage"].append(group)
                elif depth == 2 and group is not None:
                    attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        key, value = attribute.groups()
                        if "pin" in group and key == "function":
                            cell["functions"][group["pin"]] = value.strip()
                        elif "pin" not in group and key == "value":
                            group["value"] = float(value) * header["scale"]
                        elif "pin" not in group and key == "when":
                            group["when"] = value.strip()
                        elif "pin" not in group and key == "related_pg_pin":
                            group["pg"] = value.strip()
                depth += opened - closed
                if depth == 1 and closed:
                    group = None
                if depth <= 0 and closed:
                    cell = None
    return cells


def read_clock_pins(paths, wanted):
    """Clock pin of every input pin or bus of the wanted macros, from the
    related pin of its setup and hold checks."""
    clocks = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        with opener(path, "rt") as text:
            for line in text:
                if cell is None:
                    match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                    if match and match.group(1) in wanted and match.group(1) not in clocks:
                        cell = match.group(1)
                        clocks[cell] = {}
                        depth = 0
                    else:
                        continue
                group = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if depth == 1 and group:
                    pin = group.group(2)
                related = re.match(r'\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;', line)
                if related and pin is not None:
                    clocks[cell].setdefault(pin, set()).add(related.group(1))
                depth += line.count("{") - line.count("}")
                if depth == 1 and "}" in line:
                    pin = None
                if depth <= 0 and "}" in line:
                    cell = None
    return clocks


def mean_leakage(cell):
    """Leakage in nW, the mean over the states that the library lists, or its
    default where it lists none."""
    states = defaultdict(float)
    default = None
    for group in cell["leakage"]:
        if group["value"] is None:
            continue
        if group["when"] is None:
            default = (default or 0.0) + group["value"]
        else:
            states[group["when"]] += group["value"]
    return sum(states.values()) / len(states) if states else default


# ------------------------------------------------------------------------------
# Fanout cones
# ------------------------------------------------------------------------------

class Cones:
    """For each net, the nearest path endpoints and every kind it reaches.

    Levels count the logic cells between the net and an endpoint. Buffers and
    inverters count none, so a chain of hold buffers is seen through."""

    def __init__(self, connect, clock_pins):
        self.connect = connect
        self.masters = connect.masters
        self.clock_pins = clock_pins
        self.memo = {}
        self.active = set()
        self.unknown = Counter()

    def macro_target(self, load):
        """The macro and the clock pin of a macro input, the clock pin named
        "-" where the Liberty relates it to none or to several."""
        instance, pin = load
        clocks = self.clock_pins.get(instance.master, {}).get(pin.split("[")[0], set())
        return instance.name, instance.master, next(iter(clocks)) if len(clocks) == 1 else "-"

    def endpoint(self, load):
        instance, pin = load
        if instance == "port":
            return "port"
        master = self.masters[instance.master]
        if master.is_macro:
            if instance.master in SRAM_MASTERS:
                return "sram"
            self.unknown[f"{instance.master}/{pin}"] += 1
            return "unknown"
        # Registers and clock gates, known by their clock pin
        if "CLK" in master.pins:
            if "GCLK" in master.pins:
                return "gate_enable"
            return {"SI": "scan", "D": "register", "SE": "scan_enable"}.get(pin, "flop_pin")
        return None

    def outputs(self, instance):
        master = self.masters[instance.master]
        return [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.active:
            raise ReadError(f"combinational loop through net {net}")
        self.active.add(net)
        level, near, reach, targets = NONE
        for load in self.connect.loads.get(net, []):
            kind = self.endpoint(load)
            if kind == "sram":
                found = (0, BIT[kind], BIT[kind], frozenset([self.macro_target(load)]))
            elif kind is not None:
                found = (0, BIT[kind], BIT[kind], frozenset())
            else:
                instance = load[0]
                step = 0 if len(self.masters[instance.master].inputs()) == 1 else 1
                found = NONE
                for pin in self.outputs(instance):
                    out = self.connect.pin_net(instance, pin)
                    if out is not None and not out.startswith("'"):
                        found = merge(found, self.of_net(out))
                found = (found[0] + step, found[1], found[2], found[3])
            level, near, reach, targets = merge((level, near, reach, targets), found)
        self.active.discard(net)
        self.memo[net] = (level, near, reach, targets)
        return self.memo[net]


def merge(first, second):
    """Nearest level, the kinds and the macro inputs at it, and every kind
    reached"""
    level = min(first[0], second[0])
    near = (first[1] if first[0] == level else 0) | (second[1] if second[0] == level else 0)
    targets = (first[3] if first[0] == level else frozenset()) | (second[3] if second[0] == level else frozenset())
    return level, near, first[2] | second[2], targets


def first_kind(mask):
    for kind in KINDS:
        if mask & BIT[kind]:
            return kind
    return None


def class_of(kind):
    for name, _, kinds in CLASSES:
        if kind in kinds:
            return name
    return None


# ------------------------------------------------------------------------------
# Register pairs
# ------------------------------------------------------------------------------

class Pairs:
    """Nearest launching points behind a net and nearest capturing registers
    ahead of it, counted in logic cells as the cones count them."""

    def __init__(self, connect):
        self.connect = connect
        self.masters = connect.masters
        self.behind = {}
        self.ahead = {}
        self.active = set()

    def single_input(self, instance):
        return len(self.masters[instance.master].inputs()) == 1

    def launches(self, net):
        """Level and (instance or port, pin) of the nearest starts behind a net"""
        if net in self.behind:
            return self.behind[net]
        if net in self.active:
            raise ReadError(f"combinational loop through net {net}")
        self.active.add(net)
        found = (float("inf"), frozenset())
        driver = self.connect.driver_of(net)
        if driver is None or driver[0] == "constant":
            pass
        elif driver[0] == "port":
            found = (0, frozenset([("port", driver[1])]))
        else:
            instance, pin = driver
            master = self.masters[instance.master]
            if master.is_macro or "CLK" in master.pins:
                found = (0, frozenset([(instance.name, pin)]))
            else:
                step = 0 if self.single_input(instance) else 1
                for input_pin in master.inputs():
                    upstream = self.connect.pin_net(instance, input_pin)
                    if upstream is not None and not upstream.startswith("'"):
                        level, starts = self.launches(upstream)
                        found = nearest(found, (level + step, starts))
        self.active.discard(net)
        self.behind[net] = found
        return found

    def captures(self, net):
        """Level and names of the nearest registers whose D a net reaches"""
        if net in self.ahead:
            return self.ahead[net]
        if net in self.active:
            raise ReadError(f"combinational loop through net {net}")
        self.active.add(net)
        found = (float("inf"), frozenset())
        for instance, pin in self.connect.loads.get(net, []):
            if instance == "port":
                continue
            master = self.masters[instance.master]
            if master.is_macro:
                continue
            if "CLK" in master.pins:
                if pin == "D" and "GCLK" not in master.pins:
                    found = nearest(found, (0, frozenset([instance.name])))
                continue
            step = 0 if self.single_input(instance) else 1
            for out_pin, direction in master.pins.items():
                if direction != "OUTPUT":
                    continue
                downstream = self.connect.pin_net(instance, out_pin)
                if downstream is not None and not downstream.startswith("'"):
                    level, ends = self.captures(downstream)
                    found = nearest(found, (level + step, ends))
        self.active.discard(net)
        self.ahead[net] = found
        return found


def nearest(first, second):
    if first[0] < second[0]:
        return first
    if second[0] < first[0]:
        return second
    return first[0], first[1] | second[1]


def fold(name, top):
    """Unit and register of an instance name, bit and row indices folded.

    The unit runs to the last u_ scope above the register, so generate
    scopes below a unit fold into the register name."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    parts = name.split(".")
    cut = max((index for index, part in enumerate(parts[:-1]) if part.startswith("u_")), default=-1)
    unit = ".".join(parts[:cut + 1]) if cut >= 0 else top
    register = re.sub(r"\[\d+\]", "", ".".join(parts[cut + 1:]))
    return unit, register


def start_key(start, top):
    owner, pin = start
    if owner == "port":
        return "port", re.sub(r"\[\d+\]", "", pin)
    unit, register = fold(owner, top)
    if pin in ("Q", "QN"):
        return unit, register
    return unit, register + "/" + re.sub(r"\[\d+\]", "", pin)


def choose(keys):
    counts = Counter(keys)
    return min(counts, key=lambda key: (-counts[key], key))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a layout by the class of path they repair")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the placed cells")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of one corner, for leakage")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="layout after an earlier stage, in flow order; a buffer counts to the first one it is in")
    parser.add_argument("--last-stage", default="final", help="name for buffers that no earlier layout holds")
    parser.add_argument("--top")
    parser.add_argument("--out", help="file for the report")
    parser.add_argument("--max", action="append", default=[], metavar="CLASS=COUNT",
                        help="most buffers of a class (scan, sram, register, other, all, or an SRAM side)")
    parser.add_argument("--families", type=int, default=20, metavar="COUNT",
                        help="register pair families listed, largest first")
    parser.add_argument("--pairs", help="file for each register buffer's family, launch and capture point")
    args = parser.parse_args()
    limits = []
    for item in args.max:
        name, _, count = item.partition("=")
        if not name or not count.isdigit():
            parser.error(f"--max {item} is not CLASS=COUNT")
        limits.append((name, int(count)))

    lines = []
    verdicts = []
    failures = []

    def verdict(name, ok, figure, detail):
        verdicts.append(f"{'PASS' if ok else 'FAIL'}  {name:20s} {figure:>7s}  {detail}")
        if not ok:
            failures.append(name)

    def info(name, figure, detail):
        verdicts.append(f"INFO  {name:20s} {figure:>7s}  {detail}")

    def finish():
        text = "\n".join(lines + ([""] if lines else []) + verdicts) + "\n"
        print(text, end="")
        if args.out:
            with open(args.out, "w") as out:
                out.write(text)
        return 2 if "hold_inputs" in failures else (1 if failures else 0)

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    stages = []
    try:
        masters = read_lef(args.lef)
        netlist = read_netlist(args.netlist, args.top)
        connect = Connectivity(netlist, masters)
        layout = read_components(args.def_file)
        for item in args.stage:
            name, _, path = item.partition("=")
            if not name or not path:
                raise ReadError(f"stage {item} is not NAME=DEF")
            stages.append((name, {component for component in read_components(path) if HOLD_NAME.match(component)}))
    except (OSError, ReadError, RecursionError) as error:
        verdict("hold_inputs", False, "-", f"cannot read the inputs: {error}")
        return finish()

    holds = [instance for instance in netlist.instances if HOLD_NAME.match(instance.name)]
    placed_holds = {name for name, (_, status) in layout.items() if HOLD_NAME.match(name)}
    unplaced = [instance.name for instance in holds
                if instance.name not in layout or layout[instance.name][1] not in PLACED]
    extra = sorted(placed_holds - {instance.name for instance in holds})
    problems = [f"{name} is not placed" for name in unplaced[:3]] + [f"{name} is not in the netlist" for name in extra[:3]]
    verdict("hold_buffers", bool(holds) and not problems, str(len(holds)),
            "hold<N> instances of the netlist, each placed in the layout" if holds and not problems else
            "; ".join(problems) if problems else "no hold<N> instance in the netlist")
    if not holds:
        return finish()

    # --------------------------------------------------------------------------
    # Masters, area and leakage
    # --------------------------------------------------------------------------

    used = Counter(instance.master for instance in holds)
    liberty = read_leakage(args.lib, set(used))
    areas = {name: masters[name].width * masters[name].height for name in used}
    leakages = {}
    faults = []
    for name in sorted(used):
        master = masters[name]
        inputs = master.inputs()
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        cell = liberty.get(name)
        if len(inputs) != 1 or len(outputs) != 1:
            faults.append(f"{name} has {len(inputs)} inputs and {len(outputs)} outputs")
        elif cell is None:
            faults.append(f"{name} is in no Liberty given")
        elif cell["functions"].get(outputs[0], "").strip("() ") != inputs[0]:
            faults.append(f"{name}/{outputs[0]} is {cell['functions'].get(outputs[0]) or 'without function'}, not a buffer")
        elif mean_leakage(cell) is None:
            faults.append(f"{name} has no leakage in {cell['file']}")
        else:
            leakages[name] = mean_leakage(cell)
    conditions = sorted({(cell["header"]["corner"], cell["header"]["voltage"], cell["header"]["temperature"])
                         for name, cell in liberty.items() if name in leakages})
    corner = ", ".join(f"{label} {voltage:g} V {temperature:g} C" for label, voltage, temperature in conditions)
    leakage_known = not faults
    verdict("hold_masters", not faults, str(len(used)),
            "; ".join(faults[:3]) if faults else f"buffer masters, each with LEF area and Liberty leakage ({corner})")

    # --------------------------------------------------------------------------
    # Sources
    # --------------------------------------------------------------------------

    source_names = [name for name, _ in stages] + [args.last_stage]
    source_of = {}
    for instance in holds:
        source_of[instance.name] = next((name for name, members in stages if instance.name in members),
                                        args.last_stage)

    # --------------------------------------------------------------------------
    # Classes
    # --------------------------------------------------------------------------

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))
    clock_pins = read_clock_pins(args.lib, set(SRAM_MASTERS))
    cones = Cones(connect, clock_pins)
    targets_of = {}
    kind_of = {}
    reaches = {}
    unclassed = []
    try:
        for instance in holds:
            out = connect.pin_net(instance, [pin for pin, direction in masters[instance.master].pins.items()
                                             if direction == "OUTPUT"][0])
            level, near, reach, targets = cones.of_net(out) if out is not None else NONE
            kind = first_kind(near)
            if kind is None:
                unclassed.append(f"{instance.name} reaches no endpoint")
                continue
            if kind == "unknown":
                unclassed.append(f"{instance.name} reaches macro pins of no class first "
                                 f"({', '.join(sorted(cones.unknown)[:2])})")
                continue
            kind_of[instance.name] = kind
            targets_of[instance.name] = targets
            reaches[instance.name] = {class_of(other) for other in KINDS if reach & BIT[other] and class_of(other)}
    except (ReadError, RecursionError) as error:
        verdict("hold_sinks", False, "-", f"fanout not traced: {error}")
        return finish()
    verdict("hold_sinks", not unclassed, str(len(unclassed)),
            "buffers whose nearest endpoint has no class" + (f": {'; '.join(unclassed[:3])}" if unclassed else ""))

    # --------------------------------------------------------------------------
    # Table
    # --------------------------------------------------------------------------

    def nanowatts(value):
        return f"{value:.1f}" if leakage_known else "-"

    rows = {name: {"count": 0, "area": 0.0, "leakage": 0.0, "reach": 0, "sources": Counter()}
            for name, _, _ in CLASSES + [("all", "all", ())]}
    other_kinds = Counter()
    mixed = 0
    for instance in holds:
        if instance.name not in kind_of:
            continue
        kind = kind_of[instance.name]
        area = areas[instance.master]
        leakage = leakages.get(instance.master, 0.0)
        for name in (class_of(kind), "all"):
            row = rows[name]
            row["count"] += 1
            row["area"] += area
            row["leakage"] += leakage
            row["sources"][source_of[instance.name]] += 1
        for name in reaches[instance.name]:
            rows[name]["reach"] += 1
        rows["all"]["reach"] += 1
        mixed += len(reaches[instance.name]) > 1
        if class_of(kind) == "other":
            other_kinds[kind] += 1

    # SRAM inputs by macro kind and clock pin
    master_clocks = {master: sorted(set().union(*pins.values())) for master, pins in clock_pins.items()}

    def side_of(target):
        _, master, clock = target
        if len(master_clocks.get(master, [])) > 1 or clock == "-":
            return f"sram_{clock}", f"{SRAM_MASTERS[master]} {clock}"
        return f"sram_{SRAM_MASTERS[master].split()[0]}", SRAM_MASTERS[master]

    sides = {}
    for master in SRAM_MASTERS:
        for clock in master_clocks.get(master) or ["-"]:
            key, text = side_of(("", master, clock))
            sides[key] = text
    side_rows = {}
    by_macro = Counter()
    shared = 0
    unclocked = 0
    for instance in holds:
        if class_of(kind_of.get(instance.name)) != "sram":
            continue
        targets = targets_of[instance.name]
        found = dict(side_of(target) for target in targets)
        for key, text in found.items():
            sides.setdefault(key, text)
        key = next(key for key in sides if key in found)
        row = side_rows.setdefault(key, {"count": 0, "area": 0.0, "leakage": 0.0, "sources": Counter()})
        row["count"] += 1
        row["area"] += areas[instance.master]
        row["leakage"] += leakages.get(instance.master, 0.0)
        row["sources"][source_of[instance.name]] += 1
        for name, clock in {(name, clock) for name, _, clock in targets}:
            by_macro[name, clock] += 1
        shared += len({name for name, _, _ in targets}) > 1
        unclocked += any(clock == "-" for _, _, clock in targets)
    for key in sides:
        side_rows.setdefault(key, {"count": 0, "area": 0.0, "leakage": 0.0, "sources": Counter()})
    macros = sorted((instance.name, instance.master) for instance in netlist.instances if instance.master in SRAM_MASTERS)

    placed = [master for master, status in layout.values()
              if status in PLACED and master in masters and not masters[master].is_macro
              and not masters[master].is_physical]
    unknown_masters = sorted({master for master, _ in layout.values() if master not in masters})
    placed_area = sum(masters[master].width * masters[master].height for master in placed)

    lines.append(f"hold      netlist {args.netlist}")
    lines.append(f"          layout  {args.def_file}")
    lines.append(f"          {len(holds):,} hold buffers among {len(placed):,} placed standard cells; " +
                 (f"leakage from the {corner} Liberty, the mean over the listed states" if leakage_known else
                  "leakage not known for every master"))
    lines.append("")
    header = (f"  {'class':22s} {'buffers':>8s}" + "".join(f" {name:>7s}" for name in source_names) +
              f" {'area um2':>10s} {'leakage nW':>11s} {'reached':>8s}")
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    for name, text, _ in CLASSES + [("all", "all", ())]:
        row = rows[name]
        if name == "all":
            lines.append("  " + "-" * (len(header) - 2))
        lines.append(f"  {text:22s} {row['count']:8,d}" +
                     "".join(f" {row['sources'][source]:7,d}" for source in source_names) +
                     f" {row['area']:10.2f} {nanowatts(row['leakage']):>11s} {row['reach']:8,d}")
    lines.append("")
    lines.append(f"  {'master':22s} {'buffers':>8s} {'um2 each':>10s} {'nW each':>11s}")
    for name in sorted(used):
        leakage = f"{leakages[name]:.3f}" if name in leakages else "-"
        lines.append(f"  {name:22s} {used[name]:8,d} {areas[name]:10.4f} {leakage:>11s}")
    lines.append("")
    lines.append("  A buffer counts to the class of the endpoint nearest to it, in logic cells past its chain of")
    lines.append("  buffers and inverters. Ties go to the first class in the table. Reached counts the buffers")
    lines.append(f"  whose fanout reaches the class at any depth, and {mixed:,} buffers reach more than one class.")
    if other_kinds:
        lines.append("  Other: " + ", ".join(f"{other_kinds[kind]:,} {KIND_TEXT[kind]}"
                                              for kind in KINDS if other_kinds[kind]) + ".")
    lines.append("")
    side_header = (f"  {'SRAM input':22s} {'buffers':>8s}" + "".join(f" {name:>7s}" for name in source_names) +
                   f" {'area um2':>10s} {'leakage nW':>11s}")
    lines.append(side_header)
    lines.append("  " + "-" * (len(side_header) - 2))
    for key, text in sides.items():
        row = side_rows[key]
        lines.append(f"  {text:22s} {row['count']:8,d}" +
                     "".join(f" {row['sources'][source]:7,d}" for source in source_names) +
                     f" {row['area']:10.2f} {nanowatts(row['leakage']):>11s}")
    lines.append("")
    lines.append(f"  {'macro':40s} {'clock':>6s} {'buffers':>8s}")
    for name, master in macros:
        for clock in master_clocks.get(master) or ["-"]:
            lines.append(f"  {name:40s} {clock:>6s} {by_macro[name, clock]:8,d}")
    lines.append("")
    lines.append("  An SRAM input buffer counts to the side of the macro inputs nearest to it, by the clock pin of")
    lines.append("  their setup and hold checks, and ties go to the first side in the table. Under the macros it")
    lines.append(f"  counts to each one whose inputs are nearest, and {shared:,} buffers count to more than one.")

    # --------------------------------------------------------------------------
    # Register pairs
    # --------------------------------------------------------------------------

    pairs = Pairs(connect)
    top = netlist.name
    family_of = {}
    chosen = {}
    untraced = []
    spread = 0
    try:
        for instance in holds:
            if class_of(kind_of.get(instance.name)) != "register":
                continue
            pins = masters[instance.master].pins
            source = connect.pin_net(instance, masters[instance.master].inputs()[0])
            out = connect.pin_net(instance, [pin for pin, direction in pins.items() if direction == "OUTPUT"][0])
            starts = pairs.launches(source)[1] if source is not None and not source.startswith("'") else frozenset()
            ends = pairs.captures(out)[1] if out is not None else frozenset()
            if not starts or not ends:
                untraced.append(f"{instance.name} has no " + ("launching point" if not starts else "capturing register"))
                continue
            launch_keys = {start: start_key(start, top) for start in starts}
            capture_keys = {end: fold(end, top) for end in ends}
            launch = choose(launch_keys.values())
            capture = choose(capture_keys.values())
            family_of[instance.name] = launch + capture
            chosen[instance.name] = (min(start for start, key in launch_keys.items() if key == launch),
                                     min(end for end, key in capture_keys.items() if key == capture))
            spread += len(set(launch_keys.values())) > 1 or len(set(capture_keys.values())) > 1
    except (ReadError, RecursionError) as error:
        verdict("hold_pairs", False, "-", f"register pairs not traced: {error}")
        return finish()

    families = Counter(family_of.values())
    ranked = sorted(families, key=lambda family: (-families[family], family))
    rank_of = {family: index + 1 for index, family in enumerate(ranked)}
    shown = ranked[:args.families]
    widths = [max([len(heading)] + [len(family[index]) for family in shown])
              for index, heading in enumerate(("launch unit", "register", "capture unit", "register"))]
    lines.append("")
    family_sources = defaultdict(Counter)
    for name, family in family_of.items():
        family_sources[family][source_of[name]] += 1
    pair_header = (f"  {'rank':>4s} {'buffers':>8s}" + "".join(f" {name:>7s}" for name in source_names) + "  " +
                   "  ".join(f"{heading:{width}s}" for heading, width in
                             zip(("launch unit", "register", "capture unit", "register"), widths)))
    lines.append(pair_header.rstrip())
    lines.append("  " + "-" * (len(pair_header.rstrip()) - 2))
    for family in shown:
        lines.append(f"  {rank_of[family]:4d} {families[family]:8,d}" +
                     "".join(f" {family_sources[family][source]:7,d}" for source in source_names) + "  " +
                     "  ".join(f"{part:{width}s}" for part, width in zip(family, widths)).rstrip())
    rest = ranked[len(shown):]
    if rest:
        lines.append(f"  {'':4s} {sum(families[family] for family in rest):8,d}" + " " * (8 * len(source_names)) +
                     f"  in {len(rest):,} smaller families")
    lines.append(f"  {'':4s} {len(untraced):8,d}" + " " * (8 * len(source_names)) + "  untraced" +
                 (f": {'; '.join(untraced[:3])}" if untraced else ""))
    lines.append("")
    lines.append("  A register to register buffer counts to the unit and register of the nearest launching points")
    lines.append("  behind it and the nearest capturing registers ahead of it, with bit and row indices folded. Where")
    lines.append("  these fold to several pairs, the most common launch and capture are taken, and ties go to the")
    lines.append(f"  first by name. {spread:,} buffers fold to more than one pair. Ports launch as unit port.")

    if args.pairs:
        def point(start):
            owner, pin = start
            if owner == "port":
                return f"port\t{pin}"
            return f"cell\t{owner}" if masters[connect.by_name[owner].master].is_macro else f"pin\t{owner}/CLK"
        with open(args.pairs, "w") as out:
            for instance in holds:
                if instance.name in family_of:
                    start, end = chosen[instance.name]
                    out.write(f"{rank_of[family_of[instance.name]]}\t{instance.name}\t{point(start)}\t{end}/D\t"
                              + "\t".join(family_of[instance.name]) + "\n")
                elif class_of(kind_of.get(instance.name)) == "register":
                    out.write(f"-\t{instance.name}\tuntraced\n")

    # --------------------------------------------------------------------------
    # Shares
    # --------------------------------------------------------------------------

    if unknown_masters:
        verdict("hold_cells_pct", False, "-", f"no LEF for {', '.join(unknown_masters[:3])} in the layout")
    elif not placed:
        verdict("hold_cells_pct", False, "-", "no placed standard cell in the layout")
    else:
        info("hold_cells_pct", f"{100.0 * len(holds) / len(placed):.1f}",
             f"{len(holds):,} of {len(placed):,} placed standard cells (fill, tap, decap cells and macros not counted)")
        info("hold_area_pct", f"{100.0 * rows['all']['area'] / placed_area:.1f}",
             f"{rows['all']['area']:.2f} of {placed_area:.2f} um2 of placed standard cells")
    for name, text, _ in CLASSES:
        row = rows[name]
        info(f"hold_{name}", str(row["count"]),
             f"buffers, {text}: {row['area']:.2f} um2, {nanowatts(row['leakage'])} nW")
    for key, text in sides.items():
        row = side_rows[key]
        info(f"hold_{key}", str(row["count"]),
             f"buffers, SRAM input of the {text}: {row['area']:.2f} um2, {nanowatts(row['leakage'])} nW")
    verdict("hold_sram_clocks", not unclocked, str(unclocked),
            "SRAM input buffers whose macro inputs have no single clock pin in the Liberty")
    verdict("hold_pairs", not untraced, str(len(untraced)),
            f"register to register buffers without a launching point or capturing register, "
            f"{len(families):,} families among the others" + (f": {'; '.join(untraced[:3])}" if untraced else ""))
    if ranked:
        info("hold_family_top", str(families[ranked[0]]), "buffers, " + " -> ".join(
            f"{unit}.{register}" for unit, register in (ranked[0][:2], ranked[0][2:])))
    info("hold_leakage_nw", nanowatts(rows["all"]["leakage"]),
         f"leakage of all hold buffers ({corner})" if leakage_known else "leakage of the hold buffers not known")
    counts = Counter(source_of.values())
    for source in source_names:
        info(f"hold_from_{source}", str(counts[source]),
             f"buffers first in the layout after the {source} stage" if source != args.last_stage else
             f"buffers in no earlier layout, so from the {source} stage")

    # --------------------------------------------------------------------------
    # Limits
    # --------------------------------------------------------------------------

    texts = {name: text for name, text, _ in CLASSES + [("all", "all hold buffers", ())]}
    limited = {name: rows[name]["count"] for name in texts}
    for key, text in sides.items():
        texts[key] = f"SRAM input of the {text}"
        limited[key] = side_rows[key]["count"]
    for name, most in limits:
        if name not in limited:
            verdict(f"hold_max_{name}", False, "-", f"no class {name}; the classes are {', '.join(limited)}")
        else:
            verdict(f"hold_max_{name}", limited[name] <= most, str(limited[name]),
                    f"buffers, {texts[name]}, at most {most:,}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
