# =============================================================================
# pcl_model.py
# Integer reference model of the point clusterer
# =============================================================================

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

ID_VALUE = 0x50434C01

GRID_ROWS = 128
GRID_COLS = 64
BLOCK_ROWS = GRID_ROWS // 2
BLOCK_COLS = GRID_COLS // 2
LABELS = 64
COUNT_MAX = 63
HCODE_MAX = 1023

SEED = [(1 << 21) // (2064 + 32 * i) for i in range(64)]

ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_COMMIT = 0x002
ADDR_DROPPED = 0x003
ADDR_FRAMES = 0x004
ADDR_LAST = 0x005
ADDR_IMAGE = 0x010
ADDR_DISPARITY = 0x011
ADDR_HEIGHT = 0x012
ADDR_CLUSTER = 0x013
ADDR_CELL = 0x014
CAMERA_BASE = 0x020
CAMERA_STRIDE = 8
CAMERA_FB = 0
CAMERA_BASE_MM = 1
CAMERA_CENTER = 2
CAMERA_PLANE_XY = 3
CAMERA_PLANE_Z = 4

# Writable bits of every staged register
STAGED_MASKS = {
    ADDR_IMAGE: 0x0FFF0FFF,
    ADDR_DISPARITY: 0x000F0FFF,
    ADDR_HEIGHT: 0xFFFFFFFF,
    ADDR_CLUSTER: 0x0007FFFF,
    ADDR_CELL: 0x0000000F,
}
CAMERA_MASKS = [0x00FFFFFF, 0x0000FFFF, 0x0FFF0FFF, 0xFFFFFFFF, 0xFFFFFFFF]
for _camera in range(4):
    for _offset, _mask in enumerate(CAMERA_MASKS):
        STAGED_MASKS[CAMERA_BASE + CAMERA_STRIDE * _camera + _offset] = _mask

REGISTER_ADDRESSES = {ADDR_ID, ADDR_STATUS, ADDR_COMMIT, ADDR_DROPPED, ADDR_FRAMES,
                      ADDR_LAST} | set(STAGED_MASKS)


def camera_addr(camera, offset):
    return CAMERA_BASE + CAMERA_STRIDE * camera + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Reprojection
# -----------------------------------------------------------------------------

def reciprocal(d):
    """Seed and one Newton step. Returns (R, p) for d >= 1."""
    p = d.bit_length() - 1
    m = d << (11 - p)
    i = (m >> 5) & 0x3F
    s = SEED[i]
    t = m * s
    e = (1 << 22) - t
    r = (s * e) >> 16
    return r, p


def coordinates(d, u, v, camera):
    """X, Y, Z and H at full width, before any range check."""
    r, p = reciprocal(d)
    br = (camera["base"] * r) >> 8
    du = u - camera["cx"]
    dv = v - camera["cy"]
    z = (camera["fb"] * r + (1 << (10 + p))) >> (11 + p)
    x = (du * br + (1 << (2 + p))) >> (3 + p)
    y = (dv * br + (1 << (2 + p))) >> (3 + p)
    h = ((camera["nx"] * x + camera["ny"] * y + camera["nz"] * z + (1 << 13)) >> 14) + camera["h0"]
    return x, y, z, h


def classify(d, c, u, v, settings, camera):
    """Outcome of one pixel: ('binned', row, col, hcode) or (reason,)."""
    if d < max(settings["disp_min"], 1):
        return ("invalid",)
    if c < settings["conf_min"]:
        return ("confidence",)
    x, y, z, h = coordinates(d, u, v, camera)
    if not 0 <= z <= 65535:
        return ("range",)
    for value in (x, y, h):
        if not -32768 <= value <= 32767:
            return ("range",)
    if h <= settings["ground"]:
        return ("ground",)
    if h > settings["overhead"]:
        return ("overhead",)
    shift = settings["shift"]
    row = z >> shift
    col = (x >> shift) + 32
    if row > GRID_ROWS - 1 or col < 0 or col > GRID_COLS - 1:
        return ("outside",)
    hcode = min(max(h, 0) >> 3, HCODE_MAX)
    return ("binned", row, col, hcode)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

class Record:
    __slots__ = ("points", "cells", "row_min", "row_max", "col_min", "col_max",
                 "max_height", "sum_r", "sum_c", "sum_r2", "sum_c2", "sum_rc")

    def __init__(self):
        self.points = 0
        self.cells = 0
        self.row_min = GRID_ROWS - 1
        self.row_max = 0
        self.col_min = GRID_COLS - 1
        self.col_max = 0
        self.max_height = 0
        self.sum_r = 0
        self.sum_c = 0
        self.sum_r2 = 0
        self.sum_c2 = 0
        self.sum_rc = 0

    def add_cell(self, row, col, count, hcode):
        self.points += count
        self.cells += 1
        self.row_min = min(self.row_min, row)
        self.row_max = max(self.row_max, row)
        self.col_min = min(self.col_min, col)
        self.col_max = max(self.col_max, col)
        self.max_height = max(self.max_height, hcode)
        self.sum_r += count * row
        self.sum_c += count * col
        self.sum_r2 += count * row * row
        self.sum_c2 += count * col * col
        self.sum_rc += count * row * col

    def merge(self, other):
        self.points += other.points
        self.cells += other.cells
        self.row_min = min(self.row_min, other.row_min)
        self.row_max = max(self.row_max, other.row_max)
        self.col_min = min(self.col_min, other.col_min)
        self.col_max = max(self.col_max, other.col_max)
        self.max_height = max(self.max_height, other.max_height)
        self.sum_r += other.sum_r
        self.sum_c += other.sum_c
        self.sum_r2 += other.sum_r2
        self.sum_c2 += other.sum_c2
        self.sum_rc += other.sum_rc


def descriptor_beats(label, camera_id, frame_number, record):
    beat0 = (label | camera_id << 6 | frame_number << 8 | record.points << 16
             | record.cells << 35 | record.max_height << 48)
    beat1 = (record.row_min | record.row_max << 8 | record.col_min << 16
             | record.col_max << 24 | record.sum_rc << 32)
    beat2 = record.sum_r | record.sum_c << 32
    beat3 = record.sum_r2 | record.sum_c2 << 33
    return [(0, 0, beat0), (0, 0, beat1), (0, 0, beat2), (0, 1, beat3)]


def trailer_beats(frame, sent, overflow, unlabeled):
    beat0 = (frame.camera_id << 6 | frame.number << 8 | sent << 16
             | int(frame.truncated) << 24 | int(frame.line_error) << 25
             | int(overflow) << 26)
    beat1 = ((unlabeled & 0xFFF) | (frame.lines & 0xFFF) << 16
             | (frame.binned & 0xFFFFFF) << 32)
    beat2 = (frame.pixels & 0xFFFFFF) | (frame.past_width & 0xFFFFFF) << 32
    return [(1, 0, beat0), (1, 0, beat1), (1, 0, beat2), (1, 1, 0)]


# -----------------------------------------------------------------------------
# Labeling pass
# -----------------------------------------------------------------------------

def label_grid(grid):
    """Scan 2 x 2 blocks in raster order. Returns (records, table, used, unlabeled)."""
    def occupied(row, col):
        return (row, col) in grid

    block_label = [[None] * BLOCK_COLS for _ in range(BLOCK_ROWS)]
    table = list(range(LABELS))
    records = {}
    next_label = 0
    unlabeled = 0

    for br in range(BLOCK_ROWS):
        for bc in range(BLOCK_COLS):
            r0 = 2 * br
            c0 = 2 * bc
            nw = occupied(r0, c0)
            ne = occupied(r0, c0 + 1)
            sw = occupied(r0 + 1, c0)
            se = occupied(r0 + 1, c0 + 1)
            if not (nw or ne or sw or se):
                continue

            joined = []
            if bc > 0 and (nw or sw):
                if occupied(r0, c0 - 1) or occupied(r0 + 1, c0 - 1):
                    joined.append(block_label[br][bc - 1])
            if br > 0 and bc > 0 and nw and occupied(r0 - 1, c0 - 1):
                joined.append(block_label[br - 1][bc - 1])
            if br > 0 and (nw or ne):
                if occupied(r0 - 1, c0) or occupied(r0 - 1, c0 + 1):
                    joined.append(block_label[br - 1][bc])
            if br > 0 and bc < BLOCK_COLS - 1 and ne and occupied(r0 - 1, c0 + 2):
                joined.append(block_label[br - 1][bc + 1])
            joined = [label for label in joined if label is not None]

            if joined:
                roots = {table[label] for label in joined}
                label = min(roots)
                for entry in range(LABELS):
                    if table[entry] in roots:
                        table[entry] = label
            elif next_label < LABELS:
                label = next_label
                next_label += 1
            else:
                unlabeled += 1
                continue

            block_label[br][bc] = label
            root = table[label]
            record = records.setdefault(root, Record())
            for row, col in ((r0, c0), (r0, c0 + 1), (r0 + 1, c0), (r0 + 1, c0 + 1)):
                if (row, col) in grid:
                    count, hcode = grid[(row, col)]
                    record.add_cell(row, col, count, hcode)

    return records, table, next_label, unlabeled


# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------

class Frame:
    def __init__(self, number, camera_id, settings, camera):
        self.number = number
        self.camera_id = camera_id
        self.settings = settings
        self.camera = camera
        self.grid = {}
        self.line = 0
        self.beat_in_line = 0
        self.lines = 0
        self.pixels = 0
        self.binned = 0
        self.past_width = 0
        self.truncated = False
        self.line_error = False
        self.outcomes = {}

    def bin_pixel(self, d, c, u, v):
        outcome = classify(d, c, u, v, self.settings, self.camera)
        self.outcomes[outcome[0]] = self.outcomes.get(outcome[0], 0) + 1
        if outcome[0] != "binned":
            return
        _, row, col, hcode = outcome
        count, height = self.grid.get((row, col), (0, 0))
        self.grid[(row, col)] = (min(count + 1, COUNT_MAX), max(height, hcode))
        self.binned += 1


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class PclModel:
    def __init__(self):
        self.output = []
        self.frame_log = []
        self.commits_before_replay = 0
        self.core_reset()

    # ---- reset -------------------------------------------------------------

    def core_reset(self):
        self.staged = {addr: 0 for addr in STAGED_MASKS}
        self.active = dict(self.staged)
        self.configured = False
        self.dropped = 0
        self.frames_sent = 0
        self.last = 0
        self.frames_opened = 0
        self.frame = None
        self.replay_pending = False

    # ---- register port -----------------------------------------------------

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr in STAGED_MASKS:
            self.staged[addr] = data & STAGED_MASKS[addr]
        elif addr == ADDR_COMMIT:
            if self.replay_pending:
                self.commits_before_replay += 1
            self.active = dict(self.staged)
            self.configured = True
        elif addr == ADDR_DROPPED:
            self.dropped = 0

    def read(self, addr):
        if addr in STAGED_MASKS:
            return self.staged[addr]
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return int(self.configured)
        if addr == ADDR_DROPPED:
            return self.dropped
        if addr == ADDR_FRAMES:
            return self.frames_sent & 0xFFFF
        if addr == ADDR_LAST:
            return self.last
        return 0

    # ---- frame settings ----------------------------------------------------

    def frame_settings(self, camera_id):
        reg = self.active
        settings = {
            "width": reg[ADDR_IMAGE] & 0xFFF,
            "height": (reg[ADDR_IMAGE] >> 16) & 0xFFF,
            "disp_min": reg[ADDR_DISPARITY] & 0xFFF,
            "conf_min": (reg[ADDR_DISPARITY] >> 16) & 0xF,
            "ground": signed(reg[ADDR_HEIGHT], 16),
            "overhead": signed(reg[ADDR_HEIGHT] >> 16, 16),
            "min_points": reg[ADDR_CLUSTER] & 0x7FFFF,
            "shift": reg[ADDR_CELL] & 0xF,
        }
        center = reg[camera_addr(camera_id, CAMERA_CENTER)]
        plane_xy = reg[camera_addr(camera_id, CAMERA_PLANE_XY)]
        plane_z = reg[camera_addr(camera_id, CAMERA_PLANE_Z)]
        camera = {
            "fb": reg[camera_addr(camera_id, CAMERA_FB)] & 0xFFFFFF,
            "base": reg[camera_addr(camera_id, CAMERA_BASE_MM)] & 0xFFFF,
            "cx": center & 0xFFF,
            "cy": (center >> 16) & 0xFFF,
            "nx": signed(plane_xy, 16),
            "ny": signed(plane_xy >> 16, 16),
            "nz": signed(plane_z, 16),
            "h0": signed(plane_z >> 16, 16),
        }
        return settings, camera

    # ---- input stream ------------------------------------------------------

    def beat(self, data, user=0, last=0, tid=0):
        """One beat taken on the input. Returns True when it ends a frame."""
        self.replay_pending = False

        # The block holds a cutting start of frame and opens its frame only
        # after the cut frame's pass, with the settings active at that time.
        # The model opens it here at once, so it is exact only while no commit
        # falls between the cut and the replay, which gen_cases.py enforces.
        if self.frame is not None and user:
            self.frame.truncated = True
            self.close_frame()
            self.replay_pending = True

        if self.frame is None:
            if user and self.configured:
                settings, camera = self.frame_settings(tid)
                self.frame = Frame(self.frames_opened & 0xFF, tid, settings, camera)
                self.frames_opened += 1
            else:
                self.dropped = min(self.dropped + 1, 0xFFFF)
                return False

        frame = self.frame
        beats_per_line = frame.settings["width"] >> 2
        if frame.beat_in_line < beats_per_line:
            for k in range(4):
                pixel = (data >> (16 * k)) & 0xFFFF
                u = 4 * frame.beat_in_line + k
                frame.bin_pixel(pixel & 0xFFF, pixel >> 12, u, frame.line)
            frame.pixels += 4
        else:
            frame.past_width += 1
        frame.beat_in_line += 1

        if last:
            if frame.beat_in_line != beats_per_line:
                frame.line_error = True
            frame.lines += 1
            frame.line += 1
            frame.beat_in_line = 0
            if frame.lines >= max(frame.settings["height"], 1):
                self.close_frame()
                return True
        return False

    def output_drained(self):
        """Every expected output beat has left, so a held opening beat has replayed."""
        self.replay_pending = False

    # ---- pass, resolution and output ---------------------------------------

    def close_frame(self):
        frame = self.frame
        self.frame = None
        records, table, used, unlabeled = label_grid(frame.grid)

        beats = []
        sent = 0
        for label in range(used - 1, -1, -1):
            root = table[label]
            if root != label:
                records[root].merge(records[label])
                continue
            record = records[label]
            if record.points >= frame.settings["min_points"]:
                beats += descriptor_beats(label, frame.camera_id, frame.number, record)
                sent += 1

        overflow = unlabeled > 0
        beats += trailer_beats(frame, sent, overflow, unlabeled)
        self.output += beats
        self.frames_sent += 1
        self.last = (sent | int(frame.truncated) << 8 | int(frame.line_error) << 9
                     | int(overflow) << 10)
        self.frame_log.append({
            "number": frame.number,
            "camera": frame.camera_id,
            "sent": sent,
            "labels": used,
            "unlabeled": unlabeled,
            "truncated": frame.truncated,
            "line_error": frame.line_error,
            "binned": frame.binned,
            "pixels": frame.pixels,
            "outcomes": dict(frame.outcomes),
            "end": len(self.output),
        })
