#!/usr/bin/env python3
"""Write the testbench cases from the reference model."""

import argparse
import pathlib
import sys
from collections import namedtuple

import numpy as np

import channelizer_model as model

Case = namedtuple("Case", "beats correction_re correction_im bypass")

FULL_SCALE = 32767


def tone(length, frequency_bin, amplitude, phase, start=0):
    n = np.arange(start, start + length)
    return amplitude * np.exp(1j * (2 * np.pi * frequency_bin * n / model.SEGMENT_SAMPLES + phase))


def noise(rng, length, sigma):
    return sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def narrowband(rng, length, centre_bin, width_bins, rms):
    spectrum = np.fft.fft(rng.standard_normal(length) + 1j * rng.standard_normal(length))
    frequencies = np.fft.fftfreq(length) * model.SEGMENT_SAMPLES
    distance = (frequencies - centre_bin + model.SEGMENT_SAMPLES / 2) % model.SEGMENT_SAMPLES
    distance -= model.SEGMENT_SAMPLES / 2
    spectrum[np.abs(distance) > width_bins / 2] = 0
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def quantize(signal):
    re = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
    im = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)
    return re, im


def subband_bin(subband, offset):
    return (model.FIRST_CENTRAL_BIN + 256 * subband + offset) % model.SEGMENT_SAMPLES


def block_beats(rng, re, im, tag):
    """Beats of one block; tags on beats without in_sob are random, since only the first counts."""
    beats = []
    for index in range(0, len(re), 2):
        data = model.pack_sample(re[index], im[index]) | model.pack_sample(re[index + 1], im[index + 1]) << 32
        sob = int(index == 0)
        beats.append((sob, tag if sob else int(rng.integers(1024)), data))
    return beats


def ripple_correction(rng, depth, phase_depth):
    position = np.arange(model.CORRECTION_POSITIONS)
    cycles = rng.uniform(2, 5)
    magnitude = 1 + depth * np.sin(2 * np.pi * cycles * position / model.CORRECTION_POSITIONS + rng.uniform(0, 2 * np.pi))
    magnitude *= 1 + 0.02 * rng.standard_normal(model.CORRECTION_POSITIONS)
    magnitude = np.clip(magnitude, 0.8, 1.25)
    phase = phase_depth * np.sin(2 * np.pi * 1.5 * position / model.CORRECTION_POSITIONS + rng.uniform(0, 2 * np.pi))
    return quantize(16384 * magnitude * np.exp(1j * phase))


def workload_signal(rng, length):
    signal = noise(rng, length, 1200)
    for subband, offset, amplitude in ((1, 40, 5000), (4, 128, 3000), (8, 201, 4000), (11, 77, 2500)):
        signal += tone(length, subband_bin(subband, offset) + rng.uniform(-0.5, 0.5), amplitude,
                       rng.uniform(0, 2 * np.pi))
    return signal


def case_workload():
    rng = np.random.default_rng(11)
    re, im = quantize(workload_signal(rng, 6 * model.NEW_SAMPLES))
    correction_re, correction_im = ripple_correction(rng, 0.2, 0.6)
    return Case(block_beats(rng, re, im, 0x2C7), correction_re, correction_im, False)


def case_stalls():
    rng = np.random.default_rng(23)
    re, im = quantize(workload_signal(rng, 3 * model.NEW_SAMPLES))
    correction_re, correction_im = ripple_correction(rng, 0.15, 1.0)
    return Case(block_beats(rng, re, im, 0x1A4), correction_re, correction_im, False)


def case_blocks():
    rng = np.random.default_rng(37)
    beats = []
    for tag, samples in ((0x155, 2 * model.NEW_SAMPLES), (0x2AA, 1400), (0x0F3, model.NEW_SAMPLES)):
        signal = noise(rng, samples, 2000) + tone(samples, subband_bin(6, 150), 6000, rng.uniform(0, 2 * np.pi))
        re, im = quantize(signal)
        beats += block_beats(rng, re, im, tag)
    return Case(beats, None, None, True)


def case_fullscale():
    rng = np.random.default_rng(41)
    length = model.NEW_SAMPLES
    loud_bin = subband_bin(3, 128)
    interferer_bin = subband_bin(7, 190)
    second_bin = subband_bin(10, 60)

    # the loud tone sits on its bin at 45 degrees, so that its pass 6 output has both
    # parts near the top of the shifted range, and its peaks reach -32768
    signal = (tone(length, loud_bin, 0.65 * FULL_SCALE, np.pi / 4)
              + tone(length, second_bin + 0.37, 0.22 * FULL_SCALE, 1.1)
              + narrowband(rng, length, interferer_bin, 24, 0.08 * FULL_SCALE))
    re, im = quantize(signal)

    # second segment: full-scale steps of 90 degrees every 1,024 samples put four equal
    # inputs on leg 1 of pass 1, whose twiddle at p = 512 turns their sum onto the real axis
    index = np.arange(model.NEW_SAMPLES) + model.OVERLAP_SAMPLES
    steps = FULL_SCALE * (1 + 1j) * 1j ** (index // 1024)
    step_re, step_im = quantize(steps)
    re = np.concatenate((re, step_re))
    im = np.concatenate((im, step_im))

    # parts near 1.4 at an odd multiple of 45 degrees, one for each sub-band, turn the
    # loud bin onto an axis and keep the impulse below coherent within its sub-band
    phase = np.repeat(rng.choice([1, 3, 5, 7], model.SUBBANDS), model.SUBBAND_SAMPLES) * np.pi / 4
    correction_re, correction_im = quantize(16384 * 1.98 * np.exp(1j * phase))
    extremes = {second_bin: (-32768, 0), second_bin + 1: (-32768, -32768),
                interferer_bin: (-32768, 32767), 0: (-32768, -22938)}
    for frequency_bin, (extreme_re, extreme_im) in extremes.items():
        position = int(model.bin_position(np.array([frequency_bin]))[0])
        correction_re[position] = extreme_re
        correction_im[position] = extreme_im
    beats = block_beats(rng, re, im, 0x3FF)

    # second block: an impulse has a flat spectrum, so every inverse pass adds four inputs in phase
    impulse = np.zeros(model.NEW_SAMPLES, dtype=complex)
    impulse[16 * 100 - model.OVERLAP_SAMPLES] = FULL_SCALE * (1 + 1j)
    re, im = quantize(impulse)
    beats += block_beats(rng, re, im, 0x200)
    return Case(beats, correction_re, correction_im, False)


def case_tones():
    rng = np.random.default_rng(53)
    length = 2 * model.NEW_SAMPLES
    signal = np.zeros(length, dtype=complex)
    for subband in range(model.SUBBANDS):
        signal += tone(length, subband_bin(subband, 128), 900, rng.uniform(0, 2 * np.pi))

    # offsets whose sub-band position lies on leg 1 (i ^ 128 in 64..127) or leg 3 (192..255)
    for subband, offset in ((2, 200), (5, 100), (9, 250), (12, 70)):
        signal += tone(length, subband_bin(subband, offset), 2500, rng.uniform(0, 2 * np.pi))
    re, im = quantize(signal)
    return Case(block_beats(rng, re, im, 0x099), None, None, True)


def case_short():
    rng = np.random.default_rng(61)
    length = 2 * model.NEW_SAMPLES
    signal = noise(rng, length, 3000) + tone(length, subband_bin(0, 10), 4000, 0.0)
    re, im = quantize(signal)
    return Case(block_beats(rng, re, im, 0x001), None, None, True)


def case_leading():
    rng = np.random.default_rng(67)
    beats = [(0, int(rng.integers(1024)), int(rng.integers(1 << 63)) * 2 + int(rng.integers(2)))
             for _ in range(41)]
    length = 2 * model.NEW_SAMPLES
    re, im = quantize(noise(rng, length, 2500) + tone(length, subband_bin(13, 255), 5000, 2.0))
    beats += block_beats(rng, re, im, 0x3C5)
    return Case(beats, None, None, True)


def case_saturate():
    rng = np.random.default_rng(71)
    # a constant input at the corner of the range, -32768 - 32768j, puts the whole of every
    # segment but the first (which starts with a zero overlap) on bin 0; the block shifts
    # leave that bin at an exact power of two, and its coefficient of -2 - 2j takes the
    # product past the range in pass 6, once a segment
    length = 3 * model.NEW_SAMPLES
    re = np.full(length, -32768, dtype=np.int64)
    im = np.full(length, -32768, dtype=np.int64)
    correction_re, correction_im = ripple_correction(rng, 0.2, 0.6)
    position = int(model.bin_position(np.array([0]))[0])
    correction_re[position] = -32768
    correction_im[position] = -32768
    return Case(block_beats(rng, re, im, 0x0C3), correction_re, correction_im, False)


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "blocks": case_blocks,
    "fullscale": case_fullscale,
    "tones": case_tones,
    "short": case_short,
    "leading": case_leading,
}

# cases that must saturate, with the number of saturations the model must give; they
# stay out of CASES, whose float and margin checks hold only without saturation
SATURATING_CASES = {
    "saturate": (case_saturate, 2),
}


def simulate(case):
    return model.run(case.beats, case.correction_re, case.correction_im, case.bypass)


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{sob << 74 | tag << 64 | data:019x}" for sob, tag, data in case.beats]
    (folder / "input.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{start << 83 | subband << 79 | exponent << 74 | tag << 64 | data:021x}"
             for start, subband, exponent, tag, data in result.outputs]
    (folder / "expected.hex").write_text("\n".join(lines) + "\n")
    correction_file = folder / "correction.hex"
    if case.bypass:
        correction_file.unlink(missing_ok=True)
    else:
        lines = [f"{model.pack_sample(re, im):08x}" for re, im in zip(case.correction_re, case.correction_im)]
        correction_file.write_text("\n".join(lines) + "\n")
    counts = (result.input_beats, len(result.outputs), result.segments, result.discarded,
              result.saturations, int(case.bypass))
    (folder / "counts.hex").write_text("".join(f"{count:08x}\n" for count in counts))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES) + list(SATURATING_CASES))
    arguments = parser.parse_args()

    wrong = []
    print(f"{'case':<10} {'input':>7} {'output':>7} {'segments':>8} {'discarded':>9} {'saturations':>11} bypass")
    for name in arguments.cases:
        if name in SATURATING_CASES:
            builder, saturations = SATURATING_CASES[name]
        else:
            builder, saturations = CASES[name], 0
        case = builder()
        result = simulate(case)
        counts = write_case(pathlib.Path(arguments.output) / name, case, result)
        print(f"{name:<10} {counts[0]:>7} {counts[1]:>7} {counts[2]:>8} {counts[3]:>9} {counts[4]:>11} {counts[5]}")
        if result.saturations != saturations:
            wrong.append(f"{name} ({result.saturations}, expected {saturations})")
    if wrong:
        sys.exit(f"error: saturations in {', '.join(wrong)}")


if __name__ == "__main__":
    main()
