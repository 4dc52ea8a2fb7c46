#!/usr/bin/env python3
# =============================================================================
# wbuf_bound.py
# Cycle model of binning through the write-back buffer
# =============================================================================
#
# Models the input's beat queue and credits, the reprojection latency, the
# point queues, the write-back buffer's tags, allocation and write-back queue,
# and the grid banks' one access a cycle, from a case's stimulus. Cell data
# is left out, since no hold depends on it. At the RTL's parameters its
# figures must equal those of the frame trace (tb/pcl_frame_trace.sv).

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcl_model as pm
import stimulus as st

LANES = 2
BANKS = 4
ENTRIES = 16
PIXELS_PER_BEAT = 4
PHASES = PIXELS_PER_BEAT // LANES
BEAT_QUEUE = 2
MIN_RATE = 0.9

# Cycles from a pixel's issue to its push into the point queue: the lane
# slot register and the 15 reprojection stages
REPROJECT_LATENCY = 16

# Cycles from a read's issue to its fill merge: the buffer's request
# register, the grid port's request register, the macro and the return
# register
READ_LATENCY = 4

CASES = ("workload", "dense", "receding9", "receding8", "narrow8")
CAUSES = ("allocation", "write_back_room", "write_back_order", "read_wait", "queue_full", "other")
TRACE_CAUSES = ("allocation", "write_back_room", "write_back_order", "queue_full", "other")
HOLDS = ("allocation", "write_back_room", "write_back_order", "flush", "unnamed")

# Lookup holds
NONE, ALLOCATION, ROOM, ORDER, READ_WAIT, FLUSH, UNNAMED = range(7)
HOLD_NAMES = {ALLOCATION: "allocation", ROOM: "write_back_room", ORDER: "write_back_order",
              READ_WAIT: "read_wait", FLUSH: "flush", UNNAMED: "unnamed"}


class Failure(Exception):
    pass


# =============================================================================
# Buffer parameters
# =============================================================================

class Params:
    """One buffer design. The defaults are the RTL's."""

    def __init__(self, allocations=1, read_backlog=0, fill_ports=1, slots=2, queue_depth=32,
                 send="oldest", sends=1):
        self.allocations = allocations
        self.read_backlog = read_backlog
        self.fill_ports = fill_ports
        self.slots = slots
        self.queue_depth = queue_depth
        self.send = send
        self.sends = sends

    def name(self):
        text = "A%d R%d F%d Q%d D%d" % (self.allocations, self.read_backlog, self.fill_ports,
                                        self.slots, self.queue_depth)
        if self.send != "oldest":
            text += " %s%d" % (self.send, self.sends)
        return text

    def is_rtl(self):
        return self.name() == Params().name()


# =============================================================================
# Stimulus
# =============================================================================

def read_stimulus(path):
    """Beats of the case's one frame, each a list of four tags or None."""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))

    model = pm.PclModel()
    settings = camera = None
    frames = 0
    beats = []
    beat_in_line = line = 0
    for number, text in enumerate(lines, 1):
        if not text or text.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-f]{32}", text):
            raise Failure("%s line %d not understood" % (path, number))
        code = int(text[0:2], 16)
        flags = int(text[2:4], 16)
        gap = int(text[4:8], 16)
        data = int(text[16:32], 16)
        if code == st.OP_WRITE:
            if frames:
                raise Failure("%s: register write after the frame opened" % path)
            model.write(data >> 32, data & 0xFFFFFFFF)
        elif code == st.OP_BEAT:
            user = flags & st.BEAT_USER
            if user:
                frames += 1
                if frames > 1:
                    raise Failure("%s holds more than one frame" % path)
                settings, camera = model.frame_settings((flags >> 2) & 3)
            if frames == 0:
                raise Failure("%s: beat before the frame" % path)
            if gap:
                raise Failure("%s: beat with a gap of %d cycles, the model holds tvalid high" % (path, gap))
            if beat_in_line >= settings["width"] >> 2:
                raise Failure("%s: beat past the line's width" % path)
            pixels = []
            for k in range(PIXELS_PER_BEAT):
                pixel = (data >> (16 * k)) & 0xFFFF
                outcome = pm.classify(pixel & 0xFFF, pixel >> 12, 4 * beat_in_line + k, line, settings, camera)
                if outcome[0] == "binned":
                    _, row, col, _ = outcome
                    pixels.append((col >> 4) << 8 | row << 1 | (col >> 3) & 1)
                else:
                    pixels.append(None)
            beats.append(pixels)
            beat_in_line += 1
            if flags & st.BEAT_LAST:
                beat_in_line = 0
                line += 1
        elif code in (st.OP_STALL, st.OP_CORE_RESET, st.OP_CFG_RESET) and frames:
            raise Failure("%s: operation %02x during the frame" % (path, code))
    if frames != 1:
        raise Failure("%s holds no frame" % path)
    if line != settings["height"]:
        raise Failure("%s: frame of %d lines, height %d" % (path, line, settings["height"]))
    return beats


def bank_of(tag):
    return tag >> 8


# =============================================================================
# Cycle model
# =============================================================================

def simulate(beats, params, accesses_by_pixel=None):
    """Run one frame. Returns the trace figures of tb/pcl_frame_trace.sv.

    With accesses_by_pixel, each allocation appends the pixel whose miss
    made it, the bank of its read and the bank of its write-back (or None).
    """
    p = params
    depth = p.queue_depth

    # input and beat queue
    next_beat = 0
    ready = True
    closed = False
    beat_queue = collections.deque()
    phase = 0
    credits = [depth] * LANES
    credit_return = [0] * LANES
    arrivals = collections.deque()

    # point queues and lookup stage
    fifo = [collections.deque() for _ in range(LANES)]
    look_valid = [False] * LANES
    look_tag = [0] * LANES
    look_pixel = [0] * LANES

    # entries: tag, and the cycle from which the entry's read has merged
    entry_tag = [None] * ENTRIES
    entry_free = [0] * ENTRIES
    where = {}
    victim_index = 0

    # write-back queue, read backlog and reads in flight
    # The pool design pushes into the lowest free slot and sends from the
    # lowest slot whose bank is free; the others keep their slots in age order.
    pool = p.send == "pool"
    slots = [None] * p.slots if pool else collections.deque()
    backlog = collections.deque()

    figures = {"beats": 0, "cycles": 0, "issues": 0, "lost": 0, "pushed": 0,
               "stalls": dict.fromkeys(CAUSES, 0),
               "holds": [dict.fromkeys(HOLD_NAMES.values(), 0) for _ in range(LANES)],
               "reads": [0] * BANKS, "write_backs": [0] * BANKS, "flush": [0] * BANKS,
               "first": None, "last": None}
    hold_1 = [NONE] * LANES
    hold_2 = [NONE] * LANES
    in_frame = False

    cycle = 0
    while True:
        # ---------------------------------------------------------------------
        # Input: take, issue and credits
        # ---------------------------------------------------------------------
        take = ready and next_beat < len(beats)
        issue = bool(beat_queue) and all(credit > 0 for credit in credits)
        queue_pop = issue and phase == PHASES - 1
        frame_done = take and next_beat == len(beats) - 1

        sends = [None] * LANES
        if issue:
            head = beats[beat_queue[0]]
            for lane in range(LANES):
                position = phase * LANES + lane
                sends[lane] = (beat_queue[0] * PIXELS_PER_BEAT + position, head[position])

        kept = len(beat_queue) - int(queue_pop)
        room = kept < BEAT_QUEUE - 1 if take else kept < BEAT_QUEUE
        closed_next = frame_done or closed
        ready_next = not closed_next and room

        # ---------------------------------------------------------------------
        # Lookup stage against the entries
        # ---------------------------------------------------------------------
        pt_valid = [bool(fifo[lane]) for lane in range(LANES)]
        hit_entry = [where.get(look_tag[lane]) if look_valid[lane] else None for lane in range(LANES)]
        missing = [look_valid[lane] and hit_entry[lane] is None for lane in range(LANES)]

        # reads of the backlog that go out this cycle, oldest first
        read_banks = set()
        issued = []
        for index, (tag, entry) in enumerate(backlog):
            if len(issued) < p.fill_ports and bank_of(tag) not in read_banks:
                read_banks.add(bank_of(tag))
                issued.append(index)
        backlog_left = len(backlog) - len(issued)

        # allocations in lane order, each waiting for the one before
        candidates = []
        miss_pixel = {}
        for lane in range(LANES):
            if missing[lane] and look_tag[lane] not in candidates:
                candidates.append(look_tag[lane])
                miss_pixel[look_tag[lane]] = look_pixel[lane]
        slot_tags = {tag for tag in slots if tag is not None}
        space = p.slots - len(slot_tags)
        allocated = []
        blocked = None
        new_reads = []
        for number, tag in enumerate(candidates):
            if number >= p.allocations:
                break
            victim = (victim_index + number) % ENTRIES
            dirty = entry_tag[victim] is not None
            if tag in slot_tags:
                blocked = ORDER
            elif dirty and space < 1:
                blocked = ROOM
            elif entry_free[victim] > cycle:
                blocked = READ_WAIT
            elif not (len(issued) + len(new_reads) < p.fill_ports and bank_of(tag) not in read_banks) \
                    and backlog_left >= p.read_backlog:
                blocked = READ_WAIT
            if blocked is not None:
                break
            if dirty:
                space -= 1
            if len(issued) + len(new_reads) < p.fill_ports and bank_of(tag) not in read_banks:
                read_banks.add(bank_of(tag))
                new_reads.append((tag, victim, True))
            else:
                backlog_left += 1
                new_reads.append((tag, victim, False))
            allocated.append((tag, victim))
        alloc_tags = {tag: victim for tag, victim in allocated}
        victims = {victim for _, victim in allocated}

        # A miss waits for the allocation limit, or for the first candidate
        # that could not allocate, and takes that one's cause.
        miss_cause = {}
        for number, tag in enumerate(candidates):
            if tag in alloc_tags:
                continue
            if number >= len(allocated) and blocked is not None:
                miss_cause[tag] = blocked
            else:
                miss_cause[tag] = ALLOCATION

        look_go = [False] * LANES
        holds = [NONE] * LANES
        for lane in range(LANES):
            if not look_valid[lane]:
                continue
            if hit_entry[lane] is not None:
                look_go[lane] = hit_entry[lane] not in victims
                cause = ALLOCATION
            else:
                look_go[lane] = look_tag[lane] in alloc_tags
                cause = miss_cause.get(look_tag[lane], UNNAMED)
            if pt_valid[lane] and not look_go[lane]:
                holds[lane] = cause
        pop = [pt_valid[lane] and (not look_valid[lane] or look_go[lane]) for lane in range(LANES)]

        # write-backs to banks without a read this cycle
        sent = []
        if p.send == "oldest":
            if slots and bank_of(slots[0]) not in read_banks:
                sent.append(0)
        else:
            busy = set(read_banks)
            order = [index for index, tag in enumerate(slots) if tag is not None]
            # The pool design puts forward only the first allocation's word.
            if blocked == ORDER and (p.send == "match" or not allocated):
                wanted = slots.index(candidates[len(allocated)])
                order.remove(wanted)
                order.insert(0, wanted)
            for index in order:
                tag = slots[index]
                if len(sent) >= p.sends:
                    break
                if bank_of(tag) not in busy:
                    busy.add(bank_of(tag))
                    sent.append(index)

        # ---------------------------------------------------------------------
        # Monitor, as the frame trace samples it before the edge
        # ---------------------------------------------------------------------
        if take and figures["first"] is None:
            figures["first"] = cycle
            figures["beats"] = 1
            in_frame = True
        elif in_frame:
            figures["beats"] += int(take)
            if issue:
                figures["issues"] += 1
            else:
                figures["lost"] += 1
                cause = "other"
                for lane in range(LANES):
                    if credits[lane] == 0:
                        cause = HOLD_NAMES.get(hold_2[lane], "queue_full")
                        if cause not in ("allocation", "write_back_room", "write_back_order", "read_wait"):
                            cause = "queue_full"
                        break
                figures["stalls"][cause] += 1
        if in_frame and frame_done:
            figures["last"] = cycle
            in_frame = False
        if figures["first"] is not None:
            for lane in range(LANES):
                if holds[lane] != NONE:
                    name = HOLD_NAMES[holds[lane]]
                    figures["holds"][lane][name] = figures["holds"][lane].get(name, 0) + 1
            for tag, _ in allocated:
                figures["reads"][bank_of(tag)] += 1
            for tag, victim in allocated:
                old = entry_tag[victim]
                if old is not None:
                    figures["write_backs"][bank_of(old)] += 1
                if accesses_by_pixel is not None:
                    accesses_by_pixel.append((miss_pixel[tag], bank_of(tag), None if old is None else bank_of(old)))
        hold_2 = hold_1
        hold_1 = holds

        # ---------------------------------------------------------------------
        # Edge
        # ---------------------------------------------------------------------
        if take:
            beat_queue.append(next_beat)
            next_beat += 1
        if queue_pop:
            beat_queue.popleft()
        if issue:
            phase = (phase + 1) % PHASES
        ready = ready_next
        closed = closed_next

        # points leave the lanes, and dropped ones return their credit
        drops = [0] * LANES
        arriving = arrivals.popleft() if arrivals and arrivals[0][0] == cycle else None
        if arriving:
            for lane, point in enumerate(arriving[1]):
                if point is None:
                    continue
                if point[1] is None:
                    drops[lane] = 1
                else:
                    fifo[lane].append(point)
                    figures["pushed"] += 1
        if issue:
            arrivals.append((cycle + REPROJECT_LATENCY, sends))

        for lane in range(LANES):
            credits[lane] += credit_return[lane] - int(issue)
            credit_return[lane] = int(pop[lane]) + drops[lane]
            if pop[lane]:
                look_pixel[lane], look_tag[lane] = fifo[lane].popleft()
            look_valid[lane] = (look_valid[lane] and not look_go[lane]) or pop[lane]

        # A slot sent in this cycle is not free for this cycle's pushes
        for tag, victim in allocated:
            if entry_tag[victim] is not None:
                if pool:
                    slots[slots.index(None)] = entry_tag[victim]
                else:
                    slots.append(entry_tag[victim])
                del where[entry_tag[victim]]
            entry_tag[victim] = tag
            where[tag] = victim
        for index in sorted(sent, reverse=True):
            if pool:
                slots[index] = None
            else:
                del slots[index]
        for index in sorted(issued, reverse=True):
            tag, entry = backlog[index]
            entry_free[entry] = cycle + READ_LATENCY + 1
            del backlog[index]
        for tag, victim, now in new_reads:
            if now:
                entry_free[victim] = cycle + READ_LATENCY + 1
            else:
                entry_free[victim] = 1 << 62
                backlog.append((tag, victim))
        victim_index = (victim_index + len(allocated)) % ENTRIES

        cycle += 1

        # drained: the flush writes every valid entry back
        if closed and next_beat == len(beats) and not beat_queue and not arrivals \
                and not any(fifo) and not any(look_valid) and not backlog:
            for tag in entry_tag:
                if tag is not None:
                    figures["flush"][bank_of(tag)] += 1
            break
        if cycle > 50 * len(beats) + 10000:
            raise Failure("model ran past %d cycles without draining" % cycle)

    figures["cycles"] = figures["last"] - figures["first"]
    return figures


# =============================================================================
# Trace of the RTL
# =============================================================================

TRACE_FRAME = re.compile(r"^trace frame 0 beats (\d+) cycles (\d+) rate (\d+\.\d{4}) binned (\d+) "
                         r"pushed (\d+) drain (\d+) descriptors (\d+)$")
TRACE_STALLS = re.compile(r"^trace frame 0 issues (\d+) lost (\d+)"
                          + "".join(r" %s (\d+)" % name for name in TRACE_CAUSES) + "$")
TRACE_LANE = re.compile(r"^trace frame 0 lane (\d) holds" + "".join(r" %s (\d+)" % name for name in HOLDS) + "$")
TRACE_BANK = re.compile(r"^trace frame 0 bank (\d) reads (\d+) write_backs (\d+) flush (\d+)$")


def read_trace(path):
    """The figures of the frame trace's one frame in a simulation log."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    trace = {"lanes": {}, "banks": {}}
    for line in lines:
        if not line.startswith("trace frame"):
            continue
        match = TRACE_FRAME.match(line)
        if match:
            values = [int(value) for value in match.groups()[:2]]
            trace["beats"], trace["cycles"] = values
            trace["pushed"] = int(match.group(5))
            continue
        match = TRACE_STALLS.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            trace["issues"], trace["lost"] = values[:2]
            trace["stalls"] = dict(zip(TRACE_CAUSES, values[2:]))
            continue
        match = TRACE_LANE.match(line)
        if match:
            trace["lanes"][int(match.group(1))] = dict(zip(HOLDS, [int(value) for value in match.groups()[1:]]))
            continue
        match = TRACE_BANK.match(line)
        if match:
            trace["banks"][int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        raise Failure("%s: line not understood: %s" % (path, line))
    missing = [name for name in ("beats", "lost") if name not in trace]
    missing += ["lane %d" % lane for lane in range(LANES) if lane not in trace["lanes"]]
    missing += ["bank %d" % bank for bank in range(BANKS) if bank not in trace["banks"]]
    if missing:
        raise Failure("%s: no trace line for %s" % (path, ", ".join(missing)))
    return trace


def compare(case, figures, trace):
    """Every figure of the trace against the model's, as (name, model, trace)."""
    rows = [("beats", figures["beats"], trace["beats"]),
            ("cycles", figures["cycles"], trace["cycles"]),
            ("issues", figures["issues"], trace["issues"]),
            ("lost", figures["lost"], trace["lost"]),
            ("pushed", figures["pushed"], trace["pushed"])]
    rows += [(name, figures["stalls"][name], trace["stalls"][name]) for name in TRACE_CAUSES]
    rows.append(("read_wait", figures["stalls"]["read_wait"], 0))
    for lane in range(LANES):
        for name in HOLDS:
            rows.append(("lane %d %s holds" % (lane, name), figures["holds"][lane].get(name, 0),
                         trace["lanes"][lane][name]))
    for bank in range(BANKS):
        for number, name in enumerate(("reads", "write_backs", "flush")):
            rows.append(("bank %d %s" % (bank, name), figures[name][bank], trace["banks"][bank][number]))
    return rows


# =============================================================================
# Reports
# =============================================================================

def rate(figures):
    return 4.0 * figures["beats"] / (2.0 * figures["cycles"])


def stimulus_path(folder, case):
    return os.path.join(folder, case + ".stim")


def run_check(args):
    traces = {}
    for item in args.trace:
        case, _, path = item.partition("=")
        if not case or not path:
            raise Failure("%s is not CASE=LOG" % item)
        traces[case] = path
    missing = [case for case in CASES if case not in traces]
    if missing:
        raise Failure("no trace given for %s" % ", ".join(missing))

    print("Model at the RTL's parameters (%s) against the frame trace" % Params().name())
    print()
    print("%-10s %7s %7s %6s %6s %6s %6s %6s %6s  %s" % (
        "frame", "rate", "cycles", "lost", "alloc", "room", "order", "full", "other",
        "banks 1 and 2 (reads, write-backs, flush)"))
    failures = 0
    figures_checked = 0
    for case in CASES:
        trace = read_trace(traces[case])
        figures = simulate(read_stimulus(stimulus_path(args.cases, case)), Params())
        rows = compare(case, figures, trace)
        figures_checked += len(rows)
        wrong = [row for row in rows if row[1] != row[2]]
        stalls = figures["stalls"]
        banks = "; ".join("%d, %d, %d" % (figures["reads"][bank], figures["write_backs"][bank], figures["flush"][bank])
                          for bank in (1, 2))
        print("%-10s %7.4f %7d %6d %6d %6d %6d %6d %6d  %s" % (
            case, rate(figures), figures["cycles"], figures["lost"], stalls["allocation"], stalls["write_back_room"],
            stalls["write_back_order"], stalls["queue_full"], stalls["other"], banks))
        for name, model, rtl in wrong:
            print("    differs: %s model %d, trace %d" % (name, model, rtl))
        if wrong:
            failures += 1
    print()
    if failures:
        print("FAIL  %d of %d frames differ from the trace" % (failures, len(CASES)))
        return 1
    print("PASS  %d frames equal the trace in all %d figures" % (len(CASES), figures_checked))
    return 0


# -----------------------------------------------------------------------------
# Variants
# -----------------------------------------------------------------------------

# Two allocations a cycle take a read backlog and the pool of slots.
VARIANTS = ([Params(slots=slots) for slots in (2, 4, 8, 16, 24, 32, 48, 64)]
            + [Params(2, 4, 1, slots, 32, "pool") for slots in (2, 4, 8, 16, 24, 32, 48, 64)]
            + [Params(2, 4, 1, slots, 64, "pool") for slots in (8, 16, 24, 32)]
            + [Params(2, 4, 1, slots, 80, "pool") for slots in (2, 4, 8, 16, 20, 24)])

SLOT_BITS = 138
POINT_BITS = 23
BACKLOG_BITS = 14


def added_flops(params):
    """Storage flops over the RTL's: write-back slots, point queues, read backlog."""
    rtl = Params()
    return ((params.slots - rtl.slots) * SLOT_BITS + LANES * (params.queue_depth - rtl.queue_depth) * POINT_BITS
            + params.read_backlog * BACKLOG_BITS)


def variant_job(job):
    params, case, folder = job
    figures = simulate(read_stimulus(stimulus_path(folder, case)), params)
    return params.name(), case, figures


def run_variants(args):
    import multiprocessing

    jobs = [(params, case, args.cases) for params in VARIANTS for case in CASES]
    jobs += [(Params(params.allocations, params.read_backlog, 2, params.slots, params.queue_depth, params.send),
              "narrow8", args.cases) for params in VARIANTS if params.allocations == 2]
    with multiprocessing.Pool(args.jobs) as pool:
        results = {(name, case): figures for name, case, figures in pool.map(variant_job, jobs)}

    print("Variants on the five frames: narrow8's rate and lost cycles by cause, the other frames' rates")
    print()
    print("%-26s %6s %7s %6s %6s %6s %6s %6s %7s  %7s %7s %7s %7s" % (
        "variant", "flops", "narrow8", "lost", "alloc", "room", "order", "read", "fill 2",
        "worklo", "dense", "reced9", "reced8"))
    best = None
    for params in VARIANTS:
        figures = results[(params.name(), "narrow8")]
        stalls = figures["stalls"]
        second = ""
        if params.allocations == 2:
            name = Params(params.allocations, params.read_backlog, 2, params.slots, params.queue_depth, params.send).name()
            second = "%.4f" % rate(results[(name, "narrow8")])
        others = [rate(results[(params.name(), case)]) for case in CASES if case != "narrow8"]
        print("%-26s %+6d %7.4f %6d %6d %6d %6d %6d %7s  %s" % (
            params.name(), added_flops(params), rate(figures), figures["lost"], stalls["allocation"],
            stalls["write_back_room"], stalls["write_back_order"], stalls["read_wait"], second,
            " ".join("%7.4f" % value for value in others)))
        if best is None or figures["lost"] < best[1]:
            best = (params.name(), figures["lost"])
    print()
    print("Queue full and other are 0 in every variant." if all(
        results[(params.name(), case)]["stalls"][name] == 0 for params in VARIANTS for case in CASES
        for name in ("queue_full", "other")) else "FAIL  a variant lost cycles to queue full or other")
    print("Fewest lost cycles on narrow8: %s, %d" % best)
    return 0


# -----------------------------------------------------------------------------
# Wall runs and the bank bound
# -----------------------------------------------------------------------------

def wall_runs(beats, width):
    """Stretches of one line whose binned points all fall in one bank."""
    pixels = [tag for beat in beats for tag in beat]
    runs = []
    for line in range(len(pixels) // width):
        current = None
        for u in range(width):
            tag = pixels[line * width + u]
            if tag is None:
                continue
            if current is not None and current["bank"] == bank_of(tag):
                current["last"] = line * width + u
            else:
                current = {"line": line, "bank": bank_of(tag), "first": line * width + u, "last": line * width + u}
                runs.append(current)
    for index, run in enumerate(runs):
        run["time"] = (run["last"] - run["first"] + 1) / LANES
        following = runs[index + 1]["first"] if index + 1 < len(runs) else len(pixels)
        run["gap"] = (following - run["last"] - 1) / LANES
    return pixels, runs


def pixel_order_accesses(pixels):
    """Allocations of 16 entries replaced in turn, with the misses in pixel order."""
    entries = collections.deque()
    held = set()
    accesses = []
    for number, tag in enumerate(pixels):
        if tag is None or tag in held:
            continue
        old = None
        if len(entries) == ENTRIES:
            old = entries.popleft()
            held.discard(old)
        entries.append(tag)
        held.add(tag)
        accesses.append((number, bank_of(tag), None if old is None else bank_of(old)))
    return accesses


def count_runs(runs, accesses):
    """Reads and write-backs in each run's bank, made by the run's misses."""
    owner = {}
    for index, run in enumerate(runs):
        run["reads"] = run["write_backs"] = 0
        for pixel in range(run["first"], run["last"] + 1):
            owner[pixel] = index
    for pixel, read_bank, write_bank in accesses:
        run = runs[owner[pixel]] if pixel in owner else None
        if run is None:
            continue
        if read_bank == run["bank"]:
            run["reads"] += 1
        if write_bank == run["bank"]:
            run["write_backs"] += 1


def excess(runs, parked, queued=0):
    """Cycles by which the runs' bank accesses, less the parked write-backs, pass their input time.

    With queued, the input may also run ahead of the buffer through the gap
    after the run and by that many points a lane.
    """
    return sum(max(0.0, run["reads"] + run["write_backs"] - parked - run["time"]
                   - (run["gap"] + queued if queued else 0)) for run in runs)


def run_bound(args):
    beats = read_stimulus(stimulus_path(args.cases, args.case))
    pixels, runs = wall_runs(beats, args.width)
    target = int(-(-PIXELS_PER_BEAT * len(beats) // (LANES * MIN_RATE)))

    # pixel order, and the RTL's own order of misses
    order = {}
    count_runs(runs, pixel_order_accesses(pixels))
    order["pixel"] = [dict(run) for run in runs]
    rtl_accesses = []
    rtl = simulate(beats, Params(), rtl_accesses)
    issues = rtl["issues"]
    count_runs(runs, rtl_accesses)
    order["rtl"] = [dict(run) for run in runs]

    busy = [run for run in order["pixel"] if run["reads"]]
    print("Wall runs of %s: %d stretches of one line in one bank, %d with misses" % (args.case, len(runs), len(busy)))
    print("Frame of %d cycles at 0.9 (%d issue cycles and %d lost cycles allowed)" % (target, issues, target - issues))
    print()
    largest = max(busy, key=lambda run: run["reads"] + run["write_backs"])
    print("Largest run: line %d, bank %d, %d pixels, %d reads and %d write-backs in %.1f input cycles "
          "(%.1f at 0.9)" % (largest["line"], largest["bank"], largest["last"] - largest["first"] + 1,
                             largest["reads"], largest["write_backs"], largest["time"], largest["time"] / MIN_RATE))
    print()
    print("Lost cycles at least, with misses in pixel order, then with the point queues' slack")
    print("(the gap after each run and %d points a lane), then in the RTL's order of misses" % args.queued)
    print()
    print("%-7s %7s %8s %7s %9s %7s %8s %9s %9s" % ("parked", "lost", "cycles", "rate", "runs over", "slack",
                                                   "rate", "RTL order", "RTL slack"))
    for parked in args.parked:
        lost = excess(order["pixel"], parked)
        slack = excess(order["pixel"], parked, args.queued)
        over = sum(1 for run in order["pixel"]
                   if run["reads"] + run["write_backs"] - parked > run["time"] / MIN_RATE)
        cycles = issues + lost
        print("%-7d %7.0f %8.0f %7.4f %9d %7.0f %8.4f %9.0f %9.0f" % (
            parked, lost, cycles, PIXELS_PER_BEAT * len(beats) / (LANES * cycles), over, slack,
            PIXELS_PER_BEAT * len(beats) / (LANES * (issues + slack)),
            excess(order["rtl"], parked), excess(order["rtl"], parked, args.queued)))
    print()
    print("RTL point: %d lost cycles, rate %.4f, %d misses (%d in pixel order)" % (
        rtl["lost"], rate(rtl), sum(rtl["reads"]), sum(run["reads"] for run in order["pixel"])))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the write-back buffer and its bank bound")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="the RTL's parameters against the frame traces of the five frames")
    check.add_argument("trace", nargs="+", metavar="CASE=LOG")
    variants = commands.add_parser("variants", help="rates of the buffer variants")
    variants.add_argument("--jobs", type=int, default=4)
    bound = commands.add_parser("bound", help="bank accesses of each wall run against its input time")
    bound.add_argument("--case", default="narrow8")
    bound.add_argument("--width", type=int, default=320)
    bound.add_argument("--parked", type=int, nargs="+", default=[2, 4, 8, 16, 24, 32, 48, 64])
    bound.add_argument("--queued", type=int, default=32, help="points a lane that the point queues hold")
    args = parser.parse_args()
    try:
        if args.command == "check":
            return run_check(args)
        if args.command == "variants":
            return run_variants(args)
        if args.command == "bound":
            return run_bound(args)
    except Failure as error:
        print("FAIL  %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
