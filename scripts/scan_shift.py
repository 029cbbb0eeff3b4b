#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time

import gate_sim

PROJECT = gate_sim.PROJECT

# ports that carry the tester clock in shift, and clocks that stay low
TESTER_CLOCKS = {
    "channel": [r"clk_core", r"rqk[01]"],
    "celestite": [r"scan_clk", r"ch[0-7]_rqk[01]"],
}
QUIET_CLOCKS = {
    "channel": [],
    "celestite": [r"clk_core", r"pclk"],
}
# resets are held released; the scan flops take SI whatever they are
HIGH_INPUTS = [r"rst_n", r"presetn"]


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def write_harness(level, netlist, path):
    ports = gate_sim.module_ports(netlist, level)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        raise gate_sim.Failure(f"{netlist}: no scan_in and scan_out of one width")
    chains = widths["scan_in"]
    connections = []
    clocks = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif matches(TESTER_CLOCKS[level], name):
            connections.append(f".{name}(tester_clock)")
            clocks.append(name)
        elif matches(HIGH_INPUTS, name):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    if not clocks:
        raise gate_sim.Failure(f"{netlist}: no port of {level} takes the tester clock")
    lines = [
        "// written by scripts/scan_shift.py from the netlist's ports; not to be edited",
        "module scan_harness (",
        "  input  logic tester_clock,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {level} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return chains, clocks


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("--level", choices=sorted(TESTER_CLOCKS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's netlist, from the same build as the top's")
    parser.add_argument("--link", nargs="*", default=None,
                        help="netlists and models below the level (default at the top: --partition and the SRAM models)")
    parser.add_argument("--chains", type=int, required=True, help="the chains that the level must have")
    parser.add_argument("--length", required=True, action="append",
                        help="MIN:MAX, the accepted shift length of every chain, or FIRST-LAST=MIN:MAX for some chains")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="work folder")
    options = parser.parse_args()

    ranges = []
    for entry in options.length:
        match = re.fullmatch(r"(?:(\d+)(?:-(\d+))?=)?(\d+):(\d+)", entry)
        if not match:
            raise gate_sim.Failure(f"length {entry} is not MIN:MAX or FIRST-LAST=MIN:MAX")
        first, last, minimum, maximum = match.groups()
        chosen = None if first is None else range(int(first), int(last or first) + 1)
        if chosen is not None and not chosen:
            raise gate_sim.Failure(f"length {entry} names no chain")
        if chosen is not None and chosen[-1] >= options.chains:
            raise gate_sim.Failure(f"length {entry} names chains that {options.level} does not have, "
                                   f"its chains are 0 to {options.chains - 1}")
        ranges.append((chosen, int(minimum), int(maximum)))
    low = min(minimum for _, minimum, _ in ranges)
    high = max(maximum for _, _, maximum in ranges)

    os.makedirs(options.out, exist_ok=True)
    netlist = os.path.abspath(options.netlist)
    if options.link is None:
        options.link = []
        if options.level == "celestite":
            if not options.partition:
                raise gate_sim.Failure("no partition netlist: --partition or --link names it at the top")
            options.link = [options.partition] + sorted(glob.glob(os.path.join(PROJECT, "models/sram/*.sv")))
    elif options.partition:
        raise gate_sim.Failure("--partition and --link both name the netlists below the level")
    if options.partition and options.level != "celestite":
        raise gate_sim.Failure(f"--partition names the netlist below the top, not below {options.level}")
    linked = [os.path.abspath(path) for path in options.link]
    for path in [netlist] + linked:
        if not os.path.isfile(path):
            raise gate_sim.Failure(f"{path} does not exist")

    harness = os.path.join(options.out, "scan_harness.sv")
    chains, clocks = write_harness(options.level, netlist, harness)
    if chains != options.chains:
        raise gate_sim.Failure(f"{netlist} has {chains} chains, {options.level} must have {options.chains}")
    cells = os.path.join(options.out, "cells.v")
    gate_sim.write_cell_models([netlist] + linked, cells)
    print(f"scan shift of {options.level}: {netlist}")
    if options.partition:
        print(f"partition netlist {os.path.abspath(options.partition)}")

    # the last range given for a chain is its own
    accepted = []
    for chain in range(chains):
        bounds = [(minimum, maximum) for chosen, minimum, maximum in ranges if chosen is None or chain in chosen]
        if not bounds:
            raise gate_sim.Failure(f"no length range given for chain {chain}")
        accepted.append(bounds[-1])
    print(f"{chains} chains, tester clock on {' '.join(clocks)}, seed {options.seed}")

    bench = os.path.join(PROJECT, "tests/scan/scan_shift_tb.sv")
    log = os.path.join(options.out, "scan_shift.log")
    parameters = [f"-G CHAINS={chains}", f"-G MIN_LENGTH={low}", f"-G MAX_LENGTH={high}", f"-G MARGIN={options.margin}"]
    start = time.time()
    status = gate_sim.simulate([cells] + linked + [netlist, harness, bench], "scan_shift_tb", options.seed, log, parameters)
    seconds = time.time() - start

    # every chain needs its line in the log, with a length in its own range
    with open(log) as handle:
        text = handle.read()
    results = re.findall(r"^chain (\d+) length (\S+) inversion (\S+) (PASS|FAIL.*)$", text, re.M)
    checked = []
    for chain, length, inversion, verdict in results:
        minimum, maximum = accepted[int(chain)] if int(chain) < chains else (0, 0)
        if verdict == "PASS" and not minimum <= int(length) <= maximum:
            verdict = f"FAIL length outside {minimum} to {maximum}"
        print(f"chain {int(chain):2d}  length {length:>5}  accepted {minimum}-{maximum}  inversion {inversion}  {verdict}")
        checked.append((chain, length, inversion, verdict))
    results = checked
    reported = sorted(int(chain) for chain, _, _, _ in results)
    passed = (status == 0 and reported == list(range(chains)) and all(verdict == "PASS" for _, _, _, verdict in results)
              and re.search(r"^SCAN PASS$", text, re.M) is not None)
    if reported != list(range(chains)):
        print(f"the log reports chains {reported}, not 0 to {chains - 1}")
    if status != 0:
        print(f"the simulation ended with status {status}, see {log}")
    print(f"scan shift of {options.level}: {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.Failure as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
