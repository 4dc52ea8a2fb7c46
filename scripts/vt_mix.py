#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py
# Threshold-voltage mix, leakage and idle power by stage
# ==============================================================================

import argparse
import gzip
import hashlib
import re
import sys
import zlib
from collections import Counter

from hold_report import mean_leakage, read_leakage
from netlist_reader import Connectivity, ReadError, read_lef, read_netlist
from netlist_stats import FLAVOUR, FLAVOURS

MAX_SLVT_PCT    = 32.0
MAX_IDLE_PCT    = 15.0
MAX_QUARTER_PCT = 40.0

# The ratios are judged at SS, so the windows, the records and the leakage
# that carries a window to another netlist are all of that corner.
CORNER          = "SS 0.63 V 100 C"
CORNER_PVT      = (0.63, 100.0)

# An estimate carried to a netlist that the windows were not measured on can
# miss by a layout's difference. Run W8's windows gave 13.6% idle and 31.2%
# quarter on the netlist of run R15, where run W9 measured 12.1% and 29.8%.
# Both runs were at TT, and no such pair has been measured at SS.
IDLE_ERROR_PTS    = 1.5
QUARTER_ERROR_PTS = 1.4
RUNS              = ("workload", "idle", "quarter")

VTS         = ("SLVT", "LVT", "RVT")
SUFFIX      = {"SLVT": "SL", "LVT": "L", "RVT": "R"}
CLOCK_CELL  = re.compile(r"^(clkbuf|clkload)")
CLOCK_NET   = re.compile(r"^clknet")
CLOCK_GATE  = re.compile(r"^ICG\w*_ASAP7_75t_")
HOLD_CELL   = re.compile(r"^hold")
SPARE_CELL  = re.compile(r"^spare_")
TIE_CELL    = re.compile(r"^TIE(LO|HI)x")
PASS_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
LIST        = 5


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def flavour(master):
    match = FLAVOUR.search(master)
    return FLAVOURS[match.group(1)] if match else None


def twin(master, vt):
    return FLAVOUR.sub(f"_ASAP7_75t_{SUFFIX[vt]}", master)


class Design:
    """Standard cells of one netlist with their flavour."""

    def __init__(self, path, masters, top=None, connect=False):
        self.path = path
        self.netlist = read_netlist(path, top)
        self.connect = Connectivity(self.netlist, masters) if connect else None
        self.unknown = sorted({instance.master for instance in self.netlist.instances
                               if instance.master not in masters})
        self.cells = [instance for instance in self.netlist.instances
                      if instance.master in masters and not masters[instance.master].is_macro
                      and not masters[instance.master].is_physical]
        self.macros = sum(1 for instance in self.netlist.instances
                          if instance.master in masters and masters[instance.master].is_macro)
        self.physical = sum(1 for instance in self.netlist.instances
                            if instance.master in masters and masters[instance.master].is_physical)
        self.vt = {instance.name: flavour(instance.master) for instance in self.cells}
        self.no_flavour = sorted({instance.master for instance in self.cells if self.vt[instance.name] not in VTS})
        self.counts = Counter(self.vt[instance.name] for instance in self.cells)
        self.slvt = {instance.name for instance in self.cells if self.vt[instance.name] == "SLVT"}
        self.signature = frozenset((instance.name, instance.master) for instance in self.netlist.instances
                                   if instance.master in masters and not masters[instance.master].is_physical)

    def leakage(self, table):
        """Leakage in nW by flavour, from one corner's table of masters."""
        total = Counter()
        for instance in self.cells:
            total[self.vt[instance.name]] += table[instance.master]
        return total


def clock_cells(connect):
    """Cells on the clock tree: named tree cells, clock gates, drivers of
    clknet nets, and every driver met on the way back from a CLK pin."""
    found = {}
    for instance in connect.netlist.instances:
        if CLOCK_CELL.match(instance.name):
            found[instance.name] = "tree cell"
        elif CLOCK_GATE.match(instance.master):
            found[instance.name] = "clock gate"
    for net, driver in connect.driver.items():
        if driver[0] != "port" and CLOCK_NET.match(net.split("[")[0]):
            found.setdefault(driver[0].name, f"drives {net}")

    seen = set()
    pending = [connect.pin_net(instance, "CLK") for instance in connect.netlist.instances if "CLK" in instance.pins]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = connect.driver_of(net)
        if driver is None or driver[0] in ("port", "constant"):
            continue
        source = driver[0]
        if TIE_CELL.match(source.master):
            continue
        found.setdefault(source.name, f"drives a clock pin through {net}")
        if CLOCK_GATE.match(source.master):
            pending.append(connect.pin_net(source, "CLK"))
        elif PASS_CELL.match(source.master):
            pending += [connect.pin_net(source, pin) for pin in connect.masters[source.master].inputs()]
    return found


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def corner_table(paths, wanted):
    """Leakage in nW of every wanted master, the method of each, and the
    faults met."""
    faults = []
    try:
        for path in paths:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as text:
                if not any(re.match(r"\s*library\s*\(", line) for _, line in zip(range(50), text)):
                    raise ReadError(f"{path} opens no library group")
        cells = read_leakage(paths, wanted)
    except (OSError, EOFError, zlib.error, gzip.BadGzipFile, UnicodeDecodeError, ValueError, ReadError) as error:
        return {}, Counter(), [f"Liberty not read: {error}"], {}
    table = {}
    methods = Counter()
    headers = {}
    for master in sorted(wanted):
        cell = cells.get(master)
        if cell is None:
            faults.append(f"{master} is in no Liberty given")
            continue
        headers[(cell["header"]["voltage"], cell["header"]["temperature"])] = cell["file"]
        if cell["total"] is not None:
            table[master] = cell["total"]
            methods["cell_leakage_power"] += 1
        elif not cell["leakage"]:
            faults.append(f"{master} has no leakage in {cell['file']}")
        elif any(group["value"] is None for group in cell["leakage"]):
            faults.append(f"{master} has a leakage_power group without a value in {cell['file']}")
        else:
            table[master] = mean_leakage(cell)
            methods["leakage_power"] += 1
    return table, methods, faults, headers


# ------------------------------------------------------------------------------
# Power windows
# ------------------------------------------------------------------------------

# Each window's cell power at the grade is the reference's measured power
# at SS less its Liberty leakage at SS, scaled by the window's period over the
# grade's, plus the netlist's own Liberty leakage at SS. Leakage does not
# depend on the clock, and an SLVT swap adds to it in every window alike.
def estimate(window_mw, reference_mw, leakage_mw, scale):
    return (window_mw - reference_mw) * scale + leakage_mw


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()[:12]


def read_record(path):
    """Cell power of each window, their corner and the netlist's digest from
    the power check's record."""
    power = {}
    netlist = None
    corner = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["corner"]:
                match = re.match(r"corner\s+(\S+ \S+ V \S+ C)\b", line.strip())
                if not match:
                    raise ValueError(f"{path}: corner line not understood: {line.strip()}")
                corner = match.group(1)
            elif words[:1] == ["netlist"]:
                match = re.match(r"netlist\s+(\S+) \(sha256 ([0-9a-f]{12})\)$", line.strip())
                if not match:
                    raise ValueError(f"{path}: netlist line not understood: {line.strip()}")
                netlist = match.group(1), match.group(2)
            elif words[:1] and words[0] in RUNS:
                power[words[0]] = float(words[1])
    missing = [name for name in RUNS if name not in power]
    if missing:
        raise ValueError(f"{path} has no cell power for the {', '.join(missing)} window")
    if netlist is None:
        raise ValueError(f"{path} names no netlist")
    if corner is None:
        raise ValueError(f"{path} names no corner")
    return power, netlist, corner


def ratios(args, reference_mw, leakage_mw, scale):
    full = estimate(args.full_mw, reference_mw, leakage_mw, scale)
    idle = estimate(args.idle_mw, reference_mw, leakage_mw, scale)
    quarter = estimate(args.quarter_mw, reference_mw, leakage_mw, scale)
    return full, idle, quarter, 100.0 * idle / full, 100.0 * quarter / full


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix and leakage of a netlist and its stages")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--tt-lib", action="append", required=True, help="Liberty at TT, every flavour")
    parser.add_argument("--ss-lib", action="append", required=True, help="Liberty at SS, every flavour")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist after a stage of the flow, in flow order")
    parser.add_argument("--top")
    parser.add_argument("--reference", help="netlist that the power windows were measured on")
    parser.add_argument("--full-mw", type=float, help=f"cell power of the workload window at {CORNER}")
    parser.add_argument("--idle-mw", type=float, help=f"cell power of the idle window at {CORNER}")
    parser.add_argument("--quarter-mw", type=float, help=f"cell power of the quarter-rate window at {CORNER}")
    parser.add_argument("--window-period-ps", type=float, default=1176.0, help="core period of the windows")
    parser.add_argument("--windows-run", help="run that measured the windows")
    parser.add_argument("--require-windows", action="store_true",
                        help=f"fail when no windows at {CORNER} are given")
    parser.add_argument("--measured", help="power check's record of this build, used when it is of this netlist")
    parser.add_argument("--idle-error", type=float, default=IDLE_ERROR_PTS,
                        help="error of an estimated idle ratio, in points")
    parser.add_argument("--quarter-error", type=float, default=QUARTER_ERROR_PTS,
                        help="error of an estimated quarter ratio, in points")
    parser.add_argument("--period-ps", type=float, default=1176.0, help="core period of the grade")
    parser.add_argument("--plan-slvt-mw", type=float, help="SLVT leakage at SS to express in swapped cells")
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--max-idle-pct", type=float, default=MAX_IDLE_PCT)
    parser.add_argument("--max-quarter-pct", type=float, default=MAX_QUARTER_PCT)
    args = parser.parse_args()

    failures = []

    def verdict(name, ok, figure, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {figure:>7s}  {detail}")
        if not ok:
            failures.append(name)

    power = [args.full_mw, args.idle_mw, args.quarter_mw, args.reference]
    if any(value is not None for value in power) and None in power:
        verdict("vt_power_inputs", False, "-", "--full-mw, --idle-mw, --quarter-mw and --reference go together")
        return 1
    given_windows = args.full_mw is not None
    given_run = args.windows_run or "an unnamed run"
    stages = []
    for stage in args.stage:
        name, _, path = stage.partition("=")
        if not name or not path:
            verdict("vt_stages", False, "-", f"stage {stage!r} is not NAME=NETLIST")
            return 1
        stages.append((name, path))

    # A power record of another netlist or another corner is left for the
    # given windows.
    if args.measured:
        try:
            record, (record_netlist, record_digest), record_corner = read_record(args.measured)
            netlist_digest = digest(args.netlist)
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            verdict("vt_power_record", False, "-", f"power record not read: {error}")
            return 1
        if record_digest != netlist_digest:
            print(f"power     {args.measured} is of {record_netlist} (sha256 {record_digest}), not of "
                  f"{args.netlist} (sha256 {netlist_digest}), so it is not used")
        elif record_corner != CORNER:
            print(f"power     {args.measured} is at {record_corner}, not {CORNER}, so it is not used")
        else:
            args.full_mw, args.idle_mw, args.quarter_mw = (record[name] for name in RUNS)
            args.window_period_ps = args.period_ps
            args.reference = args.netlist
            args.windows_run = f"the power check of this build ({args.measured})"
            given_windows = True
            given_run = args.windows_run

    # --------------------------------------------------------------------------
    # Netlists
    # --------------------------------------------------------------------------

    try:
        masters = read_lef(args.lef)
        design = Design(args.netlist, masters, args.top, connect=True)
        staged = [(name, Design(path, masters, args.top)) for name, path in stages]
        if args.reference == args.netlist:
            reference = design
        else:
            reference = Design(args.reference, masters, args.top) if args.reference else None
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print(f"FAIL  {'vt_read':22s} {'-':>7s}  netlist not read: {error}")
        return 2

    designs = [design] + [stage for _, stage in staged] + ([reference] if reference else [])
    unknown = sorted({f"{master} in {item.path}" for item in designs for master in item.unknown + item.no_flavour})
    used = {instance.master for item in designs for instance in item.cells if instance.master in masters}
    wanted = set(used)
    for master in used:
        if flavour(master) in VTS:
            wanted |= {twin(master, vt) for vt in VTS}

    # Twins that the kit lacks are left out of the planning figures only.
    tables = {}
    methods = {}
    faults = {}
    headers = {}
    for corner, paths in (("TT", args.tt_lib), ("SS", args.ss_lib)):
        tables[corner], methods[corner], found, headers[corner] = corner_table(paths, wanted)
        faults[corner] = [fault for fault in found if fault.split()[0] not in wanted - used]
    other = [f"{voltage:g} V {temperature:g} C in {path}" if voltage is not None and temperature is not None
             else f"conditions not given in {path}" for (voltage, temperature), path in headers["SS"].items()
             if (voltage, temperature) != CORNER_PVT]
    if other:
        faults["SS"].append(f"Liberty given as SS is not at {CORNER}: {other[0]}")

    print(f"netlist   {args.netlist} (module {design.netlist.name})")
    print(f"cells     {len(design.cells)} standard cells, {design.physical} fill and tap cells, {design.macros} macros")
    for corner in ("TT", "SS"):
        conditions = ", ".join(f"{voltage:g} V {temperature:g} C" for voltage, temperature in headers[corner]
                               if voltage is not None and temperature is not None)
        method = ", ".join(f"{name} for {count} masters" for name, count in sorted(methods[corner].items()))
        print(f"leakage   {corner}  {len(args.tt_lib if corner == 'TT' else args.ss_lib)} Liberty files, "
              f"{conditions or 'conditions not given'}; {method or 'nothing read'} "
              "(the mean over the listed states where no cell_leakage_power is given)")

    verdict("vt_cells_known", not unknown, str(len(unknown)),
            "masters without LEF or flavour" + (": " + "; ".join(unknown[:LIST]) if unknown else ""))
    for corner in ("TT", "SS"):
        verdict(f"vt_leakage_{corner.lower()}", not faults[corner], str(len(faults[corner])),
                f"masters or Liberty files not read at {corner}"
                + (": " + "; ".join(faults[corner][:LIST]) if faults[corner] else ""))
    readable = {corner: not faults[corner] and not unknown for corner in ("TT", "SS")}

    # --------------------------------------------------------------------------
    # Mix of the netlist
    # --------------------------------------------------------------------------

    total = len(design.cells)
    leakage = {corner: design.leakage(tables[corner]) if readable[corner] else None for corner in ("TT", "SS")}
    print()
    print(f"{'vt':9s} {'cells':>7s} {'share':>7s}   {'TT uW':>9s} {'share':>7s}   {'SS uW':>9s} {'share':>7s}")
    for vt in VTS + ("total",):
        count = total if vt == "total" else design.counts[vt]
        line = f"{vt:9s} {count:7d} {100.0 * count / total if total else 0.0:6.1f}%"
        for corner in ("TT", "SS"):
            if leakage[corner] is None:
                line += f"   {'-':>9s} {'-':>7s}"
                continue
            corner_total = sum(leakage[corner].values())
            value = corner_total if vt == "total" else leakage[corner][vt]
            line += f"   {value / 1e3:9.3f} {100.0 * value / corner_total if corner_total else 0.0:6.1f}%"
        print(line)
    print()

    # --------------------------------------------------------------------------
    # Stages
    # --------------------------------------------------------------------------

    scale = args.window_period_ps / args.period_ps
    windows = args.reference is not None and readable["SS"]
    reference_mw = sum(reference.leakage(tables["SS"]).values()) / 1e6 if windows else None

    # A ratio is measured where the netlist holds exactly the cells that the
    # windows were measured on, and is otherwise given with its error.
    def ratio_text(item, idle_pct, quarter_pct):
        measured = item.signature == reference.signature
        idle_basis = "measured" if measured else f"+/-{args.idle_error:.1f}"
        quarter_basis = "measured" if measured else f"+/-{args.quarter_error:.1f}"
        return f"{idle_pct:5.1f}% {idle_basis:8s} {quarter_pct:5.1f}% {quarter_basis}"

    if staged:
        print(f"{'stage':10s} {'cells':>7s} {'SLVT':>6s} {'share':>7s} {'added':>6s} {'added uW':>9s} "
              f"{'SS uW':>9s}" + (f"  {'idle':>6s} {'':8s} {'quarter':>7s}" if windows else ""))
        previous = set()
        for name, stage in staged:
            added = stage.slvt - previous
            previous = stage.slvt
            line = (f"{name:10s} {len(stage.cells):7d} {len(stage.slvt):6d} "
                    f"{100.0 * len(stage.slvt) / len(stage.cells) if stage.cells else 0.0:6.1f}% {len(added):6d} ")
            if readable["SS"]:
                by_name = {instance.name: instance.master for instance in stage.cells}
                added_nw = sum(tables["SS"][by_name[cell]] for cell in added)
                stage_mw = sum(stage.leakage(tables["SS"]).values()) / 1e6
                line += f"{added_nw / 1e3:9.3f} {stage_mw * 1e3:9.3f}"
                if windows:
                    _, _, _, idle_pct, quarter_pct = ratios(args, reference_mw, stage_mw, scale)
                    line += "  " + ratio_text(stage, idle_pct, quarter_pct)
            else:
                line += f"{'-':>9s} {'-':>9s}"
            print(line)
        print("          SLVT cells added against the stage before, leakage of the added cells and the stage "
              f"at {CORNER}")
        print()
        corners = [corner for corner in ("TT", "SS") if readable[corner]]
        print(f"{'stage':10s} {'SLVT':>6s} {'LVT':>6s} {'RVT':>6s}" + "".join(
            f"  {corner + ' uW SLVT':>12s} {'LVT':>8s} {'RVT':>8s} {'total':>8s}" for corner in corners))
        for name, stage in staged:
            line = f"{name:10s}" + "".join(f" {stage.counts[vt]:6d}" for vt in VTS)
            for corner in corners:
                leak = stage.leakage(tables[corner])
                line += f"  {leak['SLVT'] / 1e3:12.3f} {leak['LVT'] / 1e3:8.3f} {leak['RVT'] / 1e3:8.3f} " \
                        f"{sum(leak.values()) / 1e3:8.3f}"
            print(line)
        print("          cells and their leakage by threshold voltage after each stage")
        if windows:
            print(f"          idle and quarter ratios at {CORNER} from the windows of "
                  f"{args.windows_run or 'the command line'}")
        print()

    # --------------------------------------------------------------------------
    # Limits
    # --------------------------------------------------------------------------

    if total:
        share = 100.0 * design.counts["SLVT"] / total
        verdict("slvt_cells_pct", share <= args.max_slvt_pct, f"{share:.1f}",
                f"{design.counts['SLVT']} of {total} standard cells are SLVT, at most {args.max_slvt_pct:g}%")
    else:
        verdict("slvt_cells_pct", False, "-", "no standard cell found")

    clock = clock_cells(design.connect)
    groups = (
        ("vt_clock_slvt", "SLVT cells on the clock tree", lambda instance: clock.get(instance.name)),
        ("vt_hold_slvt", "SLVT hold buffers", lambda instance: HOLD_CELL.match(instance.name) and "hold buffer"),
        ("vt_spare_slvt", "SLVT spare cells", lambda instance: SPARE_CELL.match(instance.name) and "spare cell"),
    )
    for name, text, rule in groups:
        found = [f"{instance.name} ({instance.master}, {rule(instance)})"
                 for instance in design.cells if design.vt[instance.name] == "SLVT" and rule(instance)]
        verdict(name, not found, str(len(found)), f"{text}, none allowed")
        for line in found[:20]:
            print(f"          {line}")
        if len(found) > 20:
            print(f"          and {len(found) - 20} more")

    if args.require_windows:
        verdict("vt_windows_ss", given_windows, "3" if given_windows else "0",
                f"windows of {given_run} with their cell power at {CORNER}" if given_windows
                else f"no windows with their cell power at {CORNER} given")
    if args.reference is None and args.require_windows:
        verdict("power_idle_pct", False, "-", f"not estimated, no power windows at {CORNER} given")
        verdict("power_quarter_pct", False, "-", f"not estimated, no power windows at {CORNER} given")
    elif args.reference is None:
        print(f"INFO  {'power_idle_pct':22s} {'-':>7s}  not estimated, no power windows at {CORNER} given")
    elif not windows:
        verdict("power_idle_pct", False, "-", "not estimated, leakage at SS not known for every cell")
        verdict("power_quarter_pct", False, "-", "not estimated, leakage at SS not known for every cell")
    else:
        design_mw = sum(leakage["SS"].values()) / 1e6
        full, idle, quarter, idle_pct, quarter_pct = ratios(args, reference_mw, design_mw, scale)
        measured = design.signature == reference.signature
        print(f"power     windows at {CORNER} {args.full_mw:.3f}, {args.idle_mw:.3f}, {args.quarter_mw:.3f} mW at "
              f"{args.window_period_ps:g} ps on {args.reference} from {args.windows_run or 'the command line'}, "
              f"cell leakage {reference_mw * 1e3:.3f} uW at SS")
        print(f"power     {'measured' if measured else 'estimate'} at {CORNER} and {args.period_ps:g} ps, cell leakage "
              f"{design_mw * 1e3:.3f} uW at SS: workload {full:.3f}, idle {idle:.3f}, quarter {quarter:.3f} mW"
              + ("" if measured else f", {args.reference} holds other cells than this netlist"))
        if not measured:
            print(f"power     errors of +/-{args.idle_error:.1f} and +/-{args.quarter_error:.1f} points "
                  "from a pair of TT runs, W8 against W9")
        for name, pct, limit, error in (("idle", idle_pct, args.max_idle_pct, args.idle_error),
                                        ("quarter", quarter_pct, args.max_quarter_pct, args.quarter_error)):
            basis = "measured" if measured else f"estimated (+/-{error:.1f} points)"
            verdict(f"power_{name}_pct", pct <= limit, f"{pct:.1f}",
                    f"{basis} cell power at {CORNER} of the {name} window over the workload's, at most {limit:g}%")

        # ----------------------------------------------------------------------
        # Planning figures
        # ----------------------------------------------------------------------

        # Each LVT cell of the netlist is a candidate for a swap to its SLVT twin.
        pairs = [(tables["SS"].get(twin(instance.master, "SLVT")), tables["SS"][instance.master],
                  tables["SS"].get(twin(instance.master, "RVT")))
                 for instance in design.cells if design.vt[instance.name] == "LVT"]
        paired = [pair for pair in pairs if pair[0] is not None and pair[2] is not None]
        print(f"plan      cell leakage at {CORNER} {design_mw * 1e3:.3f} uW, {design_mw * 1e6 / total:.3f} nW a cell")
        if not paired:
            print("plan      no LVT cell with SLVT and RVT twins, so no swap figures")
        else:
            slvt_nw = sum(pair[0] for pair in paired) / len(paired)
            lvt_nw = sum(pair[1] for pair in paired) / len(paired)
            rvt_nw = sum(pair[2] for pair in paired) / len(paired)
            step_nw = slvt_nw - lvt_nw
            print(f"plan      {len(paired)} of {len(pairs)} LVT cells have both twins; mean SS leakage "
                  f"SLVT {slvt_nw:.3f}, LVT {lvt_nw:.3f}, RVT {rvt_nw:.3f} nW "
                  f"(SLVT {slvt_nw / lvt_nw:.1f} times LVT, {slvt_nw / rvt_nw:.1f} times RVT)")
            if args.plan_slvt_mw is not None:
                print(f"plan      {args.plan_slvt_mw:g} mW of added SS leakage is "
                      f"{args.plan_slvt_mw * 1e6 / step_nw:,.0f} "
                      f"LVT cells swapped to SLVT, or {args.plan_slvt_mw * 1e6 / slvt_nw:,.0f} SLVT cells' own leakage")
            # Added leakage x lifts the ratio to r where (idle + x) / (full + x) = r.
            for text, target in ((f"one idle point more ({idle_pct:.1f}% to {idle_pct + 1.0:.1f}%)", idle_pct + 1.0),
                                 (f"the idle limit of {args.max_idle_pct:g}%", args.max_idle_pct)):
                extra_mw = (target / 100.0 * full - idle) / (1.0 - target / 100.0)
                if extra_mw >= 0:
                    print(f"plan      {text} at {args.period_ps:g} ps is {extra_mw * 1e3:.1f} uW of SS leakage, "
                          f"{extra_mw * 1e6 / step_nw:,.0f} LVT cells swapped to SLVT")
                    continue
                # Over the limit, the figure is the leakage to remove, as LVT
                # cells swapped to their RVT twins.
                swaps = -extra_mw * 1e6 / (lvt_nw - rvt_nw)
                print(f"plan      {text} at {args.period_ps:g} ps needs {-extra_mw * 1e3:.1f} uW less SS leakage, "
                      f"{swaps:,.0f} LVT cells swapped to RVT"
                      + (f", more than the {len(paired):,} that have an RVT twin" if swaps > len(paired) else ""))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
