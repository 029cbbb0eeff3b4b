#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["tie", "swap"], default="tie",
                        help="tie one scan input low, or exchange the scan inputs of two flops")
    parser.add_argument("--flops", nargs="+", default=["u_cfg_regs.base[10]$_SDFFE_PP0P_"],
                        help="the flop, or for swap the two flops, by instance name")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    flops = {match.group(1).lstrip("\\"): match for match in SCAN_FLOP.finditer(text)}
    wanted = options.flops[:2 if options.mode == "swap" else 1]
    if len(wanted) != (2 if options.mode == "swap" else 1):
        sys.exit("break_chain: swap needs two flops")
    for name in wanted:
        if name not in flops:
            sys.exit(f"break_chain: no scan flop {name} in {options.netlist}")

    # new scan input nets, by position in the text
    nets = [SCAN_INPUT.search(flops[name].group(2)).group(1) for name in wanted]
    replacement = ["1'b0"] if options.mode == "tie" else [nets[1], nets[0]]
    edits = []
    for name, net in zip(wanted, replacement):
        match = flops[name]
        connection = SCAN_INPUT.search(match.group(2))
        start = match.start(2) + connection.start(1)
        edits.append((start, start + len(connection.group(1)), net))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    for name, old, new in zip(wanted, nets, replacement):
        print(f"{name}: SI {old} -> {new}")


if __name__ == "__main__":
    main()
