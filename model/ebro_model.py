#!/usr/bin/env python3
# ============================================================================
# ebro_model.py    Bit-accurate reference model of the acquisition
# ============================================================================

import argparse
import math
import os
import re
import sys


# ============================================================================
# Register map
# ============================================================================

REGISTER_RESET = {
    0x000: 0xEB0A0102,
    0x001: 0x00000000,
    0x002: 0x00000000,
    0x003: 0x00008000,
    0x004: 0x00000002,
    0x005: 0x00001003,
    0x006: 0x002FF2A6,
    0x007: 0x0032D489,
    0x008: 0x0032015E,
    0x009: 0x0041EA4E,
    0x00A: 0x00FED098,
    0x00B: 0x00000018,
    0x00C: 0x0003F13A,
    0x00D: 0x0000A366,
    0x00E: 0x00000004,
    0x00F: 0x00000002,
}

ADDRESS_CONTROL = 0x001
ADDRESS_ATTEMPTS = 0x004
ADDRESS_SWEEP_CONTROL = 0x005
ADDRESS_RATE_B0 = 0x006
ADDRESS_RATE_B1 = 0x007
ADDRESS_RATE_C = 0x008
ADDRESS_RATE_A_START = 0x009
ADDRESS_RATE_A_STEP = 0x00A
ADDRESS_POWER_MIN = 0x00B
ADDRESS_EQ_PASSES = 0x00C
ADDRESS_EQ_GAINS = 0x00D
ADDRESS_LOCK_MSE = 0x00E
ADDRESS_SYNC_HITS = 0x00F

LANES = 2
TAPS = 24
TAPS_PER_LANE = (TAPS + LANES - 1) // LANES
CAPTURE_SAMPLES = 2048
FILL_SYMBOLS = 12
CMA_RADIUS = 3277
POWER_SHIFT = 8

ANNEX_A = 0
ANNEX_B = 1
ANNEX_C = 2
ANNEX_NAMES = ("A", "B", "C")

ORDER_QAM = (16, 32, 64, 128, 256)
ORDER_GRID = (1426, 1012, 680, 494, 336)
ORDER_LEVELS = (4, 6, 8, 12, 16)
ORDER_CROSS = (None, 2, None, 4, None)
ORDER_BITS = (4, 5, 6, 7, 8)

SYNC_PHASES = 204
SYNC_BYTES = (0x47, 0xB8)


# ============================================================================
# Number helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sample_parts(word):
    return signed(word >> 12, 12), signed(word, 12)


# ============================================================================
# Sine table
# ============================================================================

def build_sine_table():
    quarter = [round_half_away(2047 * math.sin(math.pi * k / 512)) for k in range(257)]
    sine = []
    for k in range(1024):
        segment, offset = divmod(k, 256)
        if segment == 0:
            value = quarter[offset]
        elif segment == 1:
            value = quarter[256 - offset]
        elif segment == 2:
            value = -quarter[offset]
        else:
            value = -quarter[256 - offset]
        sine.append(value)
    cosine = [sine[(k + 256) % 1024] for k in range(1024)]
    return cosine, sine


COS, SIN = build_sine_table()


# ============================================================================
# Rate sweep
# ============================================================================

def candidate_list(registers):
    control = registers[ADDRESS_SWEEP_CONTROL]
    candidates = []
    if control & 1:
        candidates.append((0, registers[ADDRESS_RATE_B0] & 0xFFFFFF))
        candidates.append((1, registers[ADDRESS_RATE_B1] & 0xFFFFFF))
    if control & 2:
        candidates.append((2, registers[ADDRESS_RATE_C] & 0xFFFFFF))
    start = registers[ADDRESS_RATE_A_START] & 0xFFFFFF
    step = registers[ADDRESS_RATE_A_STEP] & 0xFFFFFF
    for j in range((control >> 8) & 0x3F):
        candidates.append((3 + j, (start + j * step) & 0xFFFFFF))
    return candidates


def spectral_line(powers, increment):
    cosine_sum = 0
    sine_sum = 0
    for n, power in enumerate(powers):
        index = ((n * increment) & 0xFFFFFF) >> 14
        cosine_sum += power * COS[index]
        sine_sum += power * SIN[index]
    line = (cosine_sum >> 16) ** 2 + (sine_sum >> 16) ** 2
    return cosine_sum, sine_sum, line


CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def cordic_angle(x, y):
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return angle % 65536


def interpolator_step(increment):
    if increment == 0:
        return (1 << 19) - 1
    return min((1 << 39) // increment, (1 << 19) - 1)


def rate_sweep(samples, registers, trace=None):
    powers = []
    for word in samples:
        i, q = sample_parts(word)
        powers.append((i * i + q * q) >> 8)

    best = None
    candidates = candidate_list(registers)
    for candidate, increment in candidates:
        cosine_sum, sine_sum, line = spectral_line(powers, increment)
        if trace:
            trace("sweep candidate %2d inc 0x%06X C %d S %d P %d" % (candidate, increment, cosine_sum, sine_sum, line))
        if best is None or line > best["power"]:
            best = {"candidate": candidate, "increment": increment, "power": line,
                    "cosine": cosine_sum, "sine": sine_sum}

    # with no candidate the formulas run on zeros
    if best is None:
        best = {"candidate": 0, "increment": 0, "power": 0, "cosine": 0, "sine": 0}

    best["signal"] = bool(candidates) and (best["power"] >> 16) >= registers[ADDRESS_POWER_MIN]
    if not candidates:
        best["annex"] = ANNEX_A
    elif best["candidate"] < 2:
        best["annex"] = ANNEX_B
    elif best["candidate"] == 2:
        best["annex"] = ANNEX_C
    else:
        best["annex"] = ANNEX_A
    best["theta"] = cordic_angle(best["cosine"] >> 16, best["sine"] >> 16)
    best["step"] = interpolator_step(best["increment"])
    if trace:
        trace("sweep best %d annex %s P %d signal %d theta %d step %d" % (
            best["candidate"], ANNEX_NAMES[best["annex"]], best["power"], best["signal"], best["theta"], best["step"]))
    return best


# ============================================================================
# Farrow interpolator
# ============================================================================

def interpolate_part(x0, x1, x2, x3, mu):
    v2 = (x3 - x2 - x1 + x0) >> 1
    v1 = (3 * x2 - x3 - x1 - x0) >> 1
    t = (v2 * mu) >> 12
    u = ((t + v1) * mu) >> 12
    return saturate(u + x1, 12)


def interpolator_pass(samples, theta, step):
    parts = [sample_parts(word) for word in samples]
    position = ((theta * step) >> 15) + 65536
    output = []
    while (position >> 16) <= 2045:
        m = position >> 16
        mu = (position >> 4) % 4096
        a, b, c, d = parts[m - 1], parts[m], parts[m + 1], parts[m + 2]
        output.append((interpolate_part(a[0], b[0], c[0], d[0], mu),
                       interpolate_part(a[1], b[1], c[1], d[1], mu)))
        position += step
    pair_count = len(output) // 2
    return [(output[2 * k], output[2 * k + 1]) for k in range(pair_count)]


# ============================================================================
# Slicer and symbol labels
# ============================================================================

def slice_index(value, grid, levels):
    magnitude = abs(value)
    index = 0
    for j in range(1, levels // 2):
        if magnitude >= 2 * j * grid:
            index += 1
    return index


def slice_symbol(z_i, z_q, order):
    if order > 4:
        order = 0
    grid = ORDER_GRID[order]
    levels = ORDER_LEVELS[order]
    index_i = slice_index(z_i, grid, levels)
    index_q = slice_index(z_q, grid, levels)

    # cross orders: corner decisions move the smaller axis inward
    cross = ORDER_CROSS[order]
    if cross is not None and index_i >= cross and index_q >= cross:
        if abs(z_i) < abs(z_q):
            index_i = cross - 1
        else:
            index_q = cross - 1

    d_i = (2 * index_i + 1) * grid
    d_q = (2 * index_q + 1) * grid
    if z_i < 0:
        d_i = -d_i
    if z_q < 0:
        d_q = -d_q
    return d_i, d_q


def quadrant(d_i, d_q):
    if d_i >= 0:
        return 0 if d_q >= 0 else 3
    return 1 if d_q >= 0 else 2


def rotate_back(d_i, d_q, turns):
    for _ in range(turns):
        d_i, d_q = d_q, -d_i
    return d_i, d_q


def symbol_label(d_i, d_q, order):
    grid = ORDER_GRID[order]
    u, v = rotate_back(d_i, d_q, quadrant(d_i, d_q))
    index_u = (u // grid - 1) // 2
    index_v = (v // grid - 1) // 2
    if order == 1:
        return 3 * index_u + index_v
    if order == 3:
        if index_u < 4:
            return 6 * index_u + index_v
        if index_u == 4:
            return 24 + index_v
        return 28 + index_v
    return index_u * ORDER_LEVELS[order] // 2 + index_v


def label_indices(label, order):
    if order == 1:
        return divmod(label, 3)
    if order == 3:
        if label < 24:
            return divmod(label, 6)
        if label < 28:
            return 4, label - 24
        return 5, label - 28
    return divmod(label, ORDER_LEVELS[order] // 2)


def constellation(order):
    grid = ORDER_GRID[order]
    levels = ORDER_LEVELS[order]
    cross = ORDER_CROSS[order]
    points = []
    for index_i in range(levels // 2):
        for index_q in range(levels // 2):
            if cross is not None and index_i >= cross and index_q >= cross:
                continue
            for sign_i in (1, -1):
                for sign_q in (1, -1):
                    points.append((sign_i * (2 * index_i + 1) * grid, sign_q * (2 * index_q + 1) * grid))
    return points


def symbol_bits(d_i, d_q, previous_quadrant, order):
    current = quadrant(d_i, d_q)
    differential = (current - previous_quadrant) % 4
    label = symbol_label(d_i, d_q, order)
    label_width = ORDER_BITS[order] - 2
    bits = [(differential >> 1) & 1, differential & 1]
    bits += [(label >> (label_width - 1 - k)) & 1 for k in range(label_width)]
    return bits, current


# ============================================================================
# Equalizer
# ============================================================================

class Equalizer:
    def __init__(self):
        self.taps_i = [0] * TAPS
        self.taps_q = [0] * TAPS
        self.accumulator = 0
        self.frequency = 0
        self.last_symbols = 0

    def spike(self):
        self.taps_i = [0] * TAPS
        self.taps_q = [0] * TAPS
        self.taps_i[TAPS // 2] = 1 << 22

    def load_words(self, words):
        self.taps_i = [signed(word >> 16, 16) << 8 for word in words]
        self.taps_q = [signed(word, 16) << 8 for word in words]

    def tap_words(self):
        return [(unsigned(self.taps_i[k] >> 8, 16) << 16) | unsigned(self.taps_q[k] >> 8, 16) for k in range(TAPS)]

    def run_pass(self, pairs, gains, decision_directed, first_decision_pass, order, on_output=None, trace=None,
                 window=None, fourth_power=False, start_phase=0):
        cma_shift = gains & 0xF
        dd_shift = (gains >> 4) & 0xF
        proportional_shift = (gains >> 8) & 0xF
        integral_shift = (gains >> 12) & 0xF
        update_shift = dd_shift if decision_directed else cma_shift

        # carrier state at the start of the pass
        if decision_directed:
            if first_decision_pass:
                self.accumulator = start_phase
                self.frequency = 0
            else:
                self.accumulator = (self.accumulator - self.last_symbols * self.frequency) % (1 << 24)

        line_i = [0] * TAPS
        line_q = [0] * TAPS
        symbols = 0
        outputs = 0
        energy = 0
        power_i = 0
        power_q = 0
        first_tap, last_tap = window if window is not None else (0, TAPS - 1)

        for earlier, later in pairs:
            line_i[2:] = line_i[:-2]
            line_q[2:] = line_q[:-2]
            line_i[1], line_q[1] = earlier
            line_i[0], line_q[0] = later
            symbols += 1

            if symbols <= FILL_SYMBOLS:
                if decision_directed:
                    self.accumulator = (self.accumulator + self.frequency) % (1 << 24)
                continue

            # filter
            filter_i = 0
            filter_q = 0
            for k in range(TAPS):
                w_i = self.taps_i[k] >> 8
                w_q = self.taps_q[k] >> 8
                filter_i += w_i * line_i[k] - w_q * line_q[k]
                filter_q += w_i * line_q[k] + w_q * line_i[k]
            y_i = saturate(filter_i >> 12, 16)
            y_q = saturate(filter_q >> 12, 16)
            radius2 = (y_i * y_i + y_q * y_q) >> 13

            # fourth power beside the error loop
            if fourth_power:
                square_i, square_q = fourth_power_terms(y_i, y_q)
                power_i += square_i
                power_q += square_q

            # error
            decision = None
            if decision_directed:
                phase = self.accumulator >> 14
                c = COS[phase]
                s = SIN[phase]
                z_i = saturate((y_i * c + y_q * s) >> 11, 16)
                z_q = saturate((y_q * c - y_i * s) >> 11, 16)
                d_i, d_q = slice_symbol(z_i, z_q, order)
                ed_i = saturate(d_i - z_i, 16)
                ed_q = saturate(d_q - z_q, 16)
                e_i = saturate((ed_i * c - ed_q * s) >> 11, 16)
                e_q = saturate((ed_q * c + ed_i * s) >> 11, 16)
                energy += (ed_i * ed_i + ed_q * ed_q) >> 13
                decision = (d_i, d_q)
            else:
                dispersion = CMA_RADIUS - radius2
                e_i = saturate((y_i * dispersion) >> 13, 16)
                e_q = saturate((y_q * dispersion) >> 13, 16)

            # tap update
            for k in range(first_tap, last_tap + 1):
                g_i = e_i * line_i[k] + e_q * line_q[k]
                g_q = e_q * line_i[k] - e_i * line_q[k]
                self.taps_i[k] = saturate(self.taps_i[k] + (g_i >> update_shift), 24)
                self.taps_q[k] = saturate(self.taps_q[k] + (g_q >> update_shift), 24)

            # carrier loop
            if decision_directed:
                error = (z_q * d_i - z_i * d_q) >> 13
                self.frequency = saturate(self.frequency + ((error << 8) >> integral_shift), 24)
                self.accumulator = (self.accumulator + self.frequency + ((error << 8) >> proportional_shift)) % (1 << 24)

            if trace and outputs < 4:
                if decision_directed:
                    trace("  output %d y (%d, %d) z (%d, %d) d (%d, %d) e (%d, %d)" % (
                        outputs, y_i, y_q, z_i, z_q, d_i, d_q, e_i, e_q))
                else:
                    trace("  output %d y (%d, %d) r2 %d e (%d, %d)" % (outputs, y_i, y_q, radius2, e_i, e_q))
            if on_output:
                on_output(radius2, decision)
            outputs += 1

        self.last_symbols = symbols
        return {"symbols": symbols, "outputs": outputs, "energy": min(energy, (1 << 32) - 1),
                "power": (power_i, power_q)}


def fourth_power_terms(y_i, y_q):
    """Returns y^4 of one output symbol as the two 32-bit parts that are summed."""
    square_i = ((y_i + y_q) * (y_i - y_q)) >> 16
    square_q = (y_i * y_q) >> 15
    return (square_i + square_q) * (square_i - square_q), 2 * square_i * square_q


def start_phase(power_i, power_q):
    """Carrier accumulator at the first decision-directed pass, from the fourth-power sums."""
    limit = (1 << 24) - 1
    x = max(-limit, min(limit, power_i >> POWER_SHIFT))
    y = max(-limit, min(limit, power_q >> POWER_SHIFT))
    angle = cordic_angle(x, y)
    return ((angle + 32768) % 65536) << 6


def centre_window(half):
    return max(0, TAPS // 2 - half), min(TAPS - 1, TAPS // 2 + half)


# ============================================================================
# Classifier
# ============================================================================

def load_weights(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "classifier_weights_pkg.sv")
    with open(path) as handle:
        text = "".join(line.split("//")[0] for line in handle)
    body = text[text.index("WEIGHT"):]
    body = body[body.index("=") + 1:body.index("};")]

    # One hex digit per bin, from bin 255 of 256-QAM down to bin 0 of 16-QAM
    digits = "".join(re.findall(r"256'h([0-9a-fA-F_]+)", body)).replace("_", "")
    if len(digits) != 5 * 256:
        raise ValueError("cannot read WEIGHT from %s" % path)
    values = [int(digit, 16) - 16 * (int(digit, 16) > 7) for digit in reversed(digits)]
    return [values[256 * order:256 * (order + 1)] for order in range(5)]


def radius_bin(radius2):
    return min(255, math.isqrt(8 * radius2))


def classify(counts, weights, annex):
    scores = []
    for order in range(5):
        total = sum(weights[order][b] * counts[b] for b in range(256))
        scores.append(signed(total, 32))
    competitors = (2, 4) if annex == ANNEX_B else range(5)
    chosen = None
    for order in competitors:
        if chosen is None or scores[order] > scores[chosen]:
            chosen = order
    return chosen, scores


# ============================================================================
# Sync detector
# ============================================================================

class SyncDetector:
    def __init__(self, order, offset_index, sync_hits):
        self.order = order
        self.sync_hits = sync_hits
        self.drop = offset_index * math.gcd(ORDER_BITS[order], 8)
        self.counters = [0] * SYNC_PHASES
        self.previous_quadrant = 0
        self.bits_seen = 0
        self.byte = 0
        self.byte_bits = 0
        self.byte_count = 0
        self.confirmed = False
        self.phase = None
        self.sync_seen = []

    def take(self, decision):
        bits, self.previous_quadrant = symbol_bits(decision[0], decision[1], self.previous_quadrant, self.order)
        for bit in bits:
            self.bits_seen += 1
            if self.bits_seen <= self.drop:
                continue
            self.byte = (self.byte << 1) | bit
            self.byte_bits += 1
            if self.byte_bits < 8:
                continue
            phase = self.byte_count % SYNC_PHASES
            if self.byte in SYNC_BYTES and not self.confirmed:
                self.sync_seen.append(self.byte_count)
                self.counters[phase] = min(self.counters[phase] + 1, 0xFFFF)
                if self.counters[phase] == self.sync_hits:
                    self.confirmed = True
                    self.phase = phase
            self.byte = 0
            self.byte_bits = 0
            self.byte_count += 1


# ============================================================================
# Acquisition
# ============================================================================

class Configuration:
    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.tap_banks = [[None] * 256 for _ in range(LANES)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in self.registers and address not in (0x000, 0x002):
            self.registers[address] = data
        elif 0x200 <= address <= 0x3FF:
            self.tap_banks[(address >> 8) - 2][address & 0xFF] = data

    def field(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)


def acquire(configuration, captures, weights=None, trace=None):
    """Runs one acquisition for the channel in CONTROL; captures[a] feeds attempt a."""
    if weights is None:
        weights = load_weights()
    registers = configuration.registers
    channel = configuration.field(ADDRESS_CONTROL, 4, 3)
    warm_start = configuration.field(ADDRESS_CONTROL, 8, 1)
    attempts_allowed = max(1, configuration.field(ADDRESS_ATTEMPTS, 0, 4))
    cma_passes = max(1, configuration.field(ADDRESS_EQ_PASSES, 0, 4))
    settling_passes = configuration.field(ADDRESS_EQ_PASSES, 4, 4)
    annex_b_passes = max(1, configuration.field(ADDRESS_EQ_PASSES, 8, 4))
    centre_passes = configuration.field(ADDRESS_EQ_PASSES, 12, 4)
    centre_half = configuration.field(ADDRESS_EQ_PASSES, 16, 4)
    gains = configuration.field(ADDRESS_EQ_GAINS, 0, 16)
    lock_limit = configuration.field(ADDRESS_LOCK_MSE, 0, 12)
    sync_hits = configuration.field(ADDRESS_SYNC_HITS, 0, 4)

    equalizer = Equalizer()
    # fields hold the latest attempt that reached their phase
    state = {"attempts": 0, "sweep": None, "order": None, "scores": None, "confirmed": False,
             "sync_offset": 0, "sync_phase": 0, "lock": False, "energy": None, "outputs": None,
             "carrier": None, "taps": None, "history": []}

    for attempt in range(attempts_allowed):
        state["attempts"] = attempt + 1
        samples = captures[attempt]
        if trace:
            trace("attempt %d" % attempt)

        equalizer.accumulator = 0
        equalizer.frequency = 0

        # rate sweep
        sweep = rate_sweep(samples, registers, trace)
        state["sweep"] = sweep
        state["confirmed"] = False
        if not sweep["signal"]:
            continue
        annex = sweep["annex"]
        pairs = interpolator_pass(samples, sweep["theta"], sweep["step"])

        # taps at the start of an attempt
        if warm_start:
            words = []
            for k in range(TAPS):
                word = configuration.tap_banks[k // TAPS_PER_LANE][32 * channel + k % TAPS_PER_LANE]
                words.append(0 if word is None else word)
            equalizer.load_words(words)
        else:
            equalizer.spike()

        # CMA passes, the last one fills the histogram
        counts = [0] * 256

        def record(radius2, decision):
            index = radius_bin(radius2)
            counts[index] = min(counts[index] + 1, 0xFFFF)

        for number in range(cma_passes):
            last = number == cma_passes - 1
            window = centre_window(centre_half) if number < centre_passes else None
            if trace:
                trace("pass cma %d%s" % (number, "" if window is None else " taps %d to %d" % window))
            result = equalizer.run_pass(pairs, gains, False, False, 0, record if last else None, trace,
                                        window=window, fourth_power=last)
            if trace:
                trace_taps(equalizer, trace)

        # carrier start from the fourth power
        phase = start_phase(*result["power"])
        if trace:
            trace("fourth power (%d, %d) start acc %d" % (result["power"][0], result["power"][1], phase))

        # classification
        order, scores = classify(counts, weights, annex)
        state["order"] = order
        state["scores"] = scores
        if trace:
            trace("classify scores %s order %d (%d-QAM)" % (scores, order, ORDER_QAM[order]))

        # decision-directed passes
        first = True
        confirmed = False
        schedule = [("settle", None)] * settling_passes
        if annex == ANNEX_B:
            schedule += [("annex_b", None)] * annex_b_passes
        else:
            groups = 8 // math.gcd(ORDER_BITS[order], 8)
            schedule += [("sync", k) for k in range(groups)]

        for kind, offset_index in schedule:
            detector = None
            if kind == "sync":
                detector = SyncDetector(order, offset_index, sync_hits)

            def take(radius2, decision, detector=detector):
                if detector is not None:
                    detector.take(decision)

            if trace:
                trace("pass dd %s%s" % (kind, "" if offset_index is None else " offset %d" % offset_index))
            result = equalizer.run_pass(pairs, gains, True, first, order, take, trace, start_phase=phase)
            first = False
            lock = result["energy"] <= lock_limit * result["outputs"]
            state["lock"] = lock
            state["energy"] = result["energy"]
            state["outputs"] = result["outputs"]
            state["carrier"] = (equalizer.frequency, equalizer.accumulator)
            if trace:
                trace("  symbols %d outputs %d energy %d lock %d freq %d acc %d" % (
                    result["symbols"], result["outputs"], result["energy"], lock,
                    equalizer.frequency, equalizer.accumulator))
                trace_taps(equalizer, trace)
            if detector is not None:
                if trace:
                    trace("  sync bytes at %s" % detector.sync_seen[:8])
                if detector.confirmed:
                    confirmed = True
                    state["sync_offset"] = offset_index
                    state["sync_phase"] = detector.phase
                    if trace:
                        trace("  confirmed phase %d offset %d" % (detector.phase, offset_index))
                    break

        if annex == ANNEX_B:
            confirmed = state["lock"]
        if not confirmed or annex == ANNEX_B:
            state["sync_offset"] = 0
            state["sync_phase"] = 0
        state["confirmed"] = confirmed
        state["history"].append({"order": order, "lock": state["lock"], "confirmed": confirmed,
                                 "energy": state["energy"], "outputs": state["outputs"]})
        if confirmed:
            break

    # converged taps go to the banks
    if state["confirmed"]:
        state["taps"] = equalizer.tap_words()
        for k, word in enumerate(state["taps"]):
            configuration.tap_banks[k // TAPS_PER_LANE][32 * channel + k % TAPS_PER_LANE] = word
    state["channel"] = channel
    return state


def trace_taps(equalizer, trace):
    words = equalizer.tap_words()
    trace("  taps " + " ".join("%08X" % word for word in words))


# ============================================================================
# Results rows and seed packet
# ============================================================================

def result_rows(state):
    """Returns (rows, masks): eight 64-bit rows and the bits that a testbench can compare."""
    rows = [0] * 8
    masks = [0] * 8
    sweep = state["sweep"]

    def put(row, low, width, value, known=True):
        field = ((1 << width) - 1) << low
        masks[row] |= field
        if known:
            rows[row] |= (unsigned(value, width) << low) & field
        else:
            masks[row] &= ~field

    put(0, 0, 1, 1)
    put(0, 2, 1, 1 if state["confirmed"] else 0)
    put(0, 19, 4, state["attempts"])

    have_sweep = sweep is not None
    if not have_sweep:
        sweep = {}
    put(0, 1, 1, 1 if sweep.get("signal") else 0)
    put(0, 3, 2, sweep.get("annex", 0), have_sweep)
    put(0, 24, 6, sweep.get("candidate", 0), have_sweep)
    put(1, 0, 24, sweep.get("increment", 0), have_sweep)
    put(1, 24, 16, sweep.get("theta", 0), have_sweep)
    put(1, 40, 19, sweep.get("step", 0), have_sweep)
    put(2, 0, 48, sweep.get("power", 0), have_sweep)

    have_order = state["order"] is not None
    put(0, 5, 3, state["order"] or 0, have_order)
    for order in range(5):
        row, low = divmod(order, 2)
        put(4 + row, 32 * low, 32, state["scores"][order] if have_order else 0, have_order)

    put(0, 8, 3, state["sync_offset"])
    put(0, 11, 8, state["sync_phase"])
    put(0, 23, 1, 1 if state["lock"] else 0)

    have_decision = state["carrier"] is not None
    frequency, accumulator = state["carrier"] if have_decision else (0, 0)
    put(3, 0, 24, frequency, have_decision)
    put(3, 24, 24, accumulator, have_decision)
    put(6, 32, 32, state["energy"] or 0, have_decision)
    put(7, 0, 16, state["outputs"] or 0, have_decision)

    # EQ_CYCLES depends on the implementation
    put(7, 16, 32, 0, False)

    # unlisted bits read 0
    for row in range(8):
        masks[row] |= ((1 << 64) - 1) & ~((1 << LISTED_WIDTH[row]) - 1)
    return rows, masks


LISTED_WIDTH = (30, 59, 48, 48, 64, 64, 64, 48)


def seed_packet(state):
    if not state["confirmed"]:
        return None
    header = (0x5 << 28) | (LANES << 24) | (state["channel"] << 21) | (state["order"] << 16)
    header |= (state["sweep"]["annex"] << 8) | TAPS
    return [header] + state["taps"]


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith(("#", "//"))]


def load_case(folder):
    configuration = Configuration()
    for text in read_hex(os.path.join(folder, "config.hex")):
        value = int(text, 16)
        configuration.write(value >> 32, value & 0xFFFFFFFF)
    captures = []
    attempt = 0
    while os.path.exists(os.path.join(folder, "samples_%d.hex" % attempt)):
        captures.append([int(text, 16) for text in read_hex(os.path.join(folder, "samples_%d.hex" % attempt))])
        attempt += 1
    return configuration, captures


def result_words(rows):
    words = []
    for row in rows:
        words += [row & 0xFFFFFFFF, row >> 32]
    return words


def describe(state):
    sweep = state["sweep"]
    text = "signal %d confirmed %d attempts %d" % (sweep["signal"], state["confirmed"], state["attempts"])
    if sweep is not None:
        text += " candidate %d annex %s" % (sweep["candidate"], ANNEX_NAMES[sweep["annex"]])
    if state["order"] is not None:
        text += " order %d-QAM" % ORDER_QAM[state["order"]]
    if state["confirmed"] and sweep["annex"] != ANNEX_B:
        text += " offset %d phase %d" % (state["sync_offset"], state["sync_phase"])
    if state["carrier"] is not None:
        text += " lock %d energy %d outputs %d" % (state["lock"], state["energy"], state["outputs"])
    return text


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on one case folder.")
    parser.add_argument("case", help="folder with config.hex and samples_<attempt>.hex")
    parser.add_argument("--trace", action="store_true", help="print intermediate values")
    arguments = parser.parse_args()

    configuration, captures = load_case(arguments.case)
    state = acquire(configuration, captures, trace=print if arguments.trace else None)
    rows, masks = result_rows(state)
    print(describe(state))
    for row in range(8):
        print("row %d  %016X  mask %016X" % (row, rows[row], masks[row]))
    seed = seed_packet(state)
    if seed:
        print("seed  " + " ".join("%08X" % word for word in seed))

    # compare with the expected files
    expected_path = os.path.join(arguments.case, "expect_results.hex")
    if not os.path.exists(expected_path):
        return 0
    expected = [int(text, 16) for text in read_hex(expected_path)]
    mask = [int(text, 16) for text in read_hex(os.path.join(arguments.case, "expect_mask.hex"))]
    words = result_words(rows)
    failures = 0
    for index in range(16):
        if (words[index] ^ expected[index]) & mask[index]:
            print("mismatch word %d: model %08X expected %08X mask %08X" % (index, words[index], expected[index], mask[index]))
            failures += 1
    print("%s: %s" % (arguments.case, "matches expect_results.hex" if failures == 0 else "%d mismatches" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
