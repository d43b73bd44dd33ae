#!/usr/bin/env python3
"""Judge a scan shift simulation against the stitched chain list."""

import argparse
import re
import sys

CHAINS = 16
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "c2p_en"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")
REGISTER = re.compile(r"^sg13g2_s?df\w*$")


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        header = listing.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            sys.exit(f"check_scan_shift: {path} has no chain list header")
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                sys.exit(f"check_scan_shift: cannot read line of {path}: {line.strip()}")
            row = dict(zip(header, fields))
            chains[int(row["chain"])] = row
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"check_scan_shift: {path} lists chains {sorted(chains)}")
    return chains


def read_log(path):
    results = {}
    summary = None
    with open(path) as log:
        for line in log:
            found = re.match(r"SCAN chain (\d+) (.*)", line.strip())
            if found:
                results[int(found.group(1))] = found.group(2)
            elif line.startswith("SCAN ") and "chains" in line:
                summary = line.strip()
    if summary is None:
        sys.exit(f"check_scan_shift: the simulation in {path} did not finish")
    return results


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Drivers of every net and the pin list of every instance."""
    text = open(path).read()
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {p: plain(n) for p, n in pin.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS or pin_name.startswith("A_DOUT"):
                drivers[net] = plain(name)
    return instances, drivers


def end_register(instances, drivers, chain):
    pad = f"u_pad_res_data_{chain}"
    if pad not in instances:
        return None, f"no pad {pad}"
    net = instances[pad][1].get("c2p")
    path = []
    while True:
        driver = drivers.get(net)
        if driver is None:
            return None, f"nothing drives {net}"
        cell, pins = instances[driver]
        if REGISTER.match(cell):
            inverters = sum(cell.startswith("sg13g2_inv") for cell in path)
            if inverters % 2:
                return None, f"{driver} reaches the pad through {inverters} inverters"
            return driver, " ".join(path)
        if not BUFFERS.match(cell):
            return None, f"{driver} ({cell}) between the register and the pad"
        path.append(cell)
        net = pins.get("A")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    chains = read_chain_list(args.chains)
    results = read_log(args.log)
    instances, drivers = read_netlist(args.netlist)

    print(f"Scan shift of {args.netlist}")
    print(f"{'chain':>5} {'clock':<9} {'listed':>6} {'shifted':>7}  result  end register")
    failures = 0
    for chain in range(CHAINS):
        row = chains[chain]
        listed = int(row["length"])
        outcome = results.get(chain)
        shifted = None
        if outcome is not None:
            found = re.match(r"length (\d+)", outcome)
            shifted = int(found.group(1)) if found else None
        register, note = end_register(instances, drivers, chain)
        problems = []
        if outcome is None:
            problems.append("no result in the log")
        elif shifted is None:
            problems.append(outcome)
        elif shifted != listed:
            problems.append(f"shifted {shifted}, listed {listed}")
        if register is None:
            problems.append(note)
        elif register != plain(row["last"]):
            problems.append(f"chain list ends on {plain(row['last'])}")
        verdict = "fail" if problems else "pass"
        failures += bool(problems)
        print(f"{chain:>5} {row['clock']:<9} {listed:>6} {shifted if shifted is not None else '-':>7}  "
              f"{verdict:<6}  {register or '-'}")
        for problem in problems:
            print(f"      {problem}")

    scan_flops = sum(cell.startswith("sg13g2_sdf") for cell, _ in instances.values())
    listed_total = sum(int(row["length"]) for row in chains.values())
    if listed_total != scan_flops:
        failures += 1
        print(f"The chains list {listed_total} registers, the netlist holds {scan_flops} scan flops")
    print(f"SCAN SHIFT {'PASS' if failures == 0 else 'FAIL'}: {CHAINS - failures} of {CHAINS} chains")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
