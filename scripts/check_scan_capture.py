#!/usr/bin/env python3
"""Scan capture at the chain ends: probe list for the testbench, then the verdict."""

# The last two cells of every chain are found in the netlist, from the register behind the
# res_data pad back along its scan input. The testbench samples their D pins at the capture
# edge and compares those bits with what the pin shows one and two cycles later.

import argparse
import re
import sys

from check_scan_shift import CHAINS, BUFFERS, REGISTER, end_register, plain, read_chain_list, read_netlist

LATCH = re.compile(r"^sg13g2_dll\w*$")


def escaped(name):
    return f"\\{name} " if re.search(r"\W", name) else name


def scan_predecessor(instances, drivers, register):
    """The scan flop that feeds a register's scan input, and the lock-up latches on the way."""
    net = instances[register][1].get("SCD")
    latches = []
    inverters = 0
    while True:
        driver = drivers.get(net)
        if driver is None:
            return None, latches, f"nothing drives {net} on the scan path of {register}"
        cell, pins = instances[driver]
        if REGISTER.match(cell):
            if inverters % 2:
                return None, latches, f"{inverters} inverters between {driver} and {register}"
            return driver, latches, ""
        if LATCH.match(cell):
            latches.append(driver)
            net = pins.get("D")
        elif BUFFERS.match(cell):
            inverters += cell.startswith("sg13g2_inv")
            net = pins.get("A")
        else:
            return None, latches, f"{driver} ({cell}) on the scan path of {register}"


def clock_root(drivers, instances, net):
    """The net above a clock tree's buffers, and whether the tree inverts it."""
    inverted = False
    while net in drivers:
        cell, pins = instances[drivers[net]]
        if not BUFFERS.match(cell):
            break
        inverted ^= cell.startswith("sg13g2_inv")
        net = pins.get("A")
    return net, inverted


def chain_ends(netlist, chain_list):
    chains = read_chain_list(chain_list)
    instances, drivers = read_netlist(netlist)
    ends = {}
    problems = {}
    for chain in range(CHAINS):
        row = chains[chain]
        found = []
        last, note = end_register(instances, drivers, chain)
        if last is None:
            found.append(note)
        elif last != plain(row["last"]):
            found.append(f"{last} drives the pad, the chain list ends on {plain(row['last'])}")
        previous, latches, note = None, [], ""
        if last is not None:
            previous, latches, note = scan_predecessor(instances, drivers, last)
        if note:
            found.append(note)

        # Chains of another clock must enter the result register through a latch that is open
        # while their last register's clock is low. The simulation shows a missing latch only
        # through the testbench's clock lag, so the netlist is checked for it as well.
        if previous is not None:
            if row["clock"] == "core_clk" and latches:
                found.append(f"lock-up latch {latches[0]} on a core_clk chain")
            elif row["clock"] != "core_clk":
                gate = [instances[latch][1].get("GATE_N") for latch in latches]
                if len(latches) != 1:
                    found.append(f"{len(latches)} lock-up latches before the result register")
                elif (clock_root(drivers, instances, gate[0])
                      != clock_root(drivers, instances, instances[previous][1].get("CLK"))):
                    found.append(f"lock-up latch {latches[0]} is not clocked by {previous}")
        ends[chain] = (last, previous, latches)
        problems[chain] = found
    return chains, ends, problems


def write_probes(path, ends):
    lines = [
        "// Pins of the last two cells of every scan chain, index 2 * chain + cell, cell 0 last",
        "module scan_capture_cells (",
        f"  output wire [{2 * CHAINS - 1}:0] clock,",
        f"  output wire [{2 * CHAINS - 1}:0] data,",
        f"  output wire [{2 * CHAINS - 1}:0] scan_enable,",
        f"  output wire [{2 * CHAINS - 1}:0] state",
        ");",
        "",
    ]
    for chain in range(CHAINS):
        for cell, name in enumerate(ends[chain][:2]):
            index = 2 * chain + cell
            if name is None:
                for wire in ("clock", "data", "scan_enable", "state"):
                    lines.append(f"  assign {wire}[{index}] = 1'bx;")
                continue
            path_name = f"scan_capture_tb.dut.{escaped(name)}"
            lines.append(f"  assign clock[{index}] = {path_name}.CLK;")
            lines.append(f"  assign data[{index}] = {path_name}.D;")
            lines.append(f"  assign scan_enable[{index}] = {path_name}.SCE;")
            lines.append(f"  assign state[{index}] = {path_name}.Q;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def read_log(path):
    results = {}
    summary = None
    with open(path) as log:
        for line in log:
            found = re.match(r"CAPTURE round (\d+) chain (\d+) (.*)", line.strip())
            if found:
                results.setdefault(int(found.group(2)), []).append((int(found.group(1)), found.group(3)))
            elif re.match(r"CAPTURE \d+ rounds", line):
                summary = line.strip()
    if summary is None:
        sys.exit(f"check_scan_capture: the simulation in {path} did not finish")
    return results, summary


def judge(args):
    chains, ends, problems = chain_ends(args.netlist, args.chains)
    results, summary = read_log(args.log)
    rounds, load = map(int, re.match(r"CAPTURE (\d+) rounds, (\d+) load cycles", summary).groups())
    longest = max(int(row["length"]) for row in chains.values())

    print(f"Scan capture of {args.netlist}")
    print(f"{'chain':>5} {'clock':<9} {'result':<6}  last two cells")
    failed = 0
    for chain in range(CHAINS):
        last, previous, latches = ends[chain]
        found = list(problems[chain])
        seen = results.get(chain, [])
        if len(seen) != rounds:
            found.append(f"{len(seen)} of {rounds} rounds in the log")
        for number, outcome in seen:
            if not outcome.startswith("pass"):
                found.append(f"round {number}:{outcome.removeprefix('fail,')}")
        failed += bool(found)
        cells = " <- ".join(filter(None, [last, *reversed(latches), previous]))
        print(f"{chain:>5} {chains[chain]['clock']:<9} {'fail' if found else 'pass':<6}  {cells or '-'}")
        for problem in found:
            print(f"      {problem}")
    if longest > load:
        print(f"The longest chain holds {longest} cells, the testbench loads only {load}")
    passed = failed == 0 and longest <= load
    print(f"SCAN CAPTURE {'PASS' if passed else 'FAIL'}: {CHAINS - failed} of {CHAINS} chains pass "
          f"after {rounds} captures")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--probes", help="write the probe module and stop")
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.probes:
        _, ends, problems = chain_ends(args.netlist, args.chains)
        write_probes(args.probes, ends)
        for chain in range(CHAINS):
            for problem in problems[chain]:
                print(f"check_scan_capture: chain {chain}: {problem}")
        return
    if not args.log:
        sys.exit("check_scan_capture: give --probes or --log")
    judge(args)


if __name__ == "__main__":
    main()
