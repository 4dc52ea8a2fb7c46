#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chains traced from a netlist, shift vectors
# ==============================================================================

import argparse
import random
import re
import sys
from collections import Counter

from netlist_reader import Connectivity, ReadError, read_lef, read_netlist

SCAN_FLOP  = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
SPARE      = re.compile(r"^spare_c\d+_")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^(INV|CKINV)")
FLUSH      = [0, 0, 1, 1]


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def back_through_buffers(connect, net):
    """Driver of a net behind buffers and inverters, and the inversions on the way."""
    inversions = 0
    for _ in range(64):
        driver = connect.driver_of(net)
        if driver is None:
            return None, inversions
        source, pin = driver
        if source in ("port", "constant"):
            return driver, inversions
        if BUFFER.match(source.master) or INVERTER.match(source.master):
            if INVERTER.match(source.master):
                inversions += 1
            net = connect.pin_net(source, connect.masters[source.master].inputs()[0])
            continue
        return driver, inversions
    raise Failure(f"net {net} is behind more than 64 buffers")


def clock_port(connect, net):
    for _ in range(64):
        driver = connect.driver_of(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "port":
            return pin
        if source == "constant":
            return None
        if CLOCK_GATE.match(source.master) and pin == "GCLK":
            net = connect.pin_net(source, "CLK")
        elif BUFFER.match(source.master):
            net = connect.pin_net(source, connect.masters[source.master].inputs()[0])
        else:
            return f"{source.name} ({source.master})"
    return None


def describe(driver):
    if driver is None:
        return "nothing"
    source, pin = driver
    return f"{source} {pin}" if isinstance(source, str) else f"{source.name}.{pin} ({source.master})"


# Spare flops with their clocks tied hold no state of the design and stay out
# of the chains.
def idle_spare(connect, instance):
    driver = connect.driver_of(connect.pin_net(instance, "CLK"))
    return bool(SPARE.match(instance.name)) and driver is not None and driver[0] not in ("port", "constant") \
        and driver[0].master.startswith("TIE")


def trace(netlist, connect, chain_count, scan_enable):
    problems = []
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)]
    plain = [instance.name for instance in netlist.instances
             if PLAIN_FLOP.match(instance.master) and not idle_spare(connect, instance)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")

    # scan enable of every scan flop and clock gate
    for instance in scan_flops + [item for item in netlist.instances if CLOCK_GATE.match(item.master)]:
        driver, inversions = back_through_buffers(connect, connect.pin_net(instance, "SE"))
        if driver != ("port", scan_enable) or inversions % 2:
            problems.append(f"{instance.name}.SE comes from {describe(driver)}, not from {scan_enable}")

    chains = []
    on_chain = Counter()
    for index in range(chain_count):
        out_bit = f"scan_out[{index}]"
        driver, inversions = back_through_buffers(connect, connect.net(out_bit))
        if driver is None or isinstance(driver[0], str) or not SCAN_FLOP.match(driver[0].master):
            problems.append(f"{out_bit} is driven by {describe(driver)}, not by a scan flop")
            chains.append(None)
            continue
        flops = []
        hops = [inversions]
        flop = driver[0]
        visited = set()
        while True:
            if flop.name in visited:
                raise Failure(f"chain {index} loops at {flop.name}")
            visited.add(flop.name)
            flops.append(flop)
            source, inversions = back_through_buffers(connect, connect.pin_net(flop, "SI"))
            hops.append(inversions)
            if source is None:
                problems.append(f"chain {index}: {flop.name}.SI is undriven")
                break
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    problems.append(f"chain {index} starts at {source[1]}, not scan_in[{index}]")
                break
            if isinstance(source[0], str) or not SCAN_FLOP.match(source[0].master) or source[1] != "QN":
                problems.append(f"chain {index}: {flop.name}.SI comes from {describe(source)}")
                break
            flop = source[0]
        flops.reverse()
        hops.reverse()
        for flop in flops:
            on_chain[flop.name] += 1
        clocks = Counter(clock_port(connect, connect.pin_net(flop, "CLK")) for flop in flops)
        if len(clocks) != 1:
            problems.append(f"chain {index} is clocked from {', '.join(str(clock) for clock in clocks)}")
        chains.append({"index": index, "flops": flops, "hops": hops, "clock": next(iter(clocks))})

    missing = [flop.name for flop in scan_flops if on_chain[flop.name] == 0]
    twice = [name for name, count in on_chain.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops are on two chains, such as {twice[0]}")
    return chains, problems, len(scan_flops)


# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

def expected_stream(chain, stimulus):
    """scan_out after each rising edge; None while unknown."""
    # hops[0] lies between scan_in and the first flop, hops[-1] between the
    # last flop and scan_out. Each SDFH stores its SI inverted on QN.
    length = len(chain["flops"])
    hops = chain["hops"]
    state = [None] * length
    result = []
    for bit in stimulus:
        previous = state[:]
        for position in range(length):
            incoming = bit if position == 0 else previous[position - 1]
            state[position] = None if incoming is None else 1 - (incoming ^ (hops[position] & 1))
        last = state[-1]
        result.append(None if last is None else last ^ (hops[-1] & 1))
    return result


def write_vectors(chains, directory, seed, margin):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + margin
    generator = random.Random(seed)
    stimuli = []
    expected = []
    for chain in chains:
        bits = FLUSH + [generator.randrange(2) for _ in range(cycles - len(FLUSH))]
        stimuli.append(bits)
        expected.append(expected_stream(chain, bits))

    # One line a cycle, chain 0 as the rightmost bit.
    with open(f"{directory}/scan_in.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(stimuli[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    with open(f"{directory}/scan_out.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join("x" if expected[index][cycle] is None else str(expected[index][cycle])
                              for index in reversed(range(len(chains)))) + "\n")
    checked = [sum(value is not None for value in stream) for stream in expected]
    return cycles, checked


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write shift vectors")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True, help="folder for the vectors and the chain list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=16)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = read_netlist(args.netlist, args.top)
        connect = Connectivity(netlist, masters)
        chains, problems, scan_flops = trace(netlist, connect, args.chains, args.scan_enable)
    except (OSError, ReadError, Failure) as error:
        print(f"FAIL  scan_chains cannot trace the netlist: {error}")
        return 2

    print(f"netlist   {args.netlist}, {scan_flops} scan flops")
    print(f"{'chain':>5s} {'flops':>6s} {'inverting hops':>15s}  clock       first flop to last flop")
    with open(f"{args.out}/chains.txt", "w") as listing:
        for chain in chains:
            if chain is None:
                continue
            flops = chain["flops"]
            inverting = sum(1 for hop in chain["hops"] if hop % 2)
            print(f"{chain['index']:5d} {len(flops):6d} {inverting:15d}  {chain['clock']:10s}  "
                  f"{flops[0].name} to {flops[-1].name}" if flops else f"{chain['index']:5d} empty")
            listing.write(f"chain {chain['index']} {len(flops)} {chain['clock']}\n")
            for flop, hop in zip(flops, chain["hops"]):
                listing.write(f"  {flop.name} {flop.master} {hop}\n")

    if any(chain is None or not chain["flops"] for chain in chains):
        problems.append("a chain is missing or empty")
    if problems:
        for problem in problems[:12]:
            print(f"      {problem}")
        print(f"FAIL  scan_chains {len(problems)} faults in the chain structure")
        return 1

    cycles, checked = write_vectors(chains, args.out, args.seed, args.margin)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"PASS  scan_chains {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all; {cycles} shift cycles, at least {min(checked)} bits checked on each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
