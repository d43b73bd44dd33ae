#!/usr/bin/env python3
"""Hand-off folder of sfm_chip and its manifest."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODE_FILES = ["common.sdc", "func.sdc", "shift.sdc"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    sys.exit(f"handoff: {message}")


def collect(arguments):
    # The parasitics are sign-off's own, so its run must have read this very layout.
    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report in {arguments.signoff}")
    with open(report_path) as handle:
        inputs = json.load(handle).get("inputs", {})
    for name in ("6_final_signoff.odb", "6_final.gds"):
        path = os.path.join(arguments.build, name)
        # The ECO's run also reads the base's database (its frozen start), so match the folder too.
        recorded = [digest for key, digest in inputs.items()
                    if os.path.normpath(os.path.join(arguments.build, name)) == os.path.normpath(key)
                    or os.path.realpath(os.path.join(arguments.build, name)) == os.path.realpath(key)]
        if not recorded:
            fail(f"the sign-off run in {arguments.signoff} did not read {name}")
        if recorded[0] != sha256(path):
            fail(f"{path} is not the file that the sign-off run in {arguments.signoff} read")

    os.makedirs(os.path.join(arguments.out, "constraints"))
    copies = [(os.path.join(arguments.build, "6_final.gds"), "sfm_chip.gds"),
              (arguments.chains or os.path.join(arguments.build, "scan_chains.txt"), "sfm_chip_scan_chains.txt")]
    copies += [(os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"), f"sfm_chip_{corner}.spef")
               for corner in CORNERS]
    copies += [(os.path.join("constraints", name), os.path.join("constraints", name)) for name in MODE_FILES]
    for source, target in copies:
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copyfile(source, os.path.join(arguments.out, target))
        print(f"handoff: {target} from {source}")

    # one functional SDC for each speed grade, setting the grade's core period
    for grade in arguments.grade:
        name, _, period = grade.partition("=")
        try:
            period_ns = float(period)
        except ValueError:
            fail(f"grade '{grade}' is not NAME=PERIOD")
        target = f"sfm_chip_func_{name}.sdc"
        with open(os.path.join(arguments.out, target), "w") as handle:
            handle.write(f"# sfm_chip functional mode at the {name} MHz grade, core_clk {period_ns:g} ns,\n"
                         f"# written by scripts/handoff.py. Read it from the hand-off folder.\n"
                         f"set ::CORE_PERIOD_NS {period_ns:g}\n"
                         f"source constraints/func.sdc\n")
        print(f"handoff: {target} at core_clk {period_ns:g} ns")


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True, text=True).stdout


def manifest(arguments):
    files = []
    for folder, _, names in os.walk(arguments.out):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.out)
            if relative == "manifest.json":
                continue
            files.append({"file": relative, "sha256": sha256(path), "bytes": os.path.getsize(path)})
    files.sort(key=lambda entry: entry["file"])
    missing = [name for name in arguments.expect if name not in {entry["file"] for entry in files}]
    if missing:
        fail(f"views missing: {', '.join(missing)}")

    # Changed and untracked files both count, since either can reach the build.
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    record = {
        "design": "sfm_chip",
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": not changes,
        "changes": changes,
        "built_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "files": files,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    state = "clean" if record["clean"] else f"{len(changes)} changed files"
    print(f"handoff: {len(files)} files, commit {record['commit'][:12]}, tree {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("collect", help="copy the layout's GDS, chain list, sign-off's parasitics and the SDC")
    step.add_argument("--build", required=True, help="layout build folder")
    step.add_argument("--signoff", required=True, help="output folder of the sign-off run on that layout")
    step.add_argument("--chains", help="scan chain list (default: scan_chains.txt in the build folder)")
    step.add_argument("--out", required=True, help="hand-off folder, which must not exist yet")
    step.add_argument("--grade", action="append", default=[], help="speed grade as NAME=PERIOD, for example 120=8.333")
    step = steps.add_parser("manifest", help="write manifest.json")
    step.add_argument("--out", required=True, help="hand-off folder")
    step.add_argument("--expect", nargs="*", default=[], help="files that must be there")
    arguments = parser.parse_args()
    if arguments.step == "collect":
        collect(arguments)
    else:
        manifest(arguments)


if __name__ == "__main__":
    main()
