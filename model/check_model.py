#!/usr/bin/env python3
"""Self-checks of the reference model against floating point and plain arithmetic.

    python3 model/check_model.py                     every check, exit 1 on any failure
    python3 model/check_model.py --only fft,cic      named groups only
    python3 model/check_model.py --inject fft        corrupt one value first, to see the check fail
"""

import argparse
import math
import sys

import numpy

import gen_cases
import trk_model as model

GROUPS = ("nco", "mixer", "cic", "writer", "fft", "spectrum", "ratio", "loop", "cases")
results = []


def report(name, passed, detail):
    results.append((name, passed))
    print("%s %-28s %s" % ("PASS" if passed else "FAIL", name, detail))


def xorshift_values(seed, count, low, high):
    generator = gen_cases.Xorshift32(seed)
    return [low + generator.next() % (high - low + 1) for _ in range(count)]


# NCO

def check_nco(table):
    worst = 0.0
    nearest_tie = 1.0
    for index, (cosine, sine) in enumerate(table):
        angle = (index + 0.5) * math.pi / 512
        for value, exact in ((cosine, 32767 * math.cos(angle)), (sine, 32767 * math.sin(angle))):
            worst = max(worst, abs(value - exact))
            nearest_tie = min(nearest_tie, abs(abs(exact - math.floor(exact)) - 0.5))
    report("nco table rounding", worst <= 0.5 and nearest_tie > 1e-6,
           "max error %.3f LSB, nearest tie %.2e" % (worst, nearest_tie))

    mismatches = 0
    for step in range(1024):
        angle = (step + 0.5) * math.pi / 512
        expected = (model.round_half_away(32767 * math.cos(angle)),
                    -model.round_half_away(32767 * math.sin(angle)))
        if model.nco_lookup(step << 22, table) != expected:
            mismatches += 1
    report("nco quadrant mapping", mismatches == 0, "%d of 1024 phase steps differ" % mismatches)

    # Phase truncation to 10 bits moves the angle by at most pi / 1024 from the table point.
    bound = 32767 * 2 * math.sin(math.pi / 2048) + 0.5 * math.sqrt(2)
    worst = 0.0
    for phase in xorshift_values(0x1F2E3D4C, 4000, 0, 0xFFFFFFFF):
        cosine, minus_sine = model.nco_lookup(phase, table)
        exact = 32767 * numpy.exp(-2j * math.pi * phase / 2 ** 32)
        worst = max(worst, abs(complex(cosine, minus_sine) - exact))
    report("nco against exp(-j phase)", worst <= bound, "max error %.1f, bound %.1f" % (worst, bound))

    mismatches = sum(1 for n, phase in enumerate(model.nco_phases(0x9E3779B9, 5000, 0x1234))
                     if phase != (0x1234 + n * 0x9E3779B9) % 2 ** 32)
    report("nco phase accumulation", mismatches == 0, "%d of 5000 phases differ" % mismatches)


# MIXER

def check_mixer(table):
    largest = max(abs(value) for entry in table for value in entry)
    extremes = [model.mix(adc, lo) for adc in (-8192, 8191) for lo in (-largest, largest)]
    in_range = all(-(1 << 17) <= value < (1 << 17) for value in extremes)
    floors = all(model.mix(adc, lo) == math.floor(adc * lo / 4096)
                 for adc in (-8192, -4097, -1, 0, 1, 4097, 8191) for lo in (-32767, -101, 101, 32767))
    report("mixer range and floor", in_range and floors,
           "extremes %d to %d fit 18 bits" % (min(extremes), max(extremes)))


# CIC

def check_cic():
    failures = []
    for ratio in (16, 17, 37, 100, 255, 256):
        for level in (-65534, -1, 1, 777, 65533):
            outputs = model.CicDecimator(ratio).run([level] * (8 * ratio))
            if any(value != level * model.cic_dc_gain(ratio) for value in outputs[2:]):
                failures.append((ratio, level))
            if outputs[1] == level * model.cic_dc_gain(ratio):
                failures.append((ratio, level, "second output already settled"))
    report("cic settled gain R^3", not failures,
           "R 16 to 256, from the third output on%s" % ("" if not failures else ", %s" % failures[:3]))

    ratio = 256
    inputs = xorshift_values(0x600DF00D, 60 * ratio, -65534, 65533)
    inputs[: 20 * ratio] = [65533] * (20 * ratio)
    outputs = model.CicDecimator(ratio).run(inputs)
    sums = numpy.array(inputs, dtype=object)
    for _ in range(model.CIC_ORDER):
        sums = numpy.cumsum(sums)
    decimated = list(sums[ratio - 1::ratio])
    exact = decimated
    for _ in range(model.CIC_ORDER):
        exact = [value - (exact[index - 1] if index else 0) for index, value in enumerate(exact)]
    report("cic modular state", outputs == exact,
           "60 outputs at R 256 against unbounded sums, state wraps %d times"
           % (abs(int(sums[-1])) >> (model.CIC_BITS - 1)))

    levels = range(-32767, 32768, 97)
    identity = all(model.cic_scale(level * 4096, 12, 0x4000) == level for level in levels)
    clamps = (model.cic_scale(32768 * 4096, 12, 0x4000), model.cic_scale(-32768 * 4096, 12, 0x4000),
              model.cic_scale(1 << 41, 0, 0xFFFF))
    halves = (model.cic_scale(29, 0, 0x2000), model.cic_scale(-29, 0, 0x2000))
    report("cic shift, trim and clamp", identity and clamps == (32767, -32767, 32767) and halves == (15, -14),
           "unity at R 16, clamps %s, 14.5 and -14.5 round to %s" % (clamps, halves))


# SAMPLE WRITER

def check_writer():
    writer = model.SampleWriter()
    word = (11, 12, 13, 14)
    written = [writer.offer(word) for _ in range(5)]
    after_clear = written == [None, None, None, (1,) + word, (0,) + word]

    writer.restart_settling()
    restarted = [writer.offer(word) for _ in range(4)] == [None, None, None, (1,) + word]

    refused = [writer.offer(word, accepted=False), writer.offer(word)] == [None, (1,) + word]

    writer.clear()
    pattern = []
    for index in range(40000):
        accepted = index % 7 != 3
        result = writer.offer(word, accepted=accepted, test_pattern=True)
        if result is not None:
            pattern.append(result)
    settling = model.SETTLING_OUTPUTS
    expected = [s for s in range(40000 - settling) if (s + settling) % 7 != 3]
    sequence_ok = [entry[1] | entry[2] << 15 for entry in pattern] == expected
    references = all(entry[3:] == (1, 0) for entry in pattern)
    report("settling, gap and pattern", after_clear and restarted and refused and sequence_ok and references,
           "%d outputs dropped, gap on the first word, pattern counts refused words" % model.SETTLING_OUTPUTS)


# FFT

def float_fft_same_twiddles(frame, twiddles):
    """The model's DIT structure in floating point, to isolate the rounding of each stage."""
    data = numpy.array([complex(*frame[model.bit_reverse(index)]) for index in range(model.FFT_POINTS)])
    factors = numpy.array([complex(real, imaginary) / 32768 for real, imaginary in twiddles])
    for stage in range(1, model.FFT_STAGES + 1):
        half = 1 << (stage - 1)
        data = data.reshape(-1, 2 * half)
        weights = factors[numpy.arange(half) * (model.FFT_POINTS >> stage)]
        top = data[:, :half].copy()
        product = data[:, half:] * weights
        data[:, :half] = (top + product) / 2
        data[:, half:] = (top - product) / 2
        data = data.reshape(-1)
    return data


def test_frames():
    frames = [(description, frame) for description, frame, _, _, _, saturates in gen_cases.fft_frame_set()
              if not saturates]
    for seed in (0x13579BDF, 0x2468ACE0):
        generator = gen_cases.Xorshift32(seed)
        frames.append(("uniform noise seed 0x%08X" % seed,
                       [(generator.next() % 46000 - 23000, generator.next() % 46000 - 23000)
                        for _ in range(model.FFT_POINTS)]))
    return frames


def check_fft(twiddles):
    worst = 0.0
    nearest_tie = 1.0
    for index, (real, imaginary) in enumerate(twiddles):
        angle = 2 * math.pi * index / model.FFT_POINTS
        for value, exact in ((real, 32767 * math.cos(angle)), (imaginary, -32767 * math.sin(angle))):
            worst = max(worst, abs(value - exact))
            if abs(exact - round(exact)) > 1e-9:
                nearest_tie = min(nearest_tie, abs(abs(exact - math.floor(exact)) - 0.5))
    report("twiddle table rounding", worst <= 0.5 and nearest_tie > 1e-6,
           "max error %.3f LSB, nearest tie %.2e" % (worst, nearest_tie))

    # Each stage adds at most half an LSB of rounding per part, and the halving keeps
    # earlier errors from growing. The twiddles are 32767 / 32768 of unit size and
    # rounded, which adds up to 1.21 LSB per stage against the exact DFT.
    rounding_bound = model.FFT_STAGES * 0.5 * math.sqrt(2)
    exact_bound = model.FFT_STAGES * (0.5 * math.sqrt(2) + 32768 * math.sqrt(2) * (1 + 0.5 * math.sqrt(2)) / 65536)
    lines = []
    passed = True
    for description, frame in test_frames():
        stats = {"saturations": 0}
        bins = numpy.array([complex(*value) for value in model.fft512(frame, twiddles, stats)])
        same = float_fft_same_twiddles(frame, twiddles)
        exact = numpy.fft.fft(numpy.array([complex(*value) for value in frame])) / model.FFT_POINTS
        error_same = numpy.max(numpy.abs(bins - same))
        error_exact = numpy.max(numpy.abs(bins - exact))
        rms_exact = math.sqrt(numpy.mean(numpy.abs(bins - exact) ** 2))
        ok = stats["saturations"] == 0 and error_same <= rounding_bound and error_exact <= exact_bound
        passed = passed and ok
        lines.append("  %s: max %.2f LSB against the same twiddles, max %.2f and rms %.2f against numpy.fft"
                     % (description, error_same, error_exact, rms_exact))
    report("fft against numpy", passed, "bounds %.1f and %.1f LSB" % (rounding_bound, exact_bound))
    print("\n".join(lines))

    frame = gen_cases.fft_frame_set()[-1][1]
    stats = {"saturations": 0}
    bins = model.fft512(frame, twiddles, stats)
    in_range = all(-32768 <= part <= 32767 for value in bins for part in value)
    report("fft saturation", stats["saturations"] > 0 and in_range,
           "%d outputs clamped on the full-scale frame, all results 16-bit" % stats["saturations"])


# SPECTRUM

def check_spectrum(twiddles):
    failures = []
    for description, frame, nco_freq, step, half_width, _ in gen_cases.fft_frame_set():
        recip = model.noise_recip(half_width)
        result = model.sweep(frame, nco_freq, step, half_width, recip, twiddles)
        bins = numpy.array(result["bins"], dtype=numpy.int64)
        powers = bins[:, 0] ** 2 + bins[:, 1] ** 2
        peak = int(numpy.argmax(powers))
        band = int(sum(powers[(peak + offset) % 512] for offset in range(-half_width, half_width + 1)))
        total = int(powers.sum())
        width = 2 * half_width + 1
        noise = (total - band) / (512 - width)
        signal = band - width * noise
        recip_error = (total - band) * abs(recip / 2 ** 24 - 1 / (512 - width))
        signed = peak - 512 if peak >= 256 else peak
        checks = (list(powers) == result["powers"], peak == result["peak_bin"],
                  band == result["band_power"], total == result["total"],
                  abs(result["noise_power"] - noise) <= 1 + recip_error,
                  abs(result["signal_power"] - signal) <= width * (1 + recip_error),
                  result["seed"] == (nco_freq + signed * step) % 2 ** 32,
                  recip == round(2 ** 24 / (512 - width)))
        if not all(checks):
            failures.append((description, checks))
    report("spectrum, band, noise, seed", not failures,
           "%d frames against numpy%s" % (len(gen_cases.fft_frame_set()), "" if not failures else ", %s" % failures))


# RATIO

def check_ratio():
    failures = 0
    for samples_log2, seed in ((4, 0x0F0F0F0F), (9, 0x31415926), (16, 0x27182818)):
        count = 1 << samples_log2
        values = numpy.array(xorshift_values(seed, 4 * count * 2, -32767, 32767), dtype=numpy.int64)
        values = values.reshape(2 * count, 4)
        values[:count // 2] = [32767, -32767, -32767, 32767]
        words = [(0,) + tuple(int(part) for part in row) for row in values]
        points = model.measure_points(words, samples_log2, 2)
        for index, point in enumerate(points):
            block = values[index * count:(index + 1) * count]
            real = int(numpy.sum(block[:, 0] * block[:, 2] + block[:, 1] * block[:, 3]))
            imaginary = int(numpy.sum(block[:, 1] * block[:, 2] - block[:, 0] * block[:, 3]))
            mean = complex(numpy.mean((block[:, 0] + 1j * block[:, 1]) * (block[:, 2] - 1j * block[:, 3])))
            exact = (point["real"] == real << (16 - samples_log2)
                     and point["imaginary"] == imaginary << (16 - samples_log2))
            scaled = abs(complex(point["real"], point["imaginary"]) / 65536 - mean) <= 1e-6 * abs(mean) + 1e-9
            if not (exact and scaled and point["first"] == (index == 0)):
                failures += 1
    report("ratio average", failures == 0, "N = 16, 512 and 65536 against numpy, %d points differ" % failures)

    writer = model.SampleWriter()
    settling = model.SETTLING_OUTPUTS
    words = [writer.offer((0, 0, 0, 0), test_pattern=True) for _ in range(settling + 3 * 256)][settling:]
    words[300] = (1,) + words[300][1:]
    points = model.measure_points(words, 8, 2)
    means = [sum(range(first, first + 256)) / 256 for first in (0, 300)]
    pattern_ok = ([point["real"] / 65536 for point in points] == means
                  and [point["restarted"] for point in points] == [True, True]
                  and all(point["imaginary"] == 0 for point in points))
    beats = model.stream_beats(points)
    beats_ok = [(user, last) for _, user, last in beats] == [(3, 0), (3, 0), (2, 0), (2, 1)]
    report("test pattern and restart", pattern_ok and beats_ok,
           "point means %s, tuser and tlast per beat %s" % (means, [(user, last) for _, user, last in beats]))


# LOOP

def check_loop():
    loop = model.TrackingLoop(0x01020304)
    held = [loop.step(1000, 500, True, 100, 100) for _ in range(3)] == [0x01020304] * 3 and not loop.locked
    loop.start_tracking(0xFFFFFF00)
    word = loop.step(2000, 300, True, 0x8000, 0x0100)
    accumulator = 300 * 0x0100
    expected = (0xFFFFFF00 + ((accumulator + 300 * 0x8000) >> 8)) % 2 ** 32
    frozen = loop.step(2000, -20000, False, 0x8000, 0x0100)
    arithmetic = word == expected and frozen == (0xFFFFFF00 + (accumulator >> 8)) % 2 ** 32
    loop.accumulator = (1 << 39) - 5
    wrapped = loop.step(0, 1, True, 0, 10) == (0xFFFFFF00 + ((-(1 << 39) + 5) >> 8)) % 2 ** 32
    loop.hold(0x0A0B0C0D)
    returned = (loop.step(3000, 0, True, 100, 100) == 0x0A0B0C0D
                and loop.accumulator == 0 and loop.lock_count == 0)
    report("loop arithmetic", held and arithmetic and wrapped and returned,
           "hold word, PI step, frozen integrator, 40-bit wrap, return to hold")

    counts = []
    loop = model.TrackingLoop()
    loop.start_tracking(0)
    for index in range(200):
        loop.step(8000, 1000 if index < 100 else 1001, False, 0, 0)
        counts.append((loop.lock_count, loop.locked))
    detector = (counts[61] == (62, False) and counts[62] == (63, True) and counts[99] == (63, True)
                and counts[161] == (1, True) and counts[162] == (0, False))
    report("lock detector", detector, "sets on count 63, clears on count 0, |Q| <= I / 8")

    # Seed one third of a bin above the reference tone, R = 16
    tone = 0x0A000000
    samples = [round(6000 * math.cos(2 * math.pi * tone * n / 2 ** 32 + 0.7)) for n in range(16 * 3000)]
    history = model.closed_loop(samples, 16, 12, 0x4000, tone + model.bin_step(16) // 3, 30000, 700)
    tail = history[-500:]
    ref_i = sum(entry[0] for entry in tail) / len(tail)
    frequency_error = max(abs((entry[2] - tone + 2 ** 31) % 2 ** 32 - 2 ** 31) for entry in tail)
    locked = sum(1 for entry in tail if entry[3])
    report("loop lock on a tone", locked == len(tail) and ref_i > 0,
           "mean ref_i %.0f, largest word error %d, LOCKED in %d of the last %d outputs"
           % (ref_i, frequency_error, locked, len(tail)))


# CASE FILES

def check_cases():
    failures = []
    for case in gen_cases.DC_CASES:
        ratio, shift, trim, adc_test, adc_ref, samples_log2, _ = case
        cosine, minus_sine = 32767, -101
        mixed = [adc * lo // 4096 for adc in (adc_test, adc_ref) for lo in (cosine, minus_sine)]
        scaled = []
        for value in mixed:
            shifted = max(-(1 << 17), min((1 << 17) - 1, value * ratio ** 3 >> shift))
            scaled.append(max(-32767, min(32767, (shifted * trim + 8192) >> 14)))
        test_i, test_q, ref_i, ref_q = scaled
        record = gen_cases.dc_record(*case)
        real = (test_i * ref_i + test_q * ref_q) << 16
        imaginary = (test_q * ref_i - test_i * ref_q) << 16
        power = ref_i ** 2 + ref_q ** 2
        expected = [ratio, shift, trim, adc_test, adc_ref, samples_log2, test_i, test_q, ref_i, ref_q,
                    real, imaginary, 0, power, power, 0, power, 0, round(2 ** 23 / ratio), 0]
        if record != expected:
            failures.append(case[:5])
    report("dc cases by hand", not failures,
           "%d cases from the formulas%s" % (len(gen_cases.DC_CASES), "" if not failures else ", %s" % failures))

    stale = []
    for name, lines in gen_cases.all_files().items():
        path = gen_cases.CASES_DIR + "/" + name
        try:
            with open(path) as handle:
                if handle.read() != "\n".join(lines) + "\n":
                    stale.append(name)
        except OSError:
            stale.append(name + " (missing)")
    report("committed case files", not stale, "tests/cases matches the model" if not stale else ", ".join(stale))

    try:
        frames = read_hex(gen_cases.CASES_DIR + "/fft_frames.hex")
        expected = read_hex(gen_cases.CASES_DIR + "/fft_expected.hex")
    except OSError as error:
        report("fft files consistent", False, str(error))
        return
    records = len(frames) // model.FFT_POINTS
    differences = 0
    for index in range(records):
        frame = [model.unpack_pair(word) for word in frames[index * 512:(index + 1) * 512]]
        record = expected[index * gen_cases.FFT_RECORD_LINES:(index + 1) * gen_cases.FFT_RECORD_LINES]
        nco_freq, step, half_width, recip = record[:4]
        result = model.sweep(frame, nco_freq, step, half_width, recip)
        computed = [model.pack_pair(*value) for value in result["bins"]] + result["powers"]
        computed += [model.to_unsigned(result[key], 64) for key in ("peak_bin", "peak_power", "total", "band_power",
                                                                     "noise_power", "signal_power", "seed")]
        differences += sum(1 for a, b in zip(computed, record[4:]) if a != b)
    sizes_ok = (len(frames) == records * 512 and records > 0
                and len(expected) == records * gen_cases.FFT_RECORD_LINES)
    report("fft files consistent", sizes_ok and differences == 0,
           "%d committed frames swept again, %d words differ" % (records, differences))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# FAULT INJECTION

def inject(target, table, twiddles):
    if target == "nco":
        cosine, sine = table[77]
        table[77] = (cosine, sine + 1)
    elif target == "twiddle":
        real, imaginary = twiddles[45]
        twiddles[45] = (real + 1, imaginary)
    elif target == "cic":
        model.CIC_BITS = 40
    elif target == "fft":
        original = model.fft512

        def corrupted(frame, twiddles=None, stats=None):
            bins = original(frame, twiddles, stats)
            bins[37] = (bins[37][0] + 16, bins[37][1])
            return bins

        model.fft512 = corrupted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", default=",".join(GROUPS),
                        help="comma-separated groups from: %s" % ", ".join(GROUPS))
    parser.add_argument("--inject", choices=("nco", "twiddle", "cic", "fft"),
                        help="corrupt one table entry, the CIC width or one FFT output")
    arguments = parser.parse_args()

    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error("unknown group %s" % ", ".join(unknown))

    table = model.nco_table()
    twiddles = model.twiddle_table()
    if arguments.inject:
        inject(arguments.inject, table, twiddles)
        print("injected fault: %s" % arguments.inject)

    runners = {
        "nco": lambda: check_nco(table),
        "mixer": lambda: check_mixer(table),
        "cic": check_cic,
        "writer": check_writer,
        "fft": lambda: check_fft(twiddles),
        "spectrum": lambda: check_spectrum(twiddles),
        "ratio": check_ratio,
        "loop": check_loop,
        "cases": check_cases,
    }
    for group in GROUPS:
        if group in groups:
            runners[group]()

    failed = [name for name, passed in results if not passed]
    print("check_model: %d checks, %d failed%s" % (len(results), len(failed),
                                                  "" if not failed else " (%s)" % ", ".join(failed)))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
