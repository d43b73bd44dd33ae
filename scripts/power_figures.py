#!/usr/bin/env python3
"""Idle, quarter-load and full-load power of the chip and their ratios to the specification's targets."""

import argparse
import re
import sys
import textwrap

RUNS = ("idle", "quarter", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
IDLE_CELL_LIMIT = 0.15
QUARTER_CORE_LIMIT = 0.40
MIN_ANNOTATED = 0.95
BENCH_ERROR = re.compile(r"^ERROR at (\d+(?:\.\d+)?) ns: ")


class MissingFigure(Exception):
    pass


def read_power(path):
    try:
        text = open(path).read()
    except OSError:
        raise MissingFigure(f"no power report {path}")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) < 5:
                raise MissingFigure(f"cannot read '{line.strip()}' in {path}")
            groups[fields[0]] = float(fields[4]) * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise MissingFigure(f"{path} lacks {', '.join(missing)}")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    parts = cells + groups["Macro"] + groups["Pad"]
    if abs(parts - groups["Total"]) > 1e-3 * max(groups["Total"], 1e-6):
        raise MissingFigure(f"the groups of {path} do not add up to its total")
    return {"cells": cells, "srams": groups["Macro"], "core": cells + groups["Macro"],
            "pads": groups["Pad"], "total": groups["Total"], "registers": groups["Sequential"],
            "logic": groups["Combinational"], "clock_tree": groups["Clock"]}


def read_annotation(path):
    try:
        text = open(path).read()
    except OSError:
        raise MissingFigure(f"no activity annotation report {path}")
    counts = dict(re.findall(r"^\s*(saif|unannotated)\s+(\d+)\s*$", text, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise MissingFigure(f"cannot read the annotation counts in {path}")
    annotated = int(counts["saif"])
    return annotated, annotated + int(counts["unannotated"])


def read_window(path):
    try:
        text = open(path).read()
    except OSError:
        raise MissingFigure(f"no testbench log {path}")
    start = re.search(r"^FIGURE sustained_start_ns (\d+)", text, re.M)
    end = re.search(r"^FIGURE sustained_end_ns (\d+)", text, re.M)
    if not start or not end:
        raise MissingFigure(f"no sustained window in {path}")
    return int(start.group(1)), int(end.group(1))


def read_bench_errors(path, window):
    """Testbench errors of a netlist run, as those inside its window and those outside it."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise MissingFigure(f"no testbench error list {path}")
    inside, outside = [], []
    for line in lines:
        stamp = BENCH_ERROR.match(line)
        if not stamp:
            raise MissingFigure(f"cannot read the testbench error '{line}' in {path}")
        (inside if window[0] <= float(stamp.group(1)) <= window[1] else outside).append(line)
    return inside, outside


def clock_energies(path):
    """Energy per rising and falling clock edge (pJ) of an SRAM for each state of A_MEN, A_WEN, A_REN."""
    try:
        text = open(path).read()
    except OSError:
        raise MissingFigure(f"no SRAM Liberty {path}")
    start = re.search(r"pin\(A_CLK\)\s*\{", text)
    if not start:
        raise MissingFigure(f"no A_CLK pin in {path}")
    end = re.search(r"\n\s*(pin|bus)\(", text[start.end():])
    block = text[start.end():start.end() + end.start()] if end else text[start.end():]
    groups = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
                        r'rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)\s*;\s*\}\s*'
                        r'fall_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)\s*;\s*\}', block)
    if len(groups) != block.count("internal_power"):
        raise MissingFigure(f"cannot read every A_CLK internal_power group in {path}")
    energies = {}
    for state in range(8):
        values = {"A_MEN": bool(state & 4), "A_WEN": bool(state & 2), "A_REN": bool(state & 1)}
        matching = []
        for when, rise, fall in groups:
            expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {}, values):
                matching.append(float(rise) + float(fall))
        if len(matching) != 1:
            raise MissingFigure(f"{len(matching)} A_CLK power conditions of {path} fit state {state:03b}")
        energies[state] = matching[0]
    return energies


def sram_clock_power(path, library_dir, window_ns):
    """Counted SRAM clock edges times their Liberty energy, in mW over the window."""
    try:
        lines = [line.split() for line in open(path) if line.startswith("SRAM ")]
    except OSError:
        raise MissingFigure(f"no SRAM edge counts {path}")
    if len(lines) != 9:
        raise MissingFigure(f"{path} counts {len(lines)} SRAMs, not 9")
    energy = 0.0
    accesses = 0
    by_macro = {}
    for fields in lines:
        if len(fields) != 19 or fields[8] != "edges" or fields[17] != "bist":
            raise MissingFigure(f"cannot read '{' '.join(fields)}' in {path}")
        if int(fields[18]):
            raise MissingFigure(f"{fields[1]} took BIST clock edges, which are not counted")
        edges = [int(count) for count in fields[9:17]]
        energies = clock_energies(f"{library_dir}/{fields[2]}_typ_1p20V_25C.lib")
        instance_energy = sum(edges[state] * energies[state] for state in range(8))
        energy += instance_energy
        by_macro.setdefault(fields[2], []).append(instance_energy / window_ns)
        accesses += sum(edges[state] for state in range(8) if state & 4)
    return energy / window_ns, accesses, by_macro


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def replace_block(path, marker, lines):
    """Rewrite the lines between a document's '.. MARKER: begin' and '.. MARKER: end' comments."""
    text = open(path).read()
    begin, end = f".. {marker}: begin", f".. {marker}: end"
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.M | re.S)
    if not pattern.search(text):
        raise MissingFigure(f"{path} has no block between '{begin}' and '{end}'")
    open(path, "w").write(pattern.sub(lambda _: "\n".join([begin, ""] + lines + ["", end]), text))


def document_block(figures, checks, layout, parasitics, period):
    lines = textwrap.wrap(f"Power run on {layout} with core_clk at {period:g} ns, typical corner "
                          f"(typ_1p20V_25C), {parasitics} parasitics. "
                          "Figures marked * rest on the SRAMs' typical-only access energy and are estimates.",
                          79, break_on_hyphens=False) + [""]
    rows = [("Run", "Window (ns)", "Cells (mW)", "SRAMs (mW)", "Core (mW)", "Pads (mW)", "Total (mW)")]
    for run in RUNS:
        figure = figures[run]
        rows.append((run, f"{figure['window'][0]} to {figure['window'][1]}", f"{figure['cells']:.3f}",
                     f"{figure['srams']:.3f} *", f"{figure['core']:.3f} *", f"{figure['pads']:.3f}",
                     f"{figure['total']:.3f} *"))
    lines += rst_table(rows) + [""]
    rows = [("Run", "Sequential (mW)", "Combinational (mW)", "Clock tree (mW)", "SRAM accesses")]
    for run in RUNS:
        figure = figures[run]
        rows.append((run, f"{figure['registers']:.3f}", f"{figure['logic']:.3f}", f"{figure['clock_tree']:.3f}",
                     f"{figure['accesses']}"))
    lines += rst_table(rows) + [""]
    outside = [f"{figures[run]['outside_errors']} in the {run} run" for run in RUNS if figures[run]["outside_errors"]]
    if outside:
        lines += textwrap.wrap("The netlist runs printed testbench errors outside their windows "
                               f"({', '.join(outside)}), which the figures do not use.",
                               79, break_on_hyphens=False) + [""]
    rows = [("Ratio", "Figure", "Limit", "Margin", "Result")]
    for name, ratio, limit, note in checks:
        rows.append((name + (" *" if note else ""), f"{ratio:.1%}", f"{limit:.0%} at most",
                     f"{(limit - ratio) * 100:.1f} points", "pass" if ratio <= limit else "fail"))
    return lines + rst_table(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the power and activity reports")
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, choices=["extracted", "estimated"])
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the runs in ns")
    parser.add_argument("--document", help="document whose power block is rewritten")
    parser.add_argument("--layout", default="the layout", help="how the document names the layout")
    parser.add_argument("--block", default="generated by scripts/power_figures.py",
                        help="name of the document's block to rewrite")
    args = parser.parse_args()

    lines = ["Power of sfm_chip at the typical corner (typ_1p20V_25C), written by scripts/power_figures.py",
             f"Database {args.database}, parasitics {args.parasitics}.",
             f"Activity from the chip testbench runs on {args.netlist}, each over its sustained window,",
             f"with core_clk at {args.period:g} ns.",
             ""]
    failures = []
    figures = {}
    try:
        for run in RUNS:
            figures[run] = read_power(f"{args.dir}/{run}_power_no_sram_clock.txt")
            figures[run]["window"] = read_window(f"{args.dir}/{run}_rtl.log")
            start, end = figures[run]["window"]
            clock_mw, accesses, by_macro = sram_clock_power(f"{args.dir}/{run}_sram_edges.txt", args.sram_lib_dir,
                                                  end - start)
            figures[run]["sram_pins"] = figures[run]["srams"]
            figures[run]["srams"] += clock_mw
            figures[run]["core"] += clock_mw
            figures[run]["total"] += clock_mw
            figures[run]["accesses"] = accesses
            figures[run]["macro_mw"] = {macro: sum(values) / len(values) for macro, values in by_macro.items()}
            figures[run]["duty_weighted_srams"] = read_power(f"{args.dir}/{run}_power.txt")["srams"]
            annotated, pins = read_annotation(f"{args.dir}/{run}_annotation.txt")
            figures[run]["annotated"] = annotated / pins
            if annotated / pins < MIN_ANNOTATED:
                failures.append(f"{run}: activity on {annotated} of {pins} pins only")
            # An error outside the window is only listed, because the figures take the window's
            # activity alone and sign-off's gate-level check judges the netlist.
            inside, outside = read_bench_errors(f"{args.dir}/{run}_bench_errors.txt", figures[run]["window"])
            figures[run]["bench_errors"] = len(inside)
            figures[run]["outside_errors"] = len(outside)
            if inside:
                failures.append(f"{run}: the netlist run printed {len(inside)} testbench errors in its window, "
                                f"the first '{inside[0]}'")
    except (MissingFigure, OSError) as problem:
        lines.append(f"POWER FAIL: {problem}")
        open(args.out, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1)

    estimate = " (estimate)"
    lines.append(f"{'run':<9} {'window ns':<16} {'cells mW':>9} {'SRAMs mW':>9} {'core mW':>9} "
                 f"{'pads mW':>9} {'total mW':>9} {'accesses':>9} {'activity':>9} {'tb errors':>9}")
    for run in RUNS:
        figure = figures[run]
        window = f"{figure['window'][0]}-{figure['window'][1]}"
        lines.append(f"{run:<9} {window:<16} {figure['cells']:>9.3f} {figure['srams']:>9.3f} "
                     f"{figure['core']:>9.3f} {figure['pads']:>9.3f} {figure['total']:>9.3f} "
                     f"{figure['accesses']:>9} {figure['annotated']:>9.1%} {figure['bench_errors']:>9}")
    lines.append("")

    idle_ratio = figures["idle"]["cells"] / figures["workload"]["cells"]
    quarter_ratio = figures["quarter"]["core"] / figures["workload"]["core"]
    checks = [("idle cells / full-load cells", idle_ratio, IDLE_CELL_LIMIT, ""),
              ("quarter core / full-load core", quarter_ratio, QUARTER_CORE_LIMIT, estimate)]
    lines.append(f"{'ratio':<32} {'figure':>7} {'target':>8}  result")
    for name, ratio, limit, note in checks:
        verdict = "pass" if ratio <= limit else "fail"
        if verdict == "fail":
            failures.append(f"{name} is {ratio:.1%}, above {limit:.0%}")
        lines.append(f"{name:<32} {ratio:>7.1%} {'<= ' + format(limit, '.0%'):>8}  {verdict}{note}")
    lines.append("")
    duty_weighted = ", ".join(f"{figures[run]['duty_weighted_srams']:.3f} mW ({run})" for run in RUNS)
    lines += ["Cells are the standard cells with the clock tree, core adds the SRAMs, pads are the pad ring.",
              "SRAM power is the report's figure for the SRAM pins other than their clocks, plus every counted",
              "SRAM clock edge at the Liberty energy of its A_MEN, A_WEN and A_REN state. The report's own",
              f"duty-weighted SRAM figures were {duty_weighted}.",
              "SRAM and core figures are estimates, because the SRAM Liberty gives one typical energy per access.",
              "",
              "Counted SRAM clock power of the workload window, mean over each macro's instances (mW),",
              "as the sign-off configuration's [power] table takes it:"]
    lines += [f"macro_mw.{macro} = {value:.3f}".rstrip("0").rstrip(".")
              for macro, value in figures["workload"]["macro_mw"].items()]
    if args.parasitics == "estimated":
        lines.append("Every figure is an estimate: placed design, placement parasitics, ideal clocks.")
    for run in RUNS:
        if figures[run]["outside_errors"]:
            lines.append(f"The netlist run {run} printed {figures[run]['outside_errors']} testbench errors "
                         f"outside its window, which the figures do not use ({args.dir}/{run}_bench_errors.txt).")
    if args.document and any(figures[run]["bench_errors"] for run in RUNS):
        failures.append("document not written, since a netlist run failed in its window")
    elif args.document:
        try:
            replace_block(args.document, args.block,
                          document_block(figures, checks, args.layout, args.parasitics, args.period))
        except (MissingFigure, OSError) as problem:
            failures.append(f"document not written: {problem}")
    for failure in failures:
        lines.append(f"Missed: {failure}")
    lines.append(f"POWER {'PASS' if not failures else 'FAIL'}")

    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
