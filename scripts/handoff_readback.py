#!/usr/bin/env python3
"""Read-back of the hand-off views of sfm_chip, each in the tool that will use it."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = {"func": ["core_clk", "res_clk", "res_clk_pin", "smp_clk", "spi_sclk"],
          "shift": ["core_clk", "res_clk_pin", "smp_clk", "spi_sclk"]}
PADS = 68
SIGNAL_PORTS = 46
SUPPLY_PADS = {"VDD": 6, "VSS": 6, "IOVDD": 5, "IOVSS": 5}
DIE_UM = (2217.0, 2654.0)

# Port arcs compared between the timing model and the full netlist: kind, port, clock and the
# port's transition. An early output arc is the least delay, which the model keeps apart.
ARCS = [("output", "spi_miso", "spi_sclk", "rise"), ("output", "spi_miso", "spi_sclk", "fall"),
        ("output_early", "spi_miso", "spi_sclk", "rise"),
        ("setup", "smp_data[0]", "smp_clk", "rise"), ("hold", "smp_data[0]", "smp_clk", "fall"),
        ("setup", "smp_frame", "smp_clk", "fall"), ("hold", "smp_frame", "smp_clk", "rise"),
        ("setup", "spi_mosi", "spi_sclk", "rise"), ("hold", "spi_mosi", "spi_sclk", "rise"),
        ("setup", "spi_cs_n", "spi_sclk", "fall"), ("hold", "spi_cs_n", "spi_sclk", "fall")]

# Output arcs must agree within TOLERANCE_NS, since both sides time the same paths on the same
# parasitics. A setup or hold arc may ask for more than the netlist by up to PESSIMISM_NS,
# because the model gives each clock one early and one late tree delay and the timer takes the
# one that tightens the check. 0.3 ns is 1% of the 30 ns that the SPI inputs leave in a period.
TOLERANCE_NS = 0.02
PESSIMISM_NS = 0.3

# The result bus is timed in the model from the res_clk pin, and its data-valid window at the
# rising res_clk edge must agree with sign-off's own slacks of the same outputs within
# RESULT_TOLERANCE_NS. The model's window is the layout tool's timing of sign-off's SPEF, whose
# slews differ from sign-off's by a little (0.143 against 0.127 ns at the divider's mux at the
# slow corner), and the windows were 0.014 ns apart at most on the signed-off layout.
RESULT_PORTS = [f"res_data[{bit}]" for bit in range(16)] + ["res_frame"]
RESULT_TOLERANCE_NS = 0.03

failures = []


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(views):
    with open(os.path.join(views, "manifest.json")) as handle:
        manifest = json.load(handle)
    changed = [entry["file"] for entry in manifest["files"]
               if not os.path.isfile(os.path.join(views, entry["file"]))
               or os.path.getsize(os.path.join(views, entry["file"])) != entry["bytes"]
               or sha256(os.path.join(views, entry["file"])) != entry["sha256"]]
    state = "clean tree" if manifest["clean"] else "tree with changes"
    check(not changed, f"manifest: {len(manifest['files'])} files of commit {manifest['commit'][:12]} ({state})"
          + (f", changed since: {', '.join(changed)}" if changed else ""))


def read_gds(views):
    layout = db.Layout()
    layout.read(os.path.join(views, "sfm_chip.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == ["sfm_chip"], f"gds: top cells {', '.join(tops)}")
    top = layout.top_cell()
    box = top.dbbox()
    check((box.left, box.bottom, box.width(), box.height()) == (0, 0) + DIE_UM,
          f"gds: die {box.width():g} x {box.height():g} um at ({box.left:g}, {box.bottom:g})")
    rings = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
    check(len(rings) == 1 and rings[0].dbbox() == box, f"gds: {len(rings)} seal ring over the die")
    pads = [instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith("bondpad")]
    check(len(pads) == PADS, f"gds: {len(pads)} bond pads")
    fill = {}
    for name, layer in (("Metal1", 8), ("Metal5", 67), ("TopMetal2", 134), ("Activ", 1)):
        index = layout.find_layer(layer, 22)
        fill[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    check(all(fill.values()), "gds: fill tiles " + ", ".join(f"{name} {count}" for name, count in fill.items()))

    # Every cell that the netlist places must have its layout under the same name.
    with open(os.path.join(views, "sfm_chip.v")) as handle:
        masters = set(re.findall(r"^ (\w+) \S+ \(", handle.read(), re.M))
    missing = sorted(master for master in masters
                     if layout.cell(master) is None or layout.cell(master).bbox().empty())
    check(not missing, f"gds: layouts of the netlist's {len(masters)} cell types"
          + (f", missing: {', '.join(missing[:5])}" if missing else ""))
    return pads


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def session(tool, part, views, work, name, **settings):
    environment = dict(os.environ, READBACK_PART=part, READBACK_DIR=os.path.abspath(views))
    environment.update({f"READBACK_{key.upper()}": value for key, value in settings.items()})
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
    code, text = run(shlex.split(tool) + ["-no_init", "-exit", script], environment,
                     os.path.join(work, f"{name}.log"))
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    check(code == 0 and not errors, f"{name}: session ends cleanly" + (f" ({errors[0]})" if errors else ""))
    return text


def values(text, key):
    return [line.split()[2:] for line in text.splitlines() if line.startswith(f"readback {key} ")]


def read_lef(text, pads):
    size = tuple(float(value) for value in values(text, "lef_size")[0])
    check(size == DIE_UM, f"lef: size {size[0]:g} x {size[1]:g} um")
    ports = values(text, "lef_port")
    signals = [port for port in ports if port[1] == "SIGNAL"]
    check(len({port[0] for port in signals}) == SIGNAL_PORTS and len(signals) == SIGNAL_PORTS
          and all(port[3] == "Metal5" for port in signals),
          f"lef: {len(signals)} signal ports, each on Metal5")
    supplies = {name: sum(1 for port in ports if port[0] == name) for name in SUPPLY_PADS}
    check(supplies == SUPPLY_PADS and all(port[3] == "TopMetal2" for port in ports if port[0] in SUPPLY_PADS),
          "lef: supply ports " + ", ".join(f"{name} {count}" for name, count in supplies.items()) + " on TopMetal2")

    # Every pin of the abstract must lie on one of the GDS's bond pads.
    rectangles = [db.DBox(*(float(value) for value in port[4:8])) for port in ports]
    placed = sum(1 for rectangle in rectangles if any(pad.contains(rectangle.center()) for pad in pads))
    check(placed == PADS and len(rectangles) == PADS, f"lef: {placed} of {len(rectangles)} ports on a GDS bond pad")
    return {port[0] for port in signals}


def read_supply_netlist(text, cells):
    count = int(values(text, "supply_netlist_cells")[0][0])
    check(count == cells, f"supply netlist: {count} cells, {cells} in the plain netlist")
    open_pins = int(values(text, "supply_pins_open")[0][0])
    nets = {entry[0]: int(entry[1]) for entry in values(text, "supply_net")}
    check(open_pins == 0 and all(nets.values()),
          f"supply netlist: {open_pins} supply pins open, " + ", ".join(f"{n} {c} pins" for n, c in nets.items()))


def read_design(text, corner, mode):
    clocks = values(text, "clocks")[0]
    check(clocks == CLOCKS[mode], f"{mode} {corner}: clocks {' '.join(clocks)}")
    figures = {key: float(values(text, key)[0][0]) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
    print(f"      {mode} {corner}: setup WNS {figures['setup_wns']:+.3f} ns TNS {figures['setup_tns']:.3f} ns,"
          f" hold WNS {figures['hold_wns']:+.3f} ns TNS {figures['hold_tns']:.3f} ns")
    kinds = {}
    for kind, name in values(text, "unannotated"):
        kinds.setdefault(kind, []).append(name)
    count = int(values(text, "unannotated_count")[0][0])
    ports = len(kinds.get("port", []))
    unloaded = len(kinds.get("unloaded", []))
    # Sign-off's extraction leaves out the port nets, and a net with no load has no wire.
    check(count == ports + unloaded and ports == SIGNAL_PORTS and not kinds.get("loaded"),
          f"{mode} {corner}: {count} nets without parasitics, {ports} port nets and {unloaded} with no load"
          + (f", loaded: {', '.join(kinds['loaded'][:5])}" if kinds.get("loaded") else ""))
    return int(values(text, "cells")[0][0]), figures


def arc_figures(text):
    arcs = {}
    for block in re.findall(r"readback arc_begin (.*?)\n(.*?)readback arc_end", text, re.S):
        key = tuple(block[0].split())
        clocks = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", block[1], re.M)
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block[1], re.M)
        required = re.search(r"^\s+(-?[\d.]+)\s+data required time", block[1], re.M)
        if not clocks or not arrival or (not key[0].startswith("output") and (len(clocks) < 2 or not required)):
            arcs[key] = None
            continue
        launch = float(clocks[0][1])
        delay = float(arrival.group(1)) - launch
        if key[0].startswith("output"):
            arcs[key] = (delay, f"{clocks[0][3]} {clocks[0][2]}")
            continue
        check_time = float(required.group(1)) - float(clocks[1][1])
        arcs[key] = (delay - check_time if key[0] == "setup" else check_time - delay, f"{clocks[1][3]} {clocks[1][2]}")
    return arcs


def board(netlist, path):
    """Verilog of one sfm_chip model instance with every port brought out."""
    with open(netlist) as handle:
        head = handle.read(20000)
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", head, re.M)
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module sfm_chip_board ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width or ''}{name};\n")
        handle.write("  sfm_chip u_die (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")


def compare_arcs(corner, full, model):
    for key in ARCS:
        label = f"{key[0]} {key[1]} {key[3]} against {key[2]}"
        reference, timed = full.get(key), model.get(key)
        if reference is None or timed is None:
            check(False, f"liberty {corner}: {label}: no path in the {'netlist' if reference is None else 'model'}")
            continue
        difference = timed[0] - reference[0]
        highest = TOLERANCE_NS if key[0].startswith("output") else PESSIMISM_NS
        check(-TOLERANCE_NS <= difference <= highest,
              f"liberty {corner}: {label}: model {timed[0]:.3f} ns ({timed[1]}), netlist {reference[0]:.3f} ns"
              f" ({reference[1]}), {difference:+.3f} ns")


def pin_groups(liberty):
    """Each pin group's text by pin name."""
    groups = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', liberty, re.M):
        depth, at = 1, match.end()
        while depth and at < len(liberty):
            depth += {"{": 1, "}": -1}.get(liberty[at], 0)
            at += 1
        groups[match.group(1)] = liberty[match.end():at]
    return groups


def timing_groups(pin):
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        depth, at = 1, match.end()
        while depth and at < len(pin):
            depth += {"{": 1, "}": -1}.get(pin[at], 0)
            at += 1
        body = pin[match.end():at]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        found.append((related.group(1) if related else None, kind.group(1) if kind else None, "sdf_cond" in body))
    return found


def read_result_arcs(corner, liberty):
    """The model must time the result bus from the falling edge of its res_clk pin, early and late."""
    groups = pin_groups(liberty)
    clock = timing_groups(groups.get("res_clk", ""))
    check(("core_clk", "rising_edge", False) in clock, f"liberty {corner}: res_clk has an arc from core_clk")
    wrong = []
    for port in RESULT_PORTS:
        if sorted(timing_groups(groups.get(port, ""))) != [("res_clk", "falling_edge", False),
                                                         ("res_clk", "falling_edge", True)]:
            wrong.append(port)
    check(not wrong, f"liberty {corner}: {len(RESULT_PORTS) - len(wrong)} of {len(RESULT_PORTS)} result outputs"
          " with an early and a late arc from the falling edge of res_clk, and no other"
          + (f", not: {', '.join(wrong[:4])}" if wrong else ""))


def signoff_windows(signoff, corner):
    """Data-valid time before and after the rising res_clk edge of each result output, from sign-off's
    own slacks and the output delays and uncertainty it timed them with."""
    path = os.path.join(signoff, "timing", "func", corner, "sta.tsv")
    slacks, delays, uncertainty = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                slacks[(fields[5], fields[1])] = min(float(fields[4]), slacks.get((fields[5], fields[1]), math.inf))
            elif fields[:2] == ["sdc", "set_output_delay"] and "clocks:res_clk_pin" in fields:
                side = "max" if "-max" in fields else "min"
                delays[(fields[-1].removeprefix("ports:"), side)] = float(fields[2])
            elif fields[:2] == ["sdc", "set_clock_uncertainty"] and fields[-1] == "res_clk_pin":
                uncertainty["max" if fields[2] == "-setup" else "min"] = float(fields[3])
    windows = {}
    for port in RESULT_PORTS:
        windows[port] = (slacks[(port, "max")] + delays[(port, "max")] + uncertainty["max"],
                         slacks[(port, "min")] + uncertainty["min"] - delays[(port, "min")])
    return windows


def compare_result(corner, text, reference):
    """Window of each result output in the model's board against sign-off's, and the figures of the bus."""
    clock = [float(value) for value in values(text, "result_clock")[0]]
    model = {}
    for fields in values(text, "result"):
        figures = [float(value) for value in fields[1:]]
        if all(math.isfinite(value) and abs(value) < 1e6 for value in figures):
            model[fields[0]] = figures
    differences, missing = [], []
    for port in RESULT_PORTS:
        if port not in model:
            missing.append(port)
            continue
        before, after = min(model[port][0:2]), min(model[port][2:4])
        differences += [before - reference[port][0], after - reference[port][1]]
    worst = max(differences, key=abs, default=math.nan)
    agreed = not missing and abs(worst) <= RESULT_TOLERANCE_NS
    check(agreed, f"result {corner}: data-valid window of {len(RESULT_PORTS) - len(missing)} outputs against"
          f" sign-off's, worst {worst:+.3f} ns" + (f", no path to {', '.join(missing[:4])}" if missing else ""))
    if not agreed:
        return

    # Counted from the falling edge at the pin, an output changes at the latest the low time of
    # res_clk less its time before the next rising edge, and at the earliest its time after the
    # last rising edge less the high time.
    rise, fall, period = clock
    high = fall - rise
    before = min(min(model[port][0:2]) for port in RESULT_PORTS)
    after = min(min(model[port][2:4]) for port in RESULT_PORTS)
    print(f"      result {corner}: res_clk high for {high:.3f} ns of {period:.3f} ns at its pin, outputs change"
          f" {after - high:+.3f} to {period - high - before:+.3f} ns after its falling edge, valid from"
          f" {before:.3f} ns before to {after:.3f} ns after its rising edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run on the same layout")
    parser.add_argument("--grade", required=True, help="speed grade in MHz, which names its functional SDC")
    parser.add_argument("--period", required=True, type=float, help="the grade's core_clk period in ns")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    period = arguments.period
    modes = {"func": f"sfm_chip_func_{arguments.grade}.sdc", "shift": "constraints/shift.sdc"}
    print(f"      grade {arguments.grade} MHz: core_clk {period:g} ns, functional SDC {modes['func']},"
          f" sign-off run in {arguments.signoff}")
    os.makedirs(arguments.work, exist_ok=True)
    views = arguments.dir

    read_manifest(views)
    try:
        with open(os.path.join(views, modes["func"])) as handle:
            grade_period = re.search(r"^set ::CORE_PERIOD_NS (\S+)$", handle.read(), re.M)
        set_period = float(grade_period.group(1)) if grade_period else None
    except OSError:
        set_period = None
    check(set_period == period, f"{modes['func']} sets core_clk to {set_period} ns, the grade's {period:g} ns")
    pads = read_gds(views)
    board(os.path.join(views, "sfm_chip.v"), os.path.join(arguments.work, "sfm_chip_board.v"))
    arcs = " ".join(f"{kind} {port} {clock} {edge}" for kind, port, clock, edge in ARCS)

    jobs = {"physical": (arguments.openroad, "physical", {})}
    for corner in CORNERS:
        for mode, sdc in modes.items():
            jobs[f"{mode}_{corner}"] = (arguments.timer, "design", {"corner": corner, "sdc": sdc})
        jobs[f"netlist_arcs_{corner}"] = (arguments.timer, "design",
                                          {"corner": corner, "sdc": "sfm_chip_func_model.sdc", "arcs": arcs})
        board_settings = {"corner": corner, "period": repr(period),
                          "liberty": os.path.abspath(os.path.join(views, f"sfm_chip_{corner}.lib")),
                          "board": os.path.abspath(os.path.join(arguments.work, "sfm_chip_board.v"))}
        jobs[f"model_arcs_{corner}"] = (arguments.timer, "model", dict(board_settings, arcs=arcs))
        jobs[f"result_{corner}"] = (arguments.timer, "model", dict(board_settings, result=" ".join(RESULT_PORTS)))
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {name: pool.submit(session, tool, part, views, arguments.work, name, **settings)
                   for name, (tool, part, settings) in jobs.items()}
        texts = {name: future.result() for name, future in futures.items()}

    try:
        signals = read_lef(texts["physical"], pads)
    except (IndexError, ValueError):
        check(False, "lef: no figures from the abstract")
        signals = set()
    cells = None
    for corner in CORNERS:
        for mode in modes:
            try:
                cells, _ = read_design(texts[f"{mode}_{corner}"], corner, mode)
            except (IndexError, ValueError):
                check(False, f"{mode} {corner}: no timing figures")
        with open(os.path.join(views, f"sfm_chip_{corner}.lib")) as handle:
            liberty = handle.read()
        model_ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', liberty, re.M))
        check(model_ports == signals, f"liberty {corner}: {len(model_ports)} pins, as in the abstract")
        compare_arcs(corner, arc_figures(texts[f"netlist_arcs_{corner}"]), arc_figures(texts[f"model_arcs_{corner}"]))
        read_result_arcs(corner, liberty)
        try:
            reference = signoff_windows(arguments.signoff, corner)
        except (OSError, KeyError, ValueError, IndexError) as error:
            check(False, f"result {corner}: no sign-off timing of the result bus ({error!r})")
            continue
        try:
            compare_result(corner, texts[f"result_{corner}"], reference)
        except (IndexError, ValueError):
            check(False, f"result {corner}: no figures from the model's board")
    try:
        read_supply_netlist(texts["physical"], cells)
    except (IndexError, ValueError):
        check(False, "supply netlist: no figures")

    print(f"handoff read-back: {len(failures)} failed" if failures else "handoff read-back: every view read back")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
