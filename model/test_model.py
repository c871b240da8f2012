#!/usr/bin/env python3
"""Self-checks of the reference model."""

import argparse
import importlib.util
import os
import random
import re
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

om = None
package_path = os.path.join(ROOT, "rtl", "obmc_pkg.sv")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Helpers that build streams by hand

def flat_reference(width, height, value=None, seed=1):
    """A reference of one image at address 0x1000000000 with every ref pointing at it."""
    rng = random.Random(seed)
    memory = om.Memory()
    planes = []
    base = 0x1000000000
    registers = om.RegisterFile()
    strides = (64 * -(-2 * width // 64), 64 * -(-width // 64))
    bases = []
    for plane in range(3):
        plane_w = width if plane == 0 else (width + 1) >> 1
        plane_h = height if plane == 0 else (height + 1) >> 1
        stride = strides[1 if plane else 0]
        samples = [[rng.randrange(1024) if value is None else value for _ in range(plane_w)]
                   for _ in range(plane_h)]
        planes.append(samples)
        bases.append(base)
        for y in range(plane_h):
            row = samples[y] + [0] * (stride // 2 - plane_w)
            for k in range(stride // 16):
                word = 0
                for s in range(8):
                    word |= row[8 * k + s] << (16 * s)
                memory.write(base + y * stride + 16 * k, word)
        base += stride * plane_h + 0x1000
    for ref in range(1, 8):
        offset = om.REG_REF_BASE + om.REG_REF_SPAN * (ref - 1)
        for plane in range(3):
            registers.write(offset + 8 * plane, bases[plane] & 0xFFFFFFC0)
            registers.write(offset + 8 * plane + 4, bases[plane] >> 32)
        registers.write(offset + 0x18, strides[0] | (strides[1] << 16))
        registers.write(offset + 0x1C, (width - 1) | ((height - 1) << 16))
    return memory, registers.snapshot(), planes


def block_record(size, mi_row, mi_col, ref=1, mv_row=0, mv_col=0, filter_x=0, filter_y=0, obmc=0):
    return ((size << 59) | (obmc << 58) | (ref << 55) | (filter_x << 53) | (filter_y << 51)
            | ((mv_col & 0x7FFF) << 36) | ((mv_row & 0x7FFF) << 21) | (mi_row << 10) | mi_col)


def frame_start(width, height):
    return (31 << 59) | ((height - 1) << 13) | (width - 1)


def tile_start(mi_row, mi_col):
    return (30 << 59) | (mi_row << 11) | mi_col


def command(size, mi_row, mi_col):
    return (size << 59) | (mi_row << 10) | mi_col


def constant_beats(size, value):
    beats = []
    for _, _, unit_w, unit_h in om.units_of(size):
        for plane in range(3):
            sub = 1 if plane else 0
            row_w = unit_w >> sub
            for _ in range(unit_h >> sub):
                for b in range(-(-row_w // 8)):
                    beats.append(sum(value << (16 * k) for k in range(min(8, row_w - 8 * b))))
    return beats


def predict(width, height, planes, plane, x, y, mv_row, mv_col, pred_w, pred_h,
            filter_x=0, filter_y=0):
    sub = 1 if plane else 0
    start_x, start_y, step_x, step_y = om.scale_motion_vector(
        plane, x, y, mv_row, mv_col, width, height, width, height)
    last_x = ((width + sub) >> sub) - 1
    last_y = ((height + sub) >> sub) - 1
    prediction, _ = om.block_inter_prediction(
        lambda row, first, last: planes[plane][row], last_x, last_y, start_x, start_y, step_x, step_y,
        pred_w, pred_h, filter_x, filter_y)
    return prediction


# Tables

@test
def filter_rows_sum_to_128():
    expect(len(om.SUBPEL_FILTERS) == 6, "six filters")
    for index, table in enumerate(om.SUBPEL_FILTERS):
        expect(len(table) == 16, "filter %d has 16 phases" % index)
        for phase, taps in enumerate(table):
            expect(len(taps) == 8, "filter %d phase %d has 8 taps" % (index, phase))
            expect(sum(taps) == 128, "filter %d phase %d sums to %d" % (index, phase, sum(taps)))


@test
def filters_are_mirrored():
    for index, table in enumerate(om.SUBPEL_FILTERS):
        expect(table[0] == (0, 0, 0, 128, 0, 0, 0, 0), "filter %d phase 0 is not a copy" % index)
        for phase in range(1, 16):
            expect(table[phase] == tuple(reversed(table[16 - phase])),
                   "filter %d phases %d and %d are not mirror images" % (index, phase, 16 - phase))


@test
def short_filters_have_no_outer_taps():
    for index in (om.FILTER_REGULAR_4TAP, om.FILTER_SMOOTH_4TAP):
        for phase, taps in enumerate(om.SUBPEL_FILTERS[index]):
            expect(taps[0] == taps[1] == taps[6] == taps[7] == 0,
                   "filter %d phase %d has outer taps" % (index, phase))
    for phase, taps in enumerate(om.SUBPEL_FILTERS[om.FILTER_BILINEAR]):
        expect(taps == (0, 0, 0, 128 - 8 * phase, 8 * phase, 0, 0, 0), "bilinear phase %d" % phase)


@test
def mask_endpoints():
    first = {2: 45, 4: 39, 8: 36, 16: 34, 32: 33}
    for length, start in first.items():
        mask = om.obmc_mask(length)
        expect(len(mask) == length, "mask %d has %d entries" % (length, len(mask)))
        expect(mask[0] == start and mask[-1] == 64, "mask %d runs %d to %d" % (length, mask[0], mask[-1]))
        expect(all(a <= b for a, b in zip(mask, mask[1:])), "mask %d decreases" % length)
    expect(om.OBMC_MASKS[16][11:13] == (61, 64) and om.OBMC_MASKS[32][23:25] == (62, 64),
           "masks reach 64 at three quarters of their length")


@test
def block_tables_match_package():
    with open(package_path) as handle:
        text = handle.read()

    def table(name):
        body = re.search(r"function automatic [^;]*\b%s\(.*?endfunction" % name, text, re.S)
        expect(body, "%s not found in obmc_pkg" % name)
        entries, default = {}, None
        pattern = r"^\s*([^:\n]+):\s*%s\s*=\s*\d+'([bdh])(\w+);" % name
        for labels, radix, digits in re.findall(pattern, body.group(0), re.M):
            value = int(digits, {"b": 2, "d": 10, "h": 16}[radix])
            if labels.strip() == "default":
                default = value
            else:
                for label in labels.split(","):
                    entries[int(label.split("'d")[1])] = value
        return lambda key: entries.get(key, default)

    wide, high = table("blocks_wide"), table("blocks_high")
    width_log2, height_log2 = table("width_log2"), table("height_log2")
    chroma = table("chroma_overlap")
    for size in range(om.NUM_BLOCK_SIZES):
        name = om.BLOCK_NAMES[size]
        expect(wide(size) == om.NUM_4X4_WIDE[size], "blocks_wide of %s" % name)
        expect(high(size) == om.NUM_4X4_HIGH[size], "blocks_high of %s" % name)
        expect(width_log2(wide(size)) == om.MI_WIDTH_LOG2[size], "width_log2 of %s" % name)
        expect(height_log2(high(size)) == om.MI_HEIGHT_LOG2[size], "height_log2 of %s" % name)
        if om.is_obmc_size(size):
            want = 1 if om.SUBSAMPLED_420[size] >= om.BLOCK_8X8 else 0
            expect(chroma(size) == want, "chroma_overlap of %s" % name)


@test
def filter_and_mask_tables_match_package():
    with open(package_path) as handle:
        text = handle.read()
    number = lambda token: int(token.replace("'sd", " ").replace("'d", " ").split()[-1]) * (
        -1 if token.strip().startswith("-") else 1)
    rows = re.findall(r"\{3'd(\d), 4'd(\d+)\}: taps = '\{([^}]*)\};", text)
    expect(len(rows) == 96, "%d filter rows in obmc_pkg" % len(rows))
    for index, phase, taps in rows:
        got = tuple(number(token) for token in taps.split(","))
        expect(got == om.SUBPEL_FILTERS[int(index)][int(phase)],
               "subpel_filter %s phase %s is %s" % (index, phase, got))
    for length in (2, 4, 8, 16, 32):
        found = re.search(r"mask_%d = '\{([^}]*)\};" % length, text)
        expect(found, "mask_%d not found in obmc_pkg" % length)
        got = tuple(number(token) for token in found.group(1).split(","))
        expect(got == om.obmc_mask(length), "mask_%d is %s" % (length, got))


# Prediction

@test
def zero_motion_copies_reference():
    _, _, planes = flat_reference(64, 48, seed=2)
    for filter_x in range(4):
        for filter_y in range(4):
            for plane, (x, y, pred_w, pred_h) in ((0, (8, 12, 16, 8)), (0, (40, 4, 4, 2)),
                                                  (1, (4, 6, 8, 4)), (2, (20, 10, 2, 4))):
                out = predict(64, 48, planes, plane, x, y, 0, 0, pred_w, pred_h, filter_x, filter_y)
                for i in range(pred_h):
                    for j in range(pred_w):
                        expect(out[i][j] == planes[plane][y + i][x + j],
                               "filters %d/%d plane %d sample (%d, %d)" % (filter_x, filter_y, plane, i, j))


@test
def whole_sample_motion_clamps_at_edges():
    _, _, planes = flat_reference(32, 32, seed=3)
    out = predict(32, 32, planes, 0, 0, 0, -5 * 8, 3 * 8, 8, 8, om.FILTER_SHARP, om.FILTER_SMOOTH)
    for i in range(8):
        for j in range(8):
            expect(out[i][j] == planes[0][max(i - 5, 0)][j + 3], "luma sample (%d, %d)" % (i, j))
    out = predict(32, 32, planes, 1, 12, 12, 40 * 8, 2 * 8, 4, 4)
    for i in range(4):
        for j in range(4):
            expect(out[i][j] == planes[1][15][min(12 + j + 1, 15)], "chroma sample (%d, %d)" % (i, j))


@test
def half_sample_impulse():
    # An impulse of 1023 seen through the half-sample regular filter gives
    # 1023 * 76 / 128 = 607.4 beside it and 1023 * 2 / 128 = 16.0 three
    # samples out. The -14 taps go negative and are left unclipped here.
    planes = [[[0] * 32 for _ in range(32)]] * 3
    planes = [[row[:] for row in plane] for plane in planes]
    planes[0][10][10] = 1023
    out = predict(32, 32, planes, 0, 4, 10, 0, 4, 12, 1, om.FILTER_REGULAR, om.FILTER_REGULAR)
    got = out[0]
    expect(got[6] == 607 and got[5] == 607, "centre samples %s" % got[4:8])
    expect(got[3] == 16 and got[8] == 16, "outer samples %s" % got[2:10])
    expect(got[4] == got[7] == -112, "negative lobes %d %d" % (got[4], got[7]))


@test
def scaling_steps_and_start():
    start_x, start_y, step_x, step_y = om.scale_motion_vector(0, 8, 4, 0, 0, 256, 64, 128, 128)
    expect((step_x, step_y) == (2048, 512), "steps %d %d" % (step_x, step_y))
    # origX = 8 * 16 + 8 = 136, baseX = 136 * 32768 - 8 * 16384 = 4325376,
    # startX = round(4325376 / 256) + 32 = 16928
    expect(start_x == 16928, "startX %d" % start_x)
    # origY = 72, baseY = 72 * 8192 - 131072 = 458752, startY = 1792 + 32
    expect(start_y == 1824, "startY %d" % start_y)
    start_x, _, step_x, _ = om.scale_motion_vector(1, 5, 0, 0, -3, 200, 100, 128, 96)
    # xScale = (200 * 16384 + 64) // 128 = 25600, origX = 80 - 3 + 8 = 85,
    # baseX = 85 * 25600 - 131072 = 2044928, startX = 7988 + 32
    expect((start_x, step_x) == (8020, 1600), "uneven ratio gives %d %d" % (start_x, step_x))


@test
def references_past_8192():
    # A 16,384 x 16,384 reference against an 8,192 x 8,192 frame. The left
    # pass of a 16x16 block at (4096, 4096) starts half a sample past 8192 in
    # both directions, so its taps reach from 8189 to 8210 across and from
    # 8189 to 8226 down. On a ramp that rises by one a sample each way, every
    # output is 385 + 2c + 2r, which a position that wraps at 8192 cannot give.
    start_x, start_y, step_x, step_y = om.scale_motion_vector(
        0, 4096, 4096, 0, 0, 16384, 16384, 8192, 8192)
    expect((start_x >> 10, start_x & 1023, step_x) == (8192, 544, 2048), "startX %d, stepX %d" % (start_x, step_x))
    expect((start_y >> 10, start_y & 1023, step_y) == (8192, 544, 2048), "startY %d, stepY %d" % (start_y, step_y))
    fetched = []

    def ramp_row(row, first, last):
        fetched.append((row, first, last))
        return {x: row + x - 16000 for x in range(first, last + 1)}

    prediction, rows = om.block_inter_prediction(ramp_row, 16383, 16383, start_x, start_y, step_x, step_y,
                                                 8, 16, om.FILTER_REGULAR, om.FILTER_REGULAR)
    expect(rows == 38, "%d intermediate rows" % rows)
    expect(fetched[0] == (8189, 8189, 8210) and fetched[-1][0] == 8226, "fetched %s" % (fetched[:1] + fetched[-1:]))
    for r in range(16):
        for c in range(8):
            expect(prediction[r][c] == 385 + 2 * c + 2 * r,
                   "sample (%d, %d) is %d" % (r, c, prediction[r][c]))

    # The above pass of a 16x16 block at x = 8176 runs past the last column
    start_x, _, _, _ = om.scale_motion_vector(0, 8176, 0, 0, 0, 16384, 64, 8192, 64)
    fetched.clear()
    om.block_inter_prediction(ramp_row, 16383, 63, start_x, 544, 2048, 1024, 16, 8,
                              om.FILTER_REGULAR, om.FILTER_REGULAR)
    expect(fetched[0][1:] == (16349, 16383), "clamped columns %d to %d" % fetched[0][1:])


# Neighbor walk and blending through the ports

def run_blocks(records, commands, beats, width=64, height=64, value=None, seed=4):
    memory, config, _ = flat_reference(width, height, value, seed)
    return om.run([config], memory, records, commands, beats)


@test
def walk_limits_and_odd_columns():
    # A 32x32 block under a row of 4x4 blocks takes the odd columns 9, 13 and
    # 15 (11 is intra) and stops at three. On its left one 64x64 block counts
    # once, its step clipped to 16.
    records = [frame_start(128, 128), tile_start(0, 0), block_record(12, 0, 0, ref=2, mv_col=8)]
    for col in range(8, 16):
        records.append(block_record(0, 7, col, ref=0 if col == 11 else 1 + col % 3, mv_row=col))
    records.append(block_record(9, 8, 8, obmc=1))
    memory, config, _ = flat_reference(128, 128)
    model = om.ObmcModel(memory, [config])
    for word in records:
        model.record(word)
    listing = model.listed[0]
    above = [(x4, step, neighbor.mv_row) for x4, step, neighbor in listing.above]
    left = [(y4, step) for y4, step, _ in listing.left]
    expect(above == [(8, 2, 9), (12, 2, 13), (14, 2, 15)], "above %s" % above)
    expect(left == [(8, 16)], "left %s" % left)


@test
def equal_predictions_pass_unchanged():
    records = [frame_start(64, 64), tile_start(0, 0),
               block_record(9, 0, 0, ref=0), block_record(9, 0, 8, ref=1, filter_x=2),
               block_record(9, 8, 0, ref=3, filter_y=1),
               block_record(6, 8, 8, ref=1, obmc=1)]
    beats = constant_beats(6, 700)
    result = run_blocks(records, [command(6, 8, 8)], beats, value=700)
    expect(result.beats == beats, "a 16x16 block blended with equal samples changed")


@test
def above_then_left_by_hand():
    # Prediction 0, neighbors 1000. Above pass rows: Round2(25 * 1000, 6) = 391,
    # Round2(14 * 1000, 6) = 219, Round2(5 * 1000, 6) = 78, then 0. The left
    # pass then gives Round2(39 * 391 + 25 * 1000, 6) = 629 at the corner.
    records = [frame_start(64, 64), tile_start(0, 0),
               block_record(9, 0, 0, ref=0), block_record(9, 0, 8, ref=1),
               block_record(9, 8, 0, ref=2), block_record(3, 8, 8, ref=1, obmc=1)]
    result = run_blocks(records, [command(3, 8, 8)], constant_beats(3, 0), value=1000)
    luma = [[(beat >> (16 * k)) & 0x3FF for k in range(8)] for beat in result.beats[:8]]
    expect([row[7] for row in luma] == [391, 219, 78, 0, 0, 0, 0, 0], "column 7 %s" % [r[7] for r in luma])
    expect(luma[0][0] == 629 and luma[3][0] == 391 and luma[5][5] == 0, "corner %d" % luma[0][0])


@test
def every_listed_neighbor_blends():
    # Two 8x8 neighbors above a 16x16 block each cover half of its width:
    # row 0 is Round2(28 * 1000, 6) = 438 in luma and Round2(25 * 1000, 6) = 391
    # in chroma across the whole block. Intra blocks on the left add nothing.
    records = [frame_start(64, 64), tile_start(0, 0), block_record(9, 0, 0, ref=0),
               block_record(6, 0, 8, ref=0), block_record(6, 0, 12, ref=0),
               block_record(3, 4, 8, ref=0), block_record(3, 4, 10, ref=0),
               block_record(3, 6, 8, ref=1, mv_col=-3), block_record(3, 6, 10, ref=2, filter_y=3),
               block_record(6, 4, 12, ref=0), block_record(9, 8, 0, ref=0),
               block_record(6, 8, 8, ref=1, obmc=1)]
    result = run_blocks(records, [command(6, 8, 8)], constant_beats(6, 0), value=1000)
    rows = [[(beat >> (16 * k)) & 0x3FF for k in range(8)] for beat in result.beats]
    expect(rows[0] + rows[1] == [438] * 16, "luma row 0 %s" % (rows[0] + rows[1]))
    expect(rows[14] + rows[15] == [0] * 16, "luma row 7 %s" % (rows[14] + rows[15]))
    expect(rows[32] == [391] * 8 and rows[40] == [391] * 8, "chroma row 0 %s %s" % (rows[32], rows[40]))


@test
def mismatch_passes_through():
    records = [frame_start(64, 64), tile_start(0, 0),
               block_record(9, 0, 8, ref=1), block_record(9, 8, 0, ref=1),
               block_record(6, 8, 8, ref=1, obmc=1)]
    beats = [beat | (0xFC00 << 16 * 3) for beat in constant_beats(6, 300)]
    result = run_blocks(records, [command(6, 8, 10)], beats, value=900)
    expect(result.model.mismatches == 1, "no mismatch counted")
    expect(result.beats == constant_beats(6, 300), "pass-through is not the masked prediction")


@test
def beats_per_unit():
    counts = {3: (16, 1), 6: (48, 1), 12: (768, 1), 15: (3072, 4), 4: (32, 1), 18: (64, 1)}
    for size, (beats, units) in counts.items():
        expect(om.block_beats(size) == beats and len(om.units_of(size)) == units,
               "%s has %d beats in %d units" % (om.BLOCK_NAMES[size], om.block_beats(size), len(om.units_of(size))))


def load_model(path):
    spec = importlib.util.spec_from_file_location("obmc_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    global om, package_path
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(HERE, "obmc_model.py"))
    parser.add_argument("--package", default=package_path)
    args = parser.parse_args()
    package_path = args.package
    try:
        om = load_model(args.model)
    except Exception as error:
        print("cannot load %s: %s" % (args.model, error), file=sys.stderr)
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, AssertionError) else traceback.format_exc(limit=2)
            print("FAIL %s: %s" % (function.__name__, detail), file=sys.stderr)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
