#!/usr/bin/env python3
"""Check the reference model against floating point, the bank mapping and the framer."""

import argparse
import sys

import numpy as np

import channelizer_model as model
import make_cases

TWIDDLE_PART_LIMIT = 1.92 / 16384
FFT_MARGIN = 1e-9


def digit_sum_bank(word):
    return sum((word >> (2 * digit)) & 3 for digit in range(5)) & 3


def low_bits_bank(word):
    return word & 3


bank_of_word = digit_sum_bank


def exact_twiddles():
    angle = 2 * np.pi * np.arange(4096) / 4096
    return np.exp(-1j * angle)


def check_twiddles():
    """Hold every folded twiddle to 1.92/16384 per part.

    Each table entry is within 0.5/16384 per part, and a fold product has
    |cos| + |sin| <= sqrt(2), so before its own rounding a folded part is
    within sqrt(2) x 0.5/16384 plus a second-order term, and within 1.92/16384
    after it.
    """
    quantized = (model.TWIDDLE_RE + 1j * model.TWIDDLE_IM) / 16384
    error = quantized - exact_twiddles()
    worst = float(max(np.max(np.abs(error.real)), np.max(np.abs(error.imag))))
    angle = int(np.argmax(np.maximum(np.abs(error.real), np.abs(error.imag))))
    print(f"twiddles: largest part error {worst * 16384:.3f}/16384 at angle {angle}, "
          f"limit {TWIDDLE_PART_LIMIT * 16384:.2f}/16384")
    return worst <= TWIDDLE_PART_LIMIT


def subband_layout():
    """Bins and positions of the sub-band order, written out apart from the model's own mapping."""
    bins, positions = [], []
    for subband in range(14):
        for offset in range(256):
            bins.append((2304 + 256 * subband + offset) % 4096)
            positions.append(256 * subband + (offset ^ 128))
    return np.array(bins), np.array(positions)


def reference(segment_re, segment_im, correction_re, correction_im, bypass):
    spectrum = np.fft.fft(segment_re + 1j * segment_im)
    bins, positions = subband_layout()
    if bypass:
        coefficients = np.ones(model.CORRECTION_POSITIONS)
    else:
        coefficients = (correction_re + 1j * correction_im) / 16384
    subbands = np.zeros(model.CORRECTION_POSITIONS, dtype=complex)
    subbands[positions] = spectrum[bins] * coefficients[positions]
    samples = np.fft.ifft(subbands.reshape(model.SUBBANDS, model.SUBBAND_SAMPLES), axis=1) * model.SUBBAND_SAMPLES
    return samples[:, model.DISCARDED_SAMPLES:], float(np.max(np.abs(coefficients)))


def error_bound(trace, largest_coefficient, delta):
    """Bound on the 2-norm of the error of a segment's kept samples, in true units.

    The kept samples times 2^exponent are compared with a double-precision
    computation of the same chain: FFT of the 4,096 samples, the central bins
    times C/16384 in sub-band order, 256-point inverse FFTs (unnormalized) and
    the discard. Every forward pass is an operator of norm 2 (a radix-4
    butterfly is twice a unitary matrix and the exact twiddles have magnitude
    1), pass 6 of norm 2 max|C|, and every inverse pass of norm 2. Pass k, at
    scale S = 2^(shifts up to and including pass k), adds at most

        S (|F| sqrt(2n) [if it shifts] + 2 delta |u| + 0.5 sqrt(2n) [if it rounds])

    where n is the number of complex samples it works on and u its shifted
    input. The floor of the shift leaves less than one new unit per component
    and the multiplier's rounding at most one half. delta is the twiddle
    error limit, sqrt(2) x 1.92/16384, which check_twiddles() enforces, so a
    bad table cannot widen the bound. Pass 10 multiplies by 1.0 and neither
    rounds nor has twiddle error, and pass 6 has no coefficient error against
    a reference that uses the same coefficients. Each local error reaches the
    output through the norms of the passes after it. Errors of the inverse
    passes lie in separate sub-bands and add as a root sum of squares. The
    caller adds 1e-9 of the reference for the double-precision FFT, and fails
    a segment that saturates, because a saturation breaks the bound.
    """
    forward = [entry for entry in trace if entry[0] == "forward"]
    inverse = [entry for entry in trace if entry[0] == "inverse"]
    forward_norms = [2.0] * 5 + [2.0 * largest_coefficient]

    forward_bound = 0.0
    exponent = 0
    for index, (_, _, shift, re, im) in enumerate(forward):
        exponent += shift
        size = np.sqrt(2 * re.size)
        shifted = np.sqrt(float(np.sum((re >> shift) ** 2 + (im >> shift) ** 2)))
        local = forward_norms[index] * size * (shift > 0) + 0.5 * size
        if index < 5:
            local += 2 * delta * shifted
        gain = np.prod(forward_norms[index + 1:]) * 2.0 ** len(inverse)
        forward_bound += 2.0 ** exponent * local * gain

    exponents = np.full(model.SUBBANDS, exponent)
    subband_bounds = np.zeros(model.SUBBANDS)
    for index, (_, _, shifts, re, im) in enumerate(inverse):
        exponents = exponents + shifts
        last = index == len(inverse) - 1
        size = np.sqrt(2 * re.shape[1])
        for subband in range(model.SUBBANDS):
            shift = int(shifts[subband])
            local = 2.0 * size * (shift > 0)
            if not last:
                shifted = np.sqrt(float(np.sum((re[subband] >> shift) ** 2 + (im[subband] >> shift) ** 2)))
                local += 2 * delta * shifted + 0.5 * size
            gain = 2.0 ** (len(inverse) - 1 - index)
            subband_bounds[subband] += 2.0 ** exponents[subband] * local * gain
    return forward_bound + float(np.sqrt(np.sum(subband_bounds ** 2)))


def float_check(name, segment_re, segment_im, correction_re, correction_im, bypass, delta):
    trace = []
    kept_re, kept_im, exponents, saturations = model.transform(
        segment_re, segment_im, correction_re, correction_im, bypass, trace)
    expected, largest_coefficient = reference(segment_re, segment_im, correction_re, correction_im, bypass)
    scale = 2.0 ** exponents[:, None]
    error = (kept_re + 1j * kept_im) * scale - expected
    error_norm = float(np.sqrt(np.sum(np.abs(error) ** 2)))
    signal_norm = float(np.sqrt(np.sum(np.abs(expected) ** 2)))
    bound = error_bound(trace, largest_coefficient, delta) + FFT_MARGIN * signal_norm
    worst_lsb = float(np.max(np.maximum(np.abs(error.real), np.abs(error.imag)) / scale))
    snr = 10 * np.log10(signal_norm ** 2 / error_norm ** 2) if error_norm else float("inf")
    passed = error_norm <= bound and saturations == 0
    print(f"  {name:<22} exp {int(exponents.min()):>2}-{int(exponents.max()):<2} snr {snr:6.1f} dB  "
          f"max error {worst_lsb:7.2f} lsb  error/bound {error_norm / bound:.3f}  "
          f"saturations {saturations}  {'ok' if passed else 'FAIL'}")
    return passed, error_norm / bound, worst_lsb, snr


def pass_groups(stage, size):
    """Groups of four butterflies of one pass; yields (read samples, written samples) lists."""
    stride = 4 ** stage
    span = size // (4 * stride)
    for first in range(0, span * stride, 4):
        reads, writes = [], []
        for offset in range(4):
            if stage == 0:
                p, q = first + offset, 0
            else:
                p, q = first // stride, first % stride + offset
            reads += [q + stride * (p + k * span) for k in range(4)]
            writes += [q + stride * (4 * p + k) for k in range(4)]
        yield reads, writes


def words_ok(samples, problems, label):
    """Samples must fill whole words, one word per bank."""
    words = sorted(set(sample >> 2 for sample in samples))
    for word in words:
        if sum(1 for sample in samples if sample >> 2 == word) != 4:
            problems.append(f"{label}: word {word} is not written whole")
    banks = [bank_of_word(word) for word in words]
    if len(set(banks)) != len(banks):
        problems.append(f"{label}: words {words} share a bank ({banks})")
    return len(words)


def check_banks():
    bins, positions = subband_layout()
    central = set(bins.tolist())
    problems = []
    summary = []
    for stage in range(6):
        reads = writes = 0
        for group, (read_samples, written_samples) in enumerate(pass_groups(stage, model.SEGMENT_SAMPLES)):
            label = f"pass {stage + 1} group {group}"
            if words_ok(read_samples, problems, label + " read") != 4:
                problems.append(f"{label}: reads other than four words")
            reads += 1
            if stage < 5:
                writes += words_ok(written_samples, problems, label + " write")
                continue
            stored = [int(positions[bins == sample][0]) for sample in written_samples if sample in central]
            writes += words_ok(stored, problems, label + " write")
            words_ok(stored, problems, label + " correction read")
        summary.append(f"pass {stage + 1}: {reads} groups, {writes} words written")

    for stage in range(4):
        reads = writes = 0
        for subband in range(model.SUBBANDS):
            base = subband * model.SUBBAND_SAMPLES
            for group, (read_samples, written_samples) in enumerate(pass_groups(stage, model.SUBBAND_SAMPLES)):
                label = f"pass {stage + 7} sub-band {subband} group {group}"
                if words_ok([base + sample for sample in read_samples], problems, label + " read") != 4:
                    problems.append(f"{label}: reads other than four words")
                reads += 1
                if stage == 3:
                    written_samples = [n for n in written_samples if n >= model.DISCARDED_SAMPLES]
                writes += words_ok([base + sample for sample in written_samples], problems, label + " write")
        summary.append(f"pass {stage + 7}: {reads} groups, {writes} words written")

    print("banks: " + "; ".join(summary))
    for problem in problems[:10]:
        print(f"  FAIL {problem}")
    if len(problems) > 10:
        print(f"  ... {len(problems) - 10} more")
    return not problems


def sliced_segments(beats):
    """Segments cut from the beat list by blocks, independently of the model's framer."""
    starts = [index for index, beat in enumerate(beats) if beat[0]]
    segments, discarded = [], 0
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(beats)
        tag = beats[start][1]
        re, im = [], []
        for _, _, data in beats[start:end]:
            for element in (data & 0xFFFFFFFF, data >> 32):
                re.append(model.to_signed16(element))
                im.append(model.to_signed16(element >> 16))
        re, im = np.array(re, dtype=np.int64), np.array(im, dtype=np.int64)
        count = len(re) // model.NEW_SAMPLES
        for index in range(count):
            low = index * model.NEW_SAMPLES - model.OVERLAP_SAMPLES
            high = (index + 1) * model.NEW_SAMPLES
            if index == 0:
                zeros = np.zeros(model.OVERLAP_SAMPLES, dtype=np.int64)
                segments.append((tag, np.concatenate((zeros, re[:high])), np.concatenate((zeros, im[:high]))))
            else:
                segments.append((tag, re[low:high], im[low:high]))
        if len(re) % model.NEW_SAMPLES and number + 1 < len(starts):
            discarded += 1
    return segments, discarded


def check_framer(name, case):
    result = make_cases.simulate(case)
    segments, discarded = sliced_segments(case.beats)
    expected = []
    for tag, re, im in segments:
        kept_re, kept_im, exponents, _ = model.transform(re, im, case.correction_re, case.correction_im, case.bypass)
        expected += model.output_beats(kept_re, kept_im, exponents, tag)
    passed = (result.outputs == expected and result.segments == len(segments)
              and result.discarded == discarded and result.input_beats == len(case.beats))
    print(f"  {name:<10} segments {result.segments}/{len(segments)} discarded {result.discarded}/{discarded} "
          f"beats {len(result.outputs)}/{len(expected)}  {'ok' if passed else 'FAIL'}")
    return passed, segments


def check_margins(name):
    """The case must saturate when passes 1, 6 or 10 allow one bit less growth than the shift rule."""
    case = make_cases.CASES[name]()
    forward, inverse = model.FORWARD_GROWTH, model.INVERSE_GROWTH
    counts = {}
    for number in range(1, 11):
        growth = list(forward + inverse)
        growth[number - 1] -= 1
        model.FORWARD_GROWTH, model.INVERSE_GROWTH = tuple(growth[:6]), tuple(growth[6:])
        counts[number] = make_cases.simulate(case).saturations
    model.FORWARD_GROWTH, model.INVERSE_GROWTH = forward, inverse
    print(f"margins: {name} saturations with one bit less growth in pass "
          + ", ".join(f"{number}: {count}" for number, count in counts.items()))
    return all(counts[number] > 0 for number in (1, 6, 10))


def plant_fault(fault):
    global bank_of_word
    if fault == "inverse-legs":
        model.inverse_butterfly = model.forward_butterfly
    elif fault == "bank":
        bank_of_word = low_bits_bank
    elif fault == "overlap":
        finish = model.Channelizer.finish_segment

        def finish_without_overlap(self):
            finish(self)
            self.overlap_re = np.zeros_like(self.overlap_re)
            self.overlap_im = np.zeros_like(self.overlap_im)

        model.Channelizer.finish_segment = finish_without_overlap
    elif fault == "twiddle":
        model.TWIDDLE_IM[2560:3072] = -model.TWIDDLE_IM[2560:3072]


def synthetic_segments():
    rng = np.random.default_rng(7)
    length = model.SEGMENT_SAMPLES
    yield "noise", make_cases.quantize(make_cases.noise(rng, length, 3000))
    for subband, offset in ((2, 200), (5, 100), (9, 250), (12, 70)):
        frequency_bin = make_cases.subband_bin(subband, offset)
        leg = ((offset ^ 128) >> 6)
        signal = make_cases.tone(length, frequency_bin, 8000, rng.uniform(0, 2 * np.pi))
        yield f"bin {frequency_bin} leg {leg}", make_cases.quantize(signal)
    yield "full-scale noise", make_cases.quantize(make_cases.noise(rng, length, 9000))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", choices=["inverse-legs", "bank", "overlap", "twiddle"],
                        help="plant a fault in the model or the mapping to see the checks fail")
    parser.add_argument("--margin-case", default="fullscale", choices=list(make_cases.CASES))
    arguments = parser.parse_args()
    if arguments.fault:
        plant_fault(arguments.fault)
    failures = []

    if not check_twiddles():
        failures.append("twiddles")
    if not check_banks():
        failures.append("banks")
    if not check_margins(arguments.margin_case):
        failures.append("margins")

    print("framer:")
    case_segments = {}
    for name, builder in make_cases.CASES.items():
        case = builder()
        passed, segments = check_framer(name, case)
        case_segments[name] = (case, segments)
        if not passed:
            failures.append(f"framer {name}")
    # the saturating cases: framing as above, and the number of saturations they are
    # written for; the float check below holds only without saturation
    for name, (builder, saturations) in make_cases.SATURATING_CASES.items():
        case = builder()
        passed, _ = check_framer(name, case)
        counted = make_cases.simulate(case).saturations
        print(f"  {name:<10} saturations {counted}/{saturations}  {'ok' if counted == saturations else 'FAIL'}")
        if not passed:
            failures.append(f"framer {name}")
        if counted != saturations:
            failures.append(f"saturations {name}")

    print("float:")
    delta = TWIDDLE_PART_LIMIT * np.sqrt(2)
    results = []
    for name, (re, im) in synthetic_segments():
        results.append(float_check(name, re, im, None, None, True, delta))
        if not results[-1][0]:
            failures.append(f"float {name}")
    for name, (case, segments) in case_segments.items():
        for index, (_, re, im) in enumerate(segments):
            label = f"{name} segment {index}"
            results.append(float_check(label, re, im, case.correction_re, case.correction_im, case.bypass, delta))
            if not results[-1][0]:
                failures.append(f"float {label}")
    print(f"float: {len(results)} segments, largest error/bound {max(r[1] for r in results):.3f}, "
          f"largest error {max(r[2] for r in results):.2f} lsb, lowest snr {min(r[3] for r in results):.1f} dB")

    if failures:
        print(f"FAIL: {len(failures)} checks failed ({', '.join(failures[:6])}{' ...' if len(failures) > 6 else ''})")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
