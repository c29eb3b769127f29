# ===========================================================================
# swell_model.py
# Bit-exact reference model of the Swell-Demod datapath
# ===========================================================================

import math

import numpy as np

SYNC = 0x800800

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

FLAG_LEVEL = 8192
WORD_MIN = -32768
WORD_MAX = 32767
GUARD_MIN = -65536
GUARD_MAX = 65535


# ---------------------------------------------------------------------------
# Basic arithmetic
# ---------------------------------------------------------------------------

def _round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def trig_table():
    cos_table = []
    sin_table = []
    for k in range(512):
        angle = 2.0 * math.pi * k / 512.0
        cos_table.append(_round_half_away(16384.0 * math.cos(angle)))
        sin_table.append(_round_half_away(16384.0 * math.sin(angle)))
    return cos_table, sin_table


COS, SIN = trig_table()
_COS_ARRAY = np.array(COS, dtype=np.int64)
_SIN_ARRAY = np.array(SIN, dtype=np.int64)


def rev(x, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (x & 1)
        x >>= 1
    return result


def cmul(z, c, s):
    zr, zi = z
    return ((zr * c - zi * s) >> 14, (zr * s + zi * c) >> 14)


def mag(re, im):
    a = abs(re)
    b = abs(im)
    hi = max(a, b)
    lo = min(a, b)
    return hi + (lo >> 2) + (lo >> 3)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ---------------------------------------------------------------------------
# Dechirp
# ---------------------------------------------------------------------------

def phase_index(n, sf):
    size = 1 << sf
    return ((n * n - n * size) % (2 * size)) * 512 // (2 * size)


def dechirp(x, n, sf, down):
    k = phase_index(n, sf)
    if down:
        return cmul(x, COS[k], SIN[k])
    return cmul(x, COS[k], -SIN[k])


def _phase_index_array(sf):
    size = 1 << sf
    n = np.arange(size, dtype=np.int64)
    return ((n * n - n * size) % (2 * size)) * 512 // (2 * size)


def _cmul_array(zr, zi, c, s):
    return (zr * c - zi * s) >> 14, (zr * s + zi * c) >> 14


# ---------------------------------------------------------------------------
# Lane transform
# ---------------------------------------------------------------------------

def _twiddle_index(block, s):
    return rev(block, s) * 512 // (1 << (s + 1))


def lane_transform(samples, sf, down, scaling="normal"):
    """Dechirp and transform one symbol as the lane does.

    scaling="none" turns block scaling off. It exists only to show that
    the saturation check can fail.
    """
    size = 1 << sf
    if len(samples) != size:
        raise ValueError("expected %d samples, got %d" % (size, len(samples)))
    re = np.array([int(sample[0]) for sample in samples], dtype=np.int64)
    im = np.array([int(sample[1]) for sample in samples], dtype=np.int64)

    k = _phase_index_array(sf)
    if down:
        re, im = _cmul_array(re, im, _COS_ARRAY[k], _SIN_ARRAY[k])
    else:
        re, im = _cmul_array(re, im, _COS_ARRAY[k], -_SIN_ARRAY[k])

    flags = []
    shifts = []
    largest = []
    saturated = False
    for s in range(sf):
        span = size >> (s + 1)
        blocks = 1 << s
        block = np.repeat(np.arange(blocks, dtype=np.int64), span)
        offset_a = 2 * span * block + np.tile(np.arange(span, dtype=np.int64), blocks)
        offset_b = offset_a + span

        ar = re[offset_a]
        ai = im[offset_a]
        br = re[offset_b]
        bi = im[offset_b]
        if s == 0:
            tr, ti = br, bi
        else:
            twiddle = np.array([_twiddle_index(b, s) for b in range(blocks)], dtype=np.int64)
            twiddle = np.repeat(twiddle, span)
            tr, ti = _cmul_array(br, bi, _COS_ARRAY[twiddle], -_SIN_ARRAY[twiddle])

        if scaling == "normal":
            shift = flags[s - 1] if s >= 1 else 0
        elif scaling == "none":
            shift = 0
        else:
            raise ValueError("unknown scaling " + repr(scaling))
        shifts.append(shift)

        sums = [ar + tr, ai + ti, ar - tr, ai - ti]
        outs = []
        for value in sums:
            if value.min() < GUARD_MIN or value.max() > GUARD_MAX:
                saturated = True
            value = value >> shift
            if value.min() < WORD_MIN or value.max() > WORD_MAX:
                saturated = True
            outs.append(np.clip(value, WORD_MIN, WORD_MAX))

        new_re = np.empty_like(re)
        new_im = np.empty_like(im)
        new_re[offset_a] = outs[0]
        new_im[offset_a] = outs[1]
        new_re[offset_b] = outs[2]
        new_im[offset_b] = outs[3]
        re = new_re
        im = new_im

        peak = max(int(np.abs(re).max()), int(np.abs(im).max()))
        largest.append(peak)
        flags.append(1 if peak >= FLAG_LEVEL else 0)

    words = [(int(r), int(i)) for r, i in zip(re, im)]
    pk = [(rev(offset, sf), mag(r, i)) for offset, (r, i) in enumerate(words)]
    best_bin, best_mag = pk[0]
    for bin_number, magnitude in pk[1:]:
        if magnitude > best_mag or (magnitude == best_mag and bin_number < best_bin):
            best_bin, best_mag = bin_number, magnitude
    return dict(words=words, exp=sum(shifts), pk=pk, peak=(best_bin, best_mag),
                sat=saturated, shifts=shifts, flags=flags, largest=largest)


def read_order(sf, s):
    """Store offsets in the order the lane reads them in pass s."""
    size = 1 << sf
    span = size >> (s + 1)
    if span < 8:
        return list(range(size))
    order = []
    for block in range(1 << s):
        for group in range(span // 8):
            base = 2 * span * block + 8 * group
            order.extend(base + j for j in range(8))
            order.extend(base + span + j for j in range(8))
    return order


# ---------------------------------------------------------------------------
# Refinement
# ---------------------------------------------------------------------------

def cordic_phase(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    return ((z + 128) >> 8) % 256


def refine_symbol(words, sf, k0):
    size = 1 << sf
    bins = [(k0 - 1) % size, k0 % size, (k0 + 1) % size]
    values = [words[rev(b, sf)] for b in bins]
    mm, m0, mp = [mag(r, i) for r, i in values]
    if mp > mm and m0 + mp > 0:
        d = (256 * mp) // (m0 + mp)
    elif mm > mp and m0 + mm > 0:
        d = -((256 * mm) // (m0 + mm))
    else:
        d = 0
    position = (256 * k0 + d) % (256 * size)
    x, y = values[1]
    return dict(P=position, m0=m0, phase=cordic_phase(x, y), d=d)


def wrap(value, sf):
    half = 128 << sf
    return ((value + half) % (2 * half)) - half


def combine(P_list, sf):
    modulus = 256 << sf
    p = P_list
    up = (p[2] + ((wrap(p[3] - p[2], sf) + wrap(p[4] - p[2], sf) + wrap(p[5] - p[2], sf)) >> 2)) % modulus
    down = (p[6] + (wrap(p[7] - p[6], sf) >> 1)) % modulus
    f = wrap(up + down, sf) >> 1
    t = (down - f) % modulus
    return t, f


# ---------------------------------------------------------------------------
# Records and result frames
# ---------------------------------------------------------------------------

def record_words(channel, sf, pps_seq, coarse_time, since_pps, est_symbol2, t, f, incomplete):
    """est_symbol2 holds phase, m0 and exp of symbol 2."""
    word0 = ((channel & 0xF) << 28) | ((sf & 0xF) << 24) | ((pps_seq & 0xFF) << 16)
    word1 = since_pps & 0xFFFFFFFF
    if incomplete:
        return [word0, word1, 1 << 7, 0]
    word0 |= ((coarse_time & 0xFF) << 8) | (est_symbol2["phase"] & 0xFF)
    word2 = ((t & 0xFFFFFF) << 8) | (est_symbol2["exp"] & 0xF)
    word3 = ((f & 0xFFFFFF) << 8) | ((est_symbol2["m0"] >> 8) & 0xFF)
    return [word0, word1, word2, word3]


def check_byte(data):
    result = 0
    for byte in data:
        result ^= byte
    return result


def record_frame(words):
    body = []
    for word in words:
        body.extend((word >> shift) & 0xFF for shift in (24, 16, 8, 0))
    return [0xA5] + body + [check_byte(body)]


def readback_frame(addr, data):
    body = [addr & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
    return [0x5A] + body + [check_byte(body)]


# ---------------------------------------------------------------------------
# Sample bus words
# ---------------------------------------------------------------------------

def sample_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def header_words(channel, sf, coarse_time):
    words = [
        (0xC5 << 16) | ((channel & 0xF) << 12) | ((sf & 0xF) << 8) | ((coarse_time >> 32) & 0xFF),
        (coarse_time >> 8) & 0xFFFFFF,
        (coarse_time & 0xFF) << 16,
    ]
    return words + [SYNC] * 13


def symbol_start_word(index):
    return (0x5A << 16) | (index & 0x7)


def config_words(write, addr, data):
    return [(0x3C << 16) | ((1 if write else 0) << 15) | ((addr & 0x7F) << 8), data & 0xFFFF]


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

def chirp(sf, down, delay, cfo, amplitude, noise=0, seed=0, phase=0.0):
    """LoRa chirp delayed by delay samples, cfo bins off, phase in turns."""
    size = 1 << sf
    n = np.arange(size, dtype=np.float64)
    u = n - delay
    turns = u * u / (2.0 * size) - u / 2.0
    if down:
        turns = -turns
    turns = turns + cfo * n / size + phase
    turns = np.mod(turns, 1.0)
    re = amplitude * np.cos(2.0 * np.pi * turns)
    im = amplitude * np.sin(2.0 * np.pi * turns)
    if noise:
        rng = np.random.RandomState(seed)
        re = re + noise * rng.standard_normal(size)
        im = im + noise * rng.standard_normal(size)
    re = np.clip(np.floor(re + 0.5), -2048, 2047).astype(np.int64)
    im = np.clip(np.floor(im + 0.5), -2048, 2047).astype(np.int64)
    return [(int(r), int(i)) for r, i in zip(re, im)]


def process_symbols(symbols, sf):
    """Lane transform and refinement of the eight symbols of a capture."""
    results = []
    for index, samples in enumerate(symbols):
        lane = lane_transform(samples, sf, index >= 6)
        estimate = refine_symbol(lane["words"], sf, lane["peak"][0])
        estimate["exp"] = lane["exp"]
        estimate["peak"] = lane["peak"]
        estimate["sat"] = lane["sat"]
        results.append(estimate)
    return results


def capture_record(channel, sf, coarse_time, symbols, pps_seq=0, since_pps=0):
    estimates = process_symbols(symbols, sf)
    t, f = combine([e["P"] for e in estimates], sf)
    symbol2 = estimates[2]
    words = record_words(channel, sf, pps_seq, coarse_time, since_pps, symbol2, t, f, False)
    return dict(estimates=estimates, t=t, f=f, phase=symbol2["phase"],
                quality=(symbol2["m0"] >> 8) & 0xFF, exp=symbol2["exp"], record=words)


def capture(channel, sf, coarse_time, delay, cfo, amplitude, noise, seed):
    """Eight preamble symbols (0 to 5 up, 6 and 7 down) and their record."""
    size = 1 << sf
    rng = np.random.RandomState(seed)
    start_phase = rng.uniform(0.0, 1.0)
    symbol_seeds = rng.randint(0, 2 ** 31 - 1, size=8)
    symbols = []
    for index in range(8):
        symbols.append(chirp(sf, index >= 6, delay, cfo, amplitude, noise,
                             int(symbol_seeds[index]), start_phase + cfo * index))
    result = capture_record(channel, sf, coarse_time, symbols)
    result.update(channel=channel, sf=sf, coarse_time=coarse_time, delay=delay,
                  cfo=cfo, symbols=symbols, size=size)
    return result


def capture_bus_words(result):
    words = header_words(result["channel"], result["sf"], result["coarse_time"])
    for index, samples in enumerate(result["symbols"]):
        words.append(symbol_start_word(index))
        words.extend(sample_word(i, q) for i, q in samples)
    return words
