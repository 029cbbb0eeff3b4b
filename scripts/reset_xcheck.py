#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time

import gate_sim

PROJECT = gate_sim.PROJECT

# control outputs: valids, readies, enables, commands and forwarded clocks,
# not the data buses that they qualify
CONTROL_OUTPUTS = {
    "channel": [r"ca_cmd", r"wr[01]_en", r"wck[01]", r"rsp_valid", r"credit_win", r"credit_wbuf", r"stat_lane_error"],
    "celestite": [r"tm_enq_ready", r"tm_deq_ready", r"tm_cell_valid", r"apb_ready", r"apb_slverr",
                  r"ch[0-7]_ca_cmd", r"ch[0-7]_wr[01]_en", r"ch[0-7]_wck[01]"],
}

# inputs held at their idle level; the rest carry random data
IDLE_LOW = [r".*_valid", r"apb_sel", r"apb_enable", r"apb_write", r"cfg_sel", r"cfg_write",
            r"test_mode", r"scan_en", r"scan_in", r"scan_clk"]
IDLE_HIGH = [r".*_ready"]
LANE_CLOCK = r"(?:ch[0-7]_)?rqk[01]"


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def write_harness(level, ports, path):
    lanes = [name for direction, name, _ in ports if direction == "input" and re.fullmatch(LANE_CLOCK, name)]
    connections = []
    stimulus = 0
    controls = []
    for direction, name, width in ports:
        if direction == "output":
            if matches(CONTROL_OUTPUTS[level], name):
                controls.append((name, width))
                connections.append(f".{name}({name})")
            else:
                connections.append(f".{name}()")
        elif name in ("clk_core", "pclk", "rst_n", "presetn"):
            connections.append(f".{name}({name})")
        elif name in lanes:
            connections.append(f".{name}(rqk[{lanes.index(name)}])")
        elif matches(IDLE_LOW, name):
            connections.append(f".{name}({width}'d0)")
        elif matches(IDLE_HIGH, name):
            connections.append(f".{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{name}(stimulus[{stimulus + width - 1}:{stimulus}])")
            stimulus += width
    for pattern in CONTROL_OUTPUTS[level]:
        if not any(re.fullmatch(pattern, name) for name, _ in controls):
            raise gate_sim.Failure(f"no output of {level} matches {pattern}")

    lines = [
        "// written by scripts/reset_xcheck.py from the design's ports; not to be edited",
        "module xcheck_harness (",
        "  input  logic clk_core,",
        "  input  logic pclk,",
        f"  input  logic [{len(lanes) - 1}:0] rqk,",
        "  input  logic rst_n,",
        "  input  logic presetn,",
        f"  input  logic [{max(stimulus, 1) - 1}:0] stimulus",
        ");",
        "",
    ]
    for name, width in controls:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += ["", f"  {level} u_dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += [
        "  function automatic int unknown_controls(input bit print);",
        "    int count;",
        "    count = 0;",
    ]
    for name, width in controls:
        lines.append(f"    if ($isunknown({name})) count++;")
        lines.append(f'    if (print) $display("  {name:<16} %b", {name});')
    lines += ["    return count;", "  endfunction", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lanes), max(stimulus, 1), [name for name, _ in controls]


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a level's RTL or netlist")
    parser.add_argument("--level", choices=sorted(CONTROL_OUTPUTS), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", action="store_true", help="the level's RTL, as its design description lists it")
    parser.add_argument("--partition", help="the partition's netlist, from the same build as the top's")
    parser.add_argument("--link", nargs="*", default=None,
                        help="netlists and models below a netlist (default at the top: --partition and the SRAM models)")
    parser.add_argument("--reset-cycles", type=int, default=27, help="clk_core cycles of both resets")
    parser.add_argument("--after-cycles", type=int, default=1300, help="cycles checked after the resets")
    parser.add_argument("--unknown-data", action="store_true", help="drive the data inputs with X instead of random bits")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="work folder")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    if options.rtl:
        design = gate_sim.design_files(options.level)
        top_file = [path for path in design if os.path.basename(path) == f"{options.level}.sv"]
        if len(top_file) != 1:
            raise gate_sim.Failure(f"no {options.level}.sv in the design description")
        ports = gate_sim.module_ports(top_file[0], options.level)
        sources = design
        kind = "RTL"
    else:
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
        sources = [os.path.abspath(path) for path in options.link] + [netlist]
        for path in sources:
            if not os.path.isfile(path):
                raise gate_sim.Failure(f"{path} does not exist")
        ports = gate_sim.module_ports(netlist, options.level)
        kind = netlist

    harness = os.path.join(options.out, "xcheck_harness.sv")
    lanes, stimulus, controls = write_harness(options.level, ports, harness)
    cells = os.path.join(options.out, "cells.v")
    gate_sim.write_cell_models(sources, cells)
    data = "unknown" if options.unknown_data else "random"
    print(f"four-state reset check of {options.level}: {kind}")
    if options.partition and not options.rtl:
        print(f"partition netlist {os.path.abspath(options.partition)}")
    print(f"resets {options.reset_cycles} cycles, {options.after_cycles} cycles checked after, {lanes} lane clocks, "
          f"{stimulus} data input bits {data}, seed {options.seed}")

    bench = os.path.join(PROJECT, "tests/xcheck/reset_xcheck_tb.sv")
    log = os.path.join(options.out, "reset_xcheck.log")
    parameters = [f"-G LANES={lanes}", f"-G STIMULUS={stimulus}", f"-G RESET_CYCLES={options.reset_cycles}",
                  f"-G AFTER_CYCLES={options.after_cycles}", f"-G UNKNOWN_DATA={int(options.unknown_data)}"]
    start = time.time()
    status = gate_sim.simulate([cells] + sources + [harness, bench], "reset_xcheck_tb", options.seed, log, parameters)
    seconds = time.time() - start

    # every control output must be printed with a value, and the bench must pass
    with open(log) as handle:
        text = handle.read()
    final = text.split("control outputs ", 1)[-1] if "control outputs " in text else ""
    values = dict(re.findall(r"^  (\S+)\s+([01xzXZ]+)$", final, re.M))
    for line in text.splitlines():
        if line.startswith(("first unknown", "control outputs")) or re.match(r"  \S+\s+[01xzXZ]+$", line) \
                or "sampled cycles" in line:
            print(line)
    missing = [name for name in controls if name not in values]
    passed = status == 0 and not missing and re.search(r"^XCHECK PASS$", text, re.M) is not None
    if missing:
        print("no value printed for " + " ".join(missing))
    if status != 0:
        print(f"the simulation ended with status {status}, see {log}")
    print(f"four-state reset check of {options.level}: {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.Failure as error:
        print(f"four-state reset check: FAIL, {error}")
        sys.exit(1)
