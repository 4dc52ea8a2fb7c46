#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py
# Power windows, pin activity and idle and quarter ratios
# ==============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from collections import Counter, defaultdict

from netlist_reader import Connectivity, ReadError, read_lef, read_netlist

MAX_IDLE_PCT          = 15.0
MAX_QUARTER_PCT       = 40.0
MIN_PIN_PCT           = 95.0
MAX_IDLE_MACRO_FACTOR = 1.1
MACRO_SUM_TOLERANCE   = 0.005
CORNER                = "SS 0.63 V 100 C"

FLOP       = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")

RUNS = ("workload", "idle", "quarter")

WINDOWS = {
    "workload": ("workload_start_ns", "workload_end_ns"),
    "idle":     ("idle_start_ns", "idle_end_ns"),
    "quarter":  ("quarter_start_ns", "quarter_end_ns"),
}


class Failure(Exception):
    pass


def figures(path):
    values = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


# ------------------------------------------------------------------------------
# Window from a bench run
# ------------------------------------------------------------------------------

def window(args):
    values = figures(args.log)
    start_name, end_name = WINDOWS[args.test]
    if start_name not in values or end_name not in values:
        raise Failure(f"{args.log} has no FIGURE {start_name} and {end_name}")
    start, end = values[start_name], values[end_name]
    if end <= start:
        raise Failure(f"window of {args.test} is empty ({start} to {end} ns)")
    # The run stops 1 ps after the end, so that the bench's own end line is
    # printed before the stop and can be compared.
    with open(args.out, "w") as out:
        out.write(f"{round(start * 1000)} {end + 0.001:.3f}\n")
    print(f"window    {args.test} {start:.3f} to {end:.3f} ns, {(end - start) / args.period_ns:.0f} core cycles")
    return 0


def match(args):
    start_name, end_name = WINDOWS[args.test]
    first = figures(args.first)
    second = figures(args.second)
    with open(args.second) as log:
        failed = [line.strip() for line in log if line.startswith("BENCH FAIL")]
    if failed:
        raise Failure(f"the activity run failed the bench: {failed[0]}")
    for name in (start_name, end_name):
        if name not in second:
            raise Failure(f"{args.second} has no FIGURE {name}")
        if second[name] != first.get(name):
            raise Failure(f"{name} is {second[name]} ns in the activity run and {first.get(name)} ns in the first")
    print(f"window    {args.test} activity run repeats the window, {second[start_name]:.3f} to {second[end_name]:.3f} ns")
    return 0


# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Only the characters that SAIF or the timer's names treat as syntax are
# escaped, since the timer keeps '.' and '$' of flattened names literally.
def escape(name):
    return re.sub(r"([\[\]()/\\\s])", r"\\\1", name)


def read_saif(path):
    with open(path) as source:
        items = SAIF_TOKEN.findall(source.read())
    stack = [[]]
    for item in items:
        if item == "(":
            stack.append([])
        elif item == ")":
            if len(stack) < 2:
                raise Failure(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(item)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise Failure(f"{path}: not a SAIF file")
    return stack[0][0]


def saif_field(node, key):
    for child in node:
        if isinstance(child, list) and child and child[0] == key:
            return child
    return None


def saif_scope(root, scope):
    node = root
    for name in scope.split("/"):
        found = None
        for child in node:
            if isinstance(child, list) and child[:1] == ["INSTANCE"] and unescape(child[1]) == name:
                found = child
        if found is None:
            raise Failure(f"SAIF has no instance {scope}")
        node = found
    return node


def saif_nets(instance):
    nets = {}
    for child in instance:
        if isinstance(child, list) and child[:1] == ["NET"]:
            for entry in child[1:]:
                counts = {field[0]: int(field[1]) for field in entry[1:] if isinstance(field, list)}
                nets[unescape(entry[0])] = counts
    return nets


def unknown_time(counts):
    return counts.get("TX", 0) + counts.get("TZ", 0)


# Unknown time is the window less the time at 0 and at 1, so a net that gives
# no TX, or whose times do not fill the window, makes the share unknowable.
def check_split(path, nets, duration):
    for name, counts in nets.items():
        if "TX" not in counts:
            raise Failure(f"{path}: net {name} gives no TX, so the unknown share cannot be computed")
        split = sum(counts.get(key, 0) for key in ("T0", "T1", "TX", "TZ"))
        if split != duration:
            raise Failure(f"{path}: the times of net {name} add up to {split} of the {duration} window, "
                          "so the unknown share cannot be computed")


# ------------------------------------------------------------------------------
# Sources of unknown time
# ------------------------------------------------------------------------------

def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def register_of(name):
    return re.sub(r"(\[\*\])+$", "", re.sub(r"\[\d+\]", "[*]", name.split("$")[0]))


def source_kind(instance, masters):
    if masters[instance.master].is_macro:
        return "memory"
    if FLOP.match(instance.master):
        return "register"
    if CLOCK_GATE.match(instance.master):
        return "clock gate"
    return None


# Every unknown net is traced back through combinational cells, along inputs
# that are unknown too, to the registers, memories, clock gates and inputs
# where its unknown value starts.
def unknown_sources(nets, driver_of, inputs_of, is_unknown, masters):
    found = {}
    for start in nets:
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            driver = driver_of(net)
            if driver is None:
                found[net] = frozenset([("undriven", net)])
            elif driver[0] == "port":
                found[net] = frozenset([("input", driver[1].split("[")[0])])
            elif source_kind(driver[0], masters):
                found[net] = frozenset([(source_kind(driver[0], masters), unit_of(driver[0].name))])
            else:
                upstream = [other for other in inputs_of(driver[0]) if is_unknown(other)]
                pending = [other for other in upstream if other not in found and other not in visiting]
                if pending:
                    visiting.add(net)
                    stack += pending
                    continue
                sources = frozenset().union(*(found.get(other, frozenset()) for other in upstream))
                found[net] = sources or frozenset([("cell", driver[0].master)])
            visiting.discard(net)
            stack.pop()
    return found


def unknown_breakdown(weights, total, found):
    by_kind = Counter()
    by_unit = defaultdict(Counter)
    for net, weight in weights.items():
        sources = found[net]
        for kind, unit in sources:
            by_kind[kind] += 100.0 * weight / total / len(sources)
            by_unit[unit][kind] += 100.0 * weight / total / len(sources)
    units = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    return by_kind.most_common(), units


def write_unknown(path, run, share, kinds, units, registers):
    with open(path, "w") as out:
        out.write(f"run       {run}\nunknown   {share:.2f}\n")
        for kind, value in kinds:
            out.write(f"kind      {kind:12s} {value:6.2f}\n")
        for unit, by_kind in units:
            out.write(f"unit      {unit:24s} {sum(by_kind.values()):6.2f}  "
                      + ", ".join(f"{kind} {value:.2f}" for kind, value in by_kind.most_common()) + "\n")
        for name, (bits, window_share) in sorted(registers.items(), key=lambda item: -item[1][1]):
            out.write(f"register  {name:48s} {bits:5d} {100.0 * window_share / bits:6.1f}\n")


def read_unknown(path):
    values = {"kinds": [], "units": [], "registers": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "run":
                values["run"] = words[1]
            elif words[0] == "unknown":
                values["share"] = float(words[1])
            elif words[0] == "kind":
                values["kinds"].append((" ".join(words[1:-1]), float(words[-1])))
            elif words[0] == "unit":
                values["units"].append((words[1], float(words[2])))
            elif words[0] == "register":
                values["registers"].append((words[1], int(words[2]), float(words[3])))
    if "run" not in values or "share" not in values:
        raise Failure(f"{path} gives no run or no unknown share")
    return values


# ------------------------------------------------------------------------------
# Open outputs
# ------------------------------------------------------------------------------

# A cell output that the netlist leaves open, such as the unused sum or carry
# of a full adder, has no net in the simulator, yet the timer asks for its
# activity. The simulated copy ties each one to a wire of its own.
def open_outputs(netlist, masters):
    found = []
    for instance in netlist.instances:
        master = masters.get(instance.master)
        if master is None or master.is_physical or master.is_macro:
            continue
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and not instance.pins.get(pin):
                found.append((instance.name, pin))
    return found


def open_wire(instance, pin):
    return "open_" + re.sub(r"\W", "_", instance) + "_" + pin


INSTANCE_HEAD = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)


def expose(args):
    masters = read_lef(args.lef)
    netlist = read_netlist(args.netlist, args.top)
    outputs = open_outputs(netlist, masters)
    by_instance = {}
    for instance, pin in outputs:
        by_instance.setdefault(instance, []).append(pin)

    def tie(match):
        name = match.group(3).strip().lstrip("\\")
        if name not in by_instance:
            return match.group(0)
        ties = "".join(f".{pin}({open_wire(name, pin)}), " for pin in by_instance.pop(name))
        return match.group(0) + ties

    with open(args.netlist) as source:
        text = source.read()
    head = re.search(r"\bmodule\s+" + re.escape(netlist.name) + r"\b[^;]*;", text)
    body = INSTANCE_HEAD.sub(tie, text[head.end():])
    if by_instance:
        raise Failure(f"instances not found in the text: {', '.join(sorted(by_instance)[:3])}")
    wires = "".join(f"\n  wire {open_wire(instance, pin)};" for instance, pin in outputs)
    with open(args.out, "w") as out:
        out.write(text[:head.end()] + wires + body)
    print(f"activity  {len(outputs)} open cell outputs tied to wires for the simulator"
          + (f" ({', '.join(f'{instance}/{pin}' for instance, pin in outputs[:6])}"
             f"{', ...' if len(outputs) > 6 else ''})" if outputs else ""))
    return 0


def pins(args):
    masters = read_lef(args.lef)
    netlist = read_netlist(args.netlist, args.top)
    connect = Connectivity(netlist, masters)
    root = read_saif(args.saif)
    duration = int(saif_field(root, "DURATION")[1])
    timescale = " ".join(saif_field(root, "TIMESCALE")[1:])
    nets = saif_nets(saif_scope(root, args.scope))
    if duration <= 0 or not nets:
        raise Failure(f"{args.saif}: no duration or no net under {args.scope}")
    check_split(args.saif, nets, duration)

    opened = {(instance, pin): open_wire(instance, pin) for instance, pin in open_outputs(netlist, masters)}
    open_wires = set(opened.values())
    activity = {}
    for name, counts in nets.items():
        if name in open_wires:
            activity[name] = counts
            continue
        activity.setdefault(connect.net(name), counts)

    def entry(name, counts):
        return (f"      ({escape(name)} (T0 {counts.get('T0', 0)}) (T1 {counts.get('T1', 0)})"
                f" (TX {counts.get('TX', 0)}) (TC {counts.get('TC', 0)}))")

    ports = [entry(bit, activity[connect.net(bit)]) for port in netlist.port_order if port in netlist.ports
             for bit in netlist.port_bits(port) if connect.net(bit) in activity]
    lines = ["    (NET\n" + "\n".join(ports) + "\n    )"] if ports else []
    total = annotated = 0
    weights = Counter()
    for instance in netlist.instances:
        master = masters[instance.master]
        if master.is_physical:
            continue
        entries = []
        for pin in master.pins:
            wire = opened.get((instance.name, pin))
            if wire is None:
                continue
            total += 1
            if wire in activity:
                annotated += 1
                weights[wire] += unknown_time(activity[wire])
                entries.append(entry(pin, activity[wire]))
        for pin, bits in instance.pins.items():
            for offset, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if master.pins.get(pin_name, master.pins.get(pin)) in ("POWER", "GROUND"):
                    continue
                net = connect.net(bit)
                total += 1
                if net.startswith("'"):
                    high = duration if net == "'1" else 0
                    counts = {"T0": duration - high, "T1": high, "TX": 0, "TC": 0}
                else:
                    counts = activity.get(net)
                    if counts is None:
                        continue
                annotated += 1
                if not net.startswith("'"):
                    weights[net] += unknown_time(counts)
                entries.append(entry(pin_name, counts))
        if entries:
            lines.append(f"    (INSTANCE {escape(instance.name)}\n    (NET\n" + "\n".join(entries) + "\n    ))")

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        scope = args.scope.split("/")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("\n".join(lines) + "\n")
        out.write(")" * len(scope) + "\n)\n")

    share = 100.0 * annotated / total if total else 0.0
    unknown = 100.0 * sum(weights.values()) / (annotated * duration) if annotated else 0.0
    print(f"activity  {annotated} of {total} cell pins from {len(nets)} nets ({share:.1f}%), "
          f"{unknown:.2f}% of pin time unknown, {duration} {timescale}")
    if share < MIN_PIN_PCT:
        raise Failure(f"only {share:.1f}% of cell pins have activity, at least {MIN_PIN_PCT:g}% needed")

    # An unknown input is a fault of the testbench, not of the design.
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port) if direction == "input" else []:
            counts = activity.get(connect.net(bit))
            if counts and unknown_time(counts):
                raise Failure(f"input {bit} is unknown for {100.0 * unknown_time(counts) / duration:.2f}% "
                              "of the window: the testbench must drive every input")

    wire_drivers = {wire: instance_pin for instance_pin, wire in opened.items()}

    def driver_of(net):
        if net in wire_drivers:
            instance, pin = wire_drivers[net]
            return (connect.by_name[instance], pin)
        return connect.driver_of(net)

    def inputs_of(instance):
        master = masters[instance.master]
        return [connect.net(bit) for pin, bits in instance.pins.items() if master.pins.get(pin) == "INPUT"
                for bit in bits if not connect.net(bit).startswith("'")]

    def is_unknown(net):
        return net in activity and unknown_time(activity[net]) > 0

    unknown_nets = [net for net, weight in weights.items() if weight > 0]
    found = unknown_sources(unknown_nets, driver_of, inputs_of, is_unknown, masters)
    registers = {}
    for instance in netlist.instances:
        if source_kind(instance, masters) != "register":
            continue
        for pin, direction in masters[instance.master].pins.items():
            net = connect.pin_net(instance, pin) if direction == "OUTPUT" else None
            if net and is_unknown(net):
                bits, window_share = registers.get(register_of(instance.name), (0, 0.0))
                registers[register_of(instance.name)] = (bits + 1, window_share + unknown_time(activity[net]) / duration)

    kinds, units = unknown_breakdown({net: weights[net] for net in unknown_nets}, annotated * duration, found)
    print("unknown   by source " + (", ".join(f"{kind} {value:.2f}" for kind, value in kinds) or "none")
          + " (% of pin time)")
    if units:
        print("unknown   by unit " + ", ".join(f"{unit} {sum(by_kind.values()):.2f}" for unit, by_kind in units[:8]))
    if args.unknown:
        write_unknown(args.unknown, args.test or args.saif, unknown, kinds, units, registers)
    return 0


# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

def read_power(path):
    values = {"macros": {}, "clock_pins": []}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "macro" and len(words) == 7:
                total, leakage, internal, switching = (float(word) for word in words[3:])
                values["macros"][words[1]] = {"master": words[2], "total": total, "leakage": leakage,
                                              "internal": internal, "switching": switching}
            elif words[0] == "macro_clock" and len(words) == 5:
                values["clock_pins"].append(tuple(words[1:]))
            elif words[0] in ("corner", "macro_corner"):
                values[words[0]] = " ".join(words[1:])
            elif len(words) == 2 and words[0] not in ("macro", "macro_clock"):
                values[words[0]] = float(words[1])
            else:
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")
    if "std_cell_mw" not in values:
        raise Failure(f"{path} has no std_cell_mw")
    return values


# A window of another corner, or of none, is never mixed into the ratios.
def check_corner(path, values, corner):
    if "corner" not in values:
        raise Failure(f"{path} names no corner, so its power is not taken")
    if values["corner"] != corner:
        raise Failure(f"{path} is at {values['corner']}, not {corner}, so its power is not taken")


# The listed macros must add up to the timer's own macro total, so that a
# macro of another master, which the report would not find, fails the check.
def check_macros(path, values):
    macros = values["macros"]
    if not macros:
        raise Failure(f"{path} lists no macro")
    if "macro_mw" not in values or "macro_leakage_mw" not in values:
        raise Failure(f"{path} has no macro_mw or no macro_leakage_mw")
    listed = sum(macro["total"] for macro in macros.values())
    if abs(listed - values["macro_mw"]) > MACRO_SUM_TOLERANCE * max(values["macro_mw"], listed):
        raise Failure(f"{path}: the listed macros take {listed:.3f} mW of the {values['macro_mw']:.3f} mW "
                      "that the timer gives all macros")
    leakage = sum(macro["leakage"] for macro in macros.values())
    if abs(leakage - values["macro_leakage_mw"]) > MACRO_SUM_TOLERANCE * max(leakage, values["macro_leakage_mw"]):
        raise Failure(f"{path}: the listed macros leak {leakage:.3f} mW, not the {values['macro_leakage_mw']:.3f} mW "
                      "of its macro_leakage_mw")


def read_edges(path):
    values = {"pins": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "run" and len(words) == 2:
                values["run"] = words[1]
            elif words[0] == "clock" and len(words) == 3:
                values["clock"] = (words[1], int(words[2]))
            elif words[0] == "edges" and len(words) == 6:
                values["pins"][(words[1], words[2])] = (words[3], int(words[4]), float(words[5]))
            else:
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")
    if "run" not in values or "clock" not in values or not values["pins"]:
        raise Failure(f"{path} gives no run, no clock or no macro clock pin")
    return values


def read_release(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in RUNS:
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")
            cells, macros, start, end = (float(word) for word in words[1:])
            values[words[0]] = {"cells": cells, "macros": macros, "start": start, "end": end}
    missing = [name for name in RUNS if name not in values]
    if missing:
        raise Failure(f"{path} has no figures for the {', '.join(missing)} run")
    return values


def read_window(path):
    with open(path) as text:
        start_ps, end_ns = text.read().split()
    return int(start_ps) / 1000, float(end_ns) - 0.001


# ------------------------------------------------------------------------------
# Macro clock edges
# ------------------------------------------------------------------------------

# Each macro clock pin is compared with the port that its clock enters by.
# SAIF counts both edges in TC, so the rising edges are half of it.
def edges(args):
    power = read_power(args.power)
    if not power["clock_pins"]:
        raise Failure(f"{args.power} lists no macro clock pin")
    root = read_saif(args.saif)
    duration = int(saif_field(root, "DURATION")[1])
    scope = saif_scope(root, args.scope)
    ports = saif_nets(scope)
    instances = {unescape(child[1]): child for child in scope
                 if isinstance(child, list) and child[:1] == ["INSTANCE"]}

    def counts_of(counts, what):
        if counts is None:
            raise Failure(f"{args.saif}: no activity for {what}")
        if "TX" not in counts:
            raise Failure(f"{args.saif}: {what} gives no TX, so its edges cannot be trusted")
        if unknown_time(counts):
            raise Failure(f"{args.saif}: {what} is unknown for {100.0 * unknown_time(counts) / duration:.2f}% "
                          "of the window, so its edges cannot be counted")
        return counts["TC"]

    roots = sorted({pin[3] for pin in power["clock_pins"]})
    if len(roots) != 1:
        raise Failure(f"{args.power}: the macro clocks enter by {', '.join(roots)}, one port expected")
    root_toggles = counts_of(ports.get(roots[0]), f"the clock port {roots[0]}")
    if root_toggles == 0:
        raise Failure(f"{args.saif}: the clock port {roots[0]} never toggles")

    lines = [f"run       {args.test}", f"clock     {roots[0]} {root_toggles // 2}"]
    print(f"edges     {args.test}: {roots[0]} has {root_toggles // 2} rising edges in {duration / 1000:.1f} ns")
    for instance, pin, net, _ in power["clock_pins"]:
        node = instances.get(instance)
        pins = saif_nets(node) if node is not None else {}
        toggles = counts_of(pins.get(pin), f"net {net} on {instance}/{pin}")
        if toggles > root_toggles:
            raise Failure(f"{args.saif}: net {net} on {instance}/{pin} toggles {toggles} times, "
                          f"more than its clock port {roots[0]} ({root_toggles})")
        share = 100.0 * toggles / root_toggles
        lines.append(f"edges     {instance} {pin} {net} {toggles // 2} {share:.2f}")
        print(f"edges     {instance}/{pin} on {net}: {toggles // 2} rising edges, {share:.1f}%")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

def ratios(args):
    full = read_power(args.full)
    idle = read_power(args.idle)
    quarter = read_power(args.quarter)
    windows = {"workload": full, "idle": idle, "quarter": quarter}
    if full["std_cell_mw"] <= 0:
        raise Failure("full-load standard-cell power is not positive")
    for path, values in ((args.full, full), (args.idle, idle), (args.quarter, quarter)):
        check_corner(path, values, args.corner)
        check_macros(path, values)
    macro_corner = full.get("macro_corner") or "conditions not given"

    unknown = {}
    for path in args.unknown or []:
        values = read_unknown(path)
        unknown[values["run"]] = values
    missing = [name for name in RUNS if name not in unknown]
    if (args.unknown or args.record) and missing:
        raise Failure(f"no unknown share for the {', '.join(missing)} run{'s' if len(missing) > 1 else ''}, "
                      "so the record would be incomplete")

    clock_edges = {}
    for path in args.edges or []:
        values = read_edges(path)
        clock_edges[values["run"]] = values
    missing = [name for name in RUNS if name not in clock_edges]
    if (args.edges or args.record) and missing:
        raise Failure(f"no macro clock edges for the {', '.join(missing)} run{'s' if len(missing) > 1 else ''}")
    for name, values in clock_edges.items():
        listed = {instance for instance, _ in values["pins"]}
        if name in windows and listed != set(windows[name]["macros"]):
            raise Failure(f"the macro clock edges of the {name} run name other macros than its power report")
    if args.record and not args.release:
        raise Failure("no release figures to compare with, so the record would be incomplete")
    if args.release and not args.release_corner:
        raise Failure(f"no corner given for the release figures of {args.release}")

    window_of = {path.rsplit("/", 1)[-1].removesuffix(".window"): read_window(path) for path in args.window or []}

    def block_mw(values):
        return values["std_cell_mw"] + values["macro_mw"]

    lines = [f"corner    {args.corner} for the standard cells, macros at their one Liberty view, {macro_corner}",
             f"{'run':10s} {'cells mW':>9s} {'clock mW':>9s} {'macros mW':>10s} {'block mW':>9s} {'window ns':>10s}"
             + (f" {'unknown %':>10s}" if unknown else "") + "  cells at"]
    for name, values in windows.items():
        lines.append(f"{name:10s} {values['std_cell_mw']:9.3f} {values.get('clock_mw', 0):9.3f} "
                     f"{values['macro_mw']:10.3f} {block_mw(values):9.3f} {values.get('window_ns', 0):10.1f}"
                     + (f" {unknown[name]['share']:10.2f}" if unknown else "") + f"  {values['corner']}")

    # Macros with the share of clock edges on each clock pin
    width = max(len(instance) for values in windows.values() for instance in values["macros"])
    for name, values in windows.items():
        shares = clock_edges[name]["pins"] if name in clock_edges else {}
        for instance, macro in sorted(values["macros"].items()):
            pins = sorted((pin, share) for (owner, pin), (_, _, share) in shares.items() if owner == instance)
            lines.append(f"macro     {name:9s} {instance:{width}s} {macro['master']:18s} {macro['total']:7.3f} mW"
                         + "".join(f"  {pin} {share:5.1f}%" for pin, share in pins))

    failed = False
    for name, values, limit in (("idle", idle, args.max_idle_pct), ("quarter", quarter, args.max_quarter_pct)):
        share = 100.0 * values["std_cell_mw"] / full["std_cell_mw"]
        ok = share <= limit
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'}  {'power_' + name + '_pct':20s} {share:7.1f}  standard-cell power at "
                     f"{args.corner} of the {name} window over the workload's, at most {limit:g}%")

    # The leakage comes from the idle report itself, so the limit follows the
    # macros' Liberty views and the corner.
    idle_macro_mw = sum(macro["total"] for macro in idle["macros"].values())
    idle_leakage_mw = sum(macro["leakage"] for macro in idle["macros"].values())
    limit = args.max_idle_macro_factor * idle_leakage_mw
    ok = idle_macro_mw <= limit
    failed |= not ok
    lines.append(f"{'PASS' if ok else 'FAIL'}  {'power_idle_macro_mw':20s} {idle_macro_mw:7.3f}  power of the "
                 f"{len(idle['macros'])} macros in the idle window, at most {limit:.3f} mW "
                 f"({args.max_idle_macro_factor:g} times their leakage of {idle_leakage_mw:.3f} mW), "
                 f"both at {macro_corner}")

    for name, values in (("idle", idle), ("quarter", quarter)):
        share = 100.0 * block_mw(values) / block_mw(full)
        lines.append(f"INFO  {'block_' + name + '_pct':20s} {share:7.1f}  block power (cells at {args.corner}, "
                     f"macros at {macro_corner}) of the {name} window over the workload's, no limit")

    if args.release:
        release = read_release(args.release)
        same_corner = args.release_corner == args.corner
        lines.append(f"release   run W4 of release 1.0, cells at {args.release_corner}, "
                     f"against this run at {args.corner}"
                     + ("" if same_corner else ", so no change is given"))
        lines.append(f"{'release':9s} {'run':9s} {'cells mW':>16s}  {'macros mW':>18s}  {'block mW':>18s}  "
                     f"{'change':>7s}  window ns")
        for name, values in windows.items():
            before = release[name]
            before_block = before["cells"] + before["macros"]
            change = f"{100.0 * (block_mw(values) / before_block - 1):+6.1f}%" if same_corner else "-"
            window = window_of.get(name)
            if window is None:
                seen = "not given for this run"
            elif abs(window[0] - before["start"]) < 0.05 and abs(window[1] - before["end"]) < 0.05:
                seen = "same"
            else:
                seen = f"now {window[0]:,.1f} to {window[1]:,.1f}"
            lines.append(f"{'release':9s} {name:9s} {before['cells']:6.3f} -> {values['std_cell_mw']:6.3f}  "
                         f"{before['macros']:7.3f} -> {values['macro_mw']:7.3f}  "
                         f"{before_block:7.3f} -> {block_mw(values):7.3f}  "
                         f"{change:>7s}  "
                         f"{before['start']:,.1f} to {before['end']:,.1f}, {seen}")
    print("\n".join(lines))

    if args.record:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        with open(args.record, "w") as record:
            record.write(f"sources   {commit or 'unknown'}\n")
            for kind, path in (("netlist", args.netlist), ("layout", args.layout), ("spef", args.spef)):
                if path:
                    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]
                    record.write(f"{kind:9s} {path} (sha256 {digest})\n")
            if not args.spef:
                record.write(f"spef      none, {'placement estimate' if args.layout else 'pin loads only'}\n")
            for name, (start, end) in window_of.items():
                record.write(f"window    {name} {start:.3f} to {end:.3f} ns\n")
            record.write("\n".join(lines) + "\n")
            for name in RUNS:
                values = unknown[name]
                record.write(f"unknown   {name} {values['share']:.2f}% of pin time, by source: "
                             + (", ".join(f"{kind} {value:.2f}" for kind, value in values["kinds"]) or "none") + "\n")
                for unit, value in values["units"][:8]:
                    record.write(f"unknown   {name} unit {unit} {value:.2f}\n")
                for register, bits, window_share in values["registers"][:8]:
                    record.write(f"unknown   {name} register {register} ({bits} bits, "
                                 f"{window_share:.1f}% of the window)\n")
            for name in RUNS:
                clock, rising = clock_edges[name]["clock"]
                record.write(f"edges     {name} {clock} {rising} rising edges\n")
                for (instance, pin), (net, count, share) in sorted(clock_edges[name]["pins"].items()):
                    record.write(f"edges     {name} {instance}/{pin} on {net} {count} ({share:.2f}%)\n")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power windows, pin activity and ratios")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="power window of a bench run from its FIGURE lines")
    command.add_argument("--log", required=True)
    command.add_argument("--test", choices=sorted(WINDOWS), required=True)
    command.add_argument("--period-ns", type=float, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("match", help="window of the activity run against the first run's")
    command.add_argument("--test", choices=sorted(WINDOWS), required=True)
    command.add_argument("--first", required=True)
    command.add_argument("--second", required=True)

    command = commands.add_parser("expose", help="copy of a netlist with its open cell outputs tied to wires")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("pins", help="net activity of a netlist spread to its cell pins")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", required=True, help="instance path of the design in the SAIF, divided by /")
    command.add_argument("--out", required=True)
    command.add_argument("--test", help="run named in the unknown-time file")
    command.add_argument("--unknown", help="file for the unknown pin time by source, unit and register")

    command = commands.add_parser("edges", help="share of clock edges that reach each macro clock pin")
    command.add_argument("--power", required=True, help="power report of the window, with its macro clock pins")
    command.add_argument("--saif", required=True, help="pin activity of the window, from pins")
    command.add_argument("--scope", required=True, help="instance path of the design in the SAIF, divided by /")
    command.add_argument("--test", choices=RUNS, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("ratios", help="idle and quarter-rate power over full load")
    command.add_argument("--full", required=True)
    command.add_argument("--idle", required=True)
    command.add_argument("--quarter", required=True)
    command.add_argument("--max-idle-pct", type=float, default=MAX_IDLE_PCT)
    command.add_argument("--max-quarter-pct", type=float, default=MAX_QUARTER_PCT)
    command.add_argument("--max-idle-macro-factor", type=float, default=MAX_IDLE_MACRO_FACTOR,
                         help="idle macro power over the macros' leakage")
    command.add_argument("--corner", default=CORNER, help="corner that every window's cell power must be at")
    command.add_argument("--netlist", help="netlist named in the record")
    command.add_argument("--layout", help="layout named in the record")
    command.add_argument("--spef", help="parasitics named in the record")
    command.add_argument("--window", action="append", help="window file named in the record")
    command.add_argument("--unknown", action="append", help="unknown-time file of a run, from pins")
    command.add_argument("--edges", action="append", help="macro clock edge file of a run, from edges")
    command.add_argument("--release", help="power and windows of the last release, for comparison")
    command.add_argument("--release-corner", help="corner of the release figures")
    command.add_argument("--record", help="file for the table and the netlist's name")

    args = parser.parse_args()
    try:
        return {"window": window, "match": match, "expose": expose, "pins": pins,
                "edges": edges, "ratios": ratios}[args.command](args)
    except (OSError, ReadError, Failure, KeyError, ValueError) as error:
        print(f"FAIL  power_ratios {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
