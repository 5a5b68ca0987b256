#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Writes the generated test cases in tests/cases
# -----------------------------------------------------------------------------

import argparse
import pathlib

import numpy as np

import cabrera_model as model
from cabrera_model import event_word

OUTPUT = pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'


# ---- File writers -----------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, 'w') as out:
        for value in values:
            out.write(f'{int(value):0{digits}x}\n')


def gate_word(low, high):
    return (high << 16) | low


def zone_pixels(zone):
    rows = range(8 * (zone >> 3), 8 * (zone >> 3) + 8)
    cols = range(8 * (zone & 7), 8 * (zone & 7) + 8)
    return [(row, col) for row in rows for col in cols]


def zone_bank(zone):
    return zone & 0x3


# ---- Workloads --------------------------------------------------------------

def uniform_events(rng, count):
    rows  = rng.integers(0, 64, count)
    cols  = rng.integers(0, 64, count)
    times = rng.integers(0, 4096, count)
    return [event_word(int(r), int(c), int(t)) for r, c, t in zip(rows, cols, times)]


def run_events(rng, runs, length=8):
    words = []
    bank  = -1
    for _ in range(runs):
        zone = int(rng.integers(0, 64))
        while zone_bank(zone) == bank:
            zone = int(rng.integers(0, 64))
        bank = zone_bank(zone)
        pixels = zone_pixels(zone)
        for _ in range(length):
            row, col = pixels[int(rng.integers(0, 64))]
            words.append(event_word(row, col, int(rng.integers(0, 4096))))
    return words


def hot_events(rng, zone, count, time_low, time_high):
    pixels = zone_pixels(zone)
    words = []
    for _ in range(count):
        row, col = pixels[int(rng.integers(0, 64))]
        words.append(event_word(row, col, int(rng.integers(time_low, time_high + 1))))
    return words


# ---- Partition cases --------------------------------------------------------

def quad_basic():
    rng = np.random.default_rng(101)
    offsets = [int(v) for v in rng.integers(0, 200, 64)]
    gate_lo, gate_hi = 300, 1500
    config = [(zone, offsets[zone]) for zone in range(64)]
    config += [(model.CFG_GATE, gate_word(gate_lo, gate_hi)), (model.CFG_BIN_SHIFT, 6)]

    zones = [0, 9, 18, 27, 36, 45, 54, 63, 7, 56]
    words = []
    for _ in range(360):
        zone = zones[int(rng.integers(0, len(zones)))]
        row, col = zone_pixels(zone)[int(rng.integers(0, 64))]
        words.append(event_word(row, col, int(rng.integers(0, 4096))))

    # Gate and bin limits exactly
    zone = 18
    row, col = zone_pixels(zone)[27]
    for t in (gate_lo - 1, gate_lo, gate_hi, gate_hi + 1, 2047, 2048, 0):
        words.append(event_word(row, col, offsets[zone] + t))
    return config, words


def quad_collide():
    config = [(model.CFG_GATE, gate_word(130, 700)), (model.CFG_BIN_SHIFT, 4), (5, 3), (22, 40)]
    words = []

    # Zone 0 in bank 0, fillers in zone 32 (bank 0), zone 1 (bank 1) and zone 33 (bank 1)
    same_bank  = event_word(33, 2, 20)
    other_bank = event_word(1, 9, 20)
    bank_one   = event_word(33, 10, 20)

    # One bin at distances 1, 2 and 3
    target = event_word(3, 5, 37)
    for filler in (same_bank, other_bank):
        for distance in (1, 2, 3):
            for _ in range(4):
                words.append(target)
                words += [filler] * (distance - 1)
            words.append(target)

    # Two lanes of one histogram word, bins 6 and 7
    low_lane  = event_word(4, 1, 96)
    high_lane = event_word(6, 7, 112)
    for distance in (1, 2, 3):
        for _ in range(6):
            words.append(low_lane)
            words += [same_bank] * (distance - 1)
            words.append(high_lane)
            words += [same_bank] * (distance - 1)

    # Four bytes of one intensity word, without and with a histogram op between
    row = 2
    for time in (600, 150):
        for distance in (1, 2, 3):
            for _ in range(5):
                for k in range(4):
                    words.append(event_word(row, 12 + k, time))
                    words += [bank_one] * (distance - 1)

    # One pixel repeated back to back, gated and with both ops
    words += [event_word(5, 13, 650)] * 12
    words += [event_word(5, 13, 250)] * 12

    # Mixed lanes, bytes and banks from one zone row
    rng = np.random.default_rng(102)
    for _ in range(120):
        col  = int(rng.integers(0, 32))
        time = int(rng.integers(95, 140)) if rng.integers(0, 2) else int(rng.integers(500, 700))
        words.append(event_word(int(rng.integers(0, 2)), col, time))
    return config, words


def quad_borrow():
    offsets = [0] * 64
    offsets[0]  = 10
    offsets[9]  = 4095
    offsets[17] = 2000
    offsets[63] = 1
    config = [(zone, offsets[zone]) for zone in range(64) if offsets[zone]]
    config += [(model.CFG_GATE, gate_word(0, 4095)), (model.CFG_BIN_SHIFT, 2)]

    words = [event_word(0, 0, 5)]
    for zone in (0, 9, 17, 63, 30):
        row, col = zone_pixels(zone)[13]
        for t in (-1, 0, 1, 127, 128, 129, 4095 - offsets[zone]):
            if 0 <= offsets[zone] + t <= 4095:
                words.append(event_word(row, col, offsets[zone] + t))
        words.append(event_word(row, col + 1, 0))
        words.append(event_word(row, col + 2, 4095))

    rng = np.random.default_rng(103)
    for _ in range(200):
        zone = (0, 9, 17, 63, 30)[int(rng.integers(0, 5))]
        row, col = zone_pixels(zone)[int(rng.integers(0, 64))]
        words.append(event_word(row, col, int(rng.integers(0, 4096))))
    return config, words


def quad_saturate():
    config = [(model.CFG_GATE, gate_word(1000, 3000)), (model.CFG_BIN_SHIFT, 7), (21, 500)]

    # 65,540 events on one bin of zone 21, 1,024 on each of its pixels
    pixels = zone_pixels(21)
    words = [event_word(*pixels[n % 64], 2700) for n in range(65540)]

    # One pixel past 255 in zone 42, over two bins
    words += [event_word(43, 19, 1200 + (n & 1) * 128) for n in range(300)]

    # Neighbours of the saturated words
    words += [event_word(22, 40, 2700 - 128)] * 3
    words += [event_word(42, 19, 1200)] * 2
    return config, words


def quad_spread_config(rng):
    offsets = [int(v) for v in rng.integers(0, 256, 64)]
    config = [(zone, offsets[zone]) for zone in range(64)]
    config += [(model.CFG_GATE, gate_word(0, 1950)), (model.CFG_BIN_SHIFT, 7)]
    return config


def quad_spread_uniform():
    rng = np.random.default_rng(104)
    return quad_spread_config(rng), uniform_events(rng, 4000)


def quad_spread_runs8():
    rng = np.random.default_rng(105)
    return quad_spread_config(rng), run_events(rng, 500)


def quad_hot():
    rng = np.random.default_rng(106)
    config = [(model.CFG_GATE, gate_word(0, 4095)), (model.CFG_BIN_SHIFT, 7), (37, 300)]
    return config, hot_events(rng, 37, 2000, 300, 4095)


QUAD_CASES = {
    'quad_basic':          quad_basic,
    'quad_collide':        quad_collide,
    'quad_borrow':         quad_borrow,
    'quad_saturate':       quad_saturate,
    'quad_spread_uniform': quad_spread_uniform,
    'quad_spread_runs8':   quad_spread_runs8,
    'quad_hot':            quad_hot,
}


def write_quad_case(folder, config, words):
    quad = model.Quad()
    for addr, data in config:
        quad.config_write(addr, data)
    quad.expose(words)

    hist = []
    for zone_row in range(8):
        hist += quad.drain_hist(zone_row)
    intensity = []
    for row in range(64):
        intensity += quad.drain_int(row)

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'config.hex', [(addr << 32) | data for addr, data in config]
              + [model.CFG_END << 32], 10)
    write_hex(folder / 'events_meta.hex', [len(words)], 8)
    write_hex(folder / 'events.hex', words, 6)
    write_hex(folder / 'hist.hex', hist, 8)
    write_hex(folder / 'int.hex', intensity, 8)
    write_hex(folder / 'counts.hex', quad.counts(), 8)
    return quad.counts()


# ---- Top case builders ------------------------------------------------------

def offset_address(quad, zone):
    return model.APB_OFFSETS + 0x100 * quad + 4 * zone


def histogram_events(row, col, time_base, shape, shift):
    # One event per count, bin k at time_base + k << shift
    words = []
    for k, count in shape.items():
        words += [event_word(row, col, time_base + (k << shift))] * count
    return words


def intensity_events(pixels, levels, time):
    words = []
    for (row, col), level in zip(pixels, levels):
        words += [event_word(row, col, time)] * int(level)
    return words


# ---- Top cases --------------------------------------------------------------

# Bin counts that give these depth codes
HISTOGRAM_SHAPES = {
    10000: {4: 15, 5: 113},
    20000: {9: 15, 10: 49},
    30144: {14: 9, 15: 23},
    40000: {19: 15, 20: 17},
    60000: {29: 45, 30: 19},
    63000: {30: 61, 31: 195},
}


def top_frame():
    rng = np.random.default_rng(201)
    shift = 7
    config = [(model.APB_COUNT_CLEAR, 0), (model.APB_GATE, gate_word(0, 4095)),
              (model.APB_BIN_SHIFT, shift), (model.APB_EPS, 40)]
    offsets = rng.integers(0, 64, (4, 64))
    offsets[1, 44] = 50
    for quad in range(4):
        for zone in range(64):
            config.append((offset_address(quad, zone), int(offsets[quad, zone])))

    # Scene in bin units: a tilted wall, a box and a post, with reflectivity texture
    rows, cols = np.mgrid[0:128, 0:128]
    depth = 24.0 - 0.05 * rows - 0.03 * cols
    box  = (rows >= 40) & (rows < 92) & (cols >= 20) & (cols < 76)
    post = np.abs(cols - 100) < 10
    depth = np.where(box, 9.3, depth)
    depth = np.where(post & (rows > 16), 14.6, depth)
    reflect = 0.35 + 0.25 * np.sin(rows / 7.0) * np.cos(cols / 11.0)
    reflect = np.where(box, 0.9 - 0.004 * cols, reflect)
    reflect = np.where(post, 0.6 + 0.3 * ((rows // 4) & 1), reflect)

    empty = {(0, 9), (2, 63), (3, 20)}
    borrow_only = (1, 44)

    quad_events = [[] for _ in range(4)]
    for quad in range(4):
        for zone in range(64):
            if (quad, zone) in empty:
                continue
            pixels = zone_pixels(zone)
            image = [((quad >> 1) * 64 + r, (quad & 1) * 64 + c) for r, c in pixels]
            weight = np.array([reflect[r, c] for r, c in image])
            weight = weight / weight.sum()
            offset = int(offsets[quad, zone])
            for _ in range(62):
                k = int(rng.choice(64, p=weight))
                row, col = pixels[k]
                if (quad, zone) == borrow_only:
                    time = int(rng.integers(0, offset))
                elif rng.random() < 0.7:
                    bins = depth[image[k]] + rng.normal(0.0, 0.35)
                    time = offset + int(np.clip(round(bins * 128), 0, 4095 - offset))
                else:
                    time = int(rng.integers(offset, 4096))
                quad_events[quad].append(event_word(row, col, time))
    return config, quad_events


def top_review():
    shift = 5
    time_gate = 1100
    config = [(model.APB_COUNT_CLEAR, 0), (model.APB_GATE, gate_word(1024, 4095)),
              (model.APB_BIN_SHIFT, shift), (model.APB_EPS, 0)]
    quad_events = [[] for _ in range(4)]

    def zone(quad, number, code, level):
        row, col = zone_pixels(number)[0]
        if code:
            quad_events[quad].extend(histogram_events(row, col, 0, HISTOGRAM_SHAPES[code], shift))
        pixels = zone_pixels(number)
        levels = level if hasattr(level, '__len__') else [level] * 64
        quad_events[quad].extend(intensity_events(pixels, levels, time_gate))

    # Background depth and no intensity, except around quadrant 3's pair, which stays empty
    special = {(0, 18), (0, 19), (1, 34), (1, 35), (1, 42), (1, 43), (2, 20), (2, 21), (3, 44), (3, 45)}
    special |= {(3, number) for number in (35, 36, 37, 38, 43, 46, 51, 52, 53, 54)}
    for quad in range(4):
        for number in range(64):
            if (quad, number) not in special:
                zone(quad, number, 30144, 0)

    # Window of 15 pixels at I 100 and 10 at I 120 across a zone boundary
    zone(0, 18, 20000, 100)
    zone(0, 19, 60000, 120)

    # Vertical zone boundary between two intensity and depth plateaus, two zone rows tall
    for number in (34, 42):
        zone(1, number, 10000, 50)
        zone(1, number + 1, 40000, 200)

    # Empty zone 20 beside a wall with a bright column overshoots above 65535
    zone(2, 21, 63000, [200 if k % 8 == 1 else 40 for k in range(64)])

    # Empty zone with a dark column beside a wall, inside empty zones, undershoots below 0
    zone(3, 44, 0, [0 if k % 8 == 3 else 40 for k in range(64)])
    zone(3, 45, 63000, [150 if k % 8 == 0 else 40 for k in range(64)])
    return config, quad_events


def top_spread():
    rng = np.random.default_rng(203)
    config = [(model.APB_COUNT_CLEAR, 0), (model.APB_GATE, gate_word(0, 1950)),
              (model.APB_BIN_SHIFT, 7), (model.APB_EPS, 100)]
    for quad in range(4):
        for zone in range(64):
            config.append((offset_address(quad, zone), int(rng.integers(0, 256))))
    quad_events = [uniform_events(rng, 2000) + run_events(rng, 250) for _ in range(4)]
    return config, quad_events


def top_hot():
    rng = np.random.default_rng(204)
    config = [(model.APB_COUNT_CLEAR, 0), (model.APB_GATE, gate_word(0, 4095)),
              (model.APB_BIN_SHIFT, 7), (model.APB_EPS, 10)]
    hot = [0, 27, 36, 63]
    quad_events = []
    for quad in range(4):
        config.append((offset_address(quad, hot[quad]), 64 * quad))
        quad_events.append(hot_events(rng, hot[quad], 2000, 64 * quad, 4095))
    return config, quad_events


# Peaks of the zones of top_peak_min, with PEAK_MIN_STEPS[0] as the threshold
PEAK_MIN_ZONES = {
    'below':  20,
    'at':     21,
    'above':  22,
    'weak':   16,
    'strong': 90,
    'single': 1,
}

# PEAK_MIN of the frames that follow the first, which keeps the reset value
PEAK_MIN_STEPS = [21, 22]


def peak_min_bins(rng, kind):
    bins = [0] * model.BINS
    if kind == 'empty':
        return bins

    # Ambient only: Poisson-like noise, or level 20 with one bin at 21
    if kind == 'ambient':
        return [int(count) for count in rng.poisson(4.0, model.BINS)]
    if kind == 'ambient_at':
        bins = [20] * model.BINS
        bins[int(rng.integers(1, model.BINS - 1))] = 21
        return bins

    # Target on ambient of 8 a bin
    if kind == 'target_on_ambient':
        bins = [8] * model.BINS
        peak = int(rng.integers(1, model.BINS - 1))
        bins[peak] = 40
        bins[peak + 1] = 19
        return bins

    # Target: peak, two neighbours and a few stray counts
    count = PEAK_MIN_ZONES[kind]
    peak  = int(rng.integers(2, model.BINS - 2))
    bins[peak] = count
    if count > 1:
        bins[peak - 1] = count // 3
        bins[peak + 1] = count // 2
        for stray in rng.choice([k for k in range(model.BINS) if abs(k - peak) > 1], 4, replace=False):
            bins[int(stray)] = 1
    return bins


def top_peak_min():
    rng = np.random.default_rng(205)
    shift = 2
    config = [(model.APB_COUNT_CLEAR, 0), (model.APB_GATE, gate_word(0, 4095)),
              (model.APB_BIN_SHIFT, shift), (model.APB_EPS, 40)]

    # Zone rows 0 and 1 of the two north quadrants; every other zone stays empty
    kinds = list(PEAK_MIN_ZONES) + ['empty', 'ambient_at', 'target_on_ambient'] + ['ambient'] * 7
    rows, cols = np.mgrid[0:16, 0:128]
    reflect = 0.5 + 0.4 * np.sin(rows / 3.0) * np.cos(cols / 5.0)

    quad_events = [[] for _ in range(4)]
    for quad in range(2):
        for zone, kind in zip(range(16), rng.permutation(kinds)):
            pixels = zone_pixels(zone)
            weight = np.array([reflect[r, 64 * quad + c] for r, c in pixels])
            weight = weight / weight.sum()
            for k, count in enumerate(peak_min_bins(rng, str(kind))):
                for _ in range(count):
                    row, col = pixels[int(rng.choice(64, p=weight))]
                    time = (k << shift) + int(rng.integers(0, 1 << shift))
                    quad_events[quad].append(event_word(row, col, time))
        rng.shuffle(quad_events[quad])
    return config, quad_events


TOP_CASES = {
    'top_frame':  top_frame,
    'top_review': top_review,
    'top_spread': top_spread,
    'top_hot':    top_hot,
}

PEAK_MIN_CASES = {
    'top_peak_min': top_peak_min,
}


def run_top_case(config, quad_events):
    top = model.CabreraHist()
    for addr, data in config:
        top.apb_write(addr, data)
    top.expose(quad_events)
    frame, depth, intensity = top.readout()
    return top, frame, depth, intensity


def write_top_case(folder, config, quad_events):
    top, frame, depth, intensity = run_top_case(config, quad_events)

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'config.hex', [(addr << 32) | data for addr, data in config]
              + [model.APB_END << 32], 11)
    write_hex(folder / 'events_meta.hex', [len(words) for words in quad_events], 8)
    for quad, words in enumerate(quad_events):
        write_hex(folder / f'events_q{quad}.hex', words, 6)
    write_hex(folder / 'frame.hex', frame.flatten(), 4)
    write_hex(folder / 'counts.hex', top.counts(), 8)
    write_hex(folder / 'depth.hex', depth.flatten(), 4)
    write_hex(folder / 'intensity.hex', intensity.flatten(), 2)
    return top.counts()


def write_peak_min_case(folder, config, quad_events):
    counts = write_top_case(folder, config, quad_events)
    write_hex(folder / 'peak_min.hex', PEAK_MIN_STEPS, 4)
    for step, peak_min in enumerate(PEAK_MIN_STEPS, 1):
        top, frame, depth, intensity = run_top_case(config + [(model.APB_PEAK_MIN, peak_min)], quad_events)
        write_hex(folder / f'frame_{step}.hex', frame.flatten(), 4)
        write_hex(folder / f'depth_{step}.hex', depth.flatten(), 4)
    return counts


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', type=pathlib.Path, default=OUTPUT)
    parser.add_argument('--only', nargs='*')
    args = parser.parse_args()

    for name, build in {**QUAD_CASES, **TOP_CASES, **PEAK_MIN_CASES}.items():
        if args.only and name not in args.only:
            continue
        config, events = build()
        if name in QUAD_CASES:
            counts = write_quad_case(args.out / name, config, events)
        elif name in TOP_CASES:
            counts = write_top_case(args.out / name, config, events)
        else:
            counts = write_peak_min_case(args.out / name, config, events)
        print(f'{name:22s} counts {counts}')


if __name__ == '__main__':
    main()
