# ===========================================================================
# test_model.py
# Self-check of the reference model
# ===========================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swell_model as model


def random_samples(sf, seed, limit=2048):
    rng = np.random.RandomState(seed)
    values = rng.randint(-limit, limit, size=(1 << sf, 2))
    return [(int(i), int(q)) for i, q in values]


def natural_order(result, sf):
    size = 1 << sf
    spectrum = np.zeros(size, dtype=complex)
    for offset, (re, im) in enumerate(result["words"]):
        spectrum[model.rev(offset, sf)] = complex(re, im) * 2.0 ** result["exp"]
    return spectrum


def float_transform(values, sf):
    # Same butterflies and table angles as the lane, in floating point.
    size = 1 << sf
    data = np.array(values, dtype=complex)
    for s in range(sf):
        span = size >> (s + 1)
        for block in range(1 << s):
            k = model.rev(block, s) * 512 // (1 << (s + 1)) if s else 0
            twiddle = np.exp(-2j * np.pi * k / 512.0)
            low = 2 * span * block
            a = data[low:low + span].copy()
            b = data[low + span:low + 2 * span] * twiddle
            data[low:low + span] = a + b
            data[low + span:low + 2 * span] = a - b
    spectrum = np.zeros(size, dtype=complex)
    for offset in range(size):
        spectrum[model.rev(offset, sf)] = data[offset]
    return spectrum


def saturation_problems(result):
    problems = []
    if result["sat"]:
        problems.append("a pass saturated")
    if max(result["largest"]) >= 23171:
        problems.append("stored component %d reaches 23171" % max(result["largest"]))
    for s, (flag, largest) in enumerate(zip(result["flags"], result["largest"])):
        if flag != (largest >= model.FLAG_LEVEL):
            problems.append("pass %d flag %d with largest %d" % (s, flag, largest))
    return problems


# ---------------------------------------------------------------------------
# Tables and primitives
# ---------------------------------------------------------------------------

def test_tables():
    cos_table, sin_table = model.trig_table()
    assert len(cos_table) == 512 and len(sin_table) == 512
    assert cos_table[0] == 16384 and sin_table[0] == 0
    assert cos_table[64] == 11585 and sin_table[64] == 11585
    assert cos_table[128] == 0 and sin_table[128] == 16384
    assert cos_table[256] == -16384 and sin_table[384] == -16384
    assert max(abs(v) for v in cos_table + sin_table) == 16384
    assert [model.phase_index(n, 7) for n in range(128)] == \
        [2 * ((n * n - 128 * n) % 256) for n in range(128)]
    assert model.rev(1, 7) == 64 and model.rev(0b1101, 4) == 0b1011
    assert model.mag(-100, 40) == 100 + 10 + 5
    assert model.mag(-32768, -32768) == 32768 + 8192 + 4096


def test_cordic():
    rng = np.random.RandomState(5)
    worst = 0.0
    for _ in range(2000):
        x, y = (int(v) for v in rng.randint(-32768, 32768, size=2))
        if abs(x) + abs(y) < 64:
            continue
        expected = (math.atan2(y, x) / (2 * math.pi)) * 256.0
        error = (model.cordic_phase(x, y) - expected + 128.0) % 256.0 - 128.0
        worst = max(worst, abs(error))
    print("CORDIC phase: worst error %.3f of 1/256 turn over 2000 vectors" % worst)
    assert worst <= 0.6


# ---------------------------------------------------------------------------
# Transform
# ---------------------------------------------------------------------------

def test_scalar_dechirp_matches_lane():
    sf = 8
    samples = random_samples(sf, 11)
    for down in (0, 1):
        dechirped = [model.dechirp(x, n, sf, down) for n, x in enumerate(samples)]
        reference = float_transform([complex(r, i) for r, i in dechirped], sf)
        result = model.lane_transform(samples, sf, down)
        error = np.abs(natural_order(result, sf) - reference).max() / 2 ** result["exp"]
        assert error < 24, error


def literal_transform(samples, sf, down):
    # One butterfly at a time, as written in the specification.
    size = 1 << sf
    cos_table, sin_table = model.trig_table()
    data = [model.dechirp(x, n, sf, down) for n, x in enumerate(samples)]
    flag = 0
    exponent = 0
    for s in range(sf):
        span = size >> (s + 1)
        shift = flag if s else 0
        exponent += shift
        flag = 0
        for block in range(1 << s):
            k = model.rev(block, s) * 512 // (1 << (s + 1))
            for i in range(span):
                a = data[2 * span * block + i]
                b = data[2 * span * block + i + span]
                t = b if s == 0 else model.cmul(b, cos_table[k], -sin_table[k])
                low = ((a[0] + t[0]) >> shift, (a[1] + t[1]) >> shift)
                high = ((a[0] - t[0]) >> shift, (a[1] - t[1]) >> shift)
                for value in low + high:
                    assert -32768 <= value <= 32767
                    if value >= 8192 or value <= -8192:
                        flag = 1
                data[2 * span * block + i] = low
                data[2 * span * block + i + span] = high
    return data, exponent


def test_lane_matches_literal_loops():
    for sf, down, samples in ((7, 0, random_samples(7, 31)),
                              (8, 1, model.chirp(8, 1, 40.5, 11.2, 2047)),
                              (9, 0, model.chirp(9, 0, 0.0, 255, 2047))):
        result = model.lane_transform(samples, sf, down)
        words, exponent = literal_transform(samples, sf, down)
        assert result["words"] == words and result["exp"] == exponent


def check_fft_against_numpy(sf, seed):
    samples = random_samples(sf, seed)
    result = model.lane_transform(samples, sf, 0)
    dechirped = [complex(*model.dechirp(x, n, sf, 0)) for n, x in enumerate(samples)]
    lane = natural_order(result, sf)
    reference = np.fft.fft(np.array(dechirped))
    same_angles = float_transform(dechirped, sf)
    lsb = 2.0 ** result["exp"]
    signal = np.sqrt(np.mean(np.abs(reference) ** 2))
    rms_numpy = np.sqrt(np.mean(np.abs(lane - reference) ** 2))
    rms_angles = np.sqrt(np.mean(np.abs(lane - same_angles) ** 2)) / lsb
    max_angles = np.abs(lane - same_angles).max() / lsb
    print("SF%d random: exp %d, error against numpy %.2e of rms, against the table"
          " angles %.2f LSB rms, %.2f LSB max" % (sf, result["exp"], rms_numpy / signal,
                                                  rms_angles, max_angles))
    assert not result["sat"]
    return rms_numpy / signal, rms_angles, max_angles


def test_fft_sf7():
    relative, rms_lsb, max_lsb = check_fft_against_numpy(7, 21)
    assert relative < 1e-3
    assert rms_lsb < 4.0 and max_lsb < 16.0


def test_fft_sf10():
    # Pass 9 needs angles of 1/1024 turn and takes the lower table angle.
    relative, rms_lsb, max_lsb = check_fft_against_numpy(10, 22)
    assert relative < 5e-3
    assert rms_lsb < 6.0 and max_lsb < 48.0


def test_tone_fraction():
    samples = model.chirp(7, 0, 0.0, 31.3, 1500)
    result = model.lane_transform(samples, 7, 0)
    estimate = model.refine_symbol(result["words"], 7, result["peak"][0])
    error = estimate["P"] - 31.3 * 256
    print("SF7 tone at bin 31.3: peak bin %d, P %d against %.1f, error %.2f/256 bin"
          % (result["peak"][0], estimate["P"], 31.3 * 256, error))
    assert result["peak"][0] == 31
    assert abs(error) <= 2.0

    worst = 0.0
    for tenth in range(10):
        position = 31 + tenth / 10.0
        result = model.lane_transform(model.chirp(7, 0, 0.0, position, 1500), 7, 0)
        estimate = model.refine_symbol(result["words"], 7, result["peak"][0])
        worst = max(worst, abs(estimate["P"] - position * 256))
    print("SF7 tones at bins 31.0 to 31.9: worst error %.2f/256 bin" % worst)
    assert worst <= 4.0


def test_peak_directions():
    for sf, delay, cfo in ((7, 10, 5), (7, 74, -29), (9, 300, 17), (12, 1234, -700)):
        size = 1 << sf
        up = model.lane_transform(model.chirp(sf, 0, delay, cfo, 1500), sf, 0)
        down = model.lane_transform(model.chirp(sf, 1, delay, cfo, 1500), sf, 1)
        assert up["peak"][0] == (cfo - delay) % size, (sf, up["peak"])
        assert down["peak"][0] == (cfo + delay) % size, (sf, down["peak"])


def check_combination(delay, cfo):
    result = model.capture(3, 7, 0x12345678AB, delay, cfo, 1500, 2.0, 77)
    t_error = (result["t"] - delay * 256 + 128 * 128) % (256 * 128) - 128 * 128
    f_error = result["f"] - cfo * 256
    print("SF7 delay %d cfo %d: t %d (error %d/256), f %d (error %d/256)"
          % (delay, cfo, result["t"], t_error, result["f"], f_error))
    assert abs(t_error) <= 0.2 * 256 and abs(f_error) <= 0.2 * 256


def test_combination_10_5():
    check_combination(10, 5)


def test_combination_74_minus_29():
    check_combination(74, -29)


def test_combination_fractional():
    worst = 0
    rng = np.random.RandomState(8)
    for _ in range(12):
        delay = rng.uniform(0, 512)
        cfo = rng.uniform(-120, 120)
        result = model.capture(1, 9, 0, delay, cfo, 1500, 2.0, int(rng.randint(1 << 30)))
        t_error = (result["t"] - delay * 256 + 128 * 512) % (256 * 512) - 128 * 512
        worst = max(worst, abs(t_error), abs(result["f"] - cfo * 256))
    print("SF9 fractional delays and offsets: worst error %.1f/256" % worst)
    assert worst <= 0.2 * 256


# ---------------------------------------------------------------------------
# Block scaling
# ---------------------------------------------------------------------------

def test_full_scale_never_saturates():
    largest = 0
    for sf in range(7, 13):
        size = 1 << sf
        cases = []
        for position in (size // 2 - 1, size // 4 - 1, size // 4 + 0.3, 0):
            cases.append(model.chirp(sf, 0, 0.0, position, 2047))
            cases.append(model.chirp(sf, 0, 0.0, position, 2896, phase=0.125))
        cases.append(random_samples(sf, 40 + sf))
        for samples in cases:
            result = model.lane_transform(samples, sf, 0)
            assert saturation_problems(result) == [], saturation_problems(result)
            largest = max(largest, max(result["largest"]))
    print("full-scale tones, SF7 to SF12: no saturation, largest component %d" % largest)


def test_saturation_check_can_fail():
    samples = model.chirp(7, 0, 0.0, 63, 2047)
    scaled = model.lane_transform(samples, 7, 0)
    unscaled = model.lane_transform(samples, 7, 0, scaling="none")
    print("SF7 full-scale tone: flags %s, exp %d; without shifts: %s"
          % (scaled["flags"], scaled["exp"], saturation_problems(unscaled)))
    assert saturation_problems(scaled) == []
    assert scaled["exp"] > 0
    assert unscaled["sat"]
    assert saturation_problems(unscaled) != []


# ---------------------------------------------------------------------------
# Records and frames
# ---------------------------------------------------------------------------

def test_record_and_frames():
    estimate = dict(phase=0x9C, m0=0xBEEF, exp=5)
    words = model.record_words(0xA, 9, 0x12, 0x3456789ABC, 0x01020304, estimate,
                               0x01F3A, -300, False)
    assert words == [0xA912BC9C, 0x01020304, 0x01F3A05, 0xFFFED4BE]
    frame = model.record_frame(words)
    assert len(frame) == 18 and frame[0] == 0xA5
    check = 0
    for byte in frame[1:17]:
        check ^= byte
    assert frame[17] == check
    assert frame[1:5] == [0xA9, 0x12, 0xBC, 0x9C]
    assert model.readback_frame(0x00, 0x5D10) == [0x5A, 0x00, 0x5D, 0x10, 0x4D]
    incomplete = model.record_words(2, 12, 7, 0xFF, 99, estimate, 5, 5, True)
    assert incomplete == [0x2C070000, 99, 0x80, 0]


def test_bus_words():
    header = model.header_words(5, 10, 0xAB12345678)
    assert header[:3] == [0xC55AAB, 0x123456, 0x780000]
    assert header[3:] == [model.SYNC] * 13
    assert model.symbol_start_word(6) == 0x5A0006
    assert model.config_words(1, 0x07, 0xBEEF) == [0x3C8700, 0xBEEF]
    assert model.sample_word(-1, -2048) == 0xFFF800


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
