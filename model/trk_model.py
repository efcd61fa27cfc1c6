import math

FFT_POINTS = 512
FFT_STAGES = 9
TABLE_ENTRIES = 256
TABLE_AMPLITUDE = 32767

SAMPLE_MAX = 32767
MIXER_SHIFT = 12
CIC_BITS = 42
CIC_ORDER = 3
TRIM_FRACTION_BITS = 14
SETTLING_OUTPUTS = 3

LOOP_ACC_BITS = 40
LOOP_SHIFT = 8
LOCK_COUNT_MAX = 63

PATTERN_BITS = 30
RESULT_BITS = 48
RESULT_FRACTION_BITS = 16


# INTEGER HELPERS

def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate_signed(value, bits):
    return saturate(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_half_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


def pack_pair(first, second):
    return (to_unsigned(first, 16) << 16) | to_unsigned(second, 16)


def unpack_pair(word):
    return wrap_signed(word >> 16, 16), wrap_signed(word, 16)


# NCO TABLE AND PHASE

def nco_table():
    table = []
    for index in range(TABLE_ENTRIES):
        angle = (index + 0.5) * math.pi / 512
        table.append((round_half_away(TABLE_AMPLITUDE * math.cos(angle)),
                      round_half_away(TABLE_AMPLITUDE * math.sin(angle))))
    return table


def nco_table_words(table=None):
    table = nco_table() if table is None else table
    return [pack_pair(cosine, sine) for cosine, sine in table]


def nco_lookup(phase, table):
    """Return (cos, -sin) for a 32-bit phase, as the mixers use them."""
    quadrant = (phase >> 30) & 3
    cosine, sine = table[(phase >> 22) & 0xFF]
    if quadrant == 0:
        sin_out, cos_out = sine, cosine
    elif quadrant == 1:
        sin_out, cos_out = cosine, -sine
    elif quadrant == 2:
        sin_out, cos_out = -sine, -cosine
    else:
        sin_out, cos_out = -cosine, sine
    return cos_out, -sin_out


def nco_phases(freq_word, count, phase=0):
    """Phases of consecutive samples, the first at the given phase."""
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = (phase + freq_word) & 0xFFFFFFFF
    return phases


def nco_outputs(freq_word, count, table, run=True, phase=0):
    if not run:
        return [(0, 0)] * count
    return [nco_lookup(p, table) for p in nco_phases(freq_word, count, phase)]


# MIXER

def mix(sample, local):
    return (sample * local) >> MIXER_SHIFT


# CIC DECIMATOR

class CicDecimator:
    """Third-order CIC, M = 1, modular 42-bit state.

    The first output is taken after the ratio-th input following a clear. The
    write control discards three outputs after a clear or a settling restart,
    because an input change late in an output period still leaves old samples
    in the third output after it; the fourth never holds one.
    """

    def __init__(self, ratio):
        self.ratio = ratio
        self.clear()

    def clear(self):
        self.integrators = [0] * CIC_ORDER
        self.delays = [0] * CIC_ORDER
        self.phase = 0

    def push(self, sample):
        value = sample
        for stage in range(CIC_ORDER):
            self.integrators[stage] = wrap_signed(self.integrators[stage] + value, CIC_BITS)
            value = self.integrators[stage]
        self.phase += 1
        if self.phase < self.ratio:
            return None
        self.phase = 0
        for stage in range(CIC_ORDER):
            previous = self.delays[stage]
            self.delays[stage] = value
            value = wrap_signed(value - previous, CIC_BITS)
        return value

    def run(self, samples):
        outputs = []
        for sample in samples:
            value = self.push(sample)
            if value is not None:
                outputs.append(value)
        return outputs


def cic_scale(value, shift, trim):
    shifted = saturate_signed(value >> shift, 18)
    product = shifted * trim
    rounded = (product + (1 << (TRIM_FRACTION_BITS - 1))) >> TRIM_FRACTION_BITS
    return saturate(rounded, -SAMPLE_MAX, SAMPLE_MAX)


def cic_dc_gain(ratio):
    return ratio ** CIC_ORDER


# TRACKING LOOP

class TrackingLoop:
    """PI filter on the reference Q and the lock detector, one step per reference output.

    The multiplier detector and the second-order proportional-integral filter
    are those of "Detetor digital síncrono de sinal CW baseado em FPGA",
    section 2.4. The integrator wraps at 40 bits, and the frequency word is
    taken modulo 2^32 after the shift by 8.
    """

    def __init__(self, nco_freq=0):
        self.nco_freq = nco_freq
        self.track = False
        self.seed = 0
        self.accumulator = 0
        self.freq_word = nco_freq
        self.lock_count = 0
        self.locked = False

    def clear(self):
        self.accumulator = 0
        self.lock_count = 0
        self.locked = False
        self.freq_word = self.seed if self.track else self.nco_freq

    def hold(self, nco_freq=None):
        if nco_freq is not None:
            self.nco_freq = nco_freq
        self.track = False
        self.clear()

    def start_tracking(self, seed):
        self.seed = seed & 0xFFFFFFFF
        self.track = True
        self.clear()

    def step(self, ref_i, ref_q, loop_enable, kp, ki):
        if not self.track:
            self.accumulator = 0
            self.lock_count = 0
            self.locked = False
            self.freq_word = self.nco_freq
            return self.freq_word

        if loop_enable:
            # ref_q is (A/2) sin(input phase - NCO phase), so +ref_q is the
            # negative-feedback sign and the loop settles with ref_i > 0.
            error = ref_q
            self.accumulator = wrap_signed(self.accumulator + error * ki, LOOP_ACC_BITS)
            control = wrap_signed(self.accumulator + error * kp, LOOP_ACC_BITS)
        else:
            control = self.accumulator
        self.freq_word = (self.seed + (control >> LOOP_SHIFT)) & 0xFFFFFFFF

        if ref_i > 0 and abs(ref_q) <= (ref_i >> 3):
            self.lock_count = min(self.lock_count + 1, LOCK_COUNT_MAX)
        else:
            self.lock_count = max(self.lock_count - 1, 0)
        if self.lock_count == LOCK_COUNT_MAX:
            self.locked = True
        elif self.lock_count == 0:
            self.locked = False
        return self.freq_word


# SAMPLE WORD

def pack_sample_word(word):
    gap, test_i, test_q, ref_i, ref_q = word
    packed = int(bool(gap)) << 64
    for shift, value in ((48, test_i), (32, test_q), (16, ref_i), (0, ref_q)):
        packed |= to_unsigned(value, 16) << shift
    return packed


def unpack_sample_word(packed):
    return (packed >> 64 & 1,
            wrap_signed(packed >> 48, 16), wrap_signed(packed >> 32, 16),
            wrap_signed(packed >> 16, 16), wrap_signed(packed, 16))


def test_pattern_word(sequence):
    sequence &= (1 << PATTERN_BITS) - 1
    return sequence & 0x7FFF, sequence >> 15, 1, 0


class SampleWriter:
    """Write control of the sample crossing: settling, gap flag and test pattern.

    offer() takes one scaled CIC output {test_i, test_q, ref_i, ref_q} and
    returns the 5-tuple (gap, test_i, test_q, ref_i, ref_q) that is written, or
    None. accepted = False stands for any reason the word cannot be written
    (standby, band change, core reset or a full FIFO).
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.settle_count = SETTLING_OUTPUTS
        self.gap_pending = True
        self.sequence = 0

    def restart_settling(self):
        self.settle_count = SETTLING_OUTPUTS
        self.gap_pending = True

    def offer(self, word, accepted=True, test_pattern=False):
        if self.settle_count:
            self.settle_count -= 1
            return None

        sequence = self.sequence
        self.sequence = (self.sequence + 1) & ((1 << PATTERN_BITS) - 1)
        if not accepted:
            self.gap_pending = True
            return None

        data = test_pattern_word(sequence) if test_pattern else tuple(word)
        gap = self.gap_pending
        self.gap_pending = False
        return (int(gap),) + tuple(data)


# FFT

def twiddle_table():
    table = []
    for index in range(TABLE_ENTRIES):
        angle = 2 * math.pi * index / FFT_POINTS
        table.append((round_half_away(TABLE_AMPLITUDE * math.cos(angle)),
                      round_half_away(-TABLE_AMPLITUDE * math.sin(angle))))
    return table


def twiddle_words(table=None):
    table = twiddle_table() if table is None else table
    return [pack_pair(real, imaginary) for real, imaginary in table]


def bit_reverse(value, bits=FFT_STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def butterfly(a, b, w, stats=None):
    """Radix-2 butterfly, halved with round half up and saturated to 16 bits."""
    product_re = b[0] * w[0] - b[1] * w[1]
    product_im = b[0] * w[1] + b[1] * w[0]
    half = 1 << 15
    raw = ((a[0] * half + product_re + half) >> 16,
           (a[1] * half + product_im + half) >> 16,
           (a[0] * half - product_re + half) >> 16,
           (a[1] * half - product_im + half) >> 16)
    out = [saturate_signed(value, 16) for value in raw]
    if stats is not None:
        stats["saturations"] += sum(1 for value, clamped in zip(raw, out) if value != clamped)
    return (out[0], out[1]), (out[2], out[3])


def fft512(frame, twiddles=None, stats=None):
    """Forward 512-point DIT FFT of (I, Q) pairs, returning DFT / 512 in natural order."""
    twiddles = twiddle_table() if twiddles is None else twiddles
    data = [tuple(frame[bit_reverse(index)]) for index in range(FFT_POINTS)]
    for stage in range(1, FFT_STAGES + 1):
        half = 1 << (stage - 1)
        step = FFT_POINTS >> stage
        for group in range(0, FFT_POINTS, 2 * half):
            for offset in range(half):
                top = group + offset
                bottom = top + half
                data[top], data[bottom] = butterfly(data[top], data[bottom],
                                                    twiddles[offset * step], stats)
    return data


# SPECTRUM

def power_spectrum(bins):
    return [re * re + im * im for re, im in bins]


def find_peak(powers):
    peak_bin = 0
    for index, power in enumerate(powers):
        if power > powers[peak_bin]:
            peak_bin = index
    return peak_bin, powers[peak_bin]


def band_power(powers, peak_bin, half_width):
    return sum(powers[(peak_bin + offset) % FFT_POINTS]
               for offset in range(-half_width, half_width + 1))


def noise_recip(half_width):
    return round_half_away(2 ** 24 / (FFT_POINTS - (2 * half_width + 1)))


def noise_per_bin(total, band, recip):
    """Noise per bin, kept to 32 bits. A NOISE_RECIP that matches B never reaches bit 32."""
    return to_unsigned(((total - band) * recip) >> 24, 32)


def corrected_power(band, noise, half_width):
    return wrap_signed(band - (2 * half_width + 1) * noise, RESULT_BITS)


def signed_bin(peak_bin):
    return peak_bin - FFT_POINTS if peak_bin >= FFT_POINTS // 2 else peak_bin


def seed_word(nco_freq, peak_bin, bin_step):
    return (nco_freq + signed_bin(peak_bin) * bin_step) & 0xFFFFFFFF


def bin_step(ratio):
    return round_half_away(2 ** 23 / ratio)


def sweep(frame, nco_freq, step, half_width, recip, twiddles=None, stats=None):
    """Coarse sweep of one captured frame: spectrum, peak, band power, noise, seed.

    The band power and its noise correction are those of "Detetor digital
    síncrono de sinal CW baseado em FPGA", section 2.3.2, counted in bins.
    """
    bins = fft512(frame, twiddles, stats)
    powers = power_spectrum(bins)
    peak_bin, peak_power = find_peak(powers)
    total = sum(powers)
    band = band_power(powers, peak_bin, half_width)
    noise = noise_per_bin(total, band, recip)
    return {
        "bins": bins,
        "powers": powers,
        "peak_bin": peak_bin,
        "peak_power": peak_power,
        "total": total,
        "band_power": band,
        "noise_power": noise,
        "signal_power": corrected_power(band, noise, half_width),
        "seed": seed_word(nco_freq, peak_bin, step),
    }


# CAPTURE

def capture_frame(words, channel=0):
    """Fill a 512-word frame from sample words; a gap word restarts it at index 0.

    channel 0 takes the reference pair and 1 the test pair.
    """
    frame = []
    for gap, test_i, test_q, ref_i, ref_q in words:
        if gap:
            frame = []
        frame.append((ref_i, ref_q) if channel == 0 else (test_i, test_q))
        if len(frame) == FFT_POINTS:
            return frame
    return None


# RATIO

def ratio_product(word):
    _, test_i, test_q, ref_i, ref_q = word
    return (test_i * ref_i + test_q * ref_q,
            test_q * ref_i - test_i * ref_q)


def measure_points(words, samples_log2, point_count):
    """Average test times conjugate reference over back-to-back points.

    Returns one dict per completed point with the 48-bit results and the two
    tuser flags. A gap word clears the point and counts as its first word,
    and the point is marked restarted, also when the gap word is its first.
    """
    length = 1 << samples_log2
    points = []
    real = imaginary = count = 0
    restarted = False
    for word in words:
        if len(points) == point_count:
            break
        if word[0]:
            real = imaginary = count = 0
            restarted = True
        product = ratio_product(word)
        real = wrap_signed(real + product[0], RESULT_BITS)
        imaginary = wrap_signed(imaginary + product[1], RESULT_BITS)
        count += 1
        if count == length:
            shift = RESULT_FRACTION_BITS - samples_log2
            points.append({
                "real": wrap_signed(real << shift, RESULT_BITS),
                "imaginary": wrap_signed(imaginary << shift, RESULT_BITS),
                "first": not points,
                "restarted": restarted,
            })
            real = imaginary = count = 0
            restarted = False
    return points


def stream_beats(points):
    """(tdata, tuser, tlast) beats of a measurement, two per point."""
    beats = []
    for index, point in enumerate(points):
        user = int(point["first"]) | int(point["restarted"]) << 1
        last = int(index == len(points) - 1)
        beats.append((to_unsigned(point["real"], 64), user, 0))
        beats.append((to_unsigned(point["imaginary"], 64), user, last))
    return beats


# FRONT END

def front_end_outputs(adc_test, adc_ref, ratio, shift, trim, freq_word=0,
                      nco_run=True, table=None):
    """Scaled CIC outputs for ADC sequences at a fixed NCO frequency word.

    Sample n is mixed with the NCO output of phase n * freq_word, counted from
    a clear. The RTL pipeline offsets are not modelled.
    """
    table = nco_table() if table is None else table
    oscillator = nco_outputs(freq_word, len(adc_test), table, nco_run)
    filters = [CicDecimator(ratio) for _ in range(4)]
    words = []
    for test, ref, (cosine, minus_sine) in zip(adc_test, adc_ref, oscillator):
        mixed = (mix(test, cosine), mix(test, minus_sine), mix(ref, cosine), mix(ref, minus_sine))
        values = [cic.push(sample) for cic, sample in zip(filters, mixed)]
        if values[0] is not None:
            words.append(tuple(cic_scale(value, shift, trim) for value in values))
    return words


def closed_loop(adc_ref, ratio, shift, trim, seed, kp, ki, update_delay=8, table=None):
    """Reference channel with the loop closed, from a seed in track mode.

    A new frequency word reaches the phase accumulator update_delay samples
    after the CIC output that produced it. Returns (ref_i, ref_q, freq_word,
    locked) per CIC output.
    """
    table = nco_table() if table is None else table
    loop = TrackingLoop()
    loop.start_tracking(seed)
    filters = (CicDecimator(ratio), CicDecimator(ratio))
    phase = 0
    freq_word = loop.freq_word
    pending = []
    history = []
    for sample in adc_ref:
        cosine, minus_sine = nco_lookup(phase, table)
        values = (filters[0].push(mix(sample, cosine)), filters[1].push(mix(sample, minus_sine)))
        phase = (phase + freq_word) & 0xFFFFFFFF

        pending = [(delay - 1, word) for delay, word in pending]
        while pending and pending[0][0] <= 0:
            freq_word = pending.pop(0)[1]

        if values[0] is not None:
            ref_i, ref_q = (cic_scale(value, shift, trim) for value in values)
            word = loop.step(ref_i, ref_q, True, kp, ki)
            pending.append((update_delay, word))
            history.append((ref_i, ref_q, word, loop.locked))
    return history
