"""Bit-exact reference model of the channelizer."""

import pathlib

import numpy as np

SEGMENT_SAMPLES = 4096
OVERLAP_SAMPLES = 512
NEW_SAMPLES = 3584
SEGMENT_BEATS = NEW_SAMPLES // 2
SUBBANDS = 14
SUBBAND_SAMPLES = 256
DISCARDED_SAMPLES = 32
KEPT_SAMPLES = SUBBAND_SAMPLES - DISCARDED_SAMPLES
BEATS_PER_SUBBAND = KEPT_SAMPLES // 2
CORRECTION_POSITIONS = SUBBANDS * SUBBAND_SAMPLES
FIRST_CENTRAL_BIN = 2304
UNITY = 16384
FORWARD_GROWTH = (3, 3, 3, 3, 3, 4)
INVERSE_GROWTH = (3, 3, 3, 2)

TABLE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "tables"


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def load_table(name):
    entries = []
    for line in (TABLE_FOLDER / name).read_text().split():
        word = int(line, 2)
        entries.append((to_signed16(word), to_signed16(word >> 16)))
    return entries


COARSE = load_table("twiddle_coarse.bin")
FINE = load_table("twiddle_fine.bin")


def twiddle(angle):
    """Forward twiddle TW(angle) as (re, im) in Q2.14."""
    octant = (angle >> 9) & 7
    residue = angle & 511
    folded = residue if octant % 2 == 0 else 512 - residue
    coarse_cos, coarse_sin = COARSE[folded >> 5]
    fine_cos, fine_sin = FINE[folded & 31]
    c = (coarse_cos * fine_cos - coarse_sin * fine_sin + 8192) >> 14
    s = (coarse_sin * fine_cos + coarse_cos * fine_sin + 8192) >> 14
    cosine, sine = {
        0: (c, s), 1: (s, c), 2: (-s, c), 3: (-c, s),
        4: (-c, -s), 5: (-s, -c), 6: (s, -c), 7: (c, -s),
    }[octant]
    return cosine, -sine


TWIDDLE_RE = np.array([twiddle(a)[0] for a in range(4096)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(a)[1] for a in range(4096)], dtype=np.int64)


def magnitude(x):
    return x ^ (x >> 15)


def block_shift(components, growth):
    maximum = int(np.bitwise_or.reduce(magnitude(components), axis=None)) if components.size else 0
    return max(0, maximum.bit_length() + growth - 15)


def subband_shifts(re, im, growth):
    return np.array([block_shift(np.concatenate((re[j], im[j])), growth) for j in range(re.shape[0])],
                    dtype=np.int64)


def forward_butterfly(a, b, c, d):
    apc = (a[0] + c[0], a[1] + c[1])
    amc = (a[0] - c[0], a[1] - c[1])
    bpd = (b[0] + d[0], b[1] + d[1])
    bmd = (b[0] - d[0], b[1] - d[1])
    y0 = (apc[0] + bpd[0], apc[1] + bpd[1])
    y1 = (amc[0] + bmd[1], amc[1] - bmd[0])
    y2 = (apc[0] - bpd[0], apc[1] - bpd[1])
    y3 = (amc[0] - bmd[1], amc[1] + bmd[0])
    return y0, y1, y2, y3


def inverse_butterfly(a, b, c, d):
    y0, y1, y2, y3 = forward_butterfly(a, b, c, d)
    return y0, y3, y2, y1


def multiply(y, w):
    """Complex product with rounding and saturation; returns (re, im, saturated)."""
    product_re = y[0] * w[0] - y[1] * w[1]
    product_im = y[0] * w[1] + y[1] * w[0]
    re = (product_re + 8192) >> 14
    im = (product_im + 8192) >> 14
    saturated = (re < -32768) | (re > 32767) | (im < -32768) | (im > 32767)
    return np.clip(re, -32768, 32767), np.clip(im, -32768, 32767), saturated


def bin_position(bins):
    """Sub-band position of each bin, or -1 for a bin outside the central 3,584."""
    offset = (bins - FIRST_CENTRAL_BIN) % SEGMENT_SAMPLES
    position = (offset & ~255) | ((offset & 255) ^ 128)
    return np.where(offset < CORRECTION_POSITIONS, position, -1)


def radix4_pass(re, im, stage, size, butterfly, weights):
    """One Stockham radix-4 pass over the last axis; weights(k, p) gives leg k's coefficients."""
    stride = 4 ** stage
    span = size // (4 * stride)
    p, q = np.meshgrid(np.arange(span), np.arange(stride), indexing="ij")
    source = q + stride * p
    legs = [(re[..., source + k * stride * span], im[..., source + k * stride * span]) for k in range(4)]
    outputs = butterfly(*legs)
    out_re = np.zeros_like(re)
    out_im = np.zeros_like(im)
    products = []
    for k in range(4):
        target = q + stride * (4 * p + k)
        z_re, z_im, saturated = multiply(outputs[k], weights(k, p, target))
        out_re[..., target] = z_re
        out_im[..., target] = z_im
        products.append((target, saturated))
    return out_re, out_im, products


def unity_weights(k, p, target):
    return UNITY, 0


def transform(samples_re, samples_im, correction_re=None, correction_im=None, bypass=True, trace=None):
    """Ten passes on one segment; returns (kept samples re, im as 14 x 224, exponents, saturations)."""
    re = np.asarray(samples_re, dtype=np.int64)
    im = np.asarray(samples_im, dtype=np.int64)
    if bypass:
        correction_re = np.full(CORRECTION_POSITIONS, UNITY, dtype=np.int64)
        correction_im = np.zeros(CORRECTION_POSITIONS, dtype=np.int64)
    else:
        correction_re = np.asarray(correction_re, dtype=np.int64)
        correction_im = np.asarray(correction_im, dtype=np.int64)
    saturations = 0
    exponent = 0

    # forward passes 1 to 5
    for stage in range(5):
        shift = block_shift(np.concatenate((re, im)), FORWARD_GROWTH[stage])
        exponent += shift
        if trace is not None:
            trace.append(("forward", stage + 1, shift, re, im))
        re, im = re >> shift, im >> shift
        stride = 4 ** stage

        def forward_weights(k, p, target, stride=stride):
            if k == 0:
                return UNITY, 0
            angle = k * p * stride
            return TWIDDLE_RE[angle], TWIDDLE_IM[angle]

        re, im, products = radix4_pass(re, im, stage, SEGMENT_SAMPLES, forward_butterfly, forward_weights)
        saturations += sum(int(saturated.sum()) for _, saturated in products)

    # pass 6 with the correction and the sub-band order
    shift = block_shift(np.concatenate((re, im)), FORWARD_GROWTH[5])
    exponent += shift
    if trace is not None:
        trace.append(("forward", 6, shift, re, im))
    re, im = re >> shift, im >> shift

    def correction_weights(k, p, target):
        position = bin_position(target)
        stored = position >= 0
        safe = np.where(stored, position, 0)
        return (np.where(stored, correction_re[safe], UNITY),
                np.where(stored, correction_im[safe], 0))

    bins_re, bins_im, products = radix4_pass(re, im, 5, SEGMENT_SAMPLES, forward_butterfly, correction_weights)
    for target, saturated in products:
        saturations += int((saturated & (bin_position(target) >= 0)).sum())
    positions = bin_position(np.arange(SEGMENT_SAMPLES))
    stored = positions >= 0
    sub_re = np.zeros(CORRECTION_POSITIONS, dtype=np.int64)
    sub_im = np.zeros(CORRECTION_POSITIONS, dtype=np.int64)
    sub_re[positions[stored]] = bins_re[stored]
    sub_im[positions[stored]] = bins_im[stored]
    re = sub_re.reshape(SUBBANDS, SUBBAND_SAMPLES)
    im = sub_im.reshape(SUBBANDS, SUBBAND_SAMPLES)
    exponents = np.full(SUBBANDS, exponent, dtype=np.int64)

    # inverse passes 7 to 10, one shift per sub-band
    for stage in range(4):
        shifts = subband_shifts(re, im, INVERSE_GROWTH[stage])
        exponents += shifts
        if trace is not None:
            trace.append(("inverse", stage + 7, shifts, re, im))
        re, im = re >> shifts[:, None], im >> shifts[:, None]
        stride = 4 ** stage

        def inverse_weights(k, p, target, stride=stride, last=(stage == 3)):
            if k == 0 or last:
                return UNITY, 0
            angle = 16 * k * p * stride
            return TWIDDLE_RE[angle], -TWIDDLE_IM[angle]

        re, im, products = radix4_pass(re, im, stage, SUBBAND_SAMPLES, inverse_butterfly, inverse_weights)
        for target, saturated in products:
            if stage == 3:
                saturated = saturated & (target >= DISCARDED_SAMPLES)
            saturations += int(saturated.sum())

    return re[:, DISCARDED_SAMPLES:], im[:, DISCARDED_SAMPLES:], exponents, saturations


def pack_sample(re, im):
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


def unpack_sample(word):
    return to_signed16(word), to_signed16(word >> 16)


def output_beats(kept_re, kept_im, exponents, tag):
    """Output beats of one segment as (start, subband, exponent, tag, data)."""
    beats = []
    for subband in range(SUBBANDS):
        for pair in range(BEATS_PER_SUBBAND):
            n = 2 * pair
            data = (pack_sample(kept_re[subband, n], kept_im[subband, n])
                    | pack_sample(kept_re[subband, n + 1], kept_im[subband, n + 1]) << 32)
            start = int(subband == 0 and pair == 0)
            beats.append((start, subband, int(exponents[subband]), tag, data))
    return beats


class Channelizer:
    """Framer, transform and drain, fed one input beat at a time."""

    def __init__(self, correction_re=None, correction_im=None, bypass=True):
        self.correction_re = correction_re
        self.correction_im = correction_im
        self.bypass = bypass
        self.waiting_for_block = True
        self.tag = 0
        self.overlap_re = np.zeros(OVERLAP_SAMPLES, dtype=np.int64)
        self.overlap_im = np.zeros(OVERLAP_SAMPLES, dtype=np.int64)
        self.new_re = []
        self.new_im = []
        self.input_beats = 0
        self.segments = 0
        self.discarded = 0
        self.saturations = 0
        self.outputs = []
        self.exponents = []

    def start_block(self, tag):
        if self.new_re:
            self.discarded += 1
        self.waiting_for_block = False
        self.tag = tag
        self.overlap_re = np.zeros(OVERLAP_SAMPLES, dtype=np.int64)
        self.overlap_im = np.zeros(OVERLAP_SAMPLES, dtype=np.int64)
        self.new_re = []
        self.new_im = []

    def beat(self, sob, tag, data):
        self.input_beats += 1
        if sob:
            self.start_block(tag)
        elif self.waiting_for_block:
            return
        for element in (data & 0xFFFFFFFF, data >> 32):
            re, im = unpack_sample(element)
            self.new_re.append(re)
            self.new_im.append(im)
        if len(self.new_re) == NEW_SAMPLES:
            self.finish_segment()

    def finish_segment(self):
        segment_re = np.concatenate((self.overlap_re, np.array(self.new_re, dtype=np.int64)))
        segment_im = np.concatenate((self.overlap_im, np.array(self.new_im, dtype=np.int64)))
        kept_re, kept_im, exponents, saturations = transform(
            segment_re, segment_im, self.correction_re, self.correction_im, self.bypass)
        self.outputs += output_beats(kept_re, kept_im, exponents, self.tag)
        self.exponents.append(exponents)
        self.saturations += saturations
        self.segments += 1
        self.overlap_re = segment_re[-OVERLAP_SAMPLES:]
        self.overlap_im = segment_im[-OVERLAP_SAMPLES:]
        self.new_re = []
        self.new_im = []


def run(beats, correction_re=None, correction_im=None, bypass=True):
    """Run a list of (sob, tag, data) input beats; returns the finished Channelizer."""
    channelizer = Channelizer(correction_re, correction_im, bypass)
    for sob, tag, data in beats:
        channelizer.beat(sob, tag, data)
    return channelizer
