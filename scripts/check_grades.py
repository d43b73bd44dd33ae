#!/usr/bin/env python3
"""Hold the functional constraints, limits and sign-off settings of each speed grade to its period.

The functional SDC is evaluated by tclsh once for each grade, with CORE_PERIOD_NS set
to the grade's core period P, and once without it. Every clock period and set_max_delay bound it
gives is compared with the grade: core_clk P, smp_clk 8P, spi_sclk 50 ns, and each bound P,
P + 20 ns or 8P.
"""

import argparse
import json
import sys
import subprocess
import tomllib

SAMPLE_DIVIDER = 8
RESULT_DIVIDER = 4
SPI_PERIOD_NS = 50.0
SPI_BUDGET_NS = 20.0
TOLERANCE_NS = 1e-6

# Commands that the constraints use are recorded; every other one returns nothing.
STUBS = r"""
proc unknown {args} { return "" }
proc source {args} { return "" }
set ::recorded {}
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    lappend ::recorded [list clock $name $period]
}
proc set_max_delay {args} {
    set frame [info frame -1]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : "?"}]
    lappend ::recorded [list max_delay "line $line" [lindex $args end]]
}
"""


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.count += 1


def near(value, target):
    return abs(value - target) <= TOLERANCE_NS


def evaluate_sdc(path, period):
    """Clock periods and bounds of the SDC, with CORE_PERIOD_NS at period (None: unset)."""
    script = STUBS + "array unset ::env CORE_PERIOD_NS\n"
    if period is not None:
        script += f"set ::CORE_PERIOD_NS {period!r}\n"
    script += ("set channel [open [lindex $argv 0]]\nset text [read $channel]\nclose $channel\n"
               "eval $text\nforeach item $::recorded { puts [join $item \\t] }\n")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"check grades: tclsh could not read {path}: {result.stderr.strip()}")
    clocks = {}
    bounds = []
    for entry in result.stdout.splitlines():
        kind, name, value = entry.split("\t")
        if kind == "clock":
            clocks[name] = float(value)
        else:
            bounds.append((name, float(value)))
    return clocks, bounds


def check_sdc(failures, path, period, label, clocks, bounds):
    expected = {"core_clk": period, "smp_clk": SAMPLE_DIVIDER * period, "spi_sclk": SPI_PERIOD_NS}
    for name, target in expected.items():
        value = clocks.get(name)
        failures.check(value is not None and near(value, target),
                       f"{label}: {path} creates {name} at {value} ns, the grade's {target:g} ns")
    allowed = {"P": period, "P + 20 ns": period + SPI_BUDGET_NS, "8P": SAMPLE_DIVIDER * period}
    failures.check(bool(bounds), f"{label}: {path} sets {len(bounds)} set_max_delay bounds")
    for target, value in bounds:
        kind = next((kind for kind, bound in allowed.items() if near(value, bound)), None)
        failures.check(kind is not None,
                       f"{label}: bound {value:g} ns at {path} {target} is "
                       + (kind if kind else f"none of P, P + 20 ns and 8P for P = {period:g} ns"))
    return max((value for _, value in bounds), default=0.0)


def read_toml(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def check_limits(failures, path, period, longest):
    limits = read_toml(path)
    clocks = {clock["name"]: clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
              if "func" in clock.get("modes", [])}
    expected = {"core_clk": period, "res_clk": RESULT_DIVIDER * period, "smp_clk": SAMPLE_DIVIDER * period,
                "spi_sclk": SPI_PERIOD_NS}
    for name, target in expected.items():
        value = clocks.get(name)
        failures.check(value is not None and near(value, target),
                       f"{path} limits {name} to {value} ns, the grade's {target:g} ns")
    bound = limits.get("timing", {}).get("max_delay_ns")
    if bound is not None:
        failures.check(longest <= bound + TOLERANCE_NS,
                       f"{path} allows bounds up to {bound:g} ns, and the longest is {longest:g} ns")


def check_design(failures, path, period):
    clocks = {clock["port"]: clock for clock in json.load(open(path)).get("clocks") or []}
    for port, target in {"core_clk": period, "smp_clk": SAMPLE_DIVIDER * period}.items():
        for key in ("period_ns", "target_ns"):
            value = clocks.get(port, {}).get(key)
            failures.check(value is not None and near(value, target),
                           f"{path} gives {port} {key} {value}, the grade's {target:g} ns")


def check_config(failures, path, period, default):
    config = read_toml(path)
    modes = {mode["name"]: mode for mode in config.get("mode", [])}
    value = modes.get("func", {}).get("vars", {}).get("CORE_PERIOD_NS")
    if near(period, default):
        failures.check(value is None, f"{path} leaves the func mode at the default core period")
    else:
        failures.check(value is not None and near(float(value), period),
                       f"{path} sets CORE_PERIOD_NS {value} in the func mode, the grade's {period:g} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--default", required=True, type=float, help="default core period in ns")
    parser.add_argument("--design", required=True, help="design description at the default grade")
    parser.add_argument("--grade", action="append", required=True, metavar="PERIOD=LIMITS[=CONFIG,...]",
                        help="a grade's core period, its limits file and its sign-off configurations")
    arguments = parser.parse_args()

    failures = Failures()
    default_clocks, _ = evaluate_sdc(arguments.sdc, None)
    failures.check(near(default_clocks.get("core_clk", 0.0), arguments.default),
                   f"{arguments.sdc} defaults core_clk to {default_clocks.get('core_clk')} ns, "
                   f"the default grade's {arguments.default:g} ns")
    check_design(failures, arguments.design, arguments.default)

    for grade in arguments.grade:
        fields = grade.split("=")
        if len(fields) not in (2, 3):
            parser.error(f"--grade {grade} is not PERIOD=LIMITS[=CONFIG,...]")
        period = float(fields[0])
        label = f"{period:g} ns"
        clocks, bounds = evaluate_sdc(arguments.sdc, period)
        longest = check_sdc(failures, arguments.sdc, period, label, clocks, bounds)
        check_limits(failures, fields[1], period, longest)
        for config in (fields[2].split(",") if len(fields) == 3 else []):
            check_config(failures, config, period, arguments.default)

    print(f"{failures.count} checks failed" if failures.count else "every grade's constraints follow its period")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
