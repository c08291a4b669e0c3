# =============================================================================
# mcr_model.py : bit-exact reference model of Biscuit-MCR
# =============================================================================

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

# =============================================================================
# Codes and tables
# =============================================================================

OP_PICTURE = 0x1
OP_BASE    = 0x2
OP_WARP0   = 0x3
OP_WARP1   = 0x4
OP_WARP2   = 0x5
OP_MB      = 0x8

INTRA         = 0
PREDICTED     = 1
BIDIRECTIONAL = 2
RESAMPLED     = 3

OUTPUT   = 0
FORWARD  = 1
BACKWARD = 2

Y  = 0
CB = 1
CR = 2

ERR_OPCODE = 1
ERR_SIZE   = 2
ERR_STRIDE = 3
ERR_BASE   = 4
ERR_WARP   = 5
ERR_READ_RESP  = 6
ERR_WRITE_RESP = 7
ERR_MEM_RESET  = 8
ERR_QUANT  = 9
ERR_SELECT = 10

# Index 0 is never looked up, because quantizer 0 is replaced by 1 on arrival
STRENGTH = (0,
            1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5, 6, 6, 7, 7, 7,
            8, 8, 8, 9, 9, 9, 10, 10, 10, 11, 11, 11, 12, 12, 12)

# Strong filter strength T, final revision only (index 0 as above)
STRONG_STRENGTH = (0,
                   3, 4, 5, 6, 7, 8, 9, 10,
                   12, 14, 16, 18, 20, 22, 24, 26, 28, 30, 32, 34,
                   35, 35, 36, 36, 37, 37, 38, 38, 39, 39, 40)

BASE  = 0
FINAL = 1

# The ECO revisions write the final revision's pictures and differ only in
# their status, so case files name them FINAL. Their values must never reach
# word 7 of info.hex, where bits 0 and 1 have meanings of their own.
ECO1  = 2
ECO2  = 3
ECO3  = 4

REVISION_NAMES = ("base", "final", "eco1", "eco2", "eco3")
ECO_REVISIONS  = (ECO1, ECO2, ECO3)

# Waiting memory errors of ECO 3 in a stream that keeps the port rates
WAITING_BOUND       = 15
WRITE_WAITING_BOUND = 3

# Word 7 of info.hex: the revision of the results, a flag for results that
# both revisions give, and the lane counts with results of their own
REVISION_MASK  = 0x1
BOTH_REVISIONS = 0x2

# Terms in 1/4096 pel give coordinates in 1/16 pel
WARP_SHIFT = 8

LANE_COUNTS   = (3, 4, 5, 6)
LANES_DEFAULT = 4

RESIDUALS_PER_MB = 384
WORDS_PER_MB     = 128


# =============================================================================
# Bit fields
# =============================================================================

def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clip(value):
    return min(255, max(0, value))


# =============================================================================
# Packet encoding
# =============================================================================

def picture_packet(width_mb, height_mb, luma_stride, chroma_stride,
                   rounding=0, deblock=0, strong=0, picture_id=0):
    assert luma_stride % 64 == 0 and chroma_stride % 64 == 0
    return (OP_PICTURE << 60
            | (picture_id & 0xFF) << 32
            | (chroma_stride // 64 & 0xFF) << 24
            | (luma_stride // 64 & 0xFF) << 16
            | (strong & 1) << 14
            | (deblock & 1) << 13
            | (rounding & 1) << 12
            | (height_mb & 0x3F) << 6
            | (width_mb & 0x3F))


def base_packet(picture, plane, address):
    return (OP_BASE << 60
            | (picture & 3) << 56
            | (plane & 3) << 54
            | (address & 0xFFFFFFFF))


def warp_packets(wx0, wy0, wxx, wxy, wyx, wyy):
    return [OP_WARP0 << 60 | (wy0 & 0xFFFFFF) << 24 | (wx0 & 0xFFFFFF),
            OP_WARP1 << 60 | (wyx & 0xFFFF) << 32 | (wxy & 0xFFFF) << 16 | (wxx & 0xFFFF),
            OP_WARP2 << 60 | (wyy & 0xFFFF)]


def mb_packet(mb_type, coded, quant, mvf=(0, 0), mvb=(0, 0)):
    return (OP_MB << 60
            | (mb_type & 3) << 58
            | (coded & 1) << 57
            | (quant & 0x1F) << 52
            | (mvf[0] & 0xFFF) << 40
            | (mvf[1] & 0xFFF) << 28
            | (mvb[0] & 0xFFF) << 16
            | (mvb[1] & 0xFFF) << 4)


def residual_words(values, spare=None):
    """Pack 384 residuals into 128 words, with spare in bits 31:30."""
    assert len(values) == RESIDUALS_PER_MB
    words = []
    for index in range(WORDS_PER_MB):
        first, second, third = values[3 * index:3 * index + 3]
        word = (third & 0x3FF) << 20 | (second & 0x3FF) << 10 | (first & 0x3FF)
        if spare is not None:
            word |= (spare[index] & 3) << 30
        words.append(word)
    return words


def unpack_residuals(words):
    values = []
    for word in words:
        values.append(signed(bits(word, 9, 0), 10))
        values.append(signed(bits(word, 19, 10), 10))
        values.append(signed(bits(word, 29, 20), 10))
    return values


# =============================================================================
# Configuration
# =============================================================================

@dataclass
class Config:
    width_mb: int = 1
    height_mb: int = 1
    rounding: int = 0
    deblock: int = 0
    strong: int = 0
    luma_stride: int = 64
    chroma_stride: int = 64
    picture_id: int = 0
    bases: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(3)])
    wx0: int = 0
    wy0: int = 0
    wxx: int = 4096
    wxy: int = 0
    wyx: int = 0
    wyy: int = 4096

    def copy(self):
        duplicate = Config(**vars(self))
        duplicate.bases = [list(row) for row in self.bases]
        return duplicate

    def plane_size(self, plane):
        if plane == Y:
            return 16 * self.width_mb, 16 * self.height_mb
        return 8 * self.width_mb, 8 * self.height_mb

    def stride(self, plane):
        return self.luma_stride if plane == Y else self.chroma_stride


@dataclass
class Macroblock:
    mb_type: int
    coded: int
    quant: int
    mvf_x: int
    mvf_y: int
    mvb_x: int
    mvb_y: int


def decode_mb(word):
    return Macroblock(mb_type=bits(word, 59, 58),
                      coded=bits(word, 57, 57),
                      quant=bits(word, 56, 52),
                      mvf_x=signed(bits(word, 51, 40), 12),
                      mvf_y=signed(bits(word, 39, 28), 12),
                      mvb_x=signed(bits(word, 27, 16), 12),
                      mvb_y=signed(bits(word, 15, 4), 12))


# =============================================================================
# Prediction
# =============================================================================

class Plane:
    def __init__(self, memory, base, stride, width, height):
        self.memory = memory
        self.base = base
        self.stride = stride
        self.width = width
        self.height = height
        self.used = False

    def tap(self, x, y):
        self.used = True
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.memory[self.base + y * self.stride + x]

    def extent(self):
        return self.base, self.base + self.height * self.stride


def chroma_vector(mv):
    """Chroma vector in 1/16 pel, where an odd number of luma half-pels gives the half pel."""
    if mv & 15 == 8:
        return ((mv >> 1) & ~15) + 8
    return mv >> 1


def warp_coordinates(config, plane, x, y):
    """Reference coordinate in 1/16 pel of sample (x, y) of a resampled macroblock."""
    wx0, wy0 = config.wx0, config.wy0
    if plane != Y:
        wx0 >>= 1
        wy0 >>= 1
    x16 = (wx0 + x * config.wxx + y * config.wxy) >> WARP_SHIFT
    y16 = (wy0 + x * config.wyx + y * config.wyy) >> WARP_SHIFT
    return x16, y16


def warp_terms(word):
    """Terms of a WARP1 or WARP2 packet by name."""
    if bits(word, 63, 60) == OP_WARP1:
        return {"wxx": signed(bits(word, 15, 0), 16),
                "wxy": signed(bits(word, 31, 16), 16),
                "wyx": signed(bits(word, 47, 32), 16)}
    return {"wyy": signed(bits(word, 15, 0), 16)}


def warp_refused(terms, lanes):
    """True when a WARP packet holds terms that the block cannot execute."""
    # Only WARP1 is refused, and only from five lanes, where one group can
    # need more than the 12 tiles that the cache pins for it
    if "wxx" not in terms:
        return False
    across = abs(terms["wxx"])
    down = abs(terms["wyx"])
    if lanes == 5:
        return across > 31744 and down > 23552
    if lanes == 6:
        return down > 31948 or (across > 25395 and down > 18841)
    return False


def refused_packets(commands, lanes):
    """Positions of the WARP packets that a block of this lane count refuses."""
    return [index for index, word in enumerate(commands)
            if bits(word, 63, 60) in (OP_WARP1, OP_WARP2) and warp_refused(warp_terms(word), lanes)]


def interpolate(plane, x16, y16, rnd):
    xi, fx = x16 >> 4, x16 & 15
    yi, fy = y16 >> 4, y16 & 15
    top = (16 - fx) * plane.tap(xi, yi) + fx * plane.tap(xi + 1, yi)
    bottom = (16 - fx) * plane.tap(xi, yi + 1) + fx * plane.tap(xi + 1, yi + 1)
    return ((16 - fy) * top + fy * bottom + 128 - rnd) >> 8


# =============================================================================
# Deblocking
# =============================================================================

def filter_line(a, b, c, d, strength):
    delta = (a - 4 * b + 4 * c - d) >> 3
    size = abs(delta)
    d1 = max(0, size - max(0, 2 * (size - strength)))
    if delta < 0:
        d1 = -d1
    b_new = clip(b + d1)
    c_new = clip(c - d1)
    limit = abs(d1) >> 1
    d2 = min(limit, max(-limit, (a - d) >> 2))
    return a - d2, b_new, c_new, d + d2


def strong_line(line, quant, counts=None, tag=()):
    """Filter one line p3 p2 p1 p0 q0 q1 q2 q3 across a strong edge."""
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    strength = STRONG_STRENGTH[quant]
    activity = (abs(p3 - p2) + abs(p2 - p1) + abs(p1 - p0)
                + abs(q1 - q0) + abs(q2 - q1) + abs(q3 - q2))
    step = abs(q0 - p0)
    if activity >= strength:
        outcome = "activity"
    elif step >= 2 * strength:
        outcome = "step"
    else:
        outcome = "strong"

    if counts is not None:
        counts[tag + (outcome,)] += 1
        counts[("quant", quant, outcome)] += 1
        if activity - strength in (-1, 0):
            counts[("activity margin", activity - strength)] += 1
        if step - 2 * strength in (-1, 0):
            counts[("step margin", step - 2 * strength)] += 1

    if outcome != "strong":
        return (p3, p2) + filter_line(p1, p0, q0, q1, STRENGTH[quant]) + (q2, q3)

    sign = (q0 > p0) - (q0 < p0)
    near = sign * ((3 * step + 4) >> 3)
    middle = sign * ((2 * step + 4) >> 3)
    far = sign * ((step + 4) >> 3)
    result = (p3, clip(p2 + far), clip(p1 + middle), clip(p0 + near),
              clip(q0 - near), clip(q1 - middle), clip(q2 - far), q3)
    if counts is not None and result != (p3, p2 + far, p1 + middle, p0 + near,
                                          q0 - near, q1 - middle, q2 - far, q3):
        counts[("strong clip",)] += 1
    return result


def deblock_plane(samples, width, height, mb_size, quant, intra=None, counts=None):
    """quant[mby][mbx] gives the quantizer of each macroblock, and intra[mby][mbx],
    when given, turns on the strong filter at macroblock edges next to intra."""
    # Edges are 8 apart and a line reads at most 4 samples on each side, so no
    # edge reads a sample that another edge of its direction writes, and
    # filtering in place within one direction matches the two-step definition.
    plane = "luma" if mb_size == 16 else "chroma"

    def strong_edge(mby, mbx, other_y, other_x):
        return intra is not None and (intra[mby][mbx] or intra[other_y][other_x])

    # vertical edges
    for x in range(8, width, 8):
        mbx = x // mb_size
        boundary = x % mb_size == 0
        for y in range(height):
            mby = y // mb_size
            row = y * width
            if boundary and strong_edge(mby, mbx, mby, mbx - 1):
                samples[row + x - 4:row + x + 4] = bytes(strong_line(
                    samples[row + x - 4:row + x + 4], quant[mby][mbx], counts, ("vertical", plane)))
                continue
            strength = STRENGTH[quant[mby][mbx]]
            samples[row + x - 2:row + x + 2] = bytes(filter_line(
                samples[row + x - 2], samples[row + x - 1],
                samples[row + x], samples[row + x + 1], strength))

    # horizontal edges
    for y in range(8, height, 8):
        mby = y // mb_size
        boundary = y % mb_size == 0
        quant_row = quant[mby]
        for x in range(width):
            mbx = x // mb_size
            if boundary and strong_edge(mby, mbx, mby - 1, mbx):
                offsets = range(-4, 4)
                line = [samples[(y + offset) * width + x] for offset in offsets]
                result = strong_line(line, quant_row[mbx], counts, ("horizontal", plane))
            else:
                offsets = range(-2, 2)
                line = [samples[(y + offset) * width + x] for offset in offsets]
                result = filter_line(*line, STRENGTH[quant_row[mbx]])
            for offset, value in zip(offsets, result):
                samples[(y + offset) * width + x] = value


# =============================================================================
# Picture
# =============================================================================

class Picture:
    def __init__(self, config, memory, strong=False):
        self.config = config
        self.strong = strong
        self.count = 0
        self.total = config.width_mb * config.height_mb
        self.samples = []
        self.references = {FORWARD: [], BACKWARD: []}
        for plane in (Y, CB, CR):
            width, height = config.plane_size(plane)
            self.samples.append(bytearray(width * height))
            for picture in (FORWARD, BACKWARD):
                self.references[picture].append(
                    Plane(memory, config.bases[picture][plane],
                          config.stride(plane), width, height))
        self.quant = [[1] * config.width_mb for _ in range(config.height_mb)]
        self.intra = [[False] * config.width_mb for _ in range(config.height_mb)]

    @property
    def complete(self):
        return self.count == self.total

    def motion(self, picture, plane, x, y, mv_x, mv_y):
        if plane != Y:
            mv_x = chroma_vector(mv_x)
            mv_y = chroma_vector(mv_y)
        return interpolate(self.references[picture][plane],
                           16 * x + mv_x, 16 * y + mv_y, self.config.rounding)

    def warp(self, plane, x, y):
        x16, y16 = warp_coordinates(self.config, plane, x, y)
        return interpolate(self.references[FORWARD][plane], x16, y16, self.config.rounding)

    def predict(self, mb, plane, x, y):
        if mb.mb_type == PREDICTED:
            return self.motion(FORWARD, plane, x, y, mb.mvf_x, mb.mvf_y)
        if mb.mb_type == BIDIRECTIONAL:
            forward = self.motion(FORWARD, plane, x, y, mb.mvf_x, mb.mvf_y)
            backward = self.motion(BACKWARD, plane, x, y, mb.mvb_x, mb.mvb_y)
            return (forward + backward + 1) >> 1
        if mb.mb_type == RESAMPLED:
            return self.warp(plane, x, y)
        return 0

    def add(self, mb, residuals):
        mbx = self.count % self.config.width_mb
        mby = self.count // self.config.width_mb
        self.quant[mby][mbx] = mb.quant
        self.intra[mby][mbx] = mb.mb_type == INTRA
        index = 0
        for plane in (Y, CB, CR):
            size = 16 if plane == Y else 8
            width = self.config.plane_size(plane)[0]
            samples = self.samples[plane]
            for row in range(size):
                y = mby * size + row
                for column in range(size):
                    x = mbx * size + column
                    samples[y * width + x] = clip(self.predict(mb, plane, x, y) + residuals[index])
                    index += 1
        self.count += 1

    def finish(self, memory, counts=None):
        """Filter and store the picture, returning the byte ranges written."""
        written = []
        intra = self.intra if self.strong else None
        for plane in (Y, CB, CR):
            width, height = self.config.plane_size(plane)
            samples = self.samples[plane]
            if self.config.deblock:
                deblock_plane(samples, width, height, 16 if plane == Y else 8, self.quant,
                              intra, counts)
            base = self.config.bases[OUTPUT][plane]
            stride = self.config.stride(plane)
            if base + (height - 1) * stride + width > len(memory):
                raise StreamError("output plane %d lies beyond the memory image" % plane)
            for y in range(height):
                memory[base + y * stride:base + y * stride + width] = samples[y * width:(y + 1) * width]
            written.append((base, base + (height - 1) * stride + width))
        return written

    def read_extents(self):
        return [plane.extent()
                for picture in (FORWARD, BACKWARD)
                for plane in self.references[picture] if plane.used]


# =============================================================================
# Picture status
# =============================================================================

@dataclass
class PictureEvents:
    lost_writes: int = 0
    write_errors: int = 0
    read_errors: int = 0


def picture_damaged(revision, lost_writes, write_errors, read_errors):
    """sts_pic_damaged of a picture from the counts of its memory events."""
    if revision in ECO_REVISIONS:
        return lost_writes + write_errors + read_errors > 0
    return lost_writes > 0


# =============================================================================
# Block
# =============================================================================

class StreamError(Exception):
    """The stream is one that the block cannot complete as sent."""


class Block:
    def __init__(self, memory, residuals=(), lanes=LANES_DEFAULT, revision=BASE, events=None):
        self.lanes = lanes
        self.memory = bytearray(memory)
        self.revision = revision
        self.filter_counts = Counter()
        self.residuals = list(residuals)
        self.residual_index = 0
        self.config = Config()
        self.picture = None
        self.strong_pictures = 0
        self.errors = []
        self.images = []
        self.picture_ids = []
        self.events = dict(events or {})
        self.damaged = []
        self.written = []
        self.extents = []

    def command(self, word):
        opcode = bits(word, 63, 60)
        if self.picture is not None and opcode != OP_MB:
            raise StreamError("packet 0x%016x inside a picture stalls the command port" % word)
        handlers = {OP_PICTURE: self.set_picture,
                    OP_BASE: self.set_base,
                    OP_WARP0: self.set_warp0,
                    OP_WARP1: self.set_warp_terms,
                    OP_WARP2: self.set_warp_terms,
                    OP_MB: self.macroblock}
        if opcode not in handlers:
            self.errors.append(ERR_OPCODE)
            return
        handlers[opcode](word)

    # configuration packets
    def set_picture(self, word):
        width_mb = bits(word, 5, 0)
        height_mb = bits(word, 11, 6)
        luma_stride = 64 * bits(word, 23, 16)
        chroma_stride = 64 * bits(word, 31, 24)
        if not (1 <= width_mb <= 32 and 1 <= height_mb <= 32):
            self.errors.append(ERR_SIZE)
            return
        if luma_stride < 16 * width_mb or chroma_stride < 8 * width_mb:
            self.errors.append(ERR_STRIDE)
            return
        config = self.config
        config.width_mb = width_mb
        config.height_mb = height_mb
        config.rounding = bits(word, 12, 12)
        config.deblock = bits(word, 13, 13)
        config.strong = bits(word, 14, 14)
        config.luma_stride = luma_stride
        config.chroma_stride = chroma_stride
        config.picture_id = bits(word, 39, 32)

    def set_base(self, word):
        address = bits(word, 31, 0)
        if address & 63:
            self.errors.append(ERR_BASE)
            return
        picture = bits(word, 57, 56)
        plane = bits(word, 55, 54)
        if picture == 3 or plane == 3:
            # Ignored without a report before ECO 2
            if self.revision in (ECO2, ECO3):
                self.errors.append(ERR_SELECT)
            return
        self.config.bases[picture][plane] = address

    def set_warp0(self, word):
        self.config.wx0 = signed(bits(word, 23, 0), 24)
        self.config.wy0 = signed(bits(word, 47, 24), 24)

    def set_warp_terms(self, word):
        terms = warp_terms(word)
        if warp_refused(terms, self.lanes):
            self.errors.append(ERR_WARP)
            return
        for name, value in terms.items():
            setattr(self.config, name, value)

    # macroblocks
    def take_residuals(self):
        start = self.residual_index
        if start + WORDS_PER_MB > len(self.residuals):
            raise StreamError("residual stream ends inside macroblock %d" % self.picture.count)
        self.residual_index += WORDS_PER_MB
        return unpack_residuals(self.residuals[start:start + WORDS_PER_MB])

    def macroblock(self, word):
        if self.picture is None:
            # The base revision ignores the strong bit
            if self.config.strong and self.config.deblock:
                self.strong_pictures += 1
            strong = self.revision != BASE and self.config.strong == 1
            self.picture = Picture(self.config.copy(), self.memory, strong)
            self.picture_ids.append(self.config.picture_id)
        mb = decode_mb(word)
        if mb.quant == 0:
            self.errors.append(ERR_QUANT)
            mb.quant = 1
        if mb.mb_type == INTRA:
            mb.coded = 1
        if mb.coded:
            residuals = self.take_residuals()
        else:
            residuals = [0] * RESIDUALS_PER_MB
        self.picture.add(mb, residuals)
        if self.picture.complete:
            events = self.events.get(self.pictures, PictureEvents())
            self.damaged.append(picture_damaged(self.revision, events.lost_writes,
                                                events.write_errors, events.read_errors))
            self.extents.extend(self.picture.read_extents())
            self.written.append(self.picture.finish(self.memory, self.filter_counts))
            self.images.append(bytes(self.memory))
            self.picture = None

    def finish(self):
        if self.picture is not None:
            raise StreamError("stream ends inside a picture after %d macroblocks" % self.picture.count)

    @property
    def pictures(self):
        return len(self.images)


# =============================================================================
# Error reports
# =============================================================================

class StatusPort:
    """sts_err_valid, sts_err_code and cmd_ready, one rising edge of clk_core a call.

    Edge t takes the error code of a packet accepted at t (0 for a packet
    without an error) and the memory errors that the status unit samples at
    t. reports[t] is the code seen at edge t, or None with sts_err_valid
    low, and ready[t] is cmd_ready at edge t. Every packet leaves the input
    register in the cycle after it is accepted, as in a stream that keeps
    Section 4.4 outside the last MB of a picture."""

    MEMORY_CODES = (ERR_MEM_RESET, ERR_WRITE_RESP, ERR_READ_RESP)

    def __init__(self, revision):
        self.revision = revision
        self.reports = []
        self.ready = []
        self.peak = Counter()
        self.reset()

    def reset(self):
        self.waiting = Counter()
        self.head = None
        self.command_error = 0
        self.report = None
        self.ready_flop = False

    @property
    def report_wait(self):
        return sum(self.waiting.values()) > 0

    def edge(self, packet=None, read=False, write=False, reset=False, core_reset=False):
        # A core reset clears the outputs as it is asserted
        if core_reset:
            self.reset()
        self.reports.append(self.report)
        self.ready.append(self.ready_flop)
        if core_reset:
            return
        if packet is not None and not self.ready_flop:
            raise StreamError("packet accepted at edge %d with cmd_ready low" % (len(self.ready) - 1))

        # The port closes on the counts held before the edge
        closed = self.revision == ECO3 and self.report_wait

        arrived = {ERR_MEM_RESET: reset, ERR_WRITE_RESP: write, ERR_READ_RESP: read}
        present = [code for code in self.MEMORY_CODES if self.waiting[code] or arrived[code]]
        reported = None if self.command_error or not present else present[0]

        # Before ECO 3 one flag a code, so an arrival merges with a waiting error
        if self.revision == ECO3:
            for code in self.MEMORY_CODES:
                self.waiting[code] += int(arrived[code]) - int(code == reported)
        else:
            self.waiting = Counter({code: 1 for code in present if code != reported})

        self.report = self.command_error or reported
        self.command_error = self.head or 0
        self.head = packet
        self.ready_flop = packet is None and not closed
        self.check_bounds()

    def check_bounds(self):
        for code in self.MEMORY_CODES:
            self.peak[code] = max(self.peak[code], self.waiting[code])
        total = sum(self.waiting.values())
        self.peak["total"] = max(self.peak["total"], total)
        if total > WAITING_BOUND or self.waiting[ERR_WRITE_RESP] > WRITE_WAITING_BOUND:
            raise StreamError("%d memory errors wait after edge %d, beyond the rates of the ports"
                              % (total, len(self.ready) - 1))


def error_reports(revision, edges):
    """Run a list of StatusPort.edge arguments, one dictionary an edge."""
    port = StatusPort(revision)
    for arguments in edges:
        port.edge(**arguments)
    return port


def run(commands, residuals, memory, lanes=LANES_DEFAULT, revision=BASE, events=None):
    """events maps the index of a picture to its PictureEvents."""
    block = Block(memory, residuals, lanes, revision, events)
    for word in commands:
        block.command(word)
    block.finish()
    return block


def both_revisions(commands, residuals, memory, block):
    """Whether the other revision gives exactly the results of block."""
    if not block.strong_pictures:
        return True
    other = run(commands, residuals, memory, block.lanes, FINAL if block.revision == BASE else BASE)
    return (other.memory == block.memory and other.errors == block.errors
            and other.pictures == block.pictures)


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    """Return (address, value) pairs of a $readmemh file."""
    entries = []
    address = 0
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                entries.append((address, int(token, 16)))
                address += 1
    return entries


def load_memory(path, words):
    memory = bytearray(8 * words)
    for address, value in read_hex(path):
        memory[8 * address:8 * address + 8] = value.to_bytes(8, "little")
    return memory


def hex_values(path):
    return [value for _, value in read_hex(path)]


def compare(block, info, expected_errors, expected, residual_count):
    problems = []
    if block.residual_index != residual_count:
        problems.append("%d residual words unused" % (residual_count - block.residual_index))
    if block.pictures != info[2]:
        problems.append("pictures %d, info.hex %d" % (block.pictures, info[2]))
    if block.errors != expected_errors or len(expected_errors) != info[3]:
        problems.append("error codes differ")
    region = range(info[4], info[5] + 1)
    if sorted(expected) != list(region):
        problems.append("expect.hex does not cover the writable region")
    mismatches = sum(1 for address, value in expected.items()
                     if int.from_bytes(block.memory[8 * address:8 * address + 8], "little") != value)
    if mismatches:
        problems.append("%d words differ from expect.hex" % mismatches)
    for start, end in (span for picture in block.written for span in picture):
        if start < 8 * info[4] or end > 8 * (info[5] + 1):
            problems.append("a write falls outside the writable region")
    return problems


def check_case(folder, revision=None):
    """Run the model on a case folder and compare with its expected files.

    Bit 0 of info.hex word 7 names the revision that expect.hex belongs to,
    and revision overrides it. Bit 1 is set where the other revision gives the
    same results, and bits 3 to 6 mark the lane counts that have results of
    their own."""
    folder = Path(folder)
    info = hex_values(folder / "info.hex")
    if revision is None:
        revision = info[7] & REVISION_MASK
    commands = hex_values(folder / "cmd.hex")
    residuals = hex_values(folder / "res.hex")
    memory = load_memory(folder / "mem.hex", info[6])
    expected = dict(read_hex(folder / "expect.hex"))

    problems = []
    if len(commands) != info[0] or len(residuals) != info[1]:
        problems.append("word counts differ from info.hex")
    block = run(commands, residuals, memory, revision=revision)
    problems += compare(block, info, hex_values(folder / "errors.hex"), expected, len(residuals))
    if bool(info[7] & BOTH_REVISIONS) != both_revisions(commands, residuals, memory, block):
        problems.append("info.hex word 7 bit 1 does not say whether both revisions give these results")

    # Lane counts with results of their own list only the words that differ
    variants = [lanes for lanes in LANE_COUNTS if info[7] >> lanes & 1]
    for lanes in variants:
        variant = folder / ("lanes%d" % lanes)
        variant_info = hex_values(variant / "info.hex")
        if variant_info[:2] + variant_info[4:] != info[:2] + info[4:]:
            problems.append("lanes %d: info.hex differs in more than pictures and errors" % lanes)
        other = run(commands, residuals, memory, lanes, revision)
        problems += ["lanes %d: %s" % (lanes, problem) for problem in
                     compare(other, variant_info, hex_values(variant / "errors.hex"),
                             {**expected, **dict(read_hex(variant / "expect.hex"))}, len(residuals))]

    summary = ("%-15s %6d cmd %6d res %2d pictures %2d errors  region %6d words  memory %6d words  %s%s%s"
               % (folder.name, len(commands), len(residuals), block.pictures, len(block.errors),
                  info[5] - info[4] + 1, info[6],
                  REVISION_NAMES[revision] + ", " if not info[7] & BOTH_REVISIONS else "",
                  "".join("lanes %d, " % lanes for lanes in variants), "; ".join(problems) or "ok"))
    return not problems, summary


def main(arguments):
    parser = argparse.ArgumentParser(description="Check case folders against the model.")
    parser.add_argument("folders", nargs="*", metavar="FOLDER")
    parser.add_argument("--revision", type=int, choices=(BASE, FINAL, ECO1, ECO2, ECO3),
                        help="revision to model, instead of bit 0 of word 7 of info.hex")
    options = parser.parse_args(arguments)
    folders = options.folders
    passed = True
    for folder in folders:
        try:
            ok, summary = check_case(folder, options.revision)
        except (OSError, ValueError, IndexError, StreamError) as error:
            ok, summary = False, "%-15s failed: %s" % (Path(folder).name, error)
        print(summary)
        passed &= ok
    return 0 if passed and folders else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
