# =============================================================================
# stimulus.py
# Testbench script writer driven by the model
# =============================================================================

import os

import pcl_model as pm

# -----------------------------------------------------------------------------
# Script operations, decoded by tb/pcl_tb.sv
# -----------------------------------------------------------------------------

OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT = 0x04
OP_SYNC = 0x05
OP_STALL = 0x06
OP_CORE_RESET = 0x07
OP_CFG_RESET = 0x08
OP_MARK = 0x09

BEAT_USER = 0x01
BEAT_LAST = 0x02
BEAT_FRAME_END = 0x10
BEAT_WORKLOAD_FIRST = 0x20
BEAT_WORKLOAD_LAST = 0x40

CFG_BLOCKING = 0x01
CFG_NO_CHECK = 0x02
CFG_RELEASE = 0x04

RESET_PORT_TOO = 0x01

STALL_NONE = 0
STALL_FULL = 1
STALL_RANDOM = 2
STALL_ONE_IN = 3

MARK_IDLE_START = 1
MARK_IDLE_END = 2
MARK_QUARTER_START = 3
MARK_QUARTER_END = 4
MARK_WORKLOAD_END = 5

STIM_DEPTH = 32768
OUT_DEPTH = 8192


def pixel_word(pixels):
    word = 0
    for k, (d, c) in enumerate(pixels):
        word |= ((c & 0xF) << 12 | (d & 0xFFF)) << (16 * k)
    return word


# -----------------------------------------------------------------------------
# Frame image
# -----------------------------------------------------------------------------

class Image:
    """Disparity and confidence per pixel, invalid (d = 0) by default."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = {}

    def free(self, u, v):
        return (u, v) not in self.pixels

    def set(self, u, v, d, c=15):
        assert 0 <= u < self.width and 0 <= v < self.height, (u, v)
        self.pixels[(u, v)] = (d, c)

    def place_column(self, u, d, c=15):
        """Put a pixel at column u on the first free line."""
        for v in range(self.height):
            if self.free(u, v):
                self.set(u, v, d, c)
                return v
        raise ValueError("column %d is full" % u)

    def place_any(self, columns, d, c=15):
        """Put a pixel on the lowest free line among the given columns."""
        best = None
        for u in columns:
            for v in range(self.height):
                if self.free(u, v):
                    if best is None or v < best[1]:
                        best = (u, v)
                    break
        if best is None:
            raise ValueError("columns are full")
        self.set(best[0], best[1], d, c)
        return best

    def place_line(self, v, d, c=15):
        for u in range(self.width):
            if self.free(u, v):
                self.set(u, v, d, c)
                return u
        raise ValueError("line %d is full" % v)

    def lines(self):
        """Beats of every line as lists of four (d, c) pairs."""
        for v in range(self.height):
            beats = []
            for j in range(self.width // 4):
                beats.append([self.pixels.get((4 * j + k, v), (0, 0)) for k in range(4)])
            yield beats


# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.model = pm.PclModel()
        self.ops = []
        self.stalled = False
        self.notes = []

    # ---- raw operations -----------------------------------------------------

    def op(self, code, flags=0, gap=0, aux=0, data=0):
        assert 0 <= gap < 1 << 16 and 0 <= aux < 1 << 32 and 0 <= data < 1 << 64
        self.ops.append((code, flags, gap, aux, data))

    def beat(self, data, user=0, last=0, tid=0, gap=0, flags=0):
        ended = self.model.beat(data, user, last, tid)
        flags |= (BEAT_USER if user else 0) | (BEAT_LAST if last else 0) | (tid & 3) << 2
        aux = 0
        if ended:
            flags |= BEAT_FRAME_END
            aux = len(self.model.output)
        self.op(OP_BEAT, flags, gap, aux, data)
        return ended

    def write(self, addr, data, blocking=True, release=False):
        """A write, acknowledged with the register's value before it."""
        before = self.model.read(addr)
        self.model.write(addr, data)
        flags = (CFG_BLOCKING if blocking else 0) | (CFG_RELEASE if release else 0)
        self.op(OP_WRITE, flags, 0, before, addr << 32 | (data & 0xFFFFFFFF))

    def read(self, addr, blocking=True, check=True, release=False, expect=None):
        value = self.model.read(addr) if expect is None else expect
        flags = ((CFG_BLOCKING if blocking else 0) | (0 if check else CFG_NO_CHECK)
                 | (CFG_RELEASE if release else 0))
        self.op(OP_READ, flags, 0, 0, addr << 32 | value)
        return value

    def wait(self, cycles):
        self.op(OP_WAIT, data=cycles)

    def sync(self, extra=16):
        """Wait for every expected output beat and every register access."""
        self.model.output_drained()
        self.op(OP_SYNC, aux=len(self.model.output), data=extra)

    def stall(self, mode, one_in=0):
        self.stalled = self.stalled or mode != STALL_NONE
        self.op(OP_STALL, gap=one_in, data=mode)

    def core_reset(self, cycles, port_too=False):
        """A core reset, with the register port reset over the same span when port_too."""
        resume = len(self.model.output)
        self.model.core_reset()
        self.op(OP_CORE_RESET, RESET_PORT_TOO if port_too else 0, aux=resume, data=cycles)

    def cfg_reset(self, cycles):
        self.op(OP_CFG_RESET, data=cycles)

    def mark(self, code):
        self.op(OP_MARK, data=code)

    # ---- composite steps ----------------------------------------------------

    def configure(self, settings=None, cameras=None, commit=True, blocking=True):
        """Write the given fields over the staged values, then commit."""
        settings = settings or {}
        cameras = cameras or {}
        current = staged_settings(self.model)
        current.update(settings)
        for addr, value in settings_words(current).items():
            if set(REGISTER_FIELDS[addr]) & set(settings):
                self.write(addr, value, blocking=blocking)
        for camera_id, camera in sorted(cameras.items()):
            for addr, value in camera_words(camera_id, camera).items():
                self.write(addr, value, blocking=blocking)
        if commit:
            self.write(pm.ADDR_COMMIT, 0, blocking=blocking)

    def frame(self, image, tid=0, gaps=None, tid_noise=None, flags_first=0, flags_last=0):
        """Send a whole image. gaps(index) gives the idle cycles before each beat."""
        index = 0
        lines = list(image.lines())
        for v, beats in enumerate(lines):
            for j, pixels in enumerate(beats):
                first = v == 0 and j == 0
                final = v == len(lines) - 1 and j == len(beats) - 1
                tid_here = tid if first or tid_noise is None else tid_noise(index)
                flags = (flags_first if first else 0) | (flags_last if final else 0)
                self.beat(pixel_word(pixels), user=int(first), last=int(j == len(beats) - 1),
                          tid=tid_here, gap=gaps(index) if gaps else 0, flags=flags)
                index += 1
        return self.model.frame_log[-1] if self.model.frame_log else None

    # ---- output -------------------------------------------------------------

    def end(self):
        self.op(OP_END, aux=len(self.model.output))

    def save(self, folder):
        assert self.ops and self.ops[-1][0] == OP_END
        assert len(self.ops) <= STIM_DEPTH, (self.name, len(self.ops))
        assert len(self.model.output) <= OUT_DEPTH, (self.name, len(self.model.output))
        header = "// Generated by model/gen_cases.py from the reference model. Do not edit."
        with open(os.path.join(folder, self.name + ".stim"), "w") as handle:
            handle.write(header + "\n")
            handle.write("// %s\n" % self.title)
            for code, flags, gap, aux, data in self.ops:
                handle.write("%02x%02x%04x%08x%016x\n" % (code, flags, gap, aux, data))
        with open(os.path.join(folder, self.name + ".out"), "w") as handle:
            handle.write(header + "\n")
            handle.write("// %s\n" % self.title)
            ends = {entry["end"]: entry for entry in self.model.frame_log}
            starts = {}
            for entry in self.model.frame_log:
                starts[entry["end"] - 4 * (entry["sent"] + 1)] = entry
            for index, (user, last, data) in enumerate(self.model.output):
                if index in starts:
                    entry = starts[index]
                    handle.write("// frame %d camera %d: %d descriptors, %d points binned\n"
                                 % (entry["number"], entry["camera"], entry["sent"], entry["binned"]))
                handle.write("%x%016x\n" % (user << 1 | last, data))
        return self.summary()

    def summary(self):
        frames = self.model.frame_log
        beats = sum(1 for op in self.ops if op[0] == OP_BEAT)
        return "%-9s %5d ops %5d beats %3d frames %5d output beats %s" % (
            self.name, len(self.ops), beats, len(frames), len(self.model.output),
            "; ".join(self.notes))


# -----------------------------------------------------------------------------
# Register words
# -----------------------------------------------------------------------------

REGISTER_FIELDS = {
    pm.ADDR_IMAGE: ("width", "height"),
    pm.ADDR_DISPARITY: ("disp_min", "conf_min"),
    pm.ADDR_HEIGHT: ("ground", "overhead"),
    pm.ADDR_CLUSTER: ("min_points",),
    pm.ADDR_CELL: ("shift",),
}


def settings_words(settings):
    return {
        pm.ADDR_IMAGE: settings["width"] | settings["height"] << 16,
        pm.ADDR_DISPARITY: settings["disp_min"] | settings["conf_min"] << 16,
        pm.ADDR_HEIGHT: (settings["ground"] & 0xFFFF) | (settings["overhead"] & 0xFFFF) << 16,
        pm.ADDR_CLUSTER: settings["min_points"],
        pm.ADDR_CELL: settings["shift"],
    }


def staged_settings(model):
    saved = model.active
    model.active = model.staged
    settings, _ = model.frame_settings(0)
    model.active = saved
    return settings


def camera_words(camera_id, camera):
    return {
        pm.camera_addr(camera_id, pm.CAMERA_FB): camera.get("fb", 0),
        pm.camera_addr(camera_id, pm.CAMERA_BASE_MM): camera.get("base", 0),
        pm.camera_addr(camera_id, pm.CAMERA_CENTER): camera.get("cx", 0) | camera.get("cy", 0) << 16,
        pm.camera_addr(camera_id, pm.CAMERA_PLANE_XY): ((camera.get("nx", 0) & 0xFFFF)
                                                        | (camera.get("ny", 0) & 0xFFFF) << 16),
        pm.camera_addr(camera_id, pm.CAMERA_PLANE_Z): ((camera.get("nz", 0) & 0xFFFF)
                                                       | (camera.get("h0", 0) & 0xFFFF) << 16),
    }


def full_camera(camera):
    base = {"fb": 0, "base": 0, "cx": 0, "cy": 0, "nx": 0, "ny": 0, "nz": 0, "h0": 0}
    base.update(camera)
    return base


def full_settings(settings):
    base = {"width": 0, "height": 0, "disp_min": 0, "conf_min": 0, "ground": 0,
            "overhead": 0, "min_points": 0, "shift": 0}
    base.update(settings)
    return base


# -----------------------------------------------------------------------------
# Pixel search
# -----------------------------------------------------------------------------

def solve_offset(br, p, target):
    """Offset (u - cx or v - cy) whose rounded coordinate is exactly target."""
    if br == 0:
        return None
    scale = 1 << (3 + p)
    half = 1 << (2 + p)
    numerator = target * scale - half
    offset = -((-numerator) // br)
    if (offset * br + half) >> (3 + p) == target:
        return offset
    return None


class Painter:
    """Cells reachable with one camera, as (d, u) choices for each cell."""

    def __init__(self, settings, camera, width, d_values=range(1, 4096)):
        self.settings = full_settings(settings)
        self.camera = full_camera(camera)
        self.width = width
        self.cells = {}
        for d in d_values:
            for u in range(width):
                outcome = pm.classify(d, 15, u, 0, self.settings, self.camera)
                if outcome[0] == "binned":
                    self.cells.setdefault((outcome[1], outcome[2]), []).append((d, u, outcome[3]))

    def paint(self, image, cells, seed=0):
        """Place one pixel per entry of cells (repeats give counts).

        Returns the number of entries left out because every line was taken
        at each of the cell's columns.
        """
        skipped = 0
        for number, cell in enumerate(cells):
            choices = self.cells[cell]
            best = None
            for attempt in range(len(choices)):
                d, u, _ = choices[(number + seed + attempt) % len(choices)]
                for v in range(image.height):
                    if image.free(u, v):
                        if best is None or v < best[2]:
                            best = (d, u, v)
                        break
                if best is not None and best[2] == 0:
                    break
            if best is None:
                skipped += 1
                continue
            image.set(best[1], best[2], best[0])
        return skipped
