#!/usr/bin/env python3
import glob
import gzip
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*$")


class Failure(Exception):
    pass


# ports of a module, from a netlist or from ANSI-style RTL

def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"no module {name} in {path}")
    return match.group(1)


def module_ports(path, name):
    """[(direction, name, width)] in declaration order."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", module_text(path, name), flags=re.S)
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")
    for bracket in re.findall(r"\b(?:input|output|inout)\b[^;,()]*?(\[[^\]]*\])", text):
        if not re.fullmatch(r"\[\s*\d+\s*:\s*\d+\s*\]", bracket):
            raise Failure(f"port range {bracket} in {path} is not a pair of numbers")
    ports = []
    for direction, high, low, names in declaration.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        if high and int(low) != 0:
            raise Failure(f"port range [{high}:{low}] in {path} is not handled")
        for port in re.split(r"\s*,\s*", names.strip()):
            ports.append((direction, port, width))
    if not ports:
        raise Failure(f"no ports found for {name} in {path}")
    return ports


def design_files(level):
    """The RTL of a level, as its design description lists it, with the SRAM models."""
    with open(os.path.join(PROJECT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(PROJECT, path) for path in design["files"]]
    files += sorted(glob.glob(os.path.join(PROJECT, "models", "sram", "*.sv")))
    return files


# Liberty groups, read only for the cells that a design uses

def liberty_files():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(path for path in glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")
                        if "FAKE" not in path)
    if not files:
        raise Failure(f"no ASAP7 Liberty files under {FLOW_HOME}/platforms/asap7/lib/NLDM")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def parse_group(text, position):
    """Attributes and subgroups of the group whose body starts after the brace at position."""
    group = {"attributes": {}, "groups": []}
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*(?:\(([^)]*)\))?\s*(\{|:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|;)|(\}))', re.S)
    while True:
        match = token.match(text, position)
        if not match:
            raise Failure(f"unreadable Liberty text near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(5):
            return group, position
        name, arguments, opener, value = match.group(1), match.group(2), match.group(3), match.group(4)
        if opener == "{":
            child, position = parse_group(text, position)
            child["type"] = name
            child["name"] = (arguments or "").strip().strip('"')
            group["groups"].append(child)
        elif value is not None:
            group["attributes"][name] = value.strip().strip('"')


def liberty_cells(names):
    wanted = set(names)
    cells = {}
    for path in liberty_files():
        if not wanted - set(cells):
            break
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cell, _ = parse_group(text, match.end())
                cells[name] = cell
    missing = {name for name in wanted - set(cells) if not PHYSICAL_ONLY.match(name)}
    if missing:
        raise Failure("no Liberty for " + " ".join(sorted(missing)))
    return cells


# Liberty functions as Verilog expressions

def expression(function, names):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]|\S", function)
    result = []
    previous_operand = False
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*$|[01]$", token) is not None
        if (operand or token in "!(") and previous_operand:
            result.append("&")
        if token == "1" or token == "0":
            result.append("1'b" + token)
        elif operand:
            if token not in names:
                raise Failure(f"function {function!r} names {token}, which the cell does not have")
            result.append(token)
        elif token == "!":
            result.append("~")
        elif token in "*&":
            result.append("&")
        elif token in "+|":
            result.append("|")
        elif token in "^()":
            result.append(token)
        else:
            raise Failure(f"function {function!r} has the operator {token!r}, which is not handled")
        previous_operand = operand or token == ")"
    return " ".join(result).replace("( ", "(").replace(" )", ")")


def cell_model(name, cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    signal_pins = [pin for pin in pins if pin["attributes"].get("direction") in ("input", "output", "inout")]
    inputs = [pin["name"] for pin in signal_pins if pin["attributes"]["direction"] == "input"]
    outputs = [pin["name"] for pin in signal_pins if pin["attributes"]["direction"] == "output"]
    if not outputs and (inputs or not PHYSICAL_ONLY.match(name)):
        raise Failure(f"{name}: no output pin found in its Liberty")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    names = set(inputs)

    # integrated clock gate: Liberty gives a state table, not a function
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise Failure(f"{name}: clock gate kind {gating} is not handled")
        clock = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        enables = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_enable_pin") == "true"
                   or pin["attributes"].get("clock_gate_test_pin") == "true"]
        gated = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise Failure(f"{name}: clock gate pins not found")
        enable = " | ".join(enables)
        lines += [
            "  reg IQ;",
            f"  always @({clock[0]} or {' or '.join(enables)})",
            f"    if ({clock[0]} === 1'b0) IQ <= {enable};",
            f"    else if ({clock[0]} !== 1'b1) IQ <= (IQ === ({enable})) ? IQ : 1'bx;",
            f"  assign {gated[0]} = {clock[0]} & IQ;",
            "endmodule",
        ]
        return "\n".join(lines)

    # flip-flops and latches
    # state is written with nonblocking assignments, so that with no delays a
    # flop behind a deeper clock leaf still takes the old value of a flop
    # behind a shallower one. A clock or enable edge to or from X keeps the
    # state only where the new value equals it.
    for group in cell["groups"]:
        if group["type"] not in ("ff", "latch"):
            continue
        state, complement = [part.strip() for part in group["name"].split(",")]
        names |= {state, complement}
        attributes = group["attributes"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        clear = expression(attributes["clear"], names) if "clear" in attributes else "1'b0"
        preset = expression(attributes["preset"], names) if "preset" in attributes else "1'b0"
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}[attributes.get("clear_preset_var1", "X")]
        if group["type"] == "ff":
            lines += [
                f"  wire clock = {expression(attributes['clocked_on'], names)};",
                f"  wire next = {expression(attributes['next_state'], names)};",
                f"  wire clear = {clear};",
                f"  wire preset = {preset};",
                "  reg clock_before;",
                "  always @(clock or clear or preset) begin",
                f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};",
                f"    else if (clear === 1'b1) {state} <= 1'b0;",
                f"    else if (preset === 1'b1) {state} <= 1'b1;",
                f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                f"    else if (clock_before === 1'b0 && clock === 1'b1) {state} <= next;",
                f"    else if (clock_before !== clock && clock_before !== 1'b1 && clock !== 1'b0) {state} <= ({state} === next) ? {state} : 1'bx;",
                "    clock_before = clock;",
                "  end",
            ]
        else:
            lines += [
                f"  wire enable = {expression(attributes['enable'], names)};",
                f"  wire data = {expression(attributes['data_in'], names)};",
                f"  wire clear = {clear};",
                f"  wire preset = {preset};",
                "  always @(enable or data or clear or preset) begin",
                f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};",
                f"    else if (clear === 1'b1) {state} <= 1'b0;",
                f"    else if (preset === 1'b1) {state} <= 1'b1;",
                f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                f"    else if (enable === 1'b1) {state} <= data;",
                f"    else if (enable !== 1'b0) {state} <= ({state} === data) ? {state} : 1'bx;",
                "  end",
            ]

    for pin in signal_pins:
        if pin["attributes"]["direction"] != "output":
            continue
        function = pin["attributes"].get("function")
        if function is None:
            raise Failure(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def kit_cells(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found |= set(KIT_CELL.findall(handle.read()))
    return sorted(found)


def write_cell_models(netlists, output):
    names = kit_cells(netlists)
    cells = liberty_cells(names)
    with open(output, "w") as handle:
        handle.write("// written by scripts/gate_sim.py from the platform's Liberty; not to be edited\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in names:
            if name in cells:
                handle.write(cell_model(name, cells[name]) + "\n\n")
            else:
                handle.write(f"module {name};\nendmodule\n\n")
    return names


# the simulator, through the tools' make include

def simulate(files, top, seed, log, arguments=()):
    file_list = os.path.splitext(log)[0] + ".f"
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(PROJECT, "tools", "checks.mk"), "simulate",
               f"SIM_FILES={file_list}", f"SIM_TOP={top}", f"SIM_SEED={seed}", f"SIM_LOG={log}",
               "SIM_ARGS=" + " ".join(arguments)]
    result = subprocess.run(command)
    return result.returncode


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: gate_sim.py OUTPUT.v NETLIST...")
    try:
        written = write_cell_models(sys.argv[2:], sys.argv[1])
    except Failure as error:
        sys.exit(f"gate_sim: {error}")
    print(f"{len(written)} cell models written to {sys.argv[1]}")
