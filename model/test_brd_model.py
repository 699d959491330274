# Snohomish-BRD reference model self-check

import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import brd_model as model

tally = {"passed": 0, "failed": 0}
ENTRY = model.make_entry(freq=-700, phase=0x1234, tau=300, rate=120, gain=200)
CONFIG = model.CONFIG_RESET


def check(name, condition, detail=""):
    tally["passed" if condition else "failed"] += 1
    print(f"  {'pass' if condition else 'FAIL'} {name}" + ("" if condition else f" ({detail})"))


def angle_error(measured, expected, turn):
    return (measured - expected + turn / 2) % turn - turn / 2


# stimulus
def random_samples(seed, amplitude=12000):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(model.SAMPLES)]


def descriptor(carrier, slot, terminal=7, modulation=0, cw_slot=0, last=0, offset=0, reserved=0):
    return model.make_descriptor(carrier, slot, terminal, modulation, cw_slot, last, offset, reserved)


def fresh_model(entries=None):
    brd = model.BrdModel()
    for terminal in range(model.TERMINALS):
        brd.state_table[terminal] = ENTRY
    for terminal, entry in (entries or {}).items():
        brd.state_table[terminal] = entry
    return brd


# expected codeword from contributions in descriptor order
def expected_words(contributions):
    positions = [0] * 2688
    for offset, llrs in contributions:
        for index, llr in enumerate(llrs):
            positions[offset + index] = max(-31, min(31, positions[offset + index] + llr))
    words = []
    for word in range(64):
        value = 0
        for field in range(42):
            value += ((positions[42 * word + field] + 64) % 64) * 2 ** (6 * field)
        words.append(value)
    return words


def demodulate(samples, entry, modulation):
    return model.demod_segment(samples, entry, modulation, CONFIG)


def test_sine_table():
    expected = {0: (8191, 0), 256: (0, 8191), 512: (-8191, 0), 768: (0, -8191)}
    for address, values in expected.items():
        check(f"sincos({address})", model.sincos(address) == values, model.sincos(address))
    check("table within 14 bits",
          all(-8192 <= value < 8192 for a in range(1024) for value in model.sincos(a)))
    check("sincos(128) is 45 degrees", model.sincos(128) == (5792, 5792), model.sincos(128))


def test_arctangent_table():
    expected = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    check("arctangent table", model.ARCTANGENT == expected, model.ARCTANGENT)


def test_cordic():
    for degrees in (0, 10, 30, 45, 89, 90, 91, 135, 179, 180, 181, 225, 270, 300, 315, 359):
        ci = round(1_000_000 * math.cos(math.radians(degrees)))
        cq = round(1_000_000 * math.sin(math.radians(degrees)))
        theta = model.cordic_angle(ci, cq)
        error = angle_error(theta, degrees / 360 * 65536, 65536)
        check(f"CORDIC angle {degrees} degrees", abs(error) <= 4, f"theta {theta}, error {error:.1f}")

    for degrees in (0, 37, 100, 200, 333):
        turn = math.radians(degrees)
        z = []
        for k in range(model.SYMBOLS):
            pi, pq = model.pilot_symbol(k % model.PILOTS)
            real = 5000 * (pi * math.cos(turn) - pq * math.sin(turn))
            imaginary = 5000 * (pi * math.sin(turn) + pq * math.cos(turn))
            z.append((round(real), round(imaginary)))
        theta = model.pilot_theta(z)
        error = angle_error(theta, degrees / 360 * 65536, 65536)
        check(f"pilot angle {degrees} degrees", abs(error) <= 4, f"theta {theta}, error {error:.1f}")

    check("CORDIC rounds the unit vector", model.cordic_angle(1, 0) == 8509, model.cordic_angle(1, 0))
    check("CORDIC half turn start", model.cordic_angle(-1, 0) == 41277, model.cordic_angle(-1, 0))


def test_pilot_pattern():
    expected = [(-1, -1), (-1, -1), (1, 1), (1, -1), (1, -1), (-1, 1)]
    found = [model.pilot_symbol(k) for k in range(6)]
    check("pilots 0 to 5 from the pattern's low bits", found == expected, found)
    check("pilot 31 from the pattern's top bits", model.pilot_symbol(31) == (1, -1), model.pilot_symbol(31))


def test_interpolate_constant():
    y = [(1234, -567)] * model.SAMPLES
    for tau, rate in ((0, 0), (517, 77), (1023, 255), (1536, 3), (2047, 0)):
        z = model.interpolate(y, tau, rate)
        check(f"constant through tau {tau} rate {rate}", z == [(1234, -567)] * 256, z[:3])


def test_interpolate_ramp():
    y = [(5 * n, -3 * n) for n in range(model.SAMPLES)]
    z = model.interpolate(y, 0, 0)
    check("ramp at mu 0 takes y[2k]", z == [y[2 * k] for k in range(256)], z[:4])

    tau, rate = 300, 200
    z = model.interpolate(y, tau, rate)
    mismatches = 0
    for k in range(256):
        position = (tau + k * (2048 - rate)) / 1024
        if 1 <= int(position) <= 509:
            expected = (math.floor(5 * position + 0.5), math.floor(-3 * position + 0.5))
            mismatches += z[k] != expected
    check("ramp between samples rounds half up", mismatches == 0, f"{mismatches} symbols differ")


def test_interpolate_edges():
    y = [(1000 + 5 * n, 2000 - 3 * n) for n in range(model.SAMPLES)]
    z = model.interpolate(y, 512, 0)
    taps = (y[0], y[0], y[1], y[2])
    expected = tuple(model.farrow(*(tap[part] for tap in taps), 512) for part in (0, 1))
    check("first window clamps to y[0]", z[0] == expected, (z[0], expected))

    z = model.interpolate(y, 1023, 0)
    taps = (y[509], y[510], y[511], y[511])
    expected = tuple(model.farrow(*(tap[part] for tap in taps), 1023) for part in (0, 1))
    check("last window clamps to y[511]", z[255] == expected, (z[255], expected))

    z = model.interpolate(y, 2047, 0)
    taps = (y[510], y[511], y[511], y[511])
    expected = tuple(model.farrow(*(tap[part] for tap in taps), 1023) for part in (0, 1))
    check("symbol 255 on sample 511 clamps two taps", z[255] == expected, (z[255], expected))
    taps = (y[508], y[509], y[510], y[511])
    expected = tuple(model.farrow(*(tap[part] for tap in taps), 1023) for part in (0, 1))
    check("symbol 254 on sample 509 needs no clamp", z[254] == expected, (z[254], expected))


# A burst whose symbols lie at 1.5 + 2k samples is sampled on its symbols only with tau 1.5
def test_interpolate_late_burst():
    symbols = [(1 - 2 * (k * 7 % 3 == 0), 1 - 2 * (k * 5 % 4 < 2)) for k in range(256)]

    def pulse(t):
        return max(0.0, 1.0 - abs(t))

    y = []
    for n in range(model.SAMPLES):
        value = [sum(symbol[part] * pulse((n - 1.5 - 2 * k) / 2) for k, symbol in enumerate(symbols))
                 for part in (0, 1)]
        y.append(tuple(int(round(8000 * v)) for v in value))
    def decided(tau):
        return sum((zi > 0) == (si > 0) and (zq > 0) == (sq > 0) and min(abs(zi), abs(zq)) > 5000
                   for (zi, zq), (si, sq) in zip(model.interpolate(y, tau, 0), symbols))

    # Symbol 255 lies at 511.5, past the last sample, where the taps repeat it
    right = decided(1536)
    check("tau of 1.5 samples decides symbols 0 to 254", right >= 255, f"{right} of 256")
    best = max(decided(tau) for tau in range(0, 1024, 16))
    check("no tau below 1 sample decides half of them", best < 128, f"{best} of 256 at best")


def test_interpolate_parabola():
    y = [(min((n - 256) ** 2, 32767), 0) for n in range(model.SAMPLES)]
    z = model.interpolate(y, 700, 150)
    worst = 0
    for k in range(256):
        t = 700 + k * (2048 - 150)
        m, mu = t >> 10, (t % 1024) / 1024
        if 80 <= m <= 430:
            p = m - 256
            worst = max(worst, abs(z[k][0] - (p * p + (2 * p - 1) * mu + 2 * mu * mu)))
    check("parabola follows the alpha one half curve", worst <= 1, f"largest error {worst:.2f}")

    y = [(0, 0)] * model.SAMPLES
    y[201] = (7, 0)
    z = model.interpolate(y, 512, 0)
    check("impulse half-way value rounds u", z[100] == (5, 0), z[100])


def test_derotate_tone():
    for freq, phase in ((3000, 0x2345), (-45678, 0xF00D), (131071, 0)):
        entry = model.make_entry(freq, phase, 0, 0, 0)
        acc = phase * 256
        samples = []
        for _ in range(model.SAMPLES):
            turn = 2 * math.pi * acc / 2 ** 24
            samples.append((round(12000 * math.cos(turn)), round(12000 * math.sin(turn))))
            acc = (acc + freq) % 2 ** 24
        y, acc_512 = model.derotate(samples, entry)
        errors = [math.atan2(yq, yi) / (2 * math.pi) for yi, yq in y]
        spread = max(abs(error) for error in errors)
        check(f"tone freq {freq} derotates to constant phase", spread <= 1 / 2048 + 1e-4,
              f"largest phase {spread:.5f} turn")
        check(f"acc_512 for freq {freq}", acc_512 == (phase * 256 + 512 * freq) % 2 ** 24, acc_512)

    entry = model.make_entry(0, 0x4000, 0, 0, 0)
    y, _ = model.derotate([(8192, 0)] * model.SAMPLES, entry)
    check("quarter turn derotation", set(y) == {(0, -8191)}, y[0])
    y, _ = model.derotate([(3, -3)] * model.SAMPLES, model.make_entry(0, 0, 0, 0, 0))
    check("derotator rounds half up", set(y) == {(3, -3)}, y[0])


def test_rotate():
    check("rotate quarter turn", model.rotate([(8192, 0)], 0x4000) == [(0, -8191)])
    check("rotate address rounds down below 32", model.rotate([(8192, 0)], 31) == [(8191, 0)])
    check("rotate address rounds up at 32",
          model.rotate([(8192, 0)], 32) == [(8191, -50)], model.rotate([(8192, 0)], 32))
    check("rotate saturates", model.rotate([(-32768, -32768)], 0x2000) == [(-32768, 0)],
          model.rotate([(-32768, -32768)], 0x2000))


def test_demap_qpsk():
    for label in range(4):
        point = (-8000 if label & 1 else 8000, -8000 if label & 2 else 8000)
        llrs = model.demap([point], model.QPSK, 100)
        signs = [llr < 0 for llr in llrs]
        check(f"QPSK label {label} signs", signs == [bool(label & 1), bool(label & 2)], llrs)
    check("QPSK rounding", model.demap([(1000, -2000)], model.QPSK, 128) == [2, -4],
          model.demap([(1000, -2000)], model.QPSK, 128))


def test_demap_8psk():
    for m in range(8):
        label = m ^ (m >> 1)
        point = (round(10000 * math.cos(math.radians(45 * m))),
                 round(10000 * math.sin(math.radians(45 * m))))
        llrs = model.demap([point], model.PSK8, 64)
        signs = [llr < 0 for llr in llrs]
        expected = [bool(label >> bit & 1) for bit in range(3)]
        check(f"8PSK point {m} label {label:03b} signs", signs == expected and 0 not in llrs, llrs)
    check("8PSK metrics of (1, 0)", model.psk8_metrics(1, 0) == [0, 1, 0], model.psk8_metrics(1, 0))
    check("8PSK metrics of (100, 37)", model.psk8_metrics(100, 37) == [3, 63, 55],
          model.psk8_metrics(100, 37))
    check("8PSK metrics on the real axis", model.demap([(10000, 0)], model.PSK8, 255) == [11, 31, 11],
          model.demap([(10000, 0)], model.PSK8, 255))


def burst(bits_per_symbol, labels, freq, phase, turn, amplitude=10000):
    points = []
    for k in range(32):
        pi = 1 - 2 * (0x9A3C_E15B_7204_D68F >> (2 * k) & 1)
        pq = 1 - 2 * (0x9A3C_E15B_7204_D68F >> (2 * k + 1) & 1)
        points.append(complex(pi, pq) / math.sqrt(2))
    for label in labels:
        if bits_per_symbol == 2:
            points.append(complex(1 - 2 * (label & 1), 1 - 2 * (label >> 1)) / math.sqrt(2))
        else:
            m = [0, 1, 3, 2, 7, 6, 4, 5][label]
            points.append(complex(math.cos(math.pi * m / 4), math.sin(math.pi * m / 4)))
    acc = phase * 256
    samples = []
    for n in range(model.SAMPLES):
        value = amplitude * points[n // 2] * complex(math.cos(turn), math.sin(turn))
        value *= complex(math.cos(2 * math.pi * acc / 2 ** 24), math.sin(2 * math.pi * acc / 2 ** 24))
        samples.append((round(value.real), round(value.imag)))
        acc = (acc + freq) % 2 ** 24
    return samples


def test_end_to_end_burst():
    generator = random.Random(5)
    for modulation, bits_per_symbol in ((model.QPSK, 2), (model.PSK8, 3)):
        labels = [generator.randrange(2 ** bits_per_symbol) for _ in range(model.DATA_SYMBOLS)]
        samples = burst(bits_per_symbol, labels, 2000, 0x3000, math.radians(50))
        entry = model.make_entry(2000, 0x3000, 0, 0, 64)
        llrs, _, debug = model.demod_segment(samples, entry, modulation, CONFIG)
        bits = [label >> bit & 1 for label in labels for bit in range(bits_per_symbol)]
        wrong = sum((llr < 0) != bool(bit) or llr == 0 for llr, bit in zip(llrs, bits))
        check(f"modulation {modulation} burst LLR count", len(llrs) == len(bits), len(llrs))
        check(f"modulation {modulation} burst bits recovered", wrong == 0, f"{wrong} wrong")
        error = angle_error(debug["theta"], 50 / 360 * 65536, 65536)
        check(f"modulation {modulation} burst pilot phase", abs(error) < 64, debug["theta"])


def test_llr_saturation():
    check("QPSK saturates at +/-31",
          model.demap([(32767, -32768)], model.QPSK, 255) == [31, -31])
    check("8PSK saturates at +/-31",
          model.demap([(-32768, 0)], model.PSK8, 255) == [31, -31, -31],
          model.demap([(-32768, 0)], model.PSK8, 255))
    check("sat31", [model.sat31(v) for v in (-40, -31, 0, 31, 40)] == [-31, -31, 0, 31, 31])


def test_writeback():
    entry = model.make_entry(1000, 0x1234, 17, 33, 99, reserved=5)
    acc_512 = (0x1234 * 256 + 512 * 1000) % 2 ** 24
    fields = model.entry_fields(model.writeback(entry, acc_512, 256, 0x43))
    check("write-back freq tracks", fields["freq"] == 1008, fields)
    check("write-back phase tracks", fields["phase"] == 6916, fields)
    check("write-back keeps other fields",
          (fields["tau"], fields["rate"], fields["gain"], fields["reserved"]) == (17, 33, 99, 5), fields)

    fields = model.entry_fields(model.writeback(entry, acc_512, 0xFF00, 0x43))
    check("write-back negative theta", fields["freq"] == 992, fields)
    fields = model.entry_fields(model.writeback(entry, acc_512, 24, 0x43))
    check("write-back freq step rounds up", fields["freq"] == 1001, fields)
    fields = model.entry_fields(model.writeback(entry, acc_512, 0xFFF0, 0x43))
    check("write-back freq step rounds half up", fields["freq"] == 1000, fields)
    fields = model.entry_fields(model.writeback(entry, acc_512, 24, 0x13))
    check("write-back loop shift 2", fields["freq"] == 1006, fields)
    fields = model.entry_fields(model.writeback(entry, acc_512, 0xFF00, 0x00))
    check("write-back without tracking", (fields["freq"], fields["phase"]) == (1000, 6660), fields)
    top = model.make_entry(131071, 0, 0, 0, 0)
    fields = model.entry_fields(model.writeback(top, 0, 0x7FFF, 0x01))
    check("write-back freq saturates", fields["freq"] == 131071, fields)
    fields = model.entry_fields(model.writeback(entry, 2 ** 24 - 1, 0, 0x02))
    check("write-back phase wraps", fields["phase"] == 0, fields)


def test_fields():
    entry = model.make_entry(-5, 0xBEEF, 2047, 255, 128, 0x5)
    fields = model.entry_fields(entry)
    check("entry round trip",
          fields == {"freq": -5, "phase": 0xBEEF, "tau": 2047, "rate": 255, "gain": 128, "reserved": 0x5},
          fields)
    check("entry bit positions", entry == (0x3FFFB | 0xBEEF << 18 | 2047 << 34 | 255 << 45
                                           | 128 << 53 | 0x5 << 61), hex(entry))
    word = descriptor(0x12, 0x34, 0x56, 1, 5, 1, 2687, 1)
    check("descriptor bit positions",
          word == 0x12 | 0x34 << 8 | 0x56 << 16 | 1 << 24 | 5 << 25 | 1 << 28 | 2687 << 29 | 1 << 41,
          hex(word))

    samples = random_samples(11)
    beats = model.beats_from_samples(samples, 3, 9)
    low = beats[0][0] & 0xFFFFFFFF
    check("beat holds older sample low",
          low == (samples[0][1] & 0xFFFF) << 16 | (samples[0][0] & 0xFFFF), hex(beats[0][0]))
    check("beat tag and tlast",
          beats[0][1] == 0x0903 and [beat[2] for beat in beats].count(True) == 1 and beats[-1][2])


def test_codeword_layout():
    samples = random_samples(21)
    brd = fresh_model()
    beats = model.beats_from_samples(samples, 4, 10)
    result = brd.run(beats, [descriptor(4, 10, terminal=9, cw_slot=6, last=1, offset=44)], in_step=True)
    llrs, _, _ = demodulate(samples, ENTRY, model.QPSK)

    check("one codeword", len(result["codewords"]) == 1)
    codeword = result["codewords"][0]
    check("codeword terminal and slot", (codeword["terminal"], codeword["slot"]) == (9, 6), codeword)
    words = codeword["words"]
    placed = 0
    for index, llr in enumerate(llrs):
        position = 44 + index
        field = words[position // 42] >> (6 * (position % 42)) & 0x3F
        placed += field == llr % 64
    check("LLR p in word p/42 field p mod 42", placed == len(llrs), f"{placed} of {len(llrs)}")
    check("fields before the offset are zero", words[0] == 0 and words[1] & 0xFFF == 0)
    check("unwritten words are zero", all(word == 0 for word in words[12:]))
    check("bits 255:252 are zero", all(word >> 252 == 0 for word in words))
    check("codeword words", words == expected_words([(44, llrs)]))

    output = result["beats"]
    check("128 output beats", len(output) == 128)
    check("beat 2w carries bits 127:0",
          all(output[2 * w][0] == words[w] & (2 ** 128 - 1) and output[2 * w + 1][0] == words[w] >> 128
              for w in range(64)))
    check("output tuser", all(beat[1] == 9 | 6 << 8 for beat in output))
    check("output tlast on beat 127", [beat[2] for beat in output] == [False] * 127 + [True])
    check("segment counted", result["counters"]["segments"] == 1 and result["counters"]["codewords"] == 1,
          result["counters"])


def test_pairing_tags():
    older, younger = random_samples(31), random_samples(32)
    entry = ENTRY

    brd = fresh_model()
    beats = model.beats_from_samples(older, 1, 5) + model.beats_from_samples(younger, 1, 6)
    result = brd.run(beats, [descriptor(1, 6, last=1)], in_step=True)
    counters = result["counters"]
    llrs, _, _ = demodulate(younger, entry, model.QPSK)
    check("older segment discarded", counters["seg_tag"] == 1 and counters["segments"] == 1, counters)
    check("descriptor pairs next segment", result["codewords"][0]["words"] == expected_words([(0, llrs)]))

    brd = fresh_model()
    beats = model.beats_from_samples(younger, 1, 6)
    result = brd.run(beats, [descriptor(1, 5), descriptor(1, 6, last=1)], in_step=True)
    counters = result["counters"]
    check("older descriptor discarded", counters["dsc_tag"] == 1 and counters["segments"] == 1, counters)
    check("segment pairs next descriptor", result["codewords"][0]["words"] == expected_words([(0, llrs)]))

    brd = fresh_model()
    beats = model.beats_from_samples(younger, 1, 3)
    result = brd.run(beats, [descriptor(1, 250)], in_step=True)
    check("slot 250 older than slot 3", result["counters"]["dsc_tag"] == 1, result["counters"])

    brd = fresh_model()
    beats = model.beats_from_samples(younger, 7, 3)
    result = brd.run(beats, [descriptor(2, 3)], in_step=True)
    check("lower carrier older in one slot", result["counters"]["dsc_tag"] == 1, result["counters"])
    result = brd.run([], [descriptor(9, 3)], in_step=True)
    check("higher carrier younger in one slot", result["counters"]["seg_tag"] == 1, result["counters"])

    for segment_slot, descriptor_slot in ((0, 128), (128, 0)):
        brd = fresh_model()
        beats = model.beats_from_samples(younger, 1, segment_slot)
        result = brd.run(beats, [descriptor(1, descriptor_slot)], in_step=True)
        check(f"segment slot {segment_slot} discarded against descriptor slot {descriptor_slot}",
              result["counters"]["seg_tag"] == 1 and len(brd.descriptors) == 1, result["counters"])

    brd = fresh_model()
    beats = model.beats_from_samples(younger, 1, 6)
    result = brd.run(beats, [descriptor(1, 5, reserved=1)], in_step=True)
    check("tag mismatch ahead of reserved bits", result["counters"]["dsc_tag"] == 1
          and result["counters"]["dsc_error"] == 0, result["counters"])


def test_pairing_errors():
    samples = random_samples(41)
    _, after, _ = demodulate(samples, ENTRY, model.QPSK)
    cases = (
        ("reserved bits", descriptor(2, 8, reserved=1 << 22)),
        ("QPSK offset misaligned", descriptor(2, 8, offset=1)),
        ("8PSK offset misaligned", descriptor(2, 8, modulation=1, offset=4)),
        ("QPSK range past 2688", descriptor(2, 8, offset=2242)),
        ("8PSK range past 2688", descriptor(2, 8, modulation=1, offset=2019)),
    )
    for name, word in cases:
        brd = fresh_model()
        beats = model.beats_from_samples(samples, 2, 8) + model.beats_from_samples(samples, 2, 9)
        result = brd.run(beats, [word, descriptor(2, 9, last=1)], in_step=True)
        counters = result["counters"]
        check(f"{name} discards both", counters["dsc_error"] == 1 and counters["segments"] == 1
              and not brd.segments and not brd.descriptors, counters)
        check(f"{name} leaves the state table", result["state_table"][7] == after
              and brd.state_table.count(ENTRY) == 255)

    for name, word in (("QPSK range to 2688", descriptor(2, 8, offset=2240, last=1)),
                       ("8PSK range to 2688", descriptor(2, 8, modulation=1, offset=2016, last=1))):
        brd = fresh_model()
        result = brd.run(model.beats_from_samples(samples, 2, 8), [word], in_step=True)
        check(f"{name} accepted", result["counters"]["segments"] == 1, result["counters"])


def test_discarded_last_closes():
    first, second = random_samples(51), random_samples(52)
    brd = fresh_model()
    beats = model.beats_from_samples(first, 1, 10) + model.beats_from_samples(second, 1, 12)
    descriptors = [
        descriptor(1, 10, terminal=3, cw_slot=2, offset=0),
        descriptor(1, 11, terminal=77, cw_slot=2, last=1),
        descriptor(1, 12, terminal=4, cw_slot=2, offset=448, last=1),
    ]
    result = brd.run(beats, descriptors, in_step=True)
    first_llrs, _, _ = demodulate(first, ENTRY, model.QPSK)
    second_llrs, _, _ = demodulate(second, ENTRY, model.QPSK)
    codewords = result["codewords"]
    check("two codewords", len(codewords) == 2, len(codewords))
    check("discarded descriptor closes with its terminal",
          codewords[0]["terminal"] == 77 and codewords[0]["slot"] == 2, codewords[0]["terminal"])
    check("closed codeword holds earlier segment", codewords[0]["words"] == expected_words([(0, first_llrs)]))
    check("slot empty after drain", codewords[1]["words"] == expected_words([(448, second_llrs)]))

    brd = fresh_model()
    result = brd.run(model.beats_from_samples(first, 1, 10),
                     [descriptor(1, 10, cw_slot=5, last=1, offset=3)], in_step=True)
    codewords = result["codewords"]
    check("error descriptor with last closes an empty slot",
          len(codewords) == 1 and codewords[0]["slot"] == 5 and not any(codewords[0]["words"]))


def test_shared_boundary_word():
    first, second = random_samples(61), random_samples(62)
    for modulation, offsets in ((model.QPSK, (0, 448)), (model.PSK8, (30, 702))):
        brd = fresh_model({5: ENTRY, 6: model.make_entry(900, 0x0100, 10, 250, 90)})
        beats = model.beats_from_samples(first, 1, 20) + model.beats_from_samples(second, 1, 21)
        descriptors = [descriptor(1, 20, terminal=5, modulation=modulation, cw_slot=3, offset=offsets[0]),
                       descriptor(1, 21, terminal=6, modulation=modulation, cw_slot=3, offset=offsets[1],
                                  last=1)]
        result = brd.run(beats, descriptors, in_step=True)
        first_llrs, _, _ = demodulate(first, ENTRY, modulation)
        second_llrs, _, _ = demodulate(second, model.make_entry(900, 0x0100, 10, 250, 90), modulation)
        boundary = (offsets[1] - 1) // 42
        words = result["codewords"][0]["words"]
        expected = expected_words([(offsets[0], first_llrs), (offsets[1], second_llrs)])
        check(f"modulation {modulation} shared word {boundary}", words[boundary] == expected[boundary])
        check(f"modulation {modulation} two-segment codeword", words == expected)


def test_overlap_saturates():
    samples = random_samples(71, amplitude=30000)
    entry = model.make_entry(0, 0, 0, 0, 255)
    brd = fresh_model({8: entry})
    beats = model.beats_from_samples(samples, 1, 30) + model.beats_from_samples(samples, 1, 31)
    descriptors = [descriptor(1, 30, terminal=8, cw_slot=1, offset=100),
                   descriptor(1, 31, terminal=8, cw_slot=1, offset=100, last=1)]
    brd.config = 0
    result = brd.run(beats, descriptors, in_step=True)
    first_llrs, after_first, _ = model.demod_segment(samples, entry, 0, 0)
    second_llrs, _, _ = model.demod_segment(samples, after_first, 0, 0)
    words = result["codewords"][0]["words"]
    check("overlapping segments add with sat31",
          words == expected_words([(100, first_llrs), (100, second_llrs)]))
    sums = [a + b for a, b in zip(first_llrs, second_llrs)]
    check("overlap passes both limits", max(sums) > 31 and min(sums) < -31, (max(sums), min(sums)))


def test_state_chain():
    first, second = random_samples(81), random_samples(82)
    brd = fresh_model()
    brd.config = 0x23
    beats = model.beats_from_samples(first, 1, 40) + model.beats_from_samples(second, 1, 41)
    result = brd.run(beats, [descriptor(1, 40, terminal=12, cw_slot=4),
                             descriptor(1, 41, terminal=12, cw_slot=4, offset=448, last=1)], in_step=True)
    first_llrs, after_first, _ = model.demod_segment(first, ENTRY, 0, 0x23)
    second_llrs, after_second, _ = model.demod_segment(second, after_first, 0, 0x23)
    check("write-back changed the entry", after_first != ENTRY)
    check("state table holds chained write-back", result["state_table"][12] == after_second)
    check("second segment used written-back entry",
          result["codewords"][0]["words"] == expected_words([(0, first_llrs), (448, second_llrs)]))


def test_framing():
    samples = random_samples(91)
    good = model.beats_from_samples(samples, 1, 50)
    llrs, _, _ = demodulate(samples, ENTRY, model.QPSK)
    expected = expected_words([(0, llrs)])
    closing = [descriptor(1, 50, last=1)]

    brd = fresh_model()
    result = brd.run(good, closing, in_step=False)
    check("first segment after reset kept", result["counters"]["segments"] == 1
          and result["counters"]["frame"] == 0 and len(brd.segments) == 0
          and result["codewords"][0]["words"] == expected, result["counters"])

    brd = fresh_model()
    brd.run(good[:100], [], in_step=True)
    result = brd.run(good, closing, in_step=False)
    check("reset discards a partly received segment", result["counters"]["segments"] == 1
          and result["counters"]["frame"] == 0 and result["codewords"][0]["words"] == expected,
          result["counters"])

    brd = fresh_model()
    result = brd.run(good[156:] + good, closing, in_step=False)
    check("cut packet after reset is a framing error", result["counters"]["frame"] == 1
          and result["codewords"][0]["words"] == expected, result["counters"])

    early = good[:100]
    early[-1] = (early[-1][0], early[-1][1], True)
    brd = fresh_model()
    result = brd.run(early + good, closing, in_step=True)
    check("early tlast is a framing error", result["counters"]["frame"] == 1, result["counters"])
    check("next beat starts a segment", result["codewords"][0]["words"] == expected)

    missing = good[:255] + [(good[255][0], good[255][1], False)]
    tail = [(0, 0x3200, False)] * 7 + [(0, 0x3200, True)]
    brd = fresh_model()
    result = brd.run(missing + tail + good, closing, in_step=True)
    check("missing tlast is a framing error", result["counters"]["frame"] == 1, result["counters"])
    check("beats dropped through next tlast", result["codewords"][0]["words"] == expected
          and not brd.segments, len(brd.segments))


def test_queues_across_runs():
    first, second = random_samples(101), random_samples(102)
    brd = fresh_model()
    result = brd.run(model.beats_from_samples(first, 1, 60), [], in_step=True)
    check("unpaired segment waits", len(brd.segments) == 1 and not result["codewords"])
    result = brd.run(model.beats_from_samples(second, 1, 61), [descriptor(1, 60, terminal=20, cw_slot=7)],
                     in_step=True)
    check("open codeword not output", not result["codewords"] and len(brd.segments) == 1)
    result = brd.run([], [descriptor(1, 61, terminal=21, cw_slot=7, offset=448, last=1)], in_step=True)
    first_llrs, _, _ = demodulate(first, ENTRY, model.QPSK)
    second_llrs, _, _ = demodulate(second, ENTRY, model.QPSK)
    check("queues carry over between runs",
          result["codewords"][0]["words"] == expected_words([(0, first_llrs), (448, second_llrs)]))

    brd.run(model.beats_from_samples(first, 1, 62), [descriptor(1, 62, cw_slot=7)], in_step=True)
    brd.run(model.beats_from_samples(first, 1, 63), [], in_step=True)
    brd.config = 0x11
    table = list(brd.state_table)
    brd.reset_main()
    check("reset clears queues and counters", not brd.segments and not brd.descriptors
          and not any(brd.counters.values()))
    check("reset keeps table and config", brd.state_table == table and brd.config == 0x11)
    beats = model.beats_from_samples(second, 1, 64)
    result = brd.run(beats, [descriptor(1, 64, terminal=22, cw_slot=7, offset=448, last=1)], in_step=True)
    second_llrs, _, _ = model.demod_segment(second, ENTRY, model.QPSK, 0x11)
    check("reset empties codeword slots",
          result["codewords"][0]["words"] == expected_words([(448, second_llrs)]))


def test_counters():
    brd = fresh_model()
    brd.counters.update(seg_tag=0xFFFE, segments=2 ** 32 - 1)
    for _ in range(2):
        brd.count("seg_tag")
    brd.count("segments")
    check("16-bit counter saturates", brd.counters["seg_tag"] == 0xFFFF, brd.counters)
    check("32-bit counter wraps", brd.counters["segments"] == 0, brd.counters)


def test_segment_time():
    samples = random_samples(111)
    start = time.perf_counter()
    for _ in range(10):
        model.demod_segment(samples, ENTRY, model.PSK8, CONFIG)
    milliseconds = (time.perf_counter() - start) * 100
    print(f"  demod_segment takes {milliseconds:.1f} ms")


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        print(f"{test.__name__}")
        try:
            test()
        except Exception as error:
            check(f"{test.__name__} ran", False, f"{type(error).__name__}: {error}")
    print(f"{tally['passed']} passed, {tally['failed']} failed")
    return 1 if tally["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
