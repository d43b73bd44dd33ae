"""Self-test of the fixed-point model: tracking against a floating-point EKF, and a directed gain overflow."""

import math
import sys

import numpy as np

import sfm_model as model

SAMPLES = 12000
CHANNELS = (0, 1, 2, 3)
COLLISION_WINDOW = 7

# scales of the register codes (state units per storage LSB)
PHASE_UNIT = 2.0 ** -24
DEPTH_UNIT = 2.0 ** -20
AMPLITUDE_UNIT = 2.0 ** -20
VARIANCE_UNIT = 2.0 ** -40


def encode(value):
    """Nearest 12-bit pseudo-float code for a non-negative integer value."""
    value = int(round(value))
    exponent = 0
    while value >= 128 and exponent < model.PSEUDO_FLOAT_EXPONENT_MAX:
        value = (value + 1) >> 1
        exponent += 1
    return (exponent << 7) | min(value, 127)


def decode(code, unit):
    return model.pseudo_float(code) * unit


class Scenario:
    """One channel's truth and noise settings."""

    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.depth = 2.0 + 0.1 * rng.standard_normal()
        self.amplitude = 0.5 + 0.05 * rng.standard_normal()
        self.noise = 3.0e-4
        self.q_phase = encode((1.0e-3) ** 2 / PHASE_UNIT ** 2)
        self.q_depth = encode((1.0e-5) ** 2 / DEPTH_UNIT ** 2)
        self.q_amplitude = encode((1.0e-5) ** 2 / AMPLITUDE_UNIT ** 2)
        self.variance = encode(self.noise ** 2 / VARIANCE_UNIT)
        self.offset = int(rng.integers(-200, 200))
        steps = np.arange(SAMPLES)
        drift = np.cumsum(4.0e-4 * rng.standard_normal(SAMPLES))
        self.phase = 0.02 + 1.5 * np.sin(2 * math.pi * steps / 4000.0) + drift
        theta_step = 256.0 * 28.0 / 224.6
        self.theta = (np.floor(steps * theta_step + rng.uniform(0, 256))).astype(int) % 256
        angle = 2 * math.pi * self.theta / 256.0
        clean = self.amplitude * np.cos(2 * math.pi * self.phase + self.depth * np.sin(angle))
        noisy = clean + self.noise * rng.standard_normal(SAMPLES)
        signed = np.clip(np.round(noisy * 32768.0) + self.offset, -32768, 32767).astype(int)
        self.raw = [int(v) & 0xFFFF ^ 0x8000 for v in signed]


def settings_for(scenarios):
    settings = model.Settings()
    settings.channel_enable = sum(1 << c for c in CHANNELS)
    settings.init_depth = int(round(1.9 * 2 ** 13))
    settings.init_amplitude = int(round(0.45 * 2 ** 14))
    settings.init_var_phase = encode(1.0e-5 / PHASE_UNIT ** 2)
    settings.init_var_depth = encode(1.0e-3 / DEPTH_UNIT ** 2)
    settings.init_var_amplitude = encode(1.0e-3 / AMPLITUDE_UNIT ** 2)
    noise = list(settings.noise)
    for channel, scenario in zip(CHANNELS, scenarios):
        noise[channel] = (scenario.offset, scenario.variance, scenario.q_phase,
                          scenario.q_depth, scenario.q_amplitude)
    settings.noise = noise
    return settings


def float_ekf(scenario, settings):
    """The same truncated Bessel model in double precision with exact functions. Returns the phase track."""
    state = np.array([0.0, settings.init_depth / 2.0 ** 13, settings.init_amplitude / 2.0 ** 14])
    covariance = np.diag([decode(settings.init_var_phase, PHASE_UNIT ** 2),
                          decode(settings.init_var_depth, DEPTH_UNIT ** 2),
                          decode(settings.init_var_amplitude, AMPLITUDE_UNIT ** 2)])
    process = np.diag([decode(scenario.q_phase, PHASE_UNIT ** 2),
                       decode(scenario.q_depth, DEPTH_UNIT ** 2),
                       decode(scenario.q_amplitude, AMPLITUDE_UNIT ** 2)])
    variance = decode(scenario.variance, VARIANCE_UNIT)
    track = []
    for index in range(SAMPLES):
        covariance = covariance + process
        angle = 2 * math.pi * scenario.theta[index] / 256.0
        phase, depth, amplitude = state
        j = [model.bessel(order, depth) for order in range(6)]
        slope = [-j[1]] + [(j[order - 1] - j[order + 1]) / 2 for order in range(1, 5)]
        even = j[0] + 2 * j[2] * math.cos(2 * angle) + 2 * j[4] * math.cos(4 * angle)
        odd = 2 * (j[1] * math.sin(angle) + j[3] * math.sin(3 * angle))
        even_slope = slope[0] + 2 * slope[2] * math.cos(2 * angle) + 2 * slope[4] * math.cos(4 * angle)
        odd_slope = 2 * (slope[1] * math.sin(angle) + slope[3] * math.sin(3 * angle))
        cosine = math.cos(2 * math.pi * phase)
        sine = math.sin(2 * math.pi * phase)
        predicted = amplitude * (even * cosine - odd * sine)
        jacobian = np.array([-2 * math.pi * amplitude * (even * sine + odd * cosine),
                             amplitude * (even_slope * cosine - odd_slope * sine),
                             even * cosine - odd * sine])
        measured = ((scenario.raw[index] ^ 0x8000) - (1 << 16 if scenario.raw[index] < 0x8000 else 0)
                    - scenario.offset) / 32768.0
        cross = covariance @ jacobian
        gain = cross / (jacobian @ cross + variance)
        state = state + gain * (measured - predicted)
        covariance = covariance - np.outer(gain, cross)
        track.append(state[0])
    return np.array(track)


def fixed_tracks(scenarios, settings, engine_factory=model.Engine):
    engine = engine_factory(settings, COLLISION_WINDOW)
    tracks = {channel: [] for channel in CHANNELS}
    for index in range(SAMPLES):
        for channel, scenario in zip(CHANNELS, scenarios):
            record = engine.offer(channel, scenario.raw[index], int(scenario.theta[index]))
            assert record is not None and record[0] == channel
            tracks[channel].append(engine.state[channel][0] / 2.0 ** model.PHASE_FRACTION)
        for channel in range(len(CHANNELS), 64):
            engine.bubble()
        engine.expected = 0
    return {channel: np.array(track) for channel, track in tracks.items()}


def phase_error(track, truth):
    """RMS distance in turns over the second half, after removing whole-turn offsets."""
    half = len(truth) // 2
    difference = track[half:] - truth[half:]
    difference -= np.round(np.median(difference))
    return float(np.sqrt(np.mean(difference ** 2)))


def check_tracking(engine_factory=model.Engine):
    scenarios = [Scenario(seed) for seed in range(len(CHANNELS))]
    settings = settings_for(scenarios)
    fixed = fixed_tracks(scenarios, settings, engine_factory)
    failures = []
    for channel, scenario in zip(CHANNELS, scenarios):
        reference = float_ekf(scenario, settings)
        float_error = phase_error(reference, scenario.phase)
        fixed_error = phase_error(fixed[channel], scenario.phase)
        gap = phase_error(fixed[channel], reference)
        print("channel %d: float %.5f turn, fixed %.5f turn, fixed to float %.5f turn"
              % (channel, float_error, fixed_error, gap))
        if float_error > 0.01 or fixed_error > 0.01 or gap > 0.003:
            failures.append(channel)
    return failures


def check_tables():
    bessel_rows = model.bessel_table()
    harmonic_rows = model.harmonic_table()
    failures = []
    if bessel_rows[0] != (32767, 0, 0, 0, 0, 0):
        failures.append("J at depth 0")
    if harmonic_rows[64] != (32767, -32768, -32768, 32767):
        failures.append("harmonics at a quarter turn")
    if len(model.table_load_words(bessel_rows, harmonic_rows)) != 4096:
        failures.append("table load length")
    return failures


# Directed gain overflow on the phase and depth states: P = [1 1; 1 1] in turns and radians, R = Q = 0,
# and H = (1, 0), then H = (1, -2), in the same units. In stored units P is 256 : 16 : 1, so the phase gain
# overflows and the depth gain does not. With equal stored terms the depth gain would overflow first,
# and a clamp on it alone leaves P positive, which is why the case is set in physical units.
OVERFLOW_STATE = (0, 256 << 22, 1 << 30)
OVERFLOW_COVARIANCE = [1 << 30, 1 << 26, 0, 1 << 22, 0, 1 << 20]
OVERFLOW_BESSEL_INDEX = 256
OVERFLOW_JACOBIANS = ((1536, 0, 0), (1536, -49152, 0))

# Made-up rows that give h = 0 and exactly the H above at phi = 0 and A = full scale. The sample is
# then equal to h, so the state stays where it is and only P moves.
OVERFLOW_BESSEL_ROW = (0, 16384, 0, 0, 0, -1024)
OVERFLOW_HARMONIC_ROWS = ((17, (-1957, 32767, 0, 24)), (45, (-1957, -16384, 0, -16)))

# gain LSBs from the state update, where an innovation LSB (2^-16 FS) times a gain LSB moves phi by
# 2^-32 turn and C and A by 2^-31 rad and FS
JACOBIAN_UNITS = (2.0 ** -12, 2.0 ** -16, 2.0 ** -16)
GAIN_UNITS = (2.0 ** -16, 2.0 ** -15, 2.0 ** -15)


def overflow_steps():
    """The two updates of the directed case, each with P before and after, H, the gains and their shifts."""
    state = OVERFLOW_STATE
    covariance = list(OVERFLOW_COVARIANCE)
    harmonic_rows = model.harmonic_table()
    steps = []
    for theta, harmonic_row in OVERFLOW_HARMONIC_ROWS:
        trace = {}
        state, new_covariance = model.update(
            state, covariance, 0, OVERFLOW_BESSEL_ROW, harmonic_row,
            harmonic_rows[0][0], harmonic_rows[64][0], 0, trace)
        # right shifts of the phase row and of the other two
        shifts = (trace["leading"] - 3 + trace["extra_shift"], trace["leading"] - 6 + trace["extra_shift"])
        steps.append(dict(before=covariance, jacobian=trace["jacobian"], gain=trace["gain"],
                          shifts=shifts, after=new_covariance, state=state))
        covariance = new_covariance
    return steps


def ideal_gain(covariance, jacobian):
    """K = P H' / S in double precision, in gain LSBs before any overflow shift."""
    units = (PHASE_UNIT, DEPTH_UNIT, AMPLITUDE_UNIT)
    p = np.array([[model.covariance_entry(covariance, row, column) * units[row] * units[column]
                   for column in range(3)] for row in range(3)])
    h = np.array([jacobian[k] * JACOBIAN_UNITS[k] for k in range(3)])
    cross = p @ h
    return [cross[k] / (h @ cross) / GAIN_UNITS[k] for k in range(3)]


def overflow_failures(steps):
    """Each update must scale K = P H' / S by one common shift, the smallest that fits, and leave P positive."""
    failures = []
    for number, step in enumerate(steps, 1):
        gain, after = step["gain"], step["after"]
        ideal = ideal_gain(step["before"], step["jacobian"])
        shift = 0
        while max(abs(value) for value in ideal) / 2 ** shift >= 1 << (model.GAIN_BITS - 1):
            shift += 1
        expected = [value / 2 ** shift for value in ideal]
        if any(abs(g - e) > 2 + abs(e) / 1024 for g, e in zip(gain, expected)):
            failures.append("update %d: gains %s, P H'/S with one shift of %d gives %s"
                            % (number, list(gain), shift, [round(e) for e in expected]))
        diagonal = [after[k] for k in (0, 3, 5)]
        if min(diagonal) < model.DIAGONAL_FLOOR:
            failures.append("update %d: diagonal %s under the floor" % (number, diagonal))
        elif after[1] ** 2 > (1 + 2 ** -10) * after[0] * after[3]:
            failures.append("update %d: P not positive, P01^2 / (P00 P11) = %.4g"
                            % (number, after[1] ** 2 / (after[0] * after[3])))
    return failures


def check_gain_overflow():
    steps = overflow_steps()
    failures = []
    jacobians = tuple(tuple(step["jacobian"]) for step in steps)
    if jacobians != OVERFLOW_JACOBIANS:
        failures.append("H is %s, the case needs %s" % (jacobians, OVERFLOW_JACOBIANS))
    first = ideal_gain(OVERFLOW_COVARIANCE, OVERFLOW_JACOBIANS[0])
    if not (first[0] >= 1 << 17 > abs(first[1])):
        failures.append("the first update must overflow the phase gain alone, P H'/S is %s" % first)
    failures += overflow_failures(steps)
    for number, step in enumerate(steps, 1):
        after = step["after"]
        print("update %d: H %s, gains %s, P00 %d, P01 %d, P11 %d"
              % (number, step["jacobian"], list(step["gain"]), after[0], after[1], after[3]))
    return failures


def main():
    passed = 0
    failed = 0
    for name, check in (("tables", check_tables), ("gain overflow", check_gain_overflow),
                        ("tracking", check_tracking)):
        failures = check()
        if failures:
            print("FAIL %s: %s" % (name, failures))
            failed += 1
        else:
            print("ok %s" % name)
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
