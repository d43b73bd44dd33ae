"""Bit-accurate reference model of the Prescott-SFM filter engine.

Every function below does exactly the integer arithmetic of the RTL: each product is a
24 x 18 signed multiply, and every shift, saturation and clamp sits where the hardware has it.
run_engine() takes the offered samples in slot order and returns the result records.
"""

import argparse
import math
import sys

import numpy as np

# table sizes and formats
DEPTH_STEPS = 512
DEPTH_STEP_RAD = 1.0 / 128.0
PHASE_STEPS = 256
TABLE_FRACTION = 15

# state word fields (u_st0: phase, u_st1: depth and amplitude)
PHASE_BITS = 46
PHASE_FRACTION = 32
DEPTH_FRACTION = 29
AMPLITUDE_FRACTION = 30
DISPLACEMENT_BITS = 26

# filter constants
COVARIANCE_OPERAND_SHIFT = 8
INNOVATION_VARIANCE_MIN = 1 << 8
DIAGONAL_FLOOR = 1 << 10
GAIN_BITS = 18
PSEUDO_FLOAT_EXPONENT_MAX = 24

# Newton seed table: 32 entries on the five bits below the leading one
SEED_BITS = 5


def wrap(value, bits):
    """Two's complement wrap to a signed field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unsigned_field(value, bits):
    return value & ((1 << bits) - 1)


def multiply(a, b):
    """One multiplier issue: 24-bit signed operand a, 18-bit signed operand b."""
    assert -(1 << 23) <= a < (1 << 23), a
    assert -(1 << 17) <= b < (1 << 17), b
    return a * b


def pseudo_float(code):
    """12-bit noise and variance code: value = mantissa << exponent, exponent held at 24."""
    mantissa = code & 0x7F
    exponent = min((code >> 7) & 0x1F, PSEUDO_FLOAT_EXPONENT_MAX)
    return mantissa << exponent


def significant_bits(value):
    """Position above the highest bit that differs from the sign bit."""
    if value < 0:
        value = ~value
    return value.bit_length()


# ---------------------------------------------------------------- tables

def bessel(order, x, points=256):
    """J_n(x) by the trapezoidal rule on (1/pi) * integral of cos(n t - x sin t)."""
    t = np.linspace(0.0, math.pi, points + 1)
    f = np.cos(order * t - x * np.sin(t))
    return float((f.sum() - 0.5 * (f[0] + f[-1])) * math.pi / points / math.pi)


def to_q15(value):
    return saturate(int(math.floor(value * (1 << TABLE_FRACTION) + 0.5)), 16)


def bessel_table():
    """Rows of (J0, J1, J2, J3, J4, J5) at depth index d, C = d / 128 rad."""
    rows = []
    for index in range(DEPTH_STEPS):
        depth = index * DEPTH_STEP_RAD
        rows.append(tuple(to_q15(bessel(order, depth)) for order in range(6)))
    return rows


def harmonic_table():
    """Rows of (sin t, cos 2t, sin 3t, cos 4t) at t = 2 pi k / 256."""
    rows = []
    for index in range(PHASE_STEPS):
        angle = 2.0 * math.pi * index / PHASE_STEPS
        rows.append((to_q15(math.sin(angle)), to_q15(math.cos(2 * angle)),
                     to_q15(math.sin(3 * angle)), to_q15(math.cos(4 * angle))))
    return rows


def pack_words(values, width=16):
    word = 0
    for position, value in enumerate(values):
        word |= unsigned_field(value, width) << (position * width)
    return word


def table_load_words(bessel_rows, harmonic_rows):
    """The 4,096 16-bit words of a table load, in bus order."""
    words = []
    for row in bessel_rows:
        words.extend(unsigned_field(v, 16) for v in row[0:4])
    for row in bessel_rows:
        words.extend(unsigned_field(v, 16) for v in row[4:6])
    for row in harmonic_rows:
        words.extend(unsigned_field(v, 16) for v in row)
    return words


def seed_table():
    entries = []
    for index in range(1 << SEED_BITS):
        middle = (1 << 22) + ((2 * index + 1) << (22 - SEED_BITS - 1))
        entries.append(min((1 << 17) - 1, int(math.floor((1 << 39) / middle + 0.5))))
    return entries


SEED_TABLE = seed_table()


# ---------------------------------------------------------------- settings

class Settings:
    """Register settings that the engine reads (control_unit outputs)."""

    def __init__(self):
        self.channel_enable = 0
        self.init_depth = 0
        self.init_amplitude = 0
        self.init_var_phase = 0
        self.init_var_depth = 0
        self.init_var_amplitude = 0
        # per channel noise word fields: offset, R, q_phase, q_depth, q_amplitude
        self.noise = [(0, 0, 0, 0, 0)] * 64

    def noise_word(self, channel):
        offset, variance, q_phase, q_depth, q_amplitude = self.noise[channel]
        return ((unsigned_field(offset, 16) << 48) | ((variance & 0xFFF) << 36)
                | ((q_phase & 0xFFF) << 24) | ((q_depth & 0xFFF) << 12) | (q_amplitude & 0xFFF))


def initial_state(settings):
    phase = 0
    depth = wrap(settings.init_depth, 16) << 16
    amplitude = wrap(settings.init_amplitude, 16) << 16
    covariance = [pseudo_float(settings.init_var_phase), 0, 0,
                  pseudo_float(settings.init_var_depth), 0,
                  pseudo_float(settings.init_var_amplitude)]
    return (phase, depth, amplitude), covariance


# covariance word order: P00, P01, P02, P11, P12, P22
COVARIANCE_INDEX = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (1, 1): 3, (1, 2): 4, (2, 2): 5}


def covariance_entry(covariance, row, column):
    return covariance[COVARIANCE_INDEX[(min(row, column), max(row, column))]]


# ---------------------------------------------------------------- one update

def bessel_address(depth):
    return max(0, min(DEPTH_STEPS - 1, (depth + (1 << 21)) >> 22))


def phase_address(phase):
    fraction = unsigned_field(phase, PHASE_FRACTION)
    return ((fraction >> 24) + ((fraction >> 23) & 1)) & 0xFF


def two_pi_amplitude(amplitude_operand):
    """2 pi A with A at 2^-22 and the result at 2^-20, by shifts and adds."""
    a = amplitude_operand
    total = a + (a >> 1) + (a >> 4) + (a >> 7) + (a >> 11) - (a >> 18)
    return saturate(total, 24)


def update(state, covariance, noise_word, bessel_row, harmonic_row, sine_phase, cosine_phase,
           sample, trace=None):
    """One filter step. Returns the new state, the new covariance and the product list."""
    phase, depth, amplitude = state
    offset = wrap(noise_word >> 48, 16)
    variance_code = (noise_word >> 36) & 0xFFF
    q_codes = ((noise_word >> 24) & 0xFFF, (noise_word >> 12) & 0xFFF, noise_word & 0xFFF)
    products = {}

    def issue(name, a, b):
        products[name] = multiply(a, b)
        return products[name]

    # prefetched operands
    amplitude_operand = amplitude >> COVARIANCE_OPERAND_SHIFT
    two_pi_a = two_pi_amplitude(amplitude_operand)
    j0, j1, j2, j3, j4, j5 = bessel_row
    j0_slope = -2 * j1
    j1_slope = j0 - j2
    j2_slope = j1 - j3
    j3_slope = j2 - j4
    j4_slope = j3 - j5
    sine_1, cosine_2, sine_3, cosine_4 = harmonic_row

    # model level 1: Bessel values with harmonics
    even = (j0 << 6) + ((issue("j2_cos2", j2, cosine_2) + issue("j4_cos4", j4, cosine_4)) >> 8)
    odd = (issue("j1_sin1", j1, sine_1) + issue("j3_sin3", j3, sine_3)) >> 8
    even_slope = (j0_slope << 5) + ((issue("j2d_cos2", j2_slope, cosine_2)
                                     + issue("j4d_cos4", j4_slope, cosine_4)) >> 9)
    odd_slope = (issue("j1d_sin1", j1_slope, sine_1) + issue("j3d_sin3", j3_slope, sine_3)) >> 9

    # model level 2: rotation by the optical phase
    gain_a = saturate((issue("even_cos", even, cosine_phase)
                       - issue("odd_sin", odd, sine_phase)) >> 20, 18)
    slope_phase = saturate((-issue("even_sin", even, sine_phase)
                            - issue("odd_cos", odd, cosine_phase)) >> 20, 18)
    slope_depth = saturate((issue("evend_cos", even_slope, cosine_phase)
                            - issue("oddd_sin", odd_slope, sine_phase)) >> 20, 18)

    # model level 3: amplitude
    predicted = issue("amp_gain", amplitude_operand, gain_a)
    jacobian_phase = saturate(issue("amp_phase", two_pi_a, slope_phase) >> 24, 18)
    jacobian_depth = saturate(issue("amp_depth", amplitude_operand, slope_depth) >> 22, 18)
    jacobian = (jacobian_phase, jacobian_depth, gain_a)
    measurement = wrap(sample, 16) - offset
    innovation = saturate(((measurement << 23) - predicted) >> 22, 18)

    # prediction: random walk
    predicted_covariance = list(covariance)
    for state_index, word_index in enumerate((0, 3, 5)):
        predicted_covariance[word_index] = saturate(
            covariance[word_index] + pseudo_float(q_codes[state_index]), 32)
    operand = [value >> COVARIANCE_OPERAND_SHIFT for value in predicted_covariance]

    # P * H'
    cross = []
    for row in range(3):
        total = 0
        for column in range(3):
            total += issue("ph%d%d" % (row, column),
                           covariance_entry(operand, row, column), jacobian[column])
        cross.append(saturate(total >> 16, 24))

    # innovation variance, clamped
    total = 0
    for row in range(3):
        total += issue("s%d" % row, cross[row], jacobian[row])
    innovation_variance = (total >> 8) + pseudo_float(variance_code)
    innovation_variance = max(INNOVATION_VARIANCE_MIN, innovation_variance)
    innovation_variance = min((1 << 35) - 1, innovation_variance)

    # reciprocal: normalize, seed, two Newton steps
    leading = innovation_variance.bit_length() - 1
    if leading >= 22:
        mantissa = innovation_variance >> (leading - 22)
    else:
        mantissa = innovation_variance << (22 - leading)
    reciprocal = SEED_TABLE[(mantissa >> (22 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    for step in range(2):
        error = issue("newton%d_error" % step, mantissa, reciprocal)
        correction = saturate(((1 << 40) - error) >> 17, 24)
        reciprocal = saturate(issue("newton%d_scale" % step, correction, reciprocal) >> 22, 18)

    # gain with one common shift for all three terms
    raw_gain = [issue("gain%d" % row, cross[row], reciprocal) for row in range(3)]
    base_shift = [leading - 3, leading - 6, leading - 6]
    extra_shift = 0
    for row in range(3):
        extra_shift = max(extra_shift, significant_bits(raw_gain[row]) - (GAIN_BITS - 1)
                          - base_shift[row])
    gain = [raw_gain[row] >> (base_shift[row] + extra_shift) for row in range(3)]

    # state update
    phase_step = issue("update_phase", innovation, gain[0])
    depth_step = issue("update_depth", innovation, gain[1])
    amplitude_step = issue("update_amplitude", innovation, gain[2])
    new_phase = wrap(phase + phase_step, PHASE_BITS)
    new_depth = saturate(depth + ((depth_step + 2) >> 2), 32)
    new_amplitude = saturate(amplitude + ((amplitude_step + 1) >> 1), 32)

    # covariance update, symmetric, with the diagonal floor
    shifts = (4, 7, 7)
    new_covariance = list(predicted_covariance)
    for (row, column), word_index in COVARIANCE_INDEX.items():
        step = issue("cov%d%d" % (row, column), cross[column], gain[row]) >> shifts[row]
        new_covariance[word_index] = saturate(predicted_covariance[word_index] - step, 32)
    for word_index in (0, 3, 5):
        new_covariance[word_index] = max(DIAGONAL_FLOOR, new_covariance[word_index])

    if trace is not None:
        trace.update(products=products, jacobian=jacobian, innovation=innovation,
                     cross=cross, innovation_variance=innovation_variance, leading=leading,
                     mantissa=mantissa, reciprocal=reciprocal, gain=gain,
                     extra_shift=extra_shift, two_pi_a=two_pi_a,
                     even=even, odd=odd, even_slope=even_slope, odd_slope=odd_slope)
    assert len(products) == 45
    return (new_phase, new_depth, new_amplitude), new_covariance


def displacement(phase):
    return unsigned_field(phase >> (PHASE_FRACTION - 12), DISPLACEMENT_BITS)


def theta_step(modulation_hz, core_mhz):
    """THETA_STEP register value: modulation phase step per core cycle, unit 2^-32 turn."""
    step = int(math.floor(modulation_hz / (core_mhz * 1e6) * (1 << 32) + 0.5))
    if not 0 <= step < (1 << 32):
        raise ValueError("THETA_STEP out of range: %d" % step)
    return step


# ---------------------------------------------------------------- engine

class Engine:
    """Channel memories, fresh flags, prefetch tag and the in-flight window."""

    def __init__(self, settings, collision_window, bessel_rows=None, harmonic_rows=None):
        self.settings = settings
        self.collision_window = collision_window
        self.bessel_rows = bessel_rows or bessel_table()
        self.harmonic_rows = harmonic_rows or harmonic_table()
        self.state = [(0, 0, 0)] * 64
        self.covariance = [[0] * 6 for _ in range(64)]
        self.fresh = [True] * 64
        self.expected = 0
        self.recent = []
        self.rejects = 0

    def offer(self, channel, raw_sample, theta):
        """One slot. Returns a record (channel, displacement) or None."""
        expected = self.expected
        recent = self.recent
        self.expected = (channel + 1) % 64
        self.recent = ([None] + recent)[:self.collision_window]
        enabled = (self.settings.channel_enable >> channel) & 1
        if not enabled:
            return None
        if channel != expected or channel in recent:
            self.rejects += 1
            return None
        self.recent[0] = channel
        if self.fresh[channel]:
            state, covariance = initial_state(self.settings)
            self.fresh[channel] = False
        else:
            state, covariance = self.state[channel], self.covariance[channel]
        sample = raw_sample ^ 0x8000
        address = phase_address(state[0])
        sine_phase = self.harmonic_rows[address][0]
        cosine_phase = self.harmonic_rows[(address + 64) & 0xFF][0]
        new_state, new_covariance = update(
            state, covariance, self.settings.noise_word(channel),
            self.bessel_rows[bessel_address(state[1])], self.harmonic_rows[theta],
            sine_phase, cosine_phase, sample)
        self.state[channel] = new_state
        self.covariance[channel] = new_covariance
        return channel, displacement(new_state[0])

    def set_enable(self, mask):
        """Channel enable write: a disabled channel starts again from the INIT values."""
        self.settings.channel_enable = mask
        for channel in range(64):
            if not (mask >> channel) & 1:
                self.fresh[channel] = True

    def bubble(self):
        self.recent = ([None] + self.recent)[:self.collision_window]


def run_engine(offers, settings, collision_window, bessel_rows=None, harmonic_rows=None):
    """offers: sequence of (channel, raw offset-binary sample, theta index) or None for a bubble."""
    engine = Engine(settings, collision_window, bessel_rows, harmonic_rows)
    records = []
    for item in offers:
        if item is None:
            engine.bubble()
            continue
        record = engine.offer(*item)
        if record is not None:
            records.append(record)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--theta-step", nargs=2, type=float, required=True,
                        metavar=("MODULATION_HZ", "CORE_MHZ"),
                        help="print THETA_STEP for a modulation frequency and a core clock")
    arguments = parser.parse_args()
    modulation_hz, core_mhz = arguments.theta_step
    print("0x%08X" % theta_step(modulation_hz, core_mhz))
    return 0


if __name__ == "__main__":
    sys.exit(main())
