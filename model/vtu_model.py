#!/usr/bin/env python3
# =============================================================================
# vtu_model.py: bit-exact ray-level reference model of the VTU
# =============================================================================

import argparse
import struct
import sys
from dataclasses import dataclass, field
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

# =============================================================================
# Constants
# =============================================================================

FRAC_BITS   = 12
TIME_MAX    = (1 << 32) - 1
DELTA_MAX   = (1 << 25) - 1
TAU_MAX     = (1 << 39) - 1
DEPTH_MAX   = (1 << 24) - 1
STEP_MAX    = (1 << 16) - 1
ADDR_MASK   = (1 << 48) - 1
DEAD_LIMIT  = 16
LOG2E       = 0xB8AA3B
ORIGIN_EMAX = 140

BRICK_BYTES = 576
BEAT_BYTES  = 32
FILL_BEATS  = 18
WORD_MASK   = (1 << 256) - 1

F32_ONE  = 0x3F800000
F32_INF  = 0x7F800000
F32_QNAN = 0x7FC00000

KIND_VOLUME = 0

RAY_BITS    = 288
STIM_DIGITS = 73
WORD_DIGITS = 64

# Reciprocal seed, round to nearest of 2^16 / (129 + 2i)
SEED = [(2 * 65536 + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


def _exp2_table():
    getcontext().prec = 50
    table = []
    for i in range(65):
        value = Decimal(2) ** (Decimal(64 - i) / Decimal(64)) - 1
        table.append(int((value * (1 << 23) + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return table


EXP2 = _exp2_table()


# =============================================================================
# FP32 fields
# =============================================================================

def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def f32_sign(bits):
    return (bits >> 31) & 1


def f32_exp(bits):
    return (bits >> 23) & 0xFF


def f32_nan(bits):
    return f32_exp(bits) == 255 and (bits & 0x7FFFFF) != 0


def f32_inf(bits):
    return f32_exp(bits) == 255 and (bits & 0x7FFFFF) == 0


def f32_mant24(bits):
    if f32_exp(bits) == 0:
        return 0
    return (1 << 23) | (bits & 0x7FFFFF)


def f32_fraction(bits):
    """Exact value of a finite FP32 word, denormals taken as zero."""
    mant = f32_mant24(bits)
    value = Fraction(mant) * Fraction(2) ** (f32_exp(bits) - 150)
    return -value if f32_sign(bits) else value


def saturate_time(value):
    return min(value, TIME_MAX)


def saturate_tau(value):
    return max(-TAU_MAX, min(TAU_MAX, value))


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def argmin(values, tie_high=False):
    low = min(values)
    if tie_high:
        return max(a for a in range(3) if values[a] == low)
    return values.index(low)


# =============================================================================
# Configuration packets
# =============================================================================

@dataclass(frozen=True)
class Config:
    step_b2:      int   = 0
    threshold_b2: int   = 0
    base:         int   = 0
    size:         tuple = (1, 1, 1)

    @property
    def cells(self):
        return tuple(8 * n for n in self.size)


def value_b2(bits, limit):
    if f32_nan(bits) or f32_sign(bits):
        return 0
    if f32_inf(bits):
        return limit
    scaled = shift(f32_mant24(bits) * LOG2E, f32_exp(bits) - 127 - 46 + 16)
    return min(scaled, limit)


def decode_config(data):
    """Kind 0 gives a Config, every other kind gives None (discarded)."""
    if data & 0xFF != KIND_VOLUME:
        return None
    step = value_b2((data >> 32) & 0xFFFFFFFF, STEP_MAX)
    threshold = value_b2((data >> 64) & 0xFFFFFFFF, DEPTH_MAX)
    base = (data >> 96) & ADDR_MASK
    size = tuple(((data >> (144 + 6 * a)) & 0x3F) + 1 for a in range(3))
    return Config(step, threshold, base, size)


def encode_config(step_bits, threshold_bits, base, size, kind=KIND_VOLUME, spare=0):
    """Kind 0 packet with spare written into the fields that must be ignored."""
    ignored = ((0xFFFFFF << 8) | (((1 << 126) - 1) << 162))
    data = kind & 0xFF
    data |= (step_bits & 0xFFFFFFFF) << 32
    data |= (threshold_bits & 0xFFFFFFFF) << 64
    data |= (base & ADDR_MASK) << 96
    for a in range(3):
        data |= ((size[a] - 1) & 0x3F) << (144 + 6 * a)
    return data | (spare & ignored)


def encode_ray(origin, direction, t_min, t_max, ray_id):
    words = list(origin) + list(direction) + [t_min, t_max]
    data = 0
    for index, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * index)
    return data | ((ray_id & 0xFFFFFFFF) << 256)


def ray_words(data):
    return [(data >> (32 * i)) & 0xFFFFFFFF for i in range(9)]


# =============================================================================
# Ray setup
# =============================================================================

@dataclass
class RayContext:
    ray_id:    int
    cell:      list
    neg:       list
    tnext:     list
    tdelta:    list
    t_exit:    int
    tau_enter: int
    scale:     int
    major:     int
    config:    Config
    position:  list = None

    def pack(self):
        """Lane dispatch payload (disp_data[315:0])."""
        data = self.ray_id
        for a in range(3):
            data |= self.cell[a] << (32 + 9 * a)
            data |= self.neg[a] << (59 + a)
            data |= self.tnext[a] << (62 + 32 * a)
            data |= self.tdelta[a] << (158 + 25 * a)
        data |= self.t_exit << 233
        data |= (self.tau_enter & ((1 << 40) - 1)) << 265
        data |= self.scale << 305
        data |= self.major << 313
        return data


@dataclass
class SetupRetire:
    ray_id: int
    kind:   str

    def result(self):
        if self.kind == "nan":
            return pack_result(self.ray_id, F32_ONE, F32_INF, F32_QNAN)
        return pack_result(self.ray_id, F32_ONE, F32_INF, F32_INF)


def reciprocal(d):
    p = d.bit_length() - 1
    m = d << (16 - p)
    r0 = SEED[(m >> 10) & 0x3F]
    err = (1 << 26) - m * r0
    r1 = (r0 * err) >> 9
    return min(r1 >> (p - 3), DELTA_MAX)


def origin_fixed(bits):
    magnitude = shift(f32_mant24(bits), f32_exp(bits) - 150 + FRAC_BITS)
    return -magnitude if f32_sign(bits) else magnitude


def tau_fixed(bits, emax):
    if f32_inf(bits):
        magnitude = TAU_MAX
    else:
        magnitude = min(shift(f32_mant24(bits), f32_exp(bits) + emax - 265), TAU_MAX)
    return -magnitude if f32_sign(bits) else magnitude


def setup_ray(data, config):
    words = ray_words(data)
    ray_id = words[8]
    origin_bits, dir_bits, t_bits = words[0:3], words[3:6], words[6:8]

    # classification
    if any(f32_nan(w) for w in words[0:8]) or any(f32_inf(w) for w in words[0:6]):
        return SetupRetire(ray_id, "nan")
    if all(f32_exp(w) == 0 for w in dir_bits):
        return SetupRetire(ray_id, "empty")
    if any(f32_exp(w) >= ORIGIN_EMAX for w in origin_bits):
        return SetupRetire(ray_id, "empty")

    # direction scaling and reciprocals
    emax = max(f32_exp(w) for w in dir_bits)
    mag = [f32_mant24(w) >> (7 + emax - f32_exp(w)) if f32_exp(w) else 0 for w in dir_bits]
    neg = [f32_sign(w) for w in dir_bits]
    live = [m >= DEAD_LIMIT for m in mag]
    major = mag.index(max(mag))
    tdelta = [reciprocal(mag[a]) if live[a] else 0 for a in range(3)]

    # slab clipping
    origin = [origin_fixed(w) for w in origin_bits]
    tau_min = tau_fixed(t_bits[0], emax)
    tau_max = tau_fixed(t_bits[1], emax)
    limit = [c << FRAC_BITS for c in config.cells]
    tau_enter, tau_exit = tau_min, tau_max
    for a in range(3):
        if live[a]:
            if neg[a]:
                near = ((origin[a] - limit[a]) * tdelta[a]) >> FRAC_BITS
                far = (origin[a] * tdelta[a]) >> FRAC_BITS
            else:
                near = (-origin[a] * tdelta[a]) >> FRAC_BITS
                far = ((limit[a] - origin[a]) * tdelta[a]) >> FRAC_BITS
            tau_enter = max(tau_enter, saturate_tau(near))
            tau_exit = min(tau_exit, saturate_tau(far))
        elif not 0 <= origin[a] < limit[a]:
            return SetupRetire(ray_id, "empty")
    if tau_enter >= tau_exit:
        return SetupRetire(ray_id, "empty")

    # entry cell and first boundary times
    cell, tnext, entry = [], [], []
    for a in range(3):
        signed = -mag[a] if neg[a] and live[a] else (mag[a] if live[a] else 0)
        position = origin[a] + ((tau_enter * signed) >> 16)
        if live[a] and neg[a]:
            c = (position - 1) >> FRAC_BITS
        else:
            c = position >> FRAC_BITS
        c = max(0, min(config.cells[a] - 1, c))
        if neg[a]:
            fraction = position - (c << FRAC_BITS)
        else:
            fraction = ((c + 1) << FRAC_BITS) - position
        fraction = max(0, min(1 << FRAC_BITS, fraction))
        cell.append(c)
        entry.append(position)
        tnext.append(saturate_time((fraction * tdelta[a]) >> FRAC_BITS) if live[a] else TIME_MAX)

    return RayContext(ray_id, cell, neg, tnext, tdelta,
                      saturate_time(tau_exit - tau_enter), tau_enter, emax, major, config, entry)


# =============================================================================
# Memory image and bricks
# =============================================================================

def morton(brick):
    index = 0
    for i in range(6):
        for a in range(3):
            index |= ((brick[a] >> i) & 1) << (3 * i + a)
    return index


def brick_address(config, brick):
    return (config.base + morton(brick) * BRICK_BYTES) & ADDR_MASK


def cell_index(x, y, z):
    return x + 8 * y + 64 * z


class Brick:
    def __init__(self, occupancy, density):
        self.occupancy = occupancy
        self.density = density
        self.summary = 0
        for sub in range(64):
            sx, sy, sz = sub & 3, (sub >> 2) & 3, sub >> 4
            for corner in range(8):
                x = 2 * sx + (corner & 1)
                y = 2 * sy + ((corner >> 1) & 1)
                z = 2 * sz + (corner >> 2)
                if (occupancy >> cell_index(x, y, z)) & 1:
                    self.summary |= 1 << sub
                    break

    def occupied(self, local):
        return (self.occupancy >> cell_index(*local)) & 1

    def value(self, local):
        return self.density[cell_index(*local)]

    def sub_occupied(self, local):
        return (self.summary >> (16 * (local[2] >> 1) + 4 * (local[1] >> 1) + (local[0] >> 1))) & 1

    def beats(self):
        words = [self.occupancy & WORD_MASK, self.occupancy >> 256]
        for k in range(16):
            beat = 0
            for j in range(4):
                z = ((k >> 2) << 1) | (j >> 1)
                y = ((k & 3) << 1) | (j & 1)
                for x in range(8):
                    beat |= self.density[cell_index(x, y, z)] << (64 * j + 8 * x)
            words.append(beat)
        return words

    @classmethod
    def from_beats(cls, words):
        occupancy = words[0] | (words[1] << 256)
        density = [0] * 512
        for k in range(16):
            for j in range(4):
                z = ((k >> 2) << 1) | (j >> 1)
                y = ((k & 3) << 1) | (j & 1)
                for x in range(8):
                    density[cell_index(x, y, z)] = (words[2 + k] >> (64 * j + 8 * x)) & 0xFF
        return cls(occupancy, density)


class MemoryImage:
    """L1 memory as 256-bit words, word address = byte address / 32."""

    def __init__(self, words=None):
        self.words = dict(words or {})

    def copy(self):
        return MemoryImage(self.words)

    def overlay(self, other):
        self.words.update(other.words)

    def write_brick(self, address, brick):
        if address % BEAT_BYTES:
            raise ValueError(f"brick address {address:#x} not aligned to a beat")
        for beat, word in enumerate(brick.beats()):
            self.words[address // BEAT_BYTES + beat] = word

    def read_brick(self, address):
        first = address // BEAT_BYTES
        missing = [first + b for b in range(FILL_BEATS) if first + b not in self.words]
        if missing:
            raise KeyError(f"brick at {address:#x} is not in the memory image")
        return Brick.from_beats([self.words[first + b] for b in range(FILL_BEATS)])

    @classmethod
    def load_hex(cls, path):
        image = cls()
        address = 0
        for line in Path(path).read_text().splitlines():
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            image.words[address] = int(text, 16)
            address += 1
        return image

    def hex_lines(self):
        lines = []
        expected = None
        for address in sorted(self.words):
            if address != expected:
                lines.append(f"@{address:x}")
            lines.append(f"{self.words[address]:0{WORD_DIGITS}x}")
            expected = address + 1
        return lines


class VolumeView:
    def __init__(self, memory, config):
        self.memory = memory
        self.config = config
        self.cache = {}

    def brick(self, coord):
        if coord not in self.cache:
            self.cache[coord] = self.memory.read_brick(brick_address(self.config, coord))
        return self.cache[coord]

    def cell(self, cell):
        brick = self.brick(tuple(c >> 3 for c in cell))
        return brick, tuple(c & 7 for c in cell)


# =============================================================================
# Walk
# =============================================================================

@dataclass
class Walk:
    depth:   int  = 0
    hit:     bool = False
    t_hit:   int  = 0
    t_end:   int  = 0
    retired: bool = False
    steps:   int  = 0
    coarse:  int  = 0
    jumps:   int  = 0
    samples: list = field(default_factory=list)
    visited: list = field(default_factory=list)
    bricks:  list = field(default_factory=list)
    trace:   list = field(default_factory=list)

    def sample(self, config, value, t_cur, cell):
        self.samples.append((tuple(cell), t_cur, value))
        if not self.hit and value != 0:
            self.hit = True
            self.t_hit = t_cur
        self.depth = min(self.depth + value * config.step_b2, DEPTH_MAX)
        return self.depth >= config.threshold_b2


def outside(cell, cells):
    return any(not 0 <= cell[a] < cells[a] for a in range(3))


def walk_reference(ctx, volume, tie_high=False, record=False):
    """Fine walk, one cell per step. The lane walk must give the same samples."""
    config = ctx.config
    cell, tnext = list(ctx.cell), list(ctx.tnext)
    walk = Walk()
    t_cur = 0
    while True:
        if record:
            walk.visited.append(tuple(cell))
        brick, local = volume.cell(cell) if volume else (None, None)
        if brick is not None and brick.occupied(local):
            if walk.sample(config, brick.value(local), t_cur, cell):
                walk.retired = True
                walk.t_end = t_cur
                return walk

        a = argmin(tnext, tie_high)
        if record:
            walk.trace.append((tuple(tnext), a))
        t_cur = tnext[a]
        cell[a] += -1 if ctx.neg[a] else 1
        tnext[a] = saturate_time(tnext[a] + ctx.tdelta[a])
        walk.steps += 1
        if t_cur >= ctx.t_exit or outside(cell, config.cells):
            walk.t_end = ctx.t_exit
            return walk


def slab_occupancy(summary, major):
    slabs = [0, 0, 0, 0]
    for sub in range(64):
        if (summary >> sub) & 1:
            position = (sub & 3, (sub >> 2) & 3, sub >> 4)
            slabs[position[major]] = 1
    return slabs


def entry_jump(ctx, brick, cell, tnext, tie_high=False):
    """Jump over empty slabs at brick entry. Returns the new t_cur, or None without a jump."""
    major = ctx.major
    neg = ctx.neg
    local = [c & 7 for c in cell]
    slabs = slab_occupancy(brick.summary, major)
    current = local[major] >> 1
    if slabs[current]:
        return None

    ahead = range(current - 1, -1, -1) if neg[major] else range(current + 1, 4)
    target = next((s for s in ahead if slabs[s]), None)
    planes = [local[a] + 1 if neg[a] else 8 - local[a] for a in range(3)]
    if target is not None:
        planes[major] = local[major] - 2 * target - 1 if neg[major] else 2 * target - local[major]

    times = [saturate_time(tnext[a] + (planes[a] - 1) * ctx.tdelta[a]) for a in range(3)]
    chosen = argmin(times, tie_high)
    limit = times[chosen]
    for b in range(3):
        if b == chosen:
            moves = planes[b]
        else:
            moves = 0
            for j in range(planes[b]):
                plane_time = saturate_time(tnext[b] + j * ctx.tdelta[b])
                before = (b < chosen) != tie_high
                if plane_time < limit or (plane_time == limit and before):
                    moves += 1
        cell[b] += -moves if neg[b] else moves
        tnext[b] = saturate_time(tnext[b] + moves * ctx.tdelta[b])
    return limit


def coarse_step(ctx, cell, tnext, tie_high=False, stale=False):
    neg, tdelta = ctx.neg, ctx.tdelta
    near = [(cell[a] & 1) == neg[a] for a in range(3)]
    coarse = [saturate_time(tnext[a] + tdelta[a]) if near[a] else tnext[a] for a in range(3)]
    chosen = argmin(coarse, tie_high)
    limit = coarse[chosen]
    for b in range(3):
        if b == chosen:
            moves = 2 if near[b] else 1
        elif stale:
            moves = 0
        else:
            before = (b < chosen) != tie_high
            moves = 1 if tnext[b] < limit or (tnext[b] == limit and before) else 0
        cell[b] += -moves if neg[b] else moves
        tnext[b] = saturate_time(tnext[b] + moves * tdelta[b])
    return limit


def walk_hardware(ctx, volume, tie_high=False, stale=False):
    """Walk as the lane takes it: entry jumps, coarse and fine pipe steps."""
    config = ctx.config
    cells = config.cells
    cell, tnext = list(ctx.cell), list(ctx.tnext)
    walk = Walk()
    t_cur = 0

    def ended():
        return t_cur >= ctx.t_exit or outside(cell, cells)

    while True:
        # brick entry
        coord = tuple(c >> 3 for c in cell)
        walk.bricks.append(coord)
        brick = volume.brick(coord)
        jumped = entry_jump(ctx, brick, cell, tnext, tie_high)
        if jumped is not None:
            walk.jumps += 1
            t_cur = jumped
            if ended():
                walk.t_end = ctx.t_exit
                return walk
            if tuple(c >> 3 for c in cell) != coord:
                continue

        # pipe
        while True:
            local = tuple(c & 7 for c in cell)
            if brick.sub_occupied(local):
                walk.visited.append(tuple(cell))
                if brick.occupied(local):
                    if walk.sample(config, brick.value(local), t_cur, cell):
                        walk.retired = True
                        walk.t_end = t_cur
                        return walk
                a = argmin(tnext, tie_high)
                t_cur = tnext[a]
                cell[a] += -1 if ctx.neg[a] else 1
                tnext[a] = saturate_time(tnext[a] + ctx.tdelta[a])
            else:
                t_cur = coarse_step(ctx, cell, tnext, tie_high, stale)
                walk.coarse += 1
            walk.steps += 1
            if ended():
                walk.t_end = ctx.t_exit
                return walk
            if tuple(c >> 3 for c in cell) != coord:
                break


# =============================================================================
# Results
# =============================================================================

def pack_result(ray_id, transmittance, first_hit, exit_distance):
    return ray_id | (transmittance << 32) | (first_hit << 64) | (exit_distance << 96)


def transmittance(depth):
    whole, fraction = depth >> 16, depth & 0xFFFF
    if fraction == 0:
        if whole >= 127:
            return 0
        return (127 - whole) << 23
    index, rest = fraction >> 10, fraction & 0x3FF
    mant = EXP2[index] - (((EXP2[index] - EXP2[index + 1]) * rest) >> 10)
    if mant >= 1 << 23:
        return 0 if whole >= 127 else (127 - whole) << 23
    exponent = 126 - whole
    if exponent <= 0:
        return 0
    return (exponent << 23) | mant


def distance(tau, scale):
    if tau == 0:
        return 0
    sign = 1 if tau < 0 else 0
    magnitude = abs(tau)
    lead = magnitude.bit_length() - 1
    exponent = (lead - FRAC_BITS) + 127 - (scale - 127)
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | F32_INF
    mant = shift(magnitude, 23 - lead) & 0x7FFFFF
    return (sign << 31) | (exponent << 23) | mant


def wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >> 39 else value


@dataclass
class LaneResult:
    ray_id: int
    depth:  int
    hit:    bool
    t_hit:  int
    t_end:  int
    scale:  int

    def result(self):
        first_hit = distance(self.t_hit, self.scale) if self.hit else F32_INF
        return pack_result(self.ray_id, transmittance(self.depth), first_hit,
                           distance(self.t_end, self.scale))


def retire_ray(ctx, walk):
    return LaneResult(ctx.ray_id, walk.depth, walk.hit, wrap40(ctx.tau_enter + walk.t_hit),
                      wrap40(ctx.tau_enter + walk.t_end), ctx.scale)


# =============================================================================
# Packet stream
# =============================================================================

@dataclass
class RayOutcome:
    ray_id: int
    result: int
    steps:  int   = 0
    walk:   Walk  = None
    ctx:    RayContext = None
    kind:   str   = "lane"


class Model:
    """Processes the ray channel in order against the current memory image."""

    def __init__(self, memory):
        self.memory = memory
        self.config = Config()
        self.views = {}

    def set_memory(self, memory):
        self.memory = memory
        self.views = {}

    def view(self, config):
        key = (config.base, config.size)
        if key not in self.views:
            self.views[key] = VolumeView(self.memory, config)
        return self.views[key]

    def packet(self, is_config, data):
        if is_config:
            decoded = decode_config(data)
            if decoded is not None:
                self.config = decoded
            return None
        return self.ray(data)

    def ray(self, data):
        setup = setup_ray(data, self.config)
        if isinstance(setup, SetupRetire):
            return RayOutcome(setup.ray_id, setup.result(), kind=setup.kind)
        volume = self.view(setup.config)
        walk = walk_hardware(setup, volume)
        for coord in walk.bricks:
            if outside(coord, setup.config.size):
                raise AssertionError(f"ray {setup.ray_id:#x} enters brick {coord} outside the volume")
        fine = walk_reference(setup, volume)
        if (fine.samples, fine.t_end, fine.retired) != (walk.samples, walk.t_end, walk.retired):
            raise AssertionError(f"ray {setup.ray_id:#x}: lane walk differs from the fine walk")
        result = retire_ray(setup, walk).result()
        return RayOutcome(setup.ray_id, result, walk.steps, walk, setup)


# =============================================================================
# Exact walk
# =============================================================================

@dataclass
class ExactRay:
    origin:    list
    direction: list
    t_enter:   Fraction
    t_exit:    Fraction
    enter_src: object
    exit_src:  object
    cells:     list


def exact_walk(data, config, limit=100000):
    """Cells visited by the FP32 ray, in rational arithmetic with the lane's tie rule.

    Returns None for a NaN ray and an ExactRay with no cells for an empty one.
    enter_src and exit_src name the axis whose face bounds the interval, or
    "t" when t_min or t_max does.
    """
    words = ray_words(data)
    if any(f32_nan(w) for w in words[0:8]) or any(f32_inf(w) for w in words[0:6]):
        return None
    origin = [f32_fraction(w) for w in words[0:3]]
    direction = [f32_fraction(w) for w in words[3:6]]
    empty = ExactRay(origin, direction, None, None, None, None, [])
    if all(d == 0 for d in direction) or any(f32_exp(w) >= ORIGIN_EMAX for w in words[0:3]):
        return empty

    # an infinite bound is None when it leaves the interval open
    huge = Fraction(10) ** 60
    t_enter = t_exit = None
    if not f32_inf(words[6]):
        t_enter = f32_fraction(words[6])
    elif not f32_sign(words[6]):
        t_enter = huge
    if not f32_inf(words[7]):
        t_exit = f32_fraction(words[7])
    elif f32_sign(words[7]):
        t_exit = -huge
    enter_src = exit_src = "t"
    cells = config.cells
    for a in range(3):
        d = direction[a]
        if d == 0:
            if not 0 <= origin[a] < cells[a]:
                return empty
            continue
        near, far = (-origin[a]) / d, (cells[a] - origin[a]) / d
        if d < 0:
            near, far = far, near
        if t_enter is None or near > t_enter:
            t_enter, enter_src = near, a
        if t_exit is None or far < t_exit:
            t_exit, exit_src = far, a
    if t_enter >= t_exit:
        return ExactRay(origin, direction, t_enter, t_exit, enter_src, exit_src, [])

    cell = []
    for a in range(3):
        position = origin[a] + t_enter * direction[a]
        if direction[a] < 0:
            c = -((-position) // 1) - 1
        else:
            c = position // 1
        cell.append(max(0, min(cells[a] - 1, int(c))))

    visited = []
    while len(visited) < limit:
        visited.append(tuple(cell))
        times = exact_crossings(origin, direction, cell)
        a = min((t, a) for a, t in enumerate(times) if t is not None)[1]
        cell[a] += 1 if direction[a] > 0 else -1
        if times[a] >= t_exit or outside(cell, cells):
            break
    return ExactRay(origin, direction, t_enter, t_exit, enter_src, exit_src, visited)


def exact_crossings(origin, direction, cell):
    times = []
    for a in range(3):
        d = direction[a]
        if d == 0:
            times.append(None)
        elif d > 0:
            times.append((cell[a] + 1 - origin[a]) / d)
        else:
            times.append((cell[a] - origin[a]) / d)
    return times


# =============================================================================
# Case files
# =============================================================================

def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def check_case(directory):
    """Runs the model on a case's stimulus and compares with its expected files."""
    directory = Path(directory)
    info = read_words(directory / "info.hex")
    stim = read_words(directory / "stim.hex")
    expect = {w & 0xFFFFFFFF: w for w in read_words(directory / "expect.hex")}
    memory = MemoryImage.load_hex(directory / "mem.hex")
    model = Model(memory)
    errors = []
    phases = info[0]
    if not 1 <= phases <= 4 or len(info) != 1 + 5 * phases:
        return [f"info.hex holds {len(info)} words for {phases} phases"]

    position = 0
    seen = set()
    total_steps = 0
    for phase in range(phases):
        packets, results, steps, measured, mem_flag = info[1 + 5 * phase: 6 + 5 * phase]
        image = directory / f"mem_p{phase}.hex"
        if mem_flag != image.exists() or (mem_flag and phase == 0):
            errors.append(f"phase {phase}: memory flag {mem_flag} against {image.name}")
        if mem_flag and image.exists():
            memory = memory.copy()
            memory.overlay(MemoryImage.load_hex(image))
            model.set_memory(memory)
        phase_results = phase_steps = 0
        for word in stim[position: position + packets]:
            outcome = model.packet((word >> RAY_BITS) & 1, word & ((1 << RAY_BITS) - 1))
            if outcome is None:
                continue
            phase_results += 1
            phase_steps += outcome.steps
            if outcome.ray_id in seen:
                errors.append(f"ray {outcome.ray_id:#x} appears twice")
            seen.add(outcome.ray_id)
            if expect.get(outcome.ray_id) != outcome.result:
                errors.append(f"ray {outcome.ray_id:#x}: expected "
                              f"{expect.get(outcome.ray_id, 0):032x}, model {outcome.result:032x}")
        position += packets
        total_steps += phase_steps
        if (phase_results, phase_steps) != (results, steps):
            errors.append(f"phase {phase}: info gives {results} results and {steps} steps, "
                          f"model {phase_results} and {phase_steps}")
    if position != len(stim):
        errors.append(f"info.hex covers {position} packets, stim.hex holds {len(stim)}")
    if len(expect) != len(seen):
        errors.append(f"expect.hex holds {len(expect)} results, stimulus gives {len(seen)}")
    return errors


def describe(outcome):
    words = [(outcome.result >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
    values = " ".join(f"{f32_value(w):.7g}" for w in words[1:])
    text = f"ray {outcome.ray_id:#010x} {outcome.kind:5s} T hit exit = {values}"
    if outcome.walk is not None:
        text += f"  steps {outcome.steps} jumps {outcome.walk.jumps} samples {len(outcome.walk.samples)}"
    return text


# =============================================================================
# Command line
# =============================================================================

def parse_float(text):
    if text.lower().startswith("0x"):
        return int(text, 16)
    return f32_bits(float(text))


def main(argv=None):
    parser = argparse.ArgumentParser(description="VTU reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    check = sub.add_parser("check", help="rerun the model on case directories")
    check.add_argument("cases", nargs="+", type=Path)

    ray = sub.add_parser("ray", help="run one ray against a case's memory image")
    ray.add_argument("case", type=Path)
    ray.add_argument("--config", required=True,
                     help="step,threshold,base,nx,ny,nz (step and threshold as FP32 values)")
    ray.add_argument("values", nargs=8, help="ox oy oz dx dy dz t_min t_max (value or 0x bits)")

    args = parser.parse_args(argv)
    if args.command == "check":
        failed = 0
        for case in args.cases:
            try:
                errors = check_case(case)
            except (OSError, ValueError, KeyError, AssertionError) as error:
                errors = [f"cannot run: {error}"]
            for line in errors[:20]:
                print(f"{case.name}: {line}")
            print(f"{case.name}: {'FAIL' if errors else 'pass'}")
            failed += bool(errors)
        print(f"{len(args.cases) - failed} passed, {failed} failed")
        return 1 if failed else 0

    step, threshold, base, nx, ny, nz = args.config.split(",")
    config_data = encode_config(parse_float(step), parse_float(threshold), int(base, 0),
                                (int(nx), int(ny), int(nz)))
    model = Model(MemoryImage.load_hex(args.case / "mem.hex"))
    model.packet(1, config_data)
    outcome = model.packet(0, encode_ray([parse_float(v) for v in args.values[0:3]],
                                         [parse_float(v) for v in args.values[3:6]],
                                         parse_float(args.values[6]), parse_float(args.values[7]), 1))
    print(describe(outcome))
    if outcome.ctx is not None:
        print(f"context {outcome.ctx.pack():079x}")
        for cell, t_cur, value in outcome.walk.samples:
            print(f"  sample {cell} t_cur {t_cur} value {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
