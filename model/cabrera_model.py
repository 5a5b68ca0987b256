# -----------------------------------------------------------------------------
# cabrera_model.py
# Bit-exact reference model of Cabrera-HIST
# -----------------------------------------------------------------------------

import numpy as np

# ---- Sizes ------------------------------------------------------------------

QUADS          = 4
ZONES          = 64
BINS           = 32
BANKS          = 4
BANK_WORDS     = 512
INTENSITY_BASE = 256
IMAGE_SIZE     = 128
ZONE_SIZE      = 8
IMAGE_ZONES    = IMAGE_SIZE // ZONE_SIZE

BIN_MAX        = 0xFFFF
PIXEL_MAX      = 0xFF
COUNTER_MASK   = 0xFFFFFFFF

A_MAX          = 8191
A_FRACTION     = 32
FILTER_AREA    = 25
FILTER_SCALE   = A_FRACTION * FILTER_AREA

# ---- Partition configuration map --------------------------------------------

CFG_GATE         = 0x40
CFG_BIN_SHIFT    = 0x41
CFG_EVENTS       = 0x42
CFG_DROPS        = 0x43
CFG_DISCARDS     = 0x44
CFG_CLEAR_COUNTS = 0x45
CFG_END          = 0xFF

# ---- APB register map -------------------------------------------------------

APB_ID          = 0x000
APB_CTRL        = 0x004
APB_GATE        = 0x00C
APB_BIN_SHIFT   = 0x010
APB_EPS         = 0x014
APB_FRAMES      = 0x018
APB_COUNT_CLEAR = 0x01C
APB_PEAK_MIN    = 0x020
APB_COUNTERS    = 0x100
APB_OFFSETS     = 0x400
APB_END         = 0xFFF

ID_VALUE        = 0x43480100


def event_word(row, col, time):
    return (row << 18) | (col << 12) | time


# ---- Partition --------------------------------------------------------------

class Decoded:
    __slots__ = ('zone', 'bank', 'hist_addr', 'lane', 'int_addr', 'byte',
                 'borrow', 'bin', 'hist_update', 'int_update', 'drop')


class Quad:

    def __init__(self):
        self.banks      = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.offsets    = [0] * ZONES
        self.gate_lo    = 0
        self.gate_hi    = 0
        self.bin_shift  = 0
        self.events     = 0
        self.drops      = 0
        self.discards   = 0
        self.expo_on    = False

    # ---- Configuration ------------------------------------------------------

    def config_write(self, addr, data):
        if addr < ZONES:
            self.offsets[addr] = data & 0xFFF
        elif addr == CFG_GATE:
            self.gate_lo = data & 0xFFF
            self.gate_hi = (data >> 16) & 0xFFF
        elif addr == CFG_BIN_SHIFT:
            self.bin_shift = data & 0x7
        elif addr == CFG_CLEAR_COUNTS:
            self.events   = 0
            self.drops    = 0
            self.discards = 0

    def config_read(self, addr):
        if addr < ZONES:
            return self.offsets[addr]
        if addr == CFG_GATE:
            return (self.gate_hi << 16) | self.gate_lo
        if addr == CFG_BIN_SHIFT:
            return self.bin_shift
        if addr == CFG_EVENTS:
            return self.events
        if addr == CFG_DROPS:
            return self.drops
        if addr == CFG_DISCARDS:
            return self.discards
        return 0

    # ---- Event decode -------------------------------------------------------

    def decode(self, word):
        pixel = (word >> 12) & 0xFFF
        time  = word & 0xFFF
        row   = pixel >> 6
        col   = pixel & 0x3F

        d = Decoded()
        d.zone = ((row >> 3) << 3) | (col >> 3)
        d.bank = (col >> 3) & 0x3
        zone_in_bank = ((row >> 3) << 1) | (col >> 5)

        # Corrected time carries a borrow bit in bit 12
        t13      = (time - self.offsets[d.zone]) & 0x1FFF
        d.borrow = (t13 >> 12) & 1
        t        = t13 & 0xFFF

        d.bin       = t >> self.bin_shift
        d.hist_addr = zone_in_bank * 16 + (d.bin >> 1)
        d.lane      = d.bin & 1
        d.int_addr  = INTENSITY_BASE + zone_in_bank * 16 + ((row & 0x7) << 1) + ((col >> 2) & 1)
        d.byte      = col & 0x3

        d.hist_update = not d.borrow and d.bin <= BINS - 1
        d.int_update  = not d.borrow and self.gate_lo <= t <= self.gate_hi
        d.drop        = not d.hist_update
        return d

    # ---- Event update -------------------------------------------------------

    def event(self, word):
        if not self.expo_on:
            self.discards = (self.discards + 1) & COUNTER_MASK
            return

        self.events = (self.events + 1) & COUNTER_MASK
        d = self.decode(word)
        bank = self.banks[d.bank]

        if d.drop:
            self.drops = (self.drops + 1) & COUNTER_MASK

        if d.hist_update:
            shift = 16 * d.lane
            value = (bank[d.hist_addr] >> shift) & BIN_MAX
            value = min(value + 1, BIN_MAX)
            bank[d.hist_addr] = (bank[d.hist_addr] & ~(BIN_MAX << shift)) | (value << shift)

        if d.int_update:
            shift = 8 * d.byte
            value = (bank[d.int_addr] >> shift) & PIXEL_MAX
            value = min(value + 1, PIXEL_MAX)
            bank[d.int_addr] = (bank[d.int_addr] & ~(PIXEL_MAX << shift)) | (value << shift)

    def expose(self, words):
        self.expo_on = True
        for word in words:
            self.event(word)
        self.expo_on = False

    # ---- Readout ------------------------------------------------------------

    def drain_word(self, bank, addr):
        word = self.banks[bank][addr]
        self.banks[bank][addr] = 0
        return word

    def drain_hist(self, zone_row):
        words = []
        for zone_col in range(8):
            bank = zone_col & 0x3
            base = (((zone_row & 0x7) << 1) | (zone_col >> 2)) * 16
            for w in range(16):
                words.append(self.drain_word(bank, base + w))
        return words

    def drain_int(self, pixel_row):
        words = []
        for zone_col in range(8):
            bank = zone_col & 0x3
            base = INTENSITY_BASE + (((pixel_row >> 3) << 1) | (zone_col >> 2)) * 16
            for half in range(2):
                words.append(self.drain_word(bank, base + ((pixel_row & 0x7) << 1) + half))
        return words

    def clear(self):
        for bank in self.banks:
            bank[:] = [0] * BANK_WORDS

    def counts(self):
        return [self.events, self.drops, self.discards]


def hist_words_to_bins(words):
    bins = []
    for word in words:
        bins.append(word & BIN_MAX)
        bins.append(word >> 16)
    return bins


def int_words_to_pixels(words):
    return [(word >> (8 * k)) & PIXEL_MAX for word in words for k in range(4)]


# ---- Depth extraction -------------------------------------------------------

def depth_code(bins, peak_min=0):
    if not any(bins) or max(bins) < peak_min:
        return 0

    peak   = bins.index(max(bins))
    below  = bins[peak - 1] if peak > 0 else 0
    above  = bins[peak + 1] if peak < BINS - 1 else 0
    total  = below + bins[peak] + above
    moment = peak * bins[peak] + (peak + 1) * above
    if peak > 0:
        moment += (peak - 1) * below

    code = (2048 * moment) // total
    return code if code != 0 else 1


# ---- Guided filter ----------------------------------------------------------

def box_sum(plane):
    padded = np.pad(plane, 2, mode='edge')
    rows, cols = plane.shape
    total = np.zeros(plane.shape, dtype=np.int64)
    for dr in range(5):
        for dc in range(5):
            total += padded[dr:dr + rows, dc:dc + cols]
    return total


def filter_coefficients(intensity, depth, eps):
    guide = intensity.astype(np.int64)
    source = depth.astype(np.int64)

    sum_i  = box_sum(guide)
    sum_p  = box_sum(source)
    sum_ii = box_sum(guide * guide)
    sum_ip = box_sum(guide * source)

    variance   = FILTER_AREA * sum_ii - sum_i * sum_i
    covariance = FILTER_AREA * sum_ip - sum_i * sum_p
    divisor    = variance + FILTER_AREA * FILTER_AREA * eps

    magnitude = np.minimum((np.abs(covariance) * A_FRACTION) // divisor, A_MAX)
    a = np.where(covariance < 0, -magnitude, magnitude)
    b = (A_FRACTION * sum_p - a * sum_i) // FILTER_SCALE
    return a, b


def filter_unsaturated(intensity, a, b):
    return (box_sum(a) * intensity.astype(np.int64) + A_FRACTION * box_sum(b)) // FILTER_SCALE


def guided_filter(intensity, depth, eps):
    a, b = filter_coefficients(intensity, depth, eps)
    q = filter_unsaturated(intensity, a, b)
    return np.clip(q, 0, 0xFFFF).astype(np.int64)


def line_buffer_word(a, b):
    return ((int(b) & 0x3FFFF) << 14) | (int(a) & 0x3FFF)


# ---- Top --------------------------------------------------------------------

class CabreraHist:

    def __init__(self):
        self.quads     = [Quad() for _ in range(QUADS)]
        self.gate      = 0
        self.bin_shift = 0
        self.eps       = 1
        self.expo      = 0
        self.frames    = 0
        self.peak_min  = 0

    # ---- APB ----------------------------------------------------------------

    def apb_write(self, addr, data):
        if addr == APB_CTRL:
            self.expo = data & 1
        elif addr == APB_GATE:
            self.gate = data & 0x0FFF0FFF
            for quad in self.quads:
                quad.config_write(CFG_GATE, data)
        elif addr == APB_BIN_SHIFT:
            self.bin_shift = data & 0x7
            for quad in self.quads:
                quad.config_write(CFG_BIN_SHIFT, data)
        elif addr == APB_EPS:
            self.eps = (data & 0xFFFF) or 1
        elif addr == APB_COUNT_CLEAR:
            for quad in self.quads:
                quad.config_write(CFG_CLEAR_COUNTS, 0)
        elif addr == APB_PEAK_MIN:
            self.peak_min = data & 0xFFFF
        elif APB_OFFSETS <= addr < APB_OFFSETS + 0x100 * QUADS:
            self.quads[(addr >> 8) & 0x3].config_write((addr & 0xFF) >> 2, data)

    def apb_read(self, addr):
        if addr == APB_ID:
            return ID_VALUE
        if addr == APB_CTRL:
            return self.expo
        if addr == APB_GATE:
            return self.gate
        if addr == APB_BIN_SHIFT:
            return self.bin_shift
        if addr == APB_EPS:
            return self.eps
        if addr == APB_FRAMES:
            return self.frames
        if addr == APB_PEAK_MIN:
            return self.peak_min
        if APB_COUNTERS <= addr < APB_COUNTERS + 16 * QUADS and addr & 0xF < 12:
            return self.quads[(addr >> 4) & 0x3].counts()[(addr & 0xF) >> 2]
        if APB_OFFSETS <= addr < APB_OFFSETS + 0x100 * QUADS:
            return self.quads[(addr >> 8) & 0x3].config_read((addr & 0xFF) >> 2)
        return 0

    # ---- Exposure -----------------------------------------------------------

    def expose(self, quad_events):
        for quad, words in zip(self.quads, quad_events):
            quad.expose(words)

    # ---- Frame readout ------------------------------------------------------

    def read_zone_row(self, zone_row):
        west, east = (0, 1) if zone_row < 8 else (2, 3)
        codes = []
        for quad in (west, east):
            words = self.quads[quad].drain_hist(zone_row % 8)
            for zone_col in range(8):
                bins = hist_words_to_bins(words[16 * zone_col:16 * zone_col + 16])
                codes.append(depth_code(bins, self.peak_min))
        return codes

    def read_pixel_row(self, row):
        west, east = (0, 1) if row < 64 else (2, 3)
        pixels = []
        for quad in (west, east):
            pixels += int_words_to_pixels(self.quads[quad].drain_int(row % 64))
        return pixels

    def readout(self):
        depth     = np.zeros((IMAGE_ZONES, IMAGE_ZONES), dtype=np.int64)
        intensity = np.zeros((IMAGE_SIZE, IMAGE_SIZE), dtype=np.int64)

        # Histograms run one zone row ahead of the intensity rows
        depth[0] = self.read_zone_row(0)
        for zone_row in range(IMAGE_ZONES):
            if zone_row + 1 < IMAGE_ZONES:
                depth[zone_row + 1] = self.read_zone_row(zone_row + 1)
            for row in range(ZONE_SIZE * zone_row, ZONE_SIZE * zone_row + ZONE_SIZE):
                intensity[row] = self.read_pixel_row(row)

        upsampled = np.repeat(np.repeat(depth, ZONE_SIZE, axis=0), ZONE_SIZE, axis=1)
        frame = guided_filter(intensity, upsampled, self.eps)
        self.frames = (self.frames + 1) & 0xFFFF
        return frame, depth, intensity

    def counts(self):
        return [value for quad in self.quads for value in quad.counts()]
