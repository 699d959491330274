# Snohomish-BRD reference model

import math
from collections import deque

SAMPLES = 512
SYMBOLS = 256
PILOTS = 32
DATA_SYMBOLS = SYMBOLS - PILOTS
BEATS = SAMPLES // 2
PILOT_PATTERN = 0x9A3C_E15B_7204_D68F
CORDIC_ITERATIONS = 14
TERMINALS = 256
CODEWORD_SLOTS = 8
CODEWORD_LLRS = 2688
WORD_FIELDS = 42
CODEWORD_WORDS = 64
CONFIG_RESET = 0x43
QPSK = 0
PSK8 = 1
LLRS_PER_SYMBOL = {QPSK: 2, PSK8: 3}
SATURATING_COUNTERS = ("seg_tag", "dsc_tag", "frame", "dsc_error")
WRAPPING_COUNTERS = ("segments", "codewords")


# integer helpers
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def sat31(value):
    return max(-31, min(31, value))


def narrow(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def pack(value, bits, low, name):
    if not 0 <= value < 1 << bits:
        raise ValueError(f"{name} {value} does not fit in {bits} bits")
    return value << low


# sine and cosine table
COSINE = [math.floor(8191 * math.cos(2 * math.pi * a / 1024) + 0.5) for a in range(1024)]
SINE = [math.floor(8191 * math.sin(2 * math.pi * a / 1024) + 0.5) for a in range(1024)]

# arctangent table
ARCTANGENT = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
              for i in range(CORDIC_ITERATIONS)]


def sincos(a):
    if not 0 <= a < 1024:
        raise ValueError(f"table address {a} out of range")
    return COSINE[a], SINE[a]


# state entry fields
def make_entry(freq, phase, tau, rate, gain, reserved=0):
    if not -(1 << 17) <= freq < 1 << 18:
        raise ValueError(f"freq {freq} does not fit in 18 bits")
    return (pack(freq & 0x3FFFF, 18, 0, "freq")
            | pack(phase, 16, 18, "phase")
            | pack(tau, 11, 34, "tau")
            | pack(rate, 8, 45, "rate")
            | pack(gain, 8, 53, "gain")
            | pack(reserved, 3, 61, "reserved"))


def entry_fields(entry):
    return {
        "freq": signed(entry, 18),
        "phase": (entry >> 18) & 0xFFFF,
        "tau": (entry >> 34) & 0x7FF,
        "rate": (entry >> 45) & 0xFF,
        "gain": (entry >> 53) & 0xFF,
        "reserved": (entry >> 61) & 0x7,
    }


# descriptor fields
def make_descriptor(carrier, slot, terminal, modulation, cw_slot, last, offset, reserved=0):
    return (pack(carrier, 8, 0, "carrier")
            | pack(slot, 8, 8, "slot")
            | pack(terminal, 8, 16, "terminal")
            | pack(modulation, 1, 24, "modulation")
            | pack(cw_slot, 3, 25, "cw_slot")
            | pack(int(last), 1, 28, "last")
            | pack(offset, 12, 29, "offset")
            | pack(reserved, 23, 41, "reserved"))


def descriptor_fields(descriptor):
    return {
        "carrier": descriptor & 0xFF,
        "slot": (descriptor >> 8) & 0xFF,
        "terminal": (descriptor >> 16) & 0xFF,
        "modulation": (descriptor >> 24) & 1,
        "cw_slot": (descriptor >> 25) & 7,
        "last": (descriptor >> 28) & 1,
        "offset": (descriptor >> 29) & 0xFFF,
        "reserved": (descriptor >> 41) & 0x7F_FFFF,
    }


# sample beats
def beats_from_samples(samples, carrier, slot):
    if len(samples) != SAMPLES:
        raise ValueError(f"a segment has {SAMPLES} samples, not {len(samples)}")
    words = [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in samples]
    tuser = carrier | slot << 8
    return [(words[2 * beat + 1] << 32 | words[2 * beat], tuser, beat == BEATS - 1)
            for beat in range(BEATS)]


def samples_from_beats(tdata_list):
    samples = []
    for tdata in tdata_list:
        for half in (tdata & 0xFFFF_FFFF, tdata >> 32 & 0xFFFF_FFFF):
            samples.append((signed(half, 16), signed(half >> 16, 16)))
    return samples


# rotation by table entry
def rotate_sample(i, q, address):
    cos, sin = sincos(address)
    return (saturate(narrow(i * cos + q * sin, 13), 16),
            saturate(narrow(q * cos - i * sin, 13), 16))


# derotator
def derotate(samples, entry):
    fields = entry_fields(entry)
    acc = fields["phase"] * 256
    y = []
    for i, q in samples:
        address = ((acc + (1 << 13)) >> 14) % 1024
        y.append(rotate_sample(i, q, address))
        acc = (acc + fields["freq"]) % (1 << 24)
    return y, acc


# interpolator
def farrow(a, b, c, d, mu):
    v2 = a - b - c + d
    v1 = -a - b + 3 * c - d
    u = narrow(v1 * 1024 + v2 * mu, 10)
    return saturate(narrow(u * mu, 11) + b, 16)


def interpolate(y, tau, rate):
    last = len(y) - 1
    z = []
    for k in range(SYMBOLS):
        t = tau + k * (2048 - rate)
        m, mu = t >> 10, t % 1024
        a, b, c, d = (y[min(max(n, 0), last)] for n in range(m - 1, m + 3))
        z.append((farrow(a[0], b[0], c[0], d[0], mu),
                  farrow(a[1], b[1], c[1], d[1], mu)))
    return z


# pilot correlation
def pilot_symbol(k):
    return (1 - 2 * (PILOT_PATTERN >> (2 * k) & 1),
            1 - 2 * (PILOT_PATTERN >> (2 * k + 1) & 1))


def pilot_correlation(z):
    ci = cq = 0
    for k in range(PILOTS):
        pi, pq = pilot_symbol(k)
        zi, zq = z[k]
        ci += zi * pi + zq * pq
        cq += zq * pi - zi * pq
    return ci, cq


# CORDIC vectoring
def cordic_angle(ci, cq):
    if ci < 0:
        x, y, theta = -ci, -cq, 32768
    else:
        x, y, theta = ci, cq, 0

    for i in range(CORDIC_ITERATIONS):
        step_x = x if i == 0 else narrow(x, i)
        step_y = y if i == 0 else narrow(y, i)
        if y >= 0:
            x, y = x + step_y, y - step_x
            theta += ARCTANGENT[i]
        else:
            x, y = x - step_y, y + step_x
            theta -= ARCTANGENT[i]
    return theta % 65536


def pilot_theta(z):
    return cordic_angle(*pilot_correlation(z))


# rotator
def rotate(data_symbols, theta):
    address = ((theta + 32) >> 6) % 1024
    return [rotate_sample(zi, zq, address) for zi, zq in data_symbols]


# demapper
PSK8_LABELS = [m ^ (m >> 1) for m in range(8)]


def psk8_metrics(ri, rq):
    e = narrow((ri + rq) * 23170, 15)
    f = narrow((ri - rq) * 23170, 15)
    correlation = [ri, e, rq, -f, -ri, -e, -rq, f]
    metrics = []
    for bit in range(3):
        zero = max(correlation[m] for m in range(8) if not PSK8_LABELS[m] >> bit & 1)
        one = max(correlation[m] for m in range(8) if PSK8_LABELS[m] >> bit & 1)
        metrics.append(zero - one)
    return metrics


def demap(r, modulation, gain):
    llrs = []
    for ri, rq in r:
        metrics = [ri, rq] if modulation == QPSK else psk8_metrics(ri, rq)
        llrs.extend(sat31(narrow(metric * gain, 16)) for metric in metrics)
    return llrs


# state write-back
def writeback(entry, acc_512, theta, config):
    fields = entry_fields(entry)
    freq_track = config & 1
    phase_track = config >> 1 & 1
    shift = (config >> 4 & 7) + 1

    freq = fields["freq"]
    if freq_track:
        freq = saturate(freq + narrow(signed(theta, 16), shift), 18)

    phase = (acc_512 + (1 << 7)) >> 8
    if phase_track:
        phase += theta
    phase %= 65536

    return make_entry(freq, phase, fields["tau"], fields["rate"], fields["gain"],
                      fields["reserved"])


# one segment
def demod_segment(samples, entry, modulation, config):
    if len(samples) != SAMPLES:
        raise ValueError(f"a segment has {SAMPLES} samples, not {len(samples)}")
    fields = entry_fields(entry)
    y, acc_512 = derotate(samples, entry)
    z = interpolate(y, fields["tau"], fields["rate"])
    theta = pilot_theta(z)
    r = rotate(z[PILOTS:], theta)
    llrs = demap(r, modulation, fields["gain"])
    new_entry = writeback(entry, acc_512, theta, config)
    debug = {"y": y, "z": z, "theta": theta, "r": r, "acc_512": acc_512}
    return llrs, new_entry, debug


# pairing order
def tag_older(first, second):
    distance = (second["slot"] - first["slot"]) % 256
    if distance == 0:
        return first["carrier"] < second["carrier"]
    return distance <= 128


def descriptor_error(fields):
    count = DATA_SYMBOLS * LLRS_PER_SYMBOL[fields["modulation"]]
    return (fields["reserved"] != 0
            or fields["offset"] % LLRS_PER_SYMBOL[fields["modulation"]] != 0
            or fields["offset"] + count > CODEWORD_LLRS)


# codeword words
def codeword_words(positions):
    words = []
    for word in range(CODEWORD_WORDS):
        value = 0
        for field in range(WORD_FIELDS):
            value |= (positions[word * WORD_FIELDS + field] & 0x3F) << (6 * field)
        words.append(value)
    return words


def codeword_beats(codeword):
    tuser = codeword["terminal"] | codeword["slot"] << 8
    beats = []
    for word in codeword["words"]:
        beats.append((word & (1 << 128) - 1, tuser, False))
        beats.append((word >> 128, tuser, False))
    beats[-1] = (beats[-1][0], tuser, True)
    return beats


class BrdModel:
    def __init__(self):
        self.state_table = [0] * TERMINALS
        self.config = CONFIG_RESET
        self.reset_main()

    def reset_main(self):
        self.segments = deque()
        self.descriptors = deque()
        self.slots = [[0] * CODEWORD_LLRS for _ in range(CODEWORD_SLOTS)]
        self.counters = {name: 0 for name in SATURATING_COUNTERS + WRAPPING_COUNTERS}
        self.ingress_tag = None
        self.ingress_beats = []
        self.ingress_dropping = False
        self.closed = []

    # counters
    def count(self, name):
        if name in SATURATING_COUNTERS:
            self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        else:
            self.counters[name] = (self.counters[name] + 1) % (1 << 32)

    # sample ingress
    # With in_step set, the ingress carries on from where the previous run left it,
    # including a partly received or dropped segment.
    def ingress(self, beats, in_step):
        if not in_step:
            self.ingress_beats = []
            self.ingress_dropping = False

        for tdata, tuser, tlast in beats:
            if self.ingress_dropping:
                self.ingress_dropping = not tlast
                continue

            if not self.ingress_beats:
                self.ingress_tag = {"carrier": tuser & 0xFF, "slot": tuser >> 8 & 0xFF}
            self.ingress_beats.append(tdata)
            complete = len(self.ingress_beats) == BEATS

            if tlast and complete:
                self.segments.append((self.ingress_tag, samples_from_beats(self.ingress_beats)))
            elif tlast or complete:
                self.count("frame")
                self.ingress_dropping = not tlast
            else:
                continue
            self.ingress_beats = []

    # codeword closing
    def close(self, fields):
        slot = fields["cw_slot"]
        words = codeword_words(self.slots[slot])
        self.closed.append({"terminal": fields["terminal"], "slot": slot, "words": words})
        self.slots[slot] = [0] * CODEWORD_LLRS
        self.count("codewords")

    # combiner
    def combine(self, slot, offset, llrs):
        positions = self.slots[slot]
        for index, llr in enumerate(llrs):
            positions[offset + index] = sat31(positions[offset + index] + llr)

    # demodulation of a pair
    def process(self, samples, fields):
        terminal = fields["terminal"]
        llrs, new_entry, _ = demod_segment(samples, self.state_table[terminal],
                                           fields["modulation"], self.config)
        self.state_table[terminal] = new_entry
        self.combine(fields["cw_slot"], fields["offset"], llrs)
        self.count("segments")

    # pairing of queue heads
    def pair(self):
        tag, samples = self.segments[0]
        fields = descriptor_fields(self.descriptors[0])
        descriptor_tag = {"carrier": fields["carrier"], "slot": fields["slot"]}

        if tag != descriptor_tag and tag_older(tag, descriptor_tag):
            self.segments.popleft()
            self.count("seg_tag")
            return

        self.descriptors.popleft()
        if tag != descriptor_tag:
            self.count("dsc_tag")
        else:
            self.segments.popleft()
            if descriptor_error(fields):
                self.count("dsc_error")
            else:
                self.process(samples, fields)

        if fields["last"]:
            self.close(fields)

    def run(self, beats, descriptors, in_step=False):
        self.ingress(beats, in_step)
        self.descriptors.extend(descriptors)
        self.closed = []
        while self.segments and self.descriptors:
            self.pair()

        output_beats = [beat for codeword in self.closed for beat in codeword_beats(codeword)]
        return {
            "codewords": self.closed,
            "beats": output_beats,
            "counters": dict(self.counters),
            "state_table": list(self.state_table),
        }
