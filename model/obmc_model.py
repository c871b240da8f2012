#!/usr/bin/env python3
"""Bit-exact reference model of the obmc blender at its ports."""

import sys
from collections import deque

BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
ADDRESS_MASK = (1 << 40) - 1

KIND_TILE_START = 30
KIND_FRAME_START = 31
NUM_BLOCK_SIZES = 22

# Block size tables, AV1 specification, section 9.3 (additional tables)
BLOCK_4X4 = 0
BLOCK_8X8 = 3
BLOCK_NAMES = (
    "4x4", "4x8", "8x4", "8x8", "8x16", "16x8", "16x16", "16x32", "32x16",
    "32x32", "32x64", "64x32", "64x64", "64x128", "128x64", "128x128",
    "4x16", "16x4", "8x32", "32x8", "16x64", "64x16",
)
NUM_4X4_WIDE = (1, 1, 2, 2, 2, 4, 4, 4, 8, 8, 8, 16, 16, 16, 32, 32, 1, 4, 2, 8, 4, 16)
NUM_4X4_HIGH = (1, 2, 1, 2, 4, 2, 4, 8, 4, 8, 16, 8, 16, 32, 16, 32, 4, 1, 8, 2, 16, 4)
MI_WIDTH_LOG2 = (0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 5, 0, 2, 1, 3, 2, 4)
MI_HEIGHT_LOG2 = (0, 1, 0, 1, 2, 1, 2, 3, 2, 3, 4, 3, 4, 5, 4, 5, 2, 0, 3, 1, 4, 2)

# Subsampled_Size[size][1][1], the 4:2:0 entry used by get_plane_residual_size
SUBSAMPLED_420 = (0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 1, 2, 16, 17, 18, 19)

# Subpel_Filters, AV1 specification, section 7.11.3.4: regular, smooth,
# sharp, bilinear, regular four-tap, smooth four-tap
SUBPEL_FILTERS = (
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (0, 2, -6, 126, 8, -2, 0, 0),
        (0, 2, -10, 122, 18, -4, 0, 0), (0, 2, -12, 116, 28, -8, 2, 0),
        (0, 2, -14, 110, 38, -10, 2, 0), (0, 2, -14, 102, 48, -12, 2, 0),
        (0, 2, -16, 94, 58, -12, 2, 0), (0, 2, -14, 84, 66, -12, 2, 0),
        (0, 2, -14, 76, 76, -14, 2, 0), (0, 2, -12, 66, 84, -14, 2, 0),
        (0, 2, -12, 58, 94, -16, 2, 0), (0, 2, -12, 48, 102, -14, 2, 0),
        (0, 2, -10, 38, 110, -14, 2, 0), (0, 2, -8, 28, 116, -12, 2, 0),
        (0, 0, -4, 18, 122, -10, 2, 0), (0, 0, -2, 8, 126, -6, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (0, 2, 28, 62, 34, 2, 0, 0),
        (0, 0, 26, 62, 36, 4, 0, 0), (0, 0, 22, 62, 40, 4, 0, 0),
        (0, 0, 20, 60, 42, 6, 0, 0), (0, 0, 18, 58, 44, 8, 0, 0),
        (0, 0, 16, 56, 46, 10, 0, 0), (0, -2, 16, 54, 48, 12, 0, 0),
        (0, -2, 14, 52, 52, 14, -2, 0), (0, 0, 12, 48, 54, 16, -2, 0),
        (0, 0, 10, 46, 56, 16, 0, 0), (0, 0, 8, 44, 58, 18, 0, 0),
        (0, 0, 6, 42, 60, 20, 0, 0), (0, 0, 4, 40, 62, 22, 0, 0),
        (0, 0, 4, 36, 62, 26, 0, 0), (0, 0, 2, 34, 62, 28, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (-2, 2, -6, 126, 8, -2, 2, 0),
        (-2, 6, -12, 124, 16, -6, 4, -2), (-2, 8, -18, 120, 26, -10, 6, -2),
        (-4, 10, -22, 116, 38, -14, 6, -2), (-4, 10, -22, 108, 48, -18, 8, -2),
        (-4, 10, -24, 100, 60, -20, 8, -2), (-4, 10, -24, 90, 70, -22, 10, -2),
        (-4, 12, -24, 80, 80, -24, 12, -4), (-2, 10, -22, 70, 90, -24, 10, -4),
        (-2, 8, -20, 60, 100, -24, 10, -4), (-2, 8, -18, 48, 108, -22, 10, -4),
        (-2, 6, -14, 38, 116, -22, 10, -4), (-2, 6, -10, 26, 120, -18, 8, -2),
        (-2, 4, -6, 16, 124, -12, 6, -2), (0, 2, -2, 8, 126, -6, 2, -2),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (0, 0, 0, 120, 8, 0, 0, 0),
        (0, 0, 0, 112, 16, 0, 0, 0), (0, 0, 0, 104, 24, 0, 0, 0),
        (0, 0, 0, 96, 32, 0, 0, 0), (0, 0, 0, 88, 40, 0, 0, 0),
        (0, 0, 0, 80, 48, 0, 0, 0), (0, 0, 0, 72, 56, 0, 0, 0),
        (0, 0, 0, 64, 64, 0, 0, 0), (0, 0, 0, 56, 72, 0, 0, 0),
        (0, 0, 0, 48, 80, 0, 0, 0), (0, 0, 0, 40, 88, 0, 0, 0),
        (0, 0, 0, 32, 96, 0, 0, 0), (0, 0, 0, 24, 104, 0, 0, 0),
        (0, 0, 0, 16, 112, 0, 0, 0), (0, 0, 0, 8, 120, 0, 0, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (0, 0, -4, 126, 8, -2, 0, 0),
        (0, 0, -8, 122, 18, -4, 0, 0), (0, 0, -10, 116, 28, -6, 0, 0),
        (0, 0, -12, 110, 38, -8, 0, 0), (0, 0, -12, 102, 48, -10, 0, 0),
        (0, 0, -14, 94, 58, -10, 0, 0), (0, 0, -12, 84, 66, -10, 0, 0),
        (0, 0, -12, 76, 76, -12, 0, 0), (0, 0, -10, 66, 84, -12, 0, 0),
        (0, 0, -10, 58, 94, -14, 0, 0), (0, 0, -10, 48, 102, -12, 0, 0),
        (0, 0, -8, 38, 110, -12, 0, 0), (0, 0, -6, 28, 116, -10, 0, 0),
        (0, 0, -4, 18, 122, -8, 0, 0), (0, 0, -2, 8, 126, -4, 0, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0), (0, 0, 30, 62, 34, 2, 0, 0),
        (0, 0, 26, 62, 36, 4, 0, 0), (0, 0, 22, 62, 40, 4, 0, 0),
        (0, 0, 20, 60, 42, 6, 0, 0), (0, 0, 18, 58, 44, 8, 0, 0),
        (0, 0, 16, 56, 46, 10, 0, 0), (0, 0, 14, 54, 48, 12, 0, 0),
        (0, 0, 12, 52, 52, 12, 0, 0), (0, 0, 12, 48, 54, 14, 0, 0),
        (0, 0, 10, 46, 56, 16, 0, 0), (0, 0, 8, 44, 58, 18, 0, 0),
        (0, 0, 6, 42, 60, 20, 0, 0), (0, 0, 4, 40, 62, 22, 0, 0),
        (0, 0, 4, 36, 62, 26, 0, 0), (0, 0, 2, 34, 62, 30, 0, 0),
    ),
)
FILTER_REGULAR, FILTER_SMOOTH, FILTER_SHARP, FILTER_BILINEAR = 0, 1, 2, 3
FILTER_REGULAR_4TAP, FILTER_SMOOTH_4TAP = 4, 5

# Obmc_Mask_2 to Obmc_Mask_32, AV1 specification, section 9.3
OBMC_MASKS = {
    2: (45, 64),
    4: (39, 50, 59, 64),
    8: (36, 42, 48, 53, 57, 61, 64, 64),
    16: (34, 37, 40, 43, 46, 49, 52, 54, 56, 58, 60, 61, 64, 64, 64, 64),
    32: (33, 35, 36, 38, 40, 41, 43, 44, 45, 47, 48, 50, 51, 52, 53, 55,
         56, 57, 58, 59, 60, 60, 61, 62, 64, 64, 64, 64, 64, 64, 64, 64),
}

# Motion vector scaling constants, AV1 specification, section 3
REF_SCALE_SHIFT = 14
SUBPEL_BITS = 4
SCALE_SUBPEL_BITS = 10
INTER_ROUND0 = 3
INTER_ROUND1 = 11

# Register map of the configuration set
REG_AXI_ATTR = 0x024
REG_REF_BASE = 0x100
REG_REF_SPAN = 0x20
NUM_REFS = 7


class ModelError(Exception):
    pass


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    return round2(value, bits) if value >= 0 else -round2(-value, bits)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def block_width(size):
    return NUM_4X4_WIDE[size] * 4


def block_height(size):
    return NUM_4X4_HIGH[size] * 4


def obmc_mask(length):
    return OBMC_MASKS[length if length in OBMC_MASKS else 32]


def is_obmc_size(size):
    return block_width(size) >= 8 and block_height(size) >= 8


def units_of(size):
    """Units of a block as (x, y, width, height) in luma samples, raster order."""
    width, height = block_width(size), block_height(size)
    unit_w, unit_h = min(width, 64), min(height, 64)
    return [(x, y, unit_w, unit_h)
            for y in range(0, height, unit_h)
            for x in range(0, width, unit_w)]


def unit_beats(unit_w, unit_h):
    luma = unit_h * -(-unit_w // 8)
    chroma = (unit_h // 2) * -(-unit_w // 16)
    return luma + 2 * chroma


def block_beats(size):
    return sum(unit_beats(w, h) for _, _, w, h in units_of(size))


# Memory and registers

class Memory:
    def __init__(self):
        self.words = {}

    def write(self, address, data):
        if address & 15:
            raise ModelError("memory word at unaligned address %010x" % address)
        self.words[address & ADDRESS_MASK] = data

    def sample(self, address):
        word = self.words.get(address & ADDRESS_MASK & ~15)
        if word is None:
            raise ModelError("reference read at %010x, not covered by memory"
                             % (address & ADDRESS_MASK))
        return (word >> ((address & 15) * 8)) & SAMPLE_MAX


class Reference:
    def __init__(self, bases, strides, width, height):
        self.bases = bases
        self.strides = strides
        self.width = width
        self.height = height


class ConfigSet:
    def __init__(self, refs, axi_attr):
        self.refs = refs
        self.axi_attr = axi_attr


class RegisterFile:
    def __init__(self):
        self.values = {}

    def write(self, address, data):
        masks = {REG_AXI_ATTR: 0xF7F}
        for ref in range(NUM_REFS):
            base = REG_REF_BASE + REG_REF_SPAN * ref
            for offset in (0x00, 0x08, 0x10):
                masks[base + offset] = 0xFFFFFFC0
                masks[base + offset + 4] = 0xFF
            masks[base + 0x18] = 0xFFC0FFC0
            masks[base + 0x1C] = 0x3FFF3FFF
        if address not in masks:
            raise ModelError("write to %03x is outside the configuration set" % address)
        self.values[address] = data & masks[address]

    def snapshot(self):
        value = lambda address, reset=0: self.values.get(address, reset)
        refs = {}
        for ref in range(1, NUM_REFS + 1):
            base = REG_REF_BASE + REG_REF_SPAN * (ref - 1)
            bases = tuple(value(base + offset) | (value(base + offset + 4) << 32)
                          for offset in (0x00, 0x08, 0x10))
            stride = value(base + 0x18)
            size = value(base + 0x1C)
            refs[ref] = Reference(bases, (stride & 0xFFC0, (stride >> 16) & 0xFFC0),
                                  (size & 0x3FFF) + 1, ((size >> 16) & 0x3FFF) + 1)
        return ConfigSet(refs, value(REG_AXI_ATTR, 0x002))


# Frame state and neighbor lists

class Neighbor:
    __slots__ = ("size", "ref", "filter_x", "filter_y", "mv_row", "mv_col")

    def __init__(self, size, ref, filter_x, filter_y, mv_row, mv_col):
        self.size = size
        self.ref = ref
        self.filter_x = filter_x
        self.filter_y = filter_y
        self.mv_row = mv_row
        self.mv_col = mv_col


class Frame:
    def __init__(self, width, height, config, memory):
        self.width = width
        self.height = height
        self.mi_cols = 2 * ((width + 7) >> 3)
        self.mi_rows = 2 * ((height + 7) >> 3)
        self.config = config
        self.memory = memory
        self.rows = {}

    def reference_row(self, ref, plane, y, first, last):
        """Row y of a reference plane, with samples first to last read from memory.

        Only the samples that windows use are read, because a reference can be
        16,384 samples wide and a case stores only the lines its windows reach.
        """
        reference = self.config.refs[ref]
        key = (ref, plane, y)
        row = self.rows.get(key)
        if row is None:
            sub = 1 if plane else 0
            row = [None] * ((reference.width + sub) >> sub)
            self.rows[key] = row
        start = reference.bases[plane] + y * reference.strides[1 if plane else 0]
        for x in range(first, last + 1):
            if row[x] is None:
                row[x] = self.memory.sample(start + 2 * x)
        return row


class Listing:
    """An OBMC block as listed at its record: neighbors and the frame they refer to."""

    def __init__(self, size, mi_row, mi_col_tile, mi_col, frame):
        self.size = size
        self.mi_row = mi_row
        self.mi_col_tile = mi_col_tile
        self.mi_col = mi_col
        self.frame = frame
        self.avail_up = False
        self.avail_left = False
        self.above = []
        self.left = []


class Job:
    """One neighbor prediction, kept for statistics."""

    def __init__(self, **fields):
        self.__dict__.update(fields)


# Motion vector scaling and block inter prediction

def scale_motion_vector(plane, x, y, mv_row, mv_col, ref_width, ref_height,
                        frame_width, frame_height):
    """AV1 specification, section 7.11.3.3."""
    sub = 1 if plane else 0
    x_scale = ((ref_width << REF_SCALE_SHIFT) + (frame_width // 2)) // frame_width
    y_scale = ((ref_height << REF_SCALE_SHIFT) + (frame_height // 2)) // frame_height
    half_sample = 1 << (SUBPEL_BITS - 1)
    orig_x = (x << SUBPEL_BITS) + ((2 * mv_col) >> sub) + half_sample
    orig_y = (y << SUBPEL_BITS) + ((2 * mv_row) >> sub) + half_sample
    base_x = orig_x * x_scale - (half_sample << REF_SCALE_SHIFT)
    base_y = orig_y * y_scale - (half_sample << REF_SCALE_SHIFT)
    offset = (1 << (SCALE_SUBPEL_BITS - SUBPEL_BITS)) // 2
    shift = REF_SCALE_SHIFT + SUBPEL_BITS - SCALE_SUBPEL_BITS
    start_x = round2_signed(base_x, shift) + offset
    start_y = round2_signed(base_y, shift) + offset
    step_x = round2_signed(x_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    step_y = round2_signed(y_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    return start_x, start_y, step_x, step_y


def effective_filter(interp_filter, length):
    if length <= 4:
        if interp_filter in (FILTER_REGULAR, FILTER_SHARP):
            return FILTER_REGULAR_4TAP
        if interp_filter == FILTER_SMOOTH:
            return FILTER_SMOOTH_4TAP
    return interp_filter


def block_inter_prediction(reference_row, last_x, last_y, start_x, start_y,
                           step_x, step_y, width, height, filter_x, filter_y):
    """AV1 specification, section 7.11.3.4, without the final Clip1."""
    horizontal = SUBPEL_FILTERS[effective_filter(filter_x, width)]
    vertical = SUBPEL_FILTERS[effective_filter(filter_y, height)]
    intermediate_height = (((height - 1) * step_y + (1 << SCALE_SUBPEL_BITS) - 1)
                           >> SCALE_SUBPEL_BITS) + 8

    # Column taps, the same for every row
    columns = []
    for c in range(width):
        position = start_x + step_x * c
        first = (position >> SCALE_SUBPEL_BITS) - 3
        columns.append((horizontal[(position & 1023) >> 6],
                        [clip3(0, last_x, first + t) for t in range(8)]))

    intermediate = []
    first_row = (start_y >> SCALE_SUBPEL_BITS) - 3
    first_column, last_column = columns[0][1][0], columns[-1][1][7]
    for r in range(intermediate_height):
        samples = reference_row(clip3(0, last_y, first_row + r), first_column, last_column)
        intermediate.append([
            round2(sum(taps[t] * samples[xs[t]] for t in range(8)), INTER_ROUND0)
            for taps, xs in columns])

    prediction = []
    for r in range(height):
        position = (start_y & 1023) + step_y * r
        taps = vertical[(position & 1023) >> 6]
        base = position >> SCALE_SUBPEL_BITS
        window = intermediate[base:base + 8]
        prediction.append([
            round2(sum(taps[t] * window[t][c] for t in range(8)), INTER_ROUND1)
            for c in range(width)])
    return prediction, intermediate_height


# The block

class ObmcModel:
    def __init__(self, memory, config_sets):
        self.memory = memory
        self.config_sets = deque(config_sets)
        self.frame = None
        self.grid = {}
        self.tile_row_start = 0
        self.tile_col_start = 0
        self.listed = deque()
        self.jobs = []
        self.mismatches = 0

    # Mode-info records

    def record(self, word):
        kind = (word >> 59) & 31
        if kind == KIND_FRAME_START:
            if not self.config_sets:
                raise ModelError("frame-start record with no configuration set left")
            width = (word & 0x1FFF) + 1
            height = ((word >> 13) & 0x1FFF) + 1
            self.frame = Frame(width, height, self.config_sets.popleft(), self.memory)
            self.grid = {}
            self.tile_row_start = 0
            self.tile_col_start = 0
        elif self.frame is None:
            return
        elif kind == KIND_TILE_START:
            self.tile_col_start = word & 0x7FF
            self.tile_row_start = (word >> 11) & 0x7FF
            self.grid = {}
        elif kind < NUM_BLOCK_SIZES:
            self.block_record(kind, word)

    def block_record(self, size, word):
        obmc = (word >> 58) & 1
        ref = (word >> 55) & 7
        mi_row = (word >> 10) & 0x7FF
        mi_col_tile = word & 0x3FF
        mi_col = mi_col_tile + self.tile_col_start
        if ref:
            neighbor = Neighbor(size, ref, (word >> 53) & 3, (word >> 51) & 3,
                                signed(word >> 21, 15), signed(word >> 36, 15))
        else:
            neighbor = Neighbor(size, 0, 0, 0, 0, 0)

        if obmc and is_obmc_size(size):
            self.listed.append(self.list_neighbors(size, mi_row, mi_col_tile, mi_col))

        for y in range(NUM_4X4_HIGH[size]):
            for x in range(NUM_4X4_WIDE[size]):
                self.grid[(mi_row + y, mi_col + x)] = neighbor

    def grid_at(self, row, col):
        neighbor = self.grid.get((row, col))
        if neighbor is None:
            raise ModelError("neighbor at MI (%d, %d) has no record in this tile" % (row, col))
        return neighbor

    def list_neighbors(self, size, mi_row, mi_col_tile, mi_col):
        """The neighbor walk of AV1 specification, section 7.11.3.10."""
        frame = self.frame
        listing = Listing(size, mi_row, mi_col_tile, mi_col, frame)
        listing.avail_up = mi_row - 1 >= self.tile_row_start
        listing.avail_left = mi_col - 1 >= self.tile_col_start

        if listing.avail_up:
            x4 = mi_col
            count = 0
            limit = min(4, MI_WIDTH_LOG2[size])
            end = min(frame.mi_cols, mi_col + NUM_4X4_WIDE[size])
            while count < limit and x4 < end:
                candidate = self.grid_at(mi_row - 1, x4 | 1)
                step4 = clip3(2, 16, NUM_4X4_WIDE[candidate.size])
                if candidate.ref > 0:
                    count += 1
                    listing.above.append((x4, step4, candidate))
                x4 += step4

        if listing.avail_left:
            y4 = mi_row
            count = 0
            limit = min(4, MI_HEIGHT_LOG2[size])
            end = min(frame.mi_rows, mi_row + NUM_4X4_HIGH[size])
            while count < limit and y4 < end:
                candidate = self.grid_at(y4 | 1, mi_col - 1)
                step4 = clip3(2, 16, NUM_4X4_HIGH[candidate.size])
                if candidate.ref > 0:
                    count += 1
                    listing.left.append((y4, step4, candidate))
                y4 += step4
        return listing

    # Blending

    def predict_overlap(self, listing, neighbor, plane, x, y, width, height, left):
        frame = listing.frame
        reference = frame.config.refs[neighbor.ref]
        sub = 1 if plane else 0
        start_x, start_y, step_x, step_y = scale_motion_vector(
            plane, x, y, neighbor.mv_row, neighbor.mv_col,
            reference.width, reference.height, frame.width, frame.height)
        last_x = ((reference.width + sub) >> sub) - 1
        last_y = ((reference.height + sub) >> sub) - 1
        prediction, rows = block_inter_prediction(
            lambda row, first, last: frame.reference_row(neighbor.ref, plane, row, first, last),
            last_x, last_y, start_x, start_y, step_x, step_y,
            width, height, neighbor.filter_x, neighbor.filter_y)
        self.jobs.append(Job(
            listing=listing, plane=plane, left=left, x=x, y=y,
            width=width, height=height, rows=rows, ref=neighbor.ref,
            filter_x=effective_filter(neighbor.filter_x, width),
            filter_y=effective_filter(neighbor.filter_y, height),
            start_x=start_x, start_y=start_y, step_x=step_x, step_y=step_y,
            last_x=last_x, last_y=last_y))
        return [[clip3(0, SAMPLE_MAX, value) for value in row] for row in prediction]

    def blend(self, listing, planes):
        size = listing.size
        for plane in range(3):
            sub = 1 if plane else 0
            width = block_width(size) >> sub
            height = block_height(size) >> sub
            origin_x = (listing.mi_col * 4) >> sub
            origin_y = (listing.mi_row * 4) >> sub
            samples = planes[plane]
            residual = SUBSAMPLED_420[size] if plane else size

            # Above pass. The plane size check applies to this pass only, so
            # 4x4 chroma still gets its left pass.
            if listing.avail_up and residual >= BLOCK_8X8:
                for x4, step4, neighbor in listing.above:
                    pred_w = min(width, (step4 * 4) >> sub)
                    pred_h = min(height >> 1, 32 >> sub)
                    mask = obmc_mask(pred_h)
                    x = (x4 * 4) >> sub
                    obmc = self.predict_overlap(listing, neighbor, plane, x, origin_y,
                                                pred_w, pred_h, False)
                    self.mix(samples, x - origin_x, 0, obmc, pred_w, pred_h,
                             lambda i, j: mask[i])

            # Left pass
            if listing.avail_left:
                for y4, step4, neighbor in listing.left:
                    pred_w = min(width >> 1, 32 >> sub)
                    pred_h = min(height, (step4 * 4) >> sub)
                    mask = obmc_mask(pred_w)
                    y = (y4 * 4) >> sub
                    obmc = self.predict_overlap(listing, neighbor, plane, origin_x, y,
                                                pred_w, pred_h, True)
                    self.mix(samples, 0, y - origin_y, obmc, pred_w, pred_h,
                             lambda i, j: mask[j])

    @staticmethod
    def mix(samples, column, row, obmc, width, height, weight):
        if row + height > len(samples) or column + width > len(samples[0]):
            raise ModelError("overlap leaves the block")
        for i in range(height):
            line = samples[row + i]
            for j in range(width):
                m = weight(i, j)
                line[column + j] = round2(m * line[column + j] + (64 - m) * obmc[i][j], 6)

    # Commands and beats

    def command(self, word, beats):
        """Returns the output beats of one command and the unit boundaries in them."""
        size = (word >> 59) & 31
        mi_row = (word >> 10) & 0x7FF
        mi_col_tile = word & 0x3FF
        if size >= NUM_BLOCK_SIZES:
            raise ModelError("command with block size %d" % size)
        if not self.listed:
            raise ModelError("command %016x with no OBMC record left to pair" % word)
        listing = self.listed.popleft()
        planes = unpack_block(size, beats)
        if (listing.size, listing.mi_row, listing.mi_col_tile) == (size, mi_row, mi_col_tile):
            self.blend(listing, planes)
        else:
            self.mismatches += 1
        return pack_block(size, planes)


def unpack_block(size, beats):
    width, height = block_width(size), block_height(size)
    planes = [[[0] * width for _ in range(height)]]
    planes += [[[0] * (width // 2) for _ in range(height // 2)] for _ in range(2)]
    beats = iter(beats)
    for unit_x, unit_y, unit_w, unit_h in units_of(size):
        for plane in range(3):
            sub = 1 if plane else 0
            for r in range(unit_h >> sub):
                line = planes[plane][(unit_y >> sub) + r]
                row_w = unit_w >> sub
                for b in range(-(-row_w // 8)):
                    beat = next(beats)
                    for k in range(min(8, row_w - 8 * b)):
                        line[(unit_x >> sub) + 8 * b + k] = (beat >> (16 * k)) & SAMPLE_MAX
    return planes


def pack_block(size, planes):
    beats = []
    unit_ends = []
    for unit_x, unit_y, unit_w, unit_h in units_of(size):
        for plane in range(3):
            sub = 1 if plane else 0
            for r in range(unit_h >> sub):
                line = planes[plane][(unit_y >> sub) + r]
                row_w = unit_w >> sub
                for b in range(-(-row_w // 8)):
                    beat = 0
                    for k in range(min(8, row_w - 8 * b)):
                        beat |= line[(unit_x >> sub) + 8 * b + k] << (16 * k)
                    beats.append(beat)
        unit_ends.append(len(beats))
    return beats, unit_ends


class Result:
    def __init__(self):
        self.beats = []
        self.unit_ends = []
        self.model = None


def run(config_sets, memory, records, commands, predictions):
    model = ObmcModel(memory, config_sets)
    for word in records:
        model.record(word)
    result = Result()
    result.model = model
    position = 0
    for word in commands:
        size = (word >> 59) & 31
        count = block_beats(size) if size < NUM_BLOCK_SIZES else 0
        if position + count > len(predictions):
            raise ModelError("prediction stream ends inside the block of command %016x" % word)
        beats, unit_ends = model.command(word, predictions[position:position + count])
        position += count
        result.unit_ends += [len(result.beats) + end for end in unit_ends]
        result.beats += beats
    if position != len(predictions):
        raise ModelError("%d prediction beats left over" % (len(predictions) - position))
    if model.listed:
        raise ModelError("%d OBMC records have no command" % len(model.listed))
    if model.config_sets:
        raise ModelError("%d configuration sets not consumed" % len(model.config_sets))
    return result


# Case files

class Case:
    def __init__(self):
        self.config_sets = []
        self.memory = Memory()
        self.records = []
        self.commands = []
        self.predictions = []
        self.outputs = []
        self.unit_marks = []


def read_case(path):
    case = Case()
    registers = RegisterFile()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                kind = fields[0]
                values = [int(field, 16) for field in fields[1:]]
                if kind == "W" and len(values) == 2:
                    registers.write(values[0], values[1])
                elif kind == "G" and not values:
                    case.config_sets.append(registers.snapshot())
                elif kind == "M" and len(values) == 2:
                    case.memory.write(values[0], values[1])
                elif kind == "I" and len(values) == 1:
                    case.records.append(values[0])
                elif kind == "C" and len(values) == 1:
                    case.commands.append(values[0])
                elif kind == "P" and len(values) == 1:
                    case.predictions.append(values[0])
                elif kind == "O" and len(values) == 1:
                    case.outputs.append(values[0])
                elif kind == "U" and len(values) == 1:
                    case.unit_marks.append((len(case.outputs), values[0]))
                else:
                    raise ValueError("unknown line")
            except (ValueError, ModelError) as error:
                raise ModelError("%s:%d: %s" % (path, number, error))
    return case


def check_case(path):
    """Recomputes the O and U lines of a case from its inputs and compares them."""
    case = read_case(path)
    result = run(case.config_sets, case.memory, case.records, case.commands, case.predictions)
    if len(result.beats) != len(case.outputs):
        return "%d output beats expected, the model gives %d" % (len(case.outputs), len(result.beats))
    for index, (want, got) in enumerate(zip(case.outputs, result.beats)):
        if want != got:
            return "output beat %d: case %032x, model %032x" % (index, want, got)
    expected_marks = [(end, count + 1) for count, end in enumerate(result.unit_ends)]
    if case.unit_marks and case.unit_marks != expected_marks:
        return "unit marks differ from the model's unit boundaries"
    return None


def main(paths):
    if not paths:
        print("usage: obmc_model.py CASE...", file=sys.stderr)
        return 2
    failed = 0
    for path in paths:
        try:
            problem = check_case(path)
        except (OSError, ModelError) as error:
            problem = str(error)
        if problem:
            failed += 1
            print("%s: FAIL, %s" % (path, problem))
        else:
            print("%s: ok" % path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
