#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist whose flop takes its own output instead of its reset logic")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="u_req_in.credit_win$_SDFF_PP0_", help="instance name of the flop")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(options.flop) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"lose_reset: no instance {options.flop} in {options.netlist}")
    connections = match.group(1)
    output = re.search(r"\.QN?\(([^()]*)\)", connections)
    data = re.search(r"\.D\(([^()]*)\)", connections)
    if not output or not data:
        sys.exit(f"lose_reset: {options.flop} has no D and Q or QN pins")

    start = match.start(1) + data.start(1)
    text = text[:start] + output.group(1) + text[start + len(data.group(1)):]
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"{options.flop}: D {data.group(1)} -> {output.group(1)}")


if __name__ == "__main__":
    main()
