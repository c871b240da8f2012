#!/usr/bin/env python3
"""Stimulus and expected writes for the interpolator and blender unit test.

The filter and mask tables are typed in here on their own, so a wrong entry
in obmc_pkg shows up as a mismatch. One line per clock cycle is written to
each of the vector files read by the testbench.
"""
import random
import sys

# Subpel_Filters, AV1 specification, section 7.11.3.4
FILTERS = [
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 2, -6, 126, 8, -2, 0, 0], [0, 2, -10, 122, 18, -4, 0, 0],
     [0, 2, -12, 116, 28, -8, 2, 0], [0, 2, -14, 110, 38, -10, 2, 0], [0, 2, -14, 102, 48, -12, 2, 0],
     [0, 2, -16, 94, 58, -12, 2, 0], [0, 2, -14, 84, 66, -12, 2, 0], [0, 2, -14, 76, 76, -14, 2, 0],
     [0, 2, -12, 66, 84, -14, 2, 0], [0, 2, -12, 58, 94, -16, 2, 0], [0, 2, -12, 48, 102, -14, 2, 0],
     [0, 2, -10, 38, 110, -14, 2, 0], [0, 2, -8, 28, 116, -12, 2, 0], [0, 0, -4, 18, 122, -10, 2, 0],
     [0, 0, -2, 8, 126, -6, 2, 0]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 2, 28, 62, 34, 2, 0, 0], [0, 0, 26, 62, 36, 4, 0, 0],
     [0, 0, 22, 62, 40, 4, 0, 0], [0, 0, 20, 60, 42, 6, 0, 0], [0, 0, 18, 58, 44, 8, 0, 0],
     [0, 0, 16, 56, 46, 10, 0, 0], [0, -2, 16, 54, 48, 12, 0, 0], [0, -2, 14, 52, 52, 14, -2, 0],
     [0, 0, 12, 48, 54, 16, -2, 0], [0, 0, 10, 46, 56, 16, 0, 0], [0, 0, 8, 44, 58, 18, 0, 0],
     [0, 0, 6, 42, 60, 20, 0, 0], [0, 0, 4, 40, 62, 22, 0, 0], [0, 0, 4, 36, 62, 26, 0, 0],
     [0, 0, 2, 34, 62, 28, 2, 0]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [-2, 2, -6, 126, 8, -2, 2, 0], [-2, 6, -12, 124, 16, -6, 4, -2],
     [-2, 8, -18, 120, 26, -10, 6, -2], [-4, 10, -22, 116, 38, -14, 6, -2], [-4, 10, -22, 108, 48, -18, 8, -2],
     [-4, 10, -24, 100, 60, -20, 8, -2], [-4, 10, -24, 90, 70, -22, 10, -2], [-4, 12, -24, 80, 80, -24, 12, -4],
     [-2, 10, -22, 70, 90, -24, 10, -4], [-2, 8, -20, 60, 100, -24, 10, -4], [-2, 8, -18, 48, 108, -22, 10, -4],
     [-2, 6, -14, 38, 116, -22, 10, -4], [-2, 6, -10, 26, 120, -18, 8, -2], [-2, 4, -6, 16, 124, -12, 6, -2],
     [0, 2, -2, 8, 126, -6, 2, -2]],
    [[0, 0, 0, 128 - 8 * p, 8 * p, 0, 0, 0] for p in range(16)],
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 0, -4, 126, 8, -2, 0, 0], [0, 0, -8, 122, 18, -4, 0, 0],
     [0, 0, -10, 116, 28, -6, 0, 0], [0, 0, -12, 110, 38, -8, 0, 0], [0, 0, -12, 102, 48, -10, 0, 0],
     [0, 0, -14, 94, 58, -10, 0, 0], [0, 0, -12, 84, 66, -10, 0, 0], [0, 0, -12, 76, 76, -12, 0, 0],
     [0, 0, -10, 66, 84, -12, 0, 0], [0, 0, -10, 58, 94, -14, 0, 0], [0, 0, -10, 48, 102, -12, 0, 0],
     [0, 0, -8, 38, 110, -12, 0, 0], [0, 0, -6, 28, 116, -10, 0, 0], [0, 0, -4, 18, 122, -8, 0, 0],
     [0, 0, -2, 8, 126, -4, 0, 0]],
    [[0, 0, 0, 128, 0, 0, 0, 0], [0, 0, 30, 62, 34, 2, 0, 0], [0, 0, 26, 62, 36, 4, 0, 0],
     [0, 0, 22, 62, 40, 4, 0, 0], [0, 0, 20, 60, 42, 6, 0, 0], [0, 0, 18, 58, 44, 8, 0, 0],
     [0, 0, 16, 56, 46, 10, 0, 0], [0, 0, 14, 54, 48, 12, 0, 0], [0, 0, 12, 52, 52, 12, 0, 0],
     [0, 0, 12, 48, 54, 14, 0, 0], [0, 0, 10, 46, 56, 16, 0, 0], [0, 0, 8, 44, 58, 18, 0, 0],
     [0, 0, 6, 42, 60, 20, 0, 0], [0, 0, 4, 40, 62, 22, 0, 0], [0, 0, 4, 36, 62, 26, 0, 0],
     [0, 0, 2, 34, 62, 30, 0, 0]],
]

# Obmc_Mask_2 to Obmc_Mask_32, AV1 specification, section 7.11.3.9
MASKS = {
    1: [45, 64],
    2: [39, 50, 59, 64],
    3: [36, 42, 48, 53, 57, 61, 64, 64],
    4: [34, 37, 40, 43, 46, 49, 52, 54, 56, 58, 60, 61, 64, 64, 64, 64],
    5: [33, 35, 36, 38, 40, 41, 43, 44, 45, 47, 48, 50, 51, 52, 53, 55,
        56, 57, 58, 59, 60, 60, 61, 62, 64, 64, 64, 64, 64, 64, 64, 64],
}


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def main():
    lanes = int(sys.argv[1])
    steps = int(sys.argv[2])
    seed = int(sys.argv[3])
    folder = sys.argv[4]
    rng = random.Random(seed)
    sw = 8 if lanes >= 4 else 4
    beats = sw // lanes
    spacing = 2 if lanes < 8 else 1
    reset_cycles = 4
    cycles = reset_cycles + steps * spacing + 20

    control = [0] * cycles      # {st_valid, st_fetch, st_emit, tap_valid}
    selects = [0] * cycles      # {hfilter, hphase[SW], vfilter, vphase}
    taps = [0] * cycles         # tap_data
    blend = [0] * cycles        # {bl_valid, plane, row, word, first, count, left, len_log2, dist}
    held = [0] * cycles         # hr_data
    expect = [0] * cycles       # {hw_valid, plane, row, word, hw_data}

    window = [[0] * sw for _ in range(8)]
    refreshes = 0
    refresh_emits = 0
    # Extreme samples now and then reach the clip and the widest sums.
    for step in range(steps):
        t = reset_cycles + step * spacing
        # the window holds unknown rows until eight fetches have passed
        fetch = step < 8 or rng.random() < 0.85
        emit = step >= 8 and rng.random() < 0.6
        hfilter = rng.randrange(6)
        hphase = [rng.randrange(16) for _ in range(sw)]
        vfilter = rng.randrange(6)
        vphase = rng.randrange(16)
        extreme = rng.random() < 0.2
        control[t + 3] |= 0b1000 | (fetch << 2) | (emit << 1)
        word = hfilter
        for column in range(sw):
            word = (word << 4) | hphase[sw - 1 - column]
        word = (((word << 3) | vfilter) << 4) | vphase
        selects[t + 3] = word

        # A refresh step (no fetch) brings its own row, which replaces the
        # newest row of the window. Its samples are drawn afresh, so a design
        # that keeps the old row fails the compare.
        while True:
            row = []
            row_taps = [0] * beats
            for column in range(sw):
                samples = [rng.choice([0, 1023]) if extreme else rng.randrange(1024) for _ in range(8)]
                total = sum(c * s for c, s in zip(FILTERS[hfilter][hphase[column]], samples))
                row.append(round2(total, 3))
                beat, lane = divmod(column, lanes)
                for tap in range(8):
                    row_taps[beat] |= samples[tap] << (10 * (8 * lane + tap))
            if fetch or row != window[-1]:
                break
        for beat in range(beats):
            taps[t + 3 + beat] = row_taps[beat]
            control[t + 3 + beat] |= 1
        if fetch:
            window = window[1:] + [row]
        else:
            window[-1] = row
            refreshes += 1
            refresh_emits += emit

        if emit:
            out = []
            for column in range(sw):
                total = sum(c * window[r][column] for r, c in enumerate(FILTERS[vfilter][vphase]))
                out.append(min(max(round2(total, 11), 0), 1023))
            plane, row_index, word_index = rng.randrange(3), rng.randrange(64), rng.randrange(8)
            if sw == 8:
                first = rng.randrange(8)
                count = rng.randrange(9)
            else:
                first = rng.choice([0, 4])
                count = rng.randrange(5)
            left = rng.randrange(2)
            len_log2 = rng.randrange(1, 6)
            dist = rng.randrange(1 << len_log2)
            held_samples = [rng.randrange(1024) for _ in range(8)]
            written = list(held_samples)
            for column in range(sw):
                sample = first + column
                if column < count and sample < 8:
                    index = (dist + column) % 32 if left else dist
                    mask = MASKS[len_log2][index % len(MASKS[len_log2])]
                    written[sample] = round2(mask * held_samples[sample] + (64 - mask) * out[column], 6)
            blend[t + 8] = ((((((((1 << 2 | plane) << 6 | row_index) << 3 | word_index) << 3 | first) << 4
                              | count) << 1 | left) << 3 | len_log2) << 5) | dist
            held[t + 9] = sum(v << (16 * s) for s, v in enumerate(held_samples))
            data = sum(v << (16 * s) for s, v in enumerate(written))
            expect[t + 13] = ((((1 << 2 | plane) << 6 | row_index) << 3 | word_index) << 128) | data

    for name, values in (("control", control), ("selects", selects), ("taps", taps),
                         ("blend", blend), ("held", held), ("expect", expect)):
        with open(f"{folder}/{name}.hex", "w") as handle:
            for value in values:
                handle.write(f"{value:x}\n")
    with open(f"{folder}/cycles.txt", "w") as handle:
        handle.write(f"{cycles}\n")
    print(f"golden: LANES={lanes}, {steps} steps, {refreshes} refresh steps, {refresh_emits} of them emit")
    if refresh_emits == 0:
        sys.exit("FAIL: no refresh steps drawn")


if __name__ == "__main__":
    main()
