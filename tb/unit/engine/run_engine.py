"""Engine unit bench: the RTL of the three engine units against the bit-accurate model, record for record."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

import schedule  # noqa: E402
import sfm_model as model  # noqa: E402
import test_model  # noqa: E402

BUILD = os.environ.get("ENGINE_BUILD", os.path.join(ROOT, "build", "engine"))
RTL_DIR = os.environ.get("RTL", os.path.join(ROOT, "rtl"))

RTL = ["update_schedule_pkg.sv", "filter_arithmetic_pkg.sv", "delay_line.sv",
       "multiplier_24x18.sv", "update_sequencer.sv", "reciprocal_unit.sv", "multiplier_array.sv",
       "model_unit.sv", "record_queue.sv", "clock_divider.sv", "state_unit.sv"]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def build(num_mult, out):
    binary = os.path.join(out, "obj", "Vengine_tb")
    sources = [os.path.join(RTL_DIR, f) for f in RTL]
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    sources += [os.path.join(HERE, "tb_memory.sv"), os.path.join(HERE, "clock_gate_model.sv"),
                os.path.join(HERE, "engine_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "engine_tb",
               "-GNUM_MULT=%d" % num_mult, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--assert", "-Mdir", os.path.join(out, "obj"), "-o", "Vengine_tb"] + sources
    log = open(os.path.join(out, "build.log"), "w")
    subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return binary


def make_case(num_mult, sweeps, seed, events):
    rng = random.Random(seed)
    ii = 48 // num_mult
    enabled = [c for c in range(64) if c % 5 != 3]
    settings = model.Settings()
    settings.channel_enable = sum(1 << c for c in enabled)
    settings.init_depth = int(round(1.9 * 2 ** 13))
    settings.init_amplitude = int(round(0.45 * 2 ** 14))
    settings.init_var_phase = test_model.encode(1.0e-5 / test_model.PHASE_UNIT ** 2)
    settings.init_var_depth = test_model.encode(1.0e-3 / test_model.DEPTH_UNIT ** 2)
    settings.init_var_amplitude = test_model.encode(1.0e-3 / test_model.AMPLITUDE_UNIT ** 2)
    test_model.SAMPLES = 2 * sweeps + 10
    scenarios = [test_model.Scenario(seed * 100 + c) for c in range(64)]
    noise = []
    for c, scenario in enumerate(scenarios):
        variance = scenario.variance if c % 7 else 0
        q = (scenario.q_phase, scenario.q_depth, scenario.q_amplitude) if c % 11 else (0, 0, 0)
        offset = scenario.offset
        if c == 62:
            # full-scale input against a full-scale offset drives the innovation into saturation
            offset = 32767
            scenario.raw = [0 if i % 3 else 0xFFFF for i in range(len(scenario.raw))]
        noise.append((offset, variance) + q)
    settings.noise = noise

    offers = [None, None]
    index = [0] * 64
    slot = 0

    def offer(channel):
        sample_index = index[channel]
        index[channel] += 1
        scenario = scenarios[channel]
        offers.append((channel, scenario.raw[sample_index], int(scenario.theta[sample_index])))

    for sweep in range(sweeps):
        channel = 0
        while channel < 64:
            if ii == 6 and len(offers) % 4 == 3:
                offers.append(None)
                continue
            roll = rng.random() if events else 1.0
            if roll < 0.01:
                offers.append(None)
            elif roll < 0.02 and channel < 62:
                offer(channel + 1)
                channel += 2
            elif roll < 0.025 and channel > 4:
                offer(0)
                for extra in range(1, rng.randint(2, 5)):
                    if ii == 6 and len(offers) % 4 == 3:
                        offers.append(None)
                    offer(extra)
                channel = extra + 1
                while channel < 64:
                    if ii == 6 and len(offers) % 4 == 3:
                        offers.append(None)
                        continue
                    offer(channel)
                    channel += 1
            else:
                offer(channel)
                channel += 1
    return settings, offers


def engine_binary(num_mult, rebuild):
    """One build for each NUM_MULT, shared by its runs."""
    out = os.path.join(BUILD, "run_%d" % num_mult)
    os.makedirs(out, exist_ok=True)
    binary = os.path.join(out, "obj", "Vengine_tb")
    if rebuild or not os.path.exists(binary):
        binary = build(num_mult, out)
    return binary


def write_case(out, settings, offers, bessel_rows, harmonic_rows):
    write_hex(os.path.join(out, "bes64.hex"), [model.pack_words(r[0:4]) for r in bessel_rows], 16)
    write_hex(os.path.join(out, "bes32.hex"), [model.pack_words(r[4:6]) for r in bessel_rows], 8)
    write_hex(os.path.join(out, "harm.hex"), [model.pack_words(r) for r in harmonic_rows], 16)
    write_hex(os.path.join(out, "noise.hex"), [settings.noise_word(c) for c in range(64)], 16)
    with open(os.path.join(out, "offers.txt"), "w") as handle:
        for item in offers:
            if item is None:
                handle.write("0 0 0 0\n")
            else:
                handle.write("1 %d %d %d\n" % item)


def model_records(engine, offers):
    expected = []
    for item in offers:
        if item is None:
            engine.bubble()
            continue
        record = engine.offer(*item)
        if record is not None:
            expected.append(record)
    return expected


def simulate(binary, out, settings, plusargs=()):
    arguments = [binary, "+dir=%s" % out, "+enable=%x" % settings.channel_enable,
                 "+init_depth=%x" % settings.init_depth, "+init_amplitude=%x" % settings.init_amplitude,
                 "+init_var_phase=%x" % settings.init_var_phase,
                 "+init_var_depth=%x" % settings.init_var_depth,
                 "+init_var_amplitude=%x" % settings.init_var_amplitude] + list(plusargs)
    with open(os.path.join(out, "sim.log"), "w") as log:
        subprocess.run(arguments, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    records = []
    latencies = []
    rejects = None
    for line in open(os.path.join(out, "records_rtl.txt")):
        fields = line.split()
        if fields[0] == "rejects":
            rejects = int(fields[1])
            continue
        records.append((int(fields[0]), int(fields[1])))
        latencies.append(int(fields[2]))
    return records, latencies, rejects


def run(num_mult, sweeps, seed, events, rebuild=True):
    out = os.path.join(BUILD, "run_%d" % num_mult)
    os.makedirs(out, exist_ok=True)
    bessel_rows = model.bessel_table()
    harmonic_rows = model.harmonic_table()
    settings, offers = make_case(num_mult, sweeps, seed, events)
    write_case(out, settings, offers, bessel_rows, harmonic_rows)

    window = schedule.Schedule(num_mult).collision_window
    engine = model.Engine(settings, window, bessel_rows, harmonic_rows)
    expected = model_records(engine, offers)

    records, latencies, rejects = simulate(engine_binary(num_mult, rebuild), out, settings)
    mismatches = [i for i, (a, b) in enumerate(zip(records, expected)) if a != b]
    ok = not mismatches and len(records) == len(expected) and rejects == engine.rejects
    print("NUM_MULT %d: %d offers, %d records (model %d), rejects %s (model %d), first mismatch %s, "
          "latency offer to word 0 %d..%d cycles -> %s"
          % (num_mult, sum(1 for o in offers if o), len(records), len(expected), rejects,
             engine.rejects, mismatches[0] if mismatches else None,
             min(latencies) if latencies else -1, max(latencies) if latencies else -1,
             "PASS" if ok else "FAIL"))
    if mismatches:
        i = mismatches[0]
        print("  rtl %s model %s" % (records[i], expected[i]))
    return ok


def memory_words(state, covariance):
    """Channel memory words: st0 phase, st1 depth and amplitude, cov0 to cov2 two P terms each, upper first."""
    phase, depth, amplitude = state

    def pair(high, low):
        return (model.unsigned_field(high, 32) << 32) | model.unsigned_field(low, 32)

    return {"st0": model.unsigned_field(phase, model.PHASE_BITS), "st1": pair(depth, amplitude),
            "cov0": pair(covariance[0], covariance[1]), "cov1": pair(covariance[2], covariance[3]),
            "cov2": pair(covariance[4], covariance[5])}


def run_overflow(num_mult, rebuild=True):
    """The model's directed gain overflow case on channel 0, gains and write-backs compared bit for bit."""
    out = os.path.join(BUILD, "overflow_%d" % num_mult)
    os.makedirs(out, exist_ok=True)
    bessel_rows = model.bessel_table()
    harmonic_rows = model.harmonic_table()
    bessel_rows[test_model.OVERFLOW_BESSEL_INDEX] = test_model.OVERFLOW_BESSEL_ROW
    for theta, row in test_model.OVERFLOW_HARMONIC_ROWS:
        harmonic_rows[theta] = row
    settings = model.Settings()
    settings.channel_enable = 1

    # channel 0 twice, the disabled channels in between move the prefetch round
    offers = [None, None]
    for theta, _ in test_model.OVERFLOW_HARMONIC_ROWS:
        offers.append((0, 0x8000, theta))
        offers.extend((channel, 0x8000, 0) for channel in range(1, 64))
    write_case(out, settings, offers, bessel_rows, harmonic_rows)
    for name, word in memory_words(test_model.OVERFLOW_STATE, test_model.OVERFLOW_COVARIANCE).items():
        write_hex(os.path.join(out, name + ".hex"), [word] + [0] * 63, 16)

    steps = test_model.overflow_steps()
    engine = model.Engine(settings, schedule.Schedule(num_mult).collision_window, bessel_rows, harmonic_rows)
    engine.fresh[0] = False
    engine.state[0] = test_model.OVERFLOW_STATE
    engine.covariance[0] = list(test_model.OVERFLOW_COVARIANCE)
    expected = model_records(engine, offers)
    failures = []
    if engine.covariance[0] != steps[-1]["after"]:
        failures.append("the tables do not reproduce the model's case")

    records, _, rejects = simulate(engine_binary(num_mult, rebuild), out, settings, ["+preload", "+trace"])
    if records != expected or rejects != 0:
        failures.append("records %s (model %s), rejects %s" % (records, expected, rejects))

    # RTL gains, shifts and write-backs of each update
    gains = []
    writes = {}
    for line in open(os.path.join(out, "updates_rtl.txt")):
        fields = line.split()
        if fields[0] == "gain":
            gains.append((int(fields[1]), [int(v) for v in fields[2:5]], (int(fields[5]), int(fields[6]))))
        else:
            writes.setdefault(fields[1], []).append((int(fields[2]), int(fields[3], 16)))
    rtl_steps = []
    before = test_model.OVERFLOW_COVARIANCE
    for number, step in enumerate(steps):
        words = memory_words(step["state"], step["after"])
        if number >= len(gains) or any(len(writes.get(name, [])) <= number for name in words):
            failures.append("update %d: no gain or write-back" % (number + 1))
            break
        channel, gain, shifts = gains[number]
        if channel != 0 or gain != list(step["gain"]) or shifts != step["shifts"]:
            failures.append("update %d: channel %d gains %s with shifts %s, model %s with %s"
                            % (number + 1, channel, gain, shifts, list(step["gain"]), step["shifts"]))
        for name, word in words.items():
            if writes[name][number] != (0, word):
                failures.append("update %d: %s written %x at %d, model %x at 0"
                                % (number + 1, name, writes[name][number][1], writes[name][number][0], word))
        cov0, cov1, cov2 = (writes[name][number][1] for name in ("cov0", "cov1", "cov2"))
        after = [model.wrap(word >> shift, 32) for word in (cov0, cov1, cov2) for shift in (32, 0)]
        rtl_steps.append(dict(before=before, jacobian=step["jacobian"], gain=gain, after=after))
        before = after
    failures += test_model.overflow_failures(rtl_steps)

    print("NUM_MULT %d gain overflow: gains %s, shifts %s -> %s"
          % (num_mult, [g for _, g, _ in gains], [s for _, _, s in gains], "FAIL" if failures else "PASS"))
    for failure in failures:
        print("  " + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--num-mult", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--sweeps", type=int, default=80)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-events", action="store_true")
    parser.add_argument("--no-rebuild", action="store_true")
    parser.add_argument("--case", choices=["traffic", "overflow", "both"], default="both")
    arguments = parser.parse_args()
    passed = failed = 0
    for num_mult in arguments.num_mult:
        results = []
        if arguments.case != "overflow":
            results.append(run(num_mult, arguments.sweeps, arguments.seed, not arguments.no_events,
                               not arguments.no_rebuild))
        if arguments.case != "traffic":
            results.append(run_overflow(num_mult, arguments.case == "overflow" and not arguments.no_rebuild))
        passed += results.count(True)
        failed += results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
