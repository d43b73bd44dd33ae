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

RTL = ["update_schedule_pkg.sv", "filter_arithmetic_pkg.sv", "delay_line.sv",
       "multiplier_24x18.sv", "update_sequencer.sv", "reciprocal_unit.sv", "multiplier_array.sv",
       "model_unit.sv", "record_queue.sv", "clock_divider.sv", "state_unit.sv"]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def build(num_mult, out):
    binary = os.path.join(out, "obj", "Vengine_tb")
    sources = [os.path.join(ROOT, "rtl", f) for f in RTL]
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


def run(num_mult, sweeps, seed, events, rebuild=True):
    out = os.path.join(BUILD, "run_%d" % num_mult)
    os.makedirs(out, exist_ok=True)
    bessel_rows = model.bessel_table()
    harmonic_rows = model.harmonic_table()
    write_hex(os.path.join(out, "bes64.hex"), [model.pack_words(r[0:4]) for r in bessel_rows], 16)
    write_hex(os.path.join(out, "bes32.hex"), [model.pack_words(r[4:6]) for r in bessel_rows], 8)
    write_hex(os.path.join(out, "harm.hex"), [model.pack_words(r) for r in harmonic_rows], 16)
    settings, offers = make_case(num_mult, sweeps, seed, events)
    write_hex(os.path.join(out, "noise.hex"), [settings.noise_word(c) for c in range(64)], 16)
    with open(os.path.join(out, "offers.txt"), "w") as handle:
        for item in offers:
            if item is None:
                handle.write("0 0 0 0\n")
            else:
                handle.write("1 %d %d %d\n" % item)

    window = schedule.Schedule(num_mult).collision_window
    engine = model.Engine(settings, window, bessel_rows, harmonic_rows)
    expected = []
    for item in offers:
        if item is None:
            engine.bubble()
            continue
        record = engine.offer(*item)
        if record is not None:
            expected.append(record)

    binary = os.path.join(out, "obj", "Vengine_tb")
    if rebuild or not os.path.exists(binary):
        binary = build(num_mult, out)
    arguments = [binary, "+dir=%s" % out, "+enable=%x" % settings.channel_enable,
                 "+init_depth=%x" % settings.init_depth, "+init_amplitude=%x" % settings.init_amplitude,
                 "+init_var_phase=%x" % settings.init_var_phase,
                 "+init_var_depth=%x" % settings.init_var_depth,
                 "+init_var_amplitude=%x" % settings.init_var_amplitude]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--num-mult", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--sweeps", type=int, default=80)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-events", action="store_true")
    parser.add_argument("--no-rebuild", action="store_true")
    arguments = parser.parse_args()
    passed = failed = 0
    for num_mult in arguments.num_mult:
        if run(num_mult, arguments.sweeps, arguments.seed, not arguments.no_events,
               not arguments.no_rebuild):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
