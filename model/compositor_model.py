"""Bit-exact reference model of the slice compositor. Times are clk_core cycles of the
timebase, compared as signed 32-bit differences."""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFFFFFF
BANDS_PER_FRAME = 512
ROWS = 2048
WIDTH = 2048
ONE_Q20 = 0x100000
IDENTITY = (ONE_Q20, 0, 0, 0, ONE_Q20, 0)
COEFFICIENTS = "abcdef"

REGISTERS = {
    "CTRL": 0x000,
    "STATUS": 0x004,
    "TIMEBASE": 0x008,
    "FRAME_PERIOD": 0x00C,
    "FRAME_BASE": 0x010,
    "RELEASE_LEAD": 0x014,
    "CUTOFF_LEAD": 0x018,
    "START_LEAD": 0x01C,
    "POSE_MAX_AGE": 0x020,
    "POSE_INTERVAL": 0x024,
    "HORIZON_MAX": 0x028,
    "ROW_MARGIN": 0x02C,
    "MESH_COMMIT": 0x030,
    "BAND_DEADLINE": 0x040,
    "BAND_ENTRY": 0x044,
    "CAM_ROW": 0x060,
    "CAM_STAMP": 0x064,
    "CAM_ARRIVAL": 0x068,
    "POSE_STAMP": 0x06C,
    "POSE_ARRIVAL": 0x070,
    "OVL_ROW": 0x074,
    "OVL_ARRIVAL": 0x078,
    "BANDS_DONE": 0x080,
    "LATE_COUNT": 0x084,
    "FALLBACK_COUNT": 0x088,
    "REUSE_COUNT": 0x08C,
    "ENVELOPE_CLAMP_COUNT": 0x090,
    "RESIDENCY_CLAMP_COUNT": 0x094,
    "CAMERA_ONLY_COUNT": 0x098,
}
MESH_NODE_BASE = 0x400
MESH_NODES = 289
MESH_WORDS = 145

RESET_VALUES = {
    "CTRL": 0,
    "TIMEBASE": 0,
    "FRAME_PERIOD": 10_000_000,
    "FRAME_BASE": 0,
    "RELEASE_LEAD": 16000,
    "CUTOFF_LEAD": 10000,
    "START_LEAD": 8600,
    "POSE_MAX_AGE": 1_000_000,
    "POSE_INTERVAL": 1_000_000,
    "HORIZON_MAX": 100_000,
    "ROW_MARGIN": 2,
    "BAND_DEADLINE": 0,
}
FIELD_MASKS = {
    "CTRL": 0x1,
    "TIMEBASE": MASK32,
    "FRAME_PERIOD": MASK32,
    "FRAME_BASE": MASK32,
    "RELEASE_LEAD": 0xFFFFF,
    "CUTOFF_LEAD": 0xFFFFF,
    "START_LEAD": 0xFFFFF,
    "POSE_MAX_AGE": 0xFFFFF,
    "POSE_INTERVAL": 0xFFFFF,
    "HORIZON_MAX": 0xFFFFF,
    "ROW_MARGIN": 0xF,
    "BAND_DEADLINE": MASK32,
}
COUNTERS = ("BANDS_DONE", "LATE_COUNT", "FALLBACK_COUNT", "REUSE_COUNT",
            "ENVELOPE_CLAMP_COUNT", "RESIDENCY_CLAMP_COUNT", "CAMERA_ONLY_COUNT")


# integer arithmetic

def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def before(a, b):
    return s32(a - b) < 0


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


# source content

def mix32(x):
    """32-bit integer hash (lowbias32), used for all generated pixel content."""
    x = np.asarray(x, dtype=np.uint64) & MASK32
    x = ((x ^ (x >> np.uint64(16))) * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    x = ((x ^ (x >> np.uint64(15))) * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(16))
    return x


KIND_LUMA = 1
KIND_CHROMA = 2
KIND_OVERLAY = 3


def content_key(seed, kind, row, column):
    row = np.asarray(row, dtype=np.uint64)
    column = np.asarray(column, dtype=np.uint64)
    key = (np.uint64(kind) << np.uint64(24)) | (row << np.uint64(12)) | column
    return mix32(key ^ np.uint64(seed & MASK32))


def luma_pixel(seed, row, column):
    return (content_key(seed, KIND_LUMA, row, column) & np.uint64(0xFF)).astype(np.int64)


def chroma_pair(seed, chroma_row, pair):
    h = content_key(seed, KIND_CHROMA, chroma_row, pair)
    cb = (h & np.uint64(0xFF)).astype(np.int64)
    cr = ((h >> np.uint64(8)) & np.uint64(0xFF)).astype(np.int64)
    return cb, cr


def overlay_pixel(seed, row, column):
    """RGBA of an overlay pixel. Alpha is folded so that 0 and 255 are frequent."""
    h = content_key(seed, KIND_OVERLAY, row, column)
    red = (h & np.uint64(0xFF)).astype(np.int64)
    green = ((h >> np.uint64(8)) & np.uint64(0xFF)).astype(np.int64)
    blue = ((h >> np.uint64(16)) & np.uint64(0xFF)).astype(np.int64)
    raw = ((h >> np.uint64(24)) & np.uint64(0xFF)).astype(np.int64)
    alpha = np.where(raw < 64, 0, np.where(raw >= 192, 255, raw))
    return red, green, blue, alpha


def camera_row_beats(seed, row):
    """Data beats of one camera row after its header, as 64-bit integers."""
    columns = np.arange(WIDTH, dtype=np.int64)
    luma = luma_pixel(seed, row, columns).reshape(256, 8)
    beats = [int(sum(int(luma[i, k]) << (8 * k) for k in range(8))) for i in range(256)]
    if row % 2 == 0:
        cb, cr = chroma_pair(seed, row // 2, np.arange(1024))
        cb = cb.reshape(256, 4)
        cr = cr.reshape(256, 4)
        for i in range(256):
            beats.append(int(sum((int(cb[i, k]) | int(cr[i, k]) << 8) << (16 * k) for k in range(4))))
    return beats


def overlay_row_beats(seed, row):
    red, green, blue, alpha = overlay_pixel(seed, row, np.arange(1024))
    words = red | green << 8 | blue << 16 | alpha << 24
    return [int(words[2 * i]) | int(words[2 * i + 1]) << 32 for i in range(512)]


# warp and pose

def warp_field(warp, name):
    return warp[COEFFICIENTS.index(name)]


def pack_pose(warp, stamp):
    """The three beats of a pose sample."""
    a, b, c, d, e, f = (k & 0xFFFFFF for k in warp)
    stamp &= MASK32
    beat0 = a | b << 24 | (stamp & 0xFFFF) << 48
    beat1 = c | d << 24 | (stamp >> 16) << 48
    beat2 = e | f << 24
    return [beat0, beat1, beat2]


def extrapolate(previous, newest, t0, t1, cutoff, horizon_max):
    h = min(s32(cutoff - t1), horizon_max)
    dt = s32(t1 - t0)
    r = min(h * 4096 // dt, 65535)
    return tuple(sat24(k1 + (((k1 - k0) * r) >> 12)) for k0, k1 in zip(previous, newest))


@dataclass
class PoseSample:
    arrival: int
    stamp: int
    warp: tuple


@dataclass
class Binding:
    warp: tuple
    fallback: bool
    reuse: bool
    case: str


class PoseTable:
    """Last eight samples in arrival order; a new sample replaces the oldest."""

    SIZE = 8

    def __init__(self):
        self.samples = []

    def add(self, arrival, stamp, warp):
        self.samples.append(PoseSample(arrival & MASK32, stamp & MASK32, tuple(warp)))
        if len(self.samples) > self.SIZE:
            self.samples.pop(0)

    def visible(self, time):
        """Samples in the table in the cycle with timebase `time` (arrival + 2 or later)."""
        return [p for p in self.samples if s32(time - p.arrival) >= 2]


def bind_pose(samples, cutoff, max_age, interval, horizon_max, previous_warp):
    """Binding of one band at cutoff T from the samples in the table (arrival order)."""
    order = list(enumerate(samples))
    eligible = [(i, p) for i, p in order if s32(p.stamp - cutoff) <= 0]
    eligible.sort(key=lambda item: (s32(cutoff - item[1].stamp), -item[0]))
    if eligible and s32(cutoff - eligible[0][1].stamp) <= max_age:
        return Binding(eligible[0][1].warp, False, False, "normal")
    if not eligible:
        return Binding(previous_warp, True, True, "c")
    p1 = eligible[0][1]
    if len(eligible) == 1:
        return Binding(p1.warp, True, False, "b")
    p0 = eligible[1][1]
    dt = s32(p1.stamp - p0.stamp)
    if 0 < dt <= interval:
        warp = extrapolate(p0.warp, p1.warp, p0.stamp, p1.stamp, cutoff, horizon_max)
        return Binding(warp, True, False, "a")
    return Binding(previous_warp, True, True, "d")


# mesh

def mesh_node(mesh, k, j):
    return mesh[17 * j + k]


def mesh_words(mesh):
    """Register writes of a mesh load, in node order, as (node, value)."""
    return [(i, (dx & 0xFFFF) | (dy & 0xFFFF) << 16) for i, (dy, dx) in enumerate(mesh)]


def zero_mesh():
    return [(0, 0)] * MESH_NODES


# band deadlines

def band_deadline(frame_base, frame_period, band):
    return (frame_base + band * frame_period // BANDS_PER_FRAME) & MASK32


class DeadlineGenerator:
    """Band generator. The start at enable is a frame boundary that waits, like a
    FRAME_BASE write, for the next band 0, which takes FRAME_BASE as it is then.
    A band 0 that takes FRAME_BASE leaves nothing waiting, so the frame after it
    starts from D0 + P unless FRAME_BASE is written again. FRAME_PERIOD is sampled
    as band 0 is written and holds for that frame and for the next frame's band 0."""

    def __init__(self, frame_base, frame_period):
        self.frame_base_register = frame_base & MASK32
        self.frame_period_register = frame_period & MASK32
        self.frame_period = self.frame_period_register
        self.frame_start = self.frame_base_register
        self.band = 0
        self.base_pending = True

    def write_frame_base(self, value):
        self.frame_base_register = value & MASK32
        self.base_pending = True

    def write_frame_period(self, value):
        self.frame_period_register = value & MASK32

    def next(self):
        if self.band == 0:
            if self.base_pending:
                self.frame_start = self.frame_base_register
                self.base_pending = False
            self.frame_period = self.frame_period_register
        entry = (self.band, band_deadline(self.frame_start, self.frame_period, self.band))
        self.band += 1
        if self.band == BANDS_PER_FRAME:
            self.band = 0
            self.frame_start = (self.frame_start + self.frame_period) & MASK32
        return entry


def released(time, deadline, release_lead):
    return s32(time - (deadline - release_lead)) >= 0


def pick(entries, time, release_lead, zero_held=False):
    """Index of the entry the pick takes: released, earliest deadline, lowest index on ties.
    zero_held leaves out every band 0, as before the first commit after reset."""
    best = None
    for index, entry in enumerate(entries):
        if entry is None or not released(time, entry[1], release_lead):
            continue
        if zero_held and entry[0] == 0:
            continue
        if best is None or before(entry[1], entries[best][1]):
            best = index
    return best


# row range, hold and start

def dy_extent(mesh, band):
    j = band >> 5
    values = [mesh_node(mesh, k, jj)[0] for jj in (j, j + 1) for k in range(17)]
    return min(values), max(values)


@dataclass
class RowRange:
    luma_low: int
    luma_high: int
    chroma_low: int
    chroma_high: int
    envelope_clamp: bool


def row_range(warp, band, mesh):
    a, b, c, d, e, f = warp
    dy_min, dy_max = dy_extent(mesh, band)
    base = e * (4 * band) + (f << 10)
    right = (d << 11) - d
    corners = (base, base + right, base + 3 * e, base + right + 3 * e)
    vmin = min(corners) + (dy_min << 16)
    vmax = max(corners) + (dy_max << 16)
    luma_low = min(max(vmin >> 20, 0), 2047)
    luma_high = min(max((vmax >> 20) + 1, 0), 2047)
    chroma_low = min(max(vmin >> 21, 0), 1023)
    chroma_high = min(max((vmax >> 21) + 1, 0), 1023)
    # Row Llo + 7 of an odd Llo is even and writes chroma row Clo + 4 over Clo,
    # which the hold rule keeps out, so such a range is capped one row lower.
    luma_cap = 6 if luma_low % 2 else 7
    clamp_applied = False
    if luma_high - luma_low > luma_cap:
        luma_high = luma_low + luma_cap
        clamp_applied = True
    if chroma_high - chroma_low > 3:
        chroma_high = chroma_low + 3
        clamp_applied = True
    return RowRange(luma_low, luma_high, chroma_low, chroma_high, clamp_applied)


def signed_row_difference(row, floor, bits):
    return sign_extend(row - floor, bits)


def hold_floor(band, row_margin, bound_luma_low=None):
    luma = bound_luma_low if bound_luma_low is not None else (4 * band - row_margin) % ROWS
    return luma, luma >> 1, (2 * band) % 1024


def camera_row_writable(row, luma_slots, chroma_slots, floors):
    """Hold rule for a camera row. Slots hold a row number or None (not resident);
    floors is None when no band is unfinished."""
    if floors is None:
        return True
    luma_floor, chroma_floor, _ = floors
    held = luma_slots[row % 8]
    if held is not None and signed_row_difference(held, luma_floor, 11) >= 0:
        return False
    if row % 2 == 0:
        held = chroma_slots[(row // 2) % 4]
        if held is not None and signed_row_difference(held, chroma_floor, 10) >= 0:
            return False
    return True


def overlay_row_writable(row, overlay_slots, floors):
    if floors is None:
        return True
    held = overlay_slots[row % 4]
    return held is None or signed_row_difference(held, floors[2], 10) < 0


@dataclass
class StartBounds:
    luma_low: int
    luma_high: int
    chroma_low: int
    chroma_high: int
    luma_blank: bool = False
    chroma_blank: bool = False
    overlay_enable: bool = True
    residency_clamp: bool = False
    camera_only: bool = False


def start_bounds(rows, band, luma_resident, chroma_resident, overlay_resident):
    """Bounds frozen at the band's start. The predicates tell whether a row is resident
    at the start; a start with rows missing is the latest start S."""
    luma_high = rows.luma_high
    luma_blank = False
    if not luma_resident(rows.luma_low):
        luma_blank = True
    else:
        for row in range(rows.luma_low + 1, rows.luma_high + 1):
            if not luma_resident(row):
                luma_high = row - 1
                break
    chroma_high = rows.chroma_high
    chroma_blank = False
    if not chroma_resident(rows.chroma_low):
        chroma_blank = True
    else:
        for row in range(rows.chroma_low + 1, rows.chroma_high + 1):
            if not chroma_resident(row):
                chroma_high = row - 1
                break
    cut = luma_blank or chroma_blank or luma_high != rows.luma_high or chroma_high != rows.chroma_high
    overlay = overlay_resident(2 * band % 1024) and overlay_resident((2 * band + 1) % 1024)
    return StartBounds(rows.luma_low, luma_high, rows.chroma_low, chroma_high,
                       luma_blank, chroma_blank, overlay, cut, not overlay)


def full_bounds(rows):
    return StartBounds(rows.luma_low, rows.luma_high, rows.chroma_low, rows.chroma_high)


# pixel path

def band_coordinates(warp, mesh, band):
    """u4 and v4 (1/16 pixel) of every pixel of a band, shape (4, 2048)."""
    a, b, c, d, e, f = (np.int64(k) for k in warp)
    y = (4 * band + np.arange(4, dtype=np.int64))[:, None]
    x = np.arange(WIDTH, dtype=np.int64)[None, :]
    k = x >> 7
    fx = x & 127
    j = y >> 7
    fy = y & 127
    nodes = np.array(mesh, dtype=np.int64)
    dy = nodes[:, 0]
    dx = nodes[:, 1]

    def interpolate(values):
        return (values[17 * j + k] * (128 - fx) * (128 - fy)
                + values[17 * j + k + 1] * fx * (128 - fy)
                + values[17 * (j + 1) + k] * (128 - fx) * fy
                + values[17 * (j + 1) + k + 1] * fx * fy)

    mesh_x = interpolate(dx)
    mesh_y = interpolate(dy)
    u = a * x + b * y + (c << 10) + (mesh_x << 2)
    v = d * x + e * y + (f << 10) + (mesh_y << 2)
    return u >> 16, v >> 16


def bilinear(p00, p01, p10, p11, fx, fy):
    h0 = p00 * (16 - fx) + p01 * fx
    h1 = p10 * (16 - fx) + p11 * fx
    return (h0 * (16 - fy) + h1 * fy + 32) >> 6


def band_pixels(seed, band, warp, mesh, bounds):
    """RGB (10 bit each) of every pixel of a band, shape (4, 2048, 3)."""
    u4, v4 = band_coordinates(warp, mesh, band)

    uc = clamp(u4, 0, 2047 * 16)
    col0 = uc >> 4
    fx = uc & 15
    col1 = np.where(fx != 0, col0 + 1, col0)
    vc = clamp(v4, bounds.luma_low * 16, bounds.luma_high * 16)
    row0 = vc >> 4
    fy = vc & 15
    row1 = np.where(fy != 0, row0 + 1, row0)
    if bounds.luma_blank:
        y10 = np.zeros_like(u4)
    else:
        y10 = bilinear(luma_pixel(seed, row0, col0), luma_pixel(seed, row0, col1),
                       luma_pixel(seed, row1, col0), luma_pixel(seed, row1, col1), fx, fy)

    u2 = uc >> 1
    ccol0 = u2 >> 4
    fxc = u2 & 15
    # pair 1023 is the last of a row, so a tap to its right repeats it
    ccol1 = np.minimum(np.where(fxc != 0, ccol0 + 1, ccol0), 1023)
    v2 = clamp(v4 >> 1, bounds.chroma_low * 16, bounds.chroma_high * 16)
    crow0 = v2 >> 4
    fyc = v2 & 15
    crow1 = np.where(fyc != 0, crow0 + 1, crow0)
    if bounds.chroma_blank:
        cb10 = np.full_like(u4, 512)
        cr10 = np.full_like(u4, 512)
    else:
        cb00, cr00 = chroma_pair(seed, crow0, ccol0)
        cb01, cr01 = chroma_pair(seed, crow0, ccol1)
        cb10_, cr10_ = chroma_pair(seed, crow1, ccol0)
        cb11, cr11 = chroma_pair(seed, crow1, ccol1)
        cb10 = bilinear(cb00, cb01, cb10_, cb11, fxc, fyc)
        cr10 = bilinear(cr00, cr01, cr10_, cr11, fxc, fyc)

    cb = cb10 - 512
    cr = cr10 - 512
    red = clamp(y10 + ((1613 * cr + 512) >> 10), 0, 1023)
    green = clamp(y10 - ((192 * cb + 479 * cr + 512) >> 10), 0, 1023)
    blue = clamp(y10 + ((1900 * cb + 512) >> 10), 0, 1023)

    y = (4 * band + np.arange(4))[:, None] % ROWS
    x = np.arange(WIDTH)[None, :]
    o_red, o_green, o_blue, o_alpha = overlay_pixel(seed, (y >> 1) % 1024, x >> 1)
    alpha = o_alpha + (o_alpha >> 7)
    if not bounds.overlay_enable:
        alpha = np.zeros_like(alpha)

    def blend(camera, overlay8):
        overlay10 = (overlay8 << 2) | (overlay8 >> 6)
        return (camera * (256 - alpha) + overlay10 * alpha + 128) >> 8

    return np.stack([blend(red, o_red), blend(green, o_green), blend(blue, o_blue)], axis=-1)


def band_beats(seed, band, warp, mesh, bounds):
    """The 4096 display beats of a band in raster order."""
    rgb = band_pixels(seed, band, warp, mesh, bounds).astype(np.uint64)
    pixel = (rgb[..., 0] << np.uint64(20)) | (rgb[..., 1] << np.uint64(10)) | rgb[..., 2]
    pixel = pixel.reshape(4, 1024, 2)
    beats = pixel[..., 0] | (pixel[..., 1] << np.uint64(30))
    return beats.reshape(4096)


# counters

@dataclass
class Counters:
    values: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})

    def add(self, name, amount=1):
        self.values[name] = (self.values[name] + amount) & MASK32

    def clear(self, name):
        self.values[name] = 0


@dataclass
class BandResult:
    band: int
    deadline: int
    cutoff: int
    binding: Binding
    rows: RowRange
    bounds: StartBounds


def band_outcome(band, deadline, cutoff_lead, samples, registers, previous_warp, mesh,
                 luma_resident=None, chroma_resident=None, overlay_resident=None):
    """Binding, row range and start bounds of one band, given the samples in the table
    at its binding and the residency of its rows at the latest start."""
    cutoff = (deadline - cutoff_lead) & MASK32
    binding = bind_pose(samples, cutoff, registers["POSE_MAX_AGE"], registers["POSE_INTERVAL"],
                        registers["HORIZON_MAX"], previous_warp)
    rows = row_range(binding.warp, band, mesh)
    everything = (lambda row: True)
    bounds = start_bounds(rows, band, luma_resident or everything, chroma_resident or everything,
                          overlay_resident or everything)
    return BandResult(band, deadline, cutoff, binding, rows, bounds)


def count_band(counters, result, late):
    counters.add("BANDS_DONE")
    if late:
        counters.add("LATE_COUNT")
    if result.binding.fallback:
        counters.add("FALLBACK_COUNT")
    if result.binding.reuse:
        counters.add("REUSE_COUNT")
    if result.rows.envelope_clamp:
        counters.add("ENVELOPE_CLAMP_COUNT")
    if result.bounds.residency_clamp:
        counters.add("RESIDENCY_CLAMP_COUNT")
    if result.bounds.camera_only:
        counters.add("CAMERA_ONLY_COUNT")
