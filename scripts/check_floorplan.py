#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import pathlib
import re
import sys

# targets of the floorplan and scan, by level; pin groups run west to east
# or south to north
# the die, core and middle strip are frozen with the RTL, in microns
PLANS = {
    "channel": {
        "die": (104.274, 52.110),
        "core": (1.080, 1.080, 103.194, 51.030),
        "strip": None,
        "utilization_pct": (40.0, 58.0),
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "edges": {
            "bottom": [
                ["wr0_*", "wck0"],
                ["wr1_*", "wck1"],
                ["ca_*"],
                ["rd0_*", "rqk0"],
                ["rd1_*", "rqk1"],
            ],
            "top": [
                ["req_wr_*"],
                ["req_rd_*", "credit_*", "cfg_*", "stat_*", "rst_n", "test_mode", "scan_*", "clk_core"],
                ["rsp_*"],
            ],
        },
        "centred_clocks": {"wck0": "wr0_*", "wck1": "wr1_*", "rqk0": "rd0_*", "rqk1": "rd1_*"},
        "regions": {
            "u_wr_lane0": ["wr0_*", "wck0"],
            "u_wr_lane1": ["wr1_*", "wck1"],
            "u_rd_lane0": ["rd0_*", "rqk0"],
            "u_rd_lane1": ["rd1_*", "rqk1"],
        },
        "macros": {},
        "chains": 4,
        "retiming": None,
        "settings": {"MAX_ROUTING_LAYER": "M6"},
    },
    "celestite": {
        "die": (448.632, 199.530),
        "core": (0.540, 0.540, 448.092, 198.990),
        "strip": {"south": "u_ch[4-7]", "north": "u_ch[0-3]", "from": 54.810, "to": 144.720},
        # the partitions and SRAMs hold 55.5% of the core, and the range lets
        # the placed cells of run ce-base (10.9% with the taps) halve or grow
        # by half
        "utilization_pct": (60.9, 71.8),
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "edges": {
            # scan_clk beside clk_core, so that in shift it enters the same trunk, and
            # rst_n beside them, since it closes the traffic manager ports
            "left": [["tm_*", "clk_core", "scan_clk", "rst_n"]],
            "right": [["scan_*", "test_mode"], ["apb_*", "pclk", "presetn"]],
            "top": [["ch0_*"], ["ch1_*"], ["ch2_*"], ["ch3_*"]],
            "bottom": [["ch4_*"], ["ch5_*"], ["ch6_*"], ["ch7_*"]],
        },
        "centred_clocks": {},
        "regions": {},
        "macros": {
            "u_ch[0-3]": ["MX"],
            "u_ch[4-7]": ["R0"],
        },
        # the partitions' 32 chains are followed through their blocks, from
        # scan_in[k] to scan_out[k], beside the top's own 4
        "chains": 36,
        # the stitch script registers each partition scan port once in the top,
        # which the integration notes give as a retiming register at each end
        # of the partition chains; the RTL has none
        "retiming": r"^scan_retime(\d+|_in_.+_\d+)$",
        "settings": {"MAX_ROUTING_LAYER": "M7"},
    },
}

SCAN_FLOP = re.compile(r"^SDFHx[0-9]_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFHQNx[0-9]_ASAP7_75t_")


def unescape(name):
    return name.replace("\\", "")


# DEF's names for the orientations that the layout scripts name
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def read_lef_sizes(platform, extra):
    sizes = {}
    for lef in sorted((platform / "lef").glob("*.lef")) + list(extra):
        text = lef.read_text(errors="replace")
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = path.read_text(errors="replace")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [float(value) / scale for value in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design = {"die": (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))}

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    design["components"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.M | re.S):
        name, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    design["regions"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section(text, "REGIONS"), re.M):
        values = [int(value) / scale for value in match.group(2).replace("(", " ").replace(")", " ").split()]
        design["regions"][unescape(match.group(1))] = (values[0], values[1], values[2], values[3])

    design["groups"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "GROUPS"), re.M | re.S):
        members = [unescape(word) for word in match.group(2).split("+")[0].split()]
        region = re.search(r"\+\s+REGION\s+(\S+)", match.group(2))
        design["groups"][unescape(match.group(1))] = (members, unescape(region.group(1)) if region else None)

    design["nets"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][unescape(match.group(1))] = [(unescape(instance), pin) for instance, pin in ends]
    return design


def read_settings(config):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_number(layer):
    return int(re.sub(r"\D", "", layer) or 0)


def same(values, figures):
    return all(abs(value - figure) < 0.0005 for value, figure in zip(values, figures))


def check_strip(design, strip, sizes):
    edges = {}
    for row, pattern in (("south", strip["south"]), ("north", strip["north"])):
        blocks = [c for name, c in design["components"].items() if fnmatch.fnmatchcase(name, pattern)]
        if not blocks or any(c["place"] is None or c["master"] not in sizes for c in blocks):
            return [f"the middle strip cannot be measured: the {row} row {pattern} is missing, unplaced or without a LEF size"]
        if row == "south":
            edges[row] = max(c["place"][1] + sizes[c["master"]][1 if c["orient"] in ("N", "S", "FN", "FS") else 0] for c in blocks)
        else:
            edges[row] = min(c["place"][1] for c in blocks)
    print(f"middle strip {edges['south']:.3f} to {edges['north']:.3f} um")
    if not same((edges["south"], edges["north"]), (strip["from"], strip["to"])):
        return [f"middle strip {edges['south']:.3f} to {edges['north']:.3f} um, the frozen strip is {strip['from']:.3f} to {strip['to']:.3f} um"]
    return []


def check(design, plan, settings, sizes, platform, stitched):
    misses = []
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # flow settings, and the frozen outline as the settings give it
    for name, value in plan["settings"].items():
        if settings.get(name) != value:
            misses.append(f"setting {name} is {settings.get(name)!r}, the plan has {value!r}")
    outline = {"DIE_AREA": (0.0, 0.0) + plan["die"], "CORE_AREA": plan["core"]}
    if plan["strip"]:
        outline["MIDDLE_STRIP"] = (plan["strip"]["from"], plan["strip"]["to"])
    for name, figures in outline.items():
        try:
            given = tuple(float(value) for value in settings.get(name, "").split())
        except ValueError:
            given = ()
        if len(given) != len(figures) or not same(given, figures):
            misses.append(f"setting {name} is {settings.get(name)!r}, the frozen outline has {' '.join(f'{value:.3f}' for value in figures)}")

    # die, core and middle strip
    if not same((die[0], die[1], width, height), (0.0, 0.0) + plan["die"]):
        misses.append(f"die {width:.3f} x {height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}), "
                      f"the frozen die is {plan['die'][0]:.3f} x {plan['die'][1]:.3f} um at the origin")
    core = None
    if design["rows"]:
        row_height = sizes[design["rows"][0][0]][1]
        core = (min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
                max(r[1] + r[3] for r in design["rows"]), max(r[2] for r in design["rows"]) + row_height)
        if not same(core, plan["core"]):
            misses.append(f"rows span a core of ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}), "
                          f"the frozen core is ({plan['core'][0]:.3f}, {plan['core'][1]:.3f}) to "
                          f"({plan['core'][2]:.3f}, {plan['core'][3]:.3f})")
    elif plan["utilization_pct"]:
        misses.append("no rows, so neither the core nor the utilization can be measured")
    if plan["strip"]:
        misses.extend(check_strip(design, plan["strip"], sizes))
    used = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            misses.append(f"no LEF size for {master} of {name}")
            continue
        if component["place"] is None:
            unplaced.append(name)
        if not re.match(r"(FILLER|DECAP)", master):
            used += sizes[master][0] * sizes[master][1]
    if unplaced:
        misses.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    if plan["utilization_pct"] and core:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100 * used / core_area
        low, high = plan["utilization_pct"]
        state = "within" if low <= utilization <= high else "outside"
        print(f"utilization {utilization:.1f}% of a core of {core_area:.0f} um2, {state} {low} to {high}%")
        if state == "outside":
            misses.append(f"utilization {utilization:.1f}% outside {low} to {high}%")

    # pins: sides, order, layers
    edge_of = {}
    for edge, groups in plan["edges"].items():
        for index, group in enumerate(groups):
            for pattern in group:
                edge_of[pattern] = (edge, index)
    spans = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != plan["supply_pin_layer"]:
                misses.append(f"supply pin {name} on {pin['layer']}, the plan has {plan['supply_pin_layer']}")
            continue
        if pin["layer"] and layer_number(pin["layer"]) > layer_number(plan["top_layer"]):
            misses.append(f"pin {name} on {pin['layer']}, above {plan['top_layer']}")
        found = [place for pattern, place in edge_of.items() if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            misses.append(f"pin {name} is in no group of the pin plan")
            continue
        if pin["place"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        edge, index = found[0]
        x, y = pin["place"]
        distance = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}[edge]
        if abs(distance) > 0.5:
            misses.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        along = x if edge in ("bottom", "top") else y
        low, high = spans.get((edge, index), (along, along))
        spans[(edge, index)] = (min(low, along), max(high, along))
    for edge, groups in plan["edges"].items():
        for index in range(len(groups) - 1):
            if (edge, index) in spans and (edge, index + 1) in spans and spans[(edge, index)][1] >= spans[(edge, index + 1)][0]:
                misses.append(f"{edge} edge: group {groups[index]} overlaps or follows {groups[index + 1]}")
        for index, group in enumerate(groups):
            if (edge, index) not in spans:
                misses.append(f"{edge} edge: no pin of group {group}")
    for clock, pattern in plan["centred_clocks"].items():
        bits = [pin["place"][0] for name, pin in design["pins"].items() if fnmatch.fnmatchcase(name, pattern) and pin["place"]]
        if clock not in design["pins"] or not bits:
            misses.append(f"clock pin {clock} or its lane {pattern} is missing")
            continue
        low, high = min(bits), max(bits)
        x = design["pins"][clock]["place"][0]
        if not low + (high - low) / 3 <= x <= high - (high - low) / 3:
            misses.append(f"clock pin {clock} at x {x:.2f} is not in the middle third of {pattern} ({low:.2f} to {high:.2f})")

    # keep-outs: lane regions at the south edge, over their pins, holding their cells
    for region, patterns in plan["regions"].items():
        if region not in design["regions"]:
            misses.append(f"region {region} is missing")
            continue
        x0, y0, x1, y1 = design["regions"][region]
        if core and abs(y0 - core[1]) > 0.3:
            misses.append(f"region {region} starts at y {y0:.2f}, not at the core's south edge")
        pins = [pin["place"][0] for name, pin in design["pins"].items() if matches(name, patterns) and pin["place"]]
        if pins and not x0 <= (min(pins) + max(pins)) / 2 <= x1:
            misses.append(f"region {region} at x {x0:.2f} to {x1:.2f} is not over its pins")
        members = [members for members, owner in design["groups"].values() if owner == region]
        members = members[0] if members else []
        if not members:
            misses.append(f"region {region} holds no cells")
        outside = [name for name in members if design["components"].get(name, {}).get("place")
                   and not (x0 - 0.01 <= design["components"][name]["place"][0] <= x1 + 0.01
                            and y0 - 0.01 <= design["components"][name]["place"][1] <= y1 + 0.01)]
        if outside:
            misses.append(f"{len(outside)} cells of {region} lie outside it, such as {outside[0]}")

    # macros
    for pattern, orientations in plan["macros"].items():
        found = [(name, c["orient"]) for name, c in design["components"].items() if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            misses.append(f"no macro {pattern}")
        allowed = [DEF_ORIENTATION.get(orientation, orientation) for orientation in orientations]
        for name, orient in found:
            if orient not in allowed:
                misses.append(f"macro {name} is {orient}, the plan has {' or '.join(allowed)}")

    # scan: every plain flip-flop swapped but the synchronizers' first stages
    # and the retiming registers, which the chains must then hold
    scan_flops = {name for name, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    retimers = {name for name, c in design["components"].items()
                if plan["retiming"] and PLAIN_FLOP.match(c["master"]) and re.match(plan["retiming"], name)}
    plain = [name for name, c in design["components"].items()
             if PLAIN_FLOP.match(c["master"]) and not re.search(r"stage1($|\$)", name) and name not in retimers]
    print(f"scan flops {len(scan_flops)}, " + (f"retiming registers {len(retimers)}, " if plan["retiming"] else "")
          + f"plain flip-flops outside synchronizers{' and retiming' if plan['retiming'] else ''} {len(plain)}")
    if plain:
        misses.append(f"{len(plain)} flip-flops are not scan flops, such as {plain[0]}")
    misses.extend(check_chains(design, plan, scan_flops, retimers, platform, stitched))
    return misses


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^DLLx[0-9]_ASAP7_75t_")

# port values of each mode; test_mode selects scan_clk in the clock muxes
SHIFT = (("test_mode", 1),)
FUNCTIONAL = (("test_mode", 0),)

LIBERTY = {"read": set(), "cells": {}}


def cell_function(platform, master, pin):
    """The Liberty function of a cell's output, None for a sequential or unknown cell."""
    cells = LIBERTY["cells"]
    if master not in cells:
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1])
        paths = sorted((platform / "lib" / "NLDM").glob(f"*_{flavour}_TT_*.lib*"), key=lambda path: path.stat().st_size)
        for path in paths if flavour else []:
            if path in LIBERTY["read"]:
                continue
            LIBERTY["read"].add(path)
            cell = None
            output = None
            with (gzip.open if path.suffix == ".gz" else open)(path, "rt", errors="replace") as lines:
                for line in lines:
                    group = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)", line)
                    if group and group.group(1) == "cell":
                        cell = cells.setdefault(group.group(2), {})
                    elif group:
                        output = group.group(2)
                    function = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if function and cell is not None:
                        cell[output] = function.group(1)
            if master in cells:
                break
    return cells.get(master, {}).get(pin)


def parse_function(text):
    """A Liberty function as a pin name, 0 or 1, or a tuple of an operator and its operands."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|\d+|\S", text) + [None]
    at = 0

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def operand():
        token = take()
        if token == "!":
            return ("!", operand())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = int(token)
        elif token and re.match(r"[A-Za-z_]", token):
            node = token
        else:
            raise ValueError(f"unparsed Liberty function {text!r}")
        while tokens[at] == "'":
            take()
            node = ("!", node)
        return node

    def exclusive():
        node = operand()
        while tokens[at] == "^":
            take()
            node = ("^", node, operand())
        return node

    def both():
        node = exclusive()
        while tokens[at] in ("*", "&", "!", "(") or (tokens[at] and re.match(r"[\w]", tokens[at])):
            if tokens[at] in ("*", "&"):
                take()
            node = ("*", node, exclusive())
        return node

    def either():
        node = both()
        while tokens[at] in ("+", "|"):
            take()
            node = ("+", node, both())
        return node

    node = either()
    if tokens[at] is not None:
        raise ValueError(f"unparsed Liberty function {text!r}")
    return node


def evaluate(node, values):
    if isinstance(node, int):
        return node
    if isinstance(node, str):
        return values[node]
    if node[0] == "!":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"*": left & right, "+": left | right, "^": left ^ right}[node[0]]


def inputs_of(node):
    if isinstance(node, str):
        return {node}
    if isinstance(node, tuple):
        return set().union(*(inputs_of(operand) for operand in node[1:]))
    return set()


def check_chains(design, plan, scan_flops, retimers, platform, stitched):
    pin_net = {}
    loads = {}
    drivers = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction", "INPUT") == "INPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if not stitched:
        own = sum(1 for flop in scan_flops if pin_net.get((flop, "SI")) is not None and pin_net.get((flop, "SI")) == pin_net.get((flop, "QN")))
        print(f"scan chains not stitched at this stage: {own} of {len(scan_flops)} scan inputs on their own outputs")
        return []

    # a cell output as a table of its values over the nets that the mode
    # leaves free; an unconnected input is free on its own
    held_values = {}

    def table(instance, output, mode, depth):
        function = cell_function(platform, design["components"][instance]["master"], output)
        if function is None:
            return None, []
        node = parse_function(function)
        nets = {pin: pin_net.get((instance, pin), f"{instance} {pin}") for pin in inputs_of(node)}
        fixed = {pin: held(net, mode, depth + 1) for pin, net in nets.items()}
        free = sorted({net for pin, net in nets.items() if fixed[pin] is None})
        rows = []
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = {pin: bits[free.index(net)] if fixed[pin] is None else fixed[pin] for pin, net in nets.items()}
            rows.append((bits, evaluate(node, values)))
        return free, rows

    # the constant on a net while the mode holds its ports, or None
    def held(net, mode, depth=0):
        if (net, mode) in held_values:
            return held_values[(net, mode)]
        held_values[(net, mode)] = None
        driver = drivers.get(net)
        value = None
        if driver and driver[0] == "PIN":
            value = dict(mode).get(driver[1])
        elif driver and depth < 32:
            free, rows = table(*driver, mode, depth)
            if free is not None and len({out for _, out in rows}) == 1:
                value = rows[0][1]
        held_values[(net, mode)] = value
        return value

    # the one free net that a cell output follows, or inverts, in the mode
    def selected(instance, output, mode):
        free, rows = table(instance, output, mode, 0)
        if not free:
            return None
        found = [net for index, net in enumerate(free)
                 if len({out ^ bits[index] for bits, out in rows}) == 1]
        return found[0] if len(found) == 1 else None

    # the port behind a clock net, through clock gates, buffers, inverters and
    # the test clock muxes; in shift a mux's tree is named by its functional clock
    def clock_root(net, mode):
        through = []
        for _ in range(64):
            if net is None:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            name, output = driver
            if name == "PIN":
                return " for ".join([output] + through)
            master = design["components"][name]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((name, "CLK"))
            elif PASSING.match(master):
                net = pin_net.get((name, "A"))
            else:
                chosen = {value: selected(name, output, value) for value in (SHIFT, FUNCTIONAL)}
                if None in chosen.values() or chosen[SHIFT] == chosen[FUNCTIONAL]:
                    return None
                if mode == SHIFT:
                    through.append(clock_root(chosen[FUNCTIONAL], FUNCTIONAL) or name)
                net = chosen[mode]
        return None

    lockups = {name for name, c in design["components"].items() if LOCKUP.match(c["master"])}
    blocks = {name for name in design["components"] if matches(name, plan["macros"])}
    passed = set()

    # the next chain element behind a net, through the buffers that repair put
    # on it and across a block from its scan input to its scan output
    def following(net, visited):
        seen = set()
        queue = [net]
        found = []
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append((instance, pin))
                elif instance in blocks:
                    if pin.startswith("scan_in") and (instance, pin) not in passed:
                        found.append((instance, pin))
                elif instance in visited:
                    continue
                elif pin == "SI" and instance in scan_flops:
                    found.append((instance, pin))
                elif pin == "D" and (instance in lockups or instance in retimers):
                    found.append((instance, pin))
                elif pin == "A" and PASSING.match(design["components"][instance]["master"]):
                    queue.append(pin_net.get((instance, "Y")))
        return found

    misses = []
    chains = 0
    visited = set()
    for (instance, pin), net in sorted(pin_net.items()):
        if instance != "PIN" or not pin.startswith("scan_in"):
            continue
        elements = []
        while True:
            step = [end for end in following(net, visited) if end[0] != "PIN"]
            if not step:
                break
            name, entry = step[0]
            if name in blocks:
                passed.add((name, entry))
                elements.append(name)
                net = pin_net.get((name, entry.replace("scan_in", "scan_out")))
                continue
            visited.add(name)
            elements.append(name)
            net = pin_net.get((name, "Q" if name in lockups else "QN"))
        ends = [end for end in following(net, visited) if end[0] == "PIN" and end[1].startswith("scan_out")]
        if not ends:
            misses.append(f"the chain from {pin} reaches no scan output")
            continue
        own = pin.replace("scan_in", "scan_out")
        if own not in [end[1] for end in ends]:
            misses.append(f"the chain from {pin} reaches {ends[0][1]}, not {own}")
            continue
        chains += 1
        previous_root = None
        latched = False
        untraced = []
        for name in elements:
            if name in lockups or name in blocks:
                latched = True
                continue
            if re.search(r"stage1($|\$)", name):
                misses.append(f"the chain from {pin} holds the synchronizer stage {name}")
            root = clock_root(pin_net.get((name, "CLK")), SHIFT)
            if root is None:
                untraced.append(name)
            elif previous_root is not None and root != previous_root and not latched:
                misses.append(f"the chain from {pin} goes from {previous_root} to {root} at {name} without a lockup latch")
            previous_root = root
            latched = False
        # a clock that leads to no port can't be held to the lockup rule
        if untraced:
            misses.append(f"the chain from {pin} holds {len(untraced)} flops whose clock leads to no port, "
                          f"first {untraced[0]}")
        through = [name for name in elements if name in blocks]
        registers = sum(1 for name in elements if name in retimers)
        print(f"scan chain {pin} to {own}: {sum(1 for name in elements if name in scan_flops)} scan flops, "
              f"{sum(1 for name in elements if name in lockups)} lockup latches"
              + (f", {registers} retiming registers" if registers else "")
              + (f", through {', '.join(through)}" if through else ""))
    held_flops = len(visited & scan_flops)
    print(f"scan chains {chains}, holding {held_flops} of {len(scan_flops)} scan flops"
          + (f" and {len(visited & retimers)} of {len(retimers)} retiming registers" if retimers else ""))
    if chains != plan["chains"]:
        misses.append(f"{chains} scan chains, the plan has {plan['chains']}")
    if held_flops != len(scan_flops):
        misses.append(f"{len(scan_flops) - held_flops} scan flops on no chain")
    loose = sorted(retimers - visited)
    if loose:
        misses.append(f"{len(loose)} retiming registers on no chain, such as {loose[0]}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan plan.")
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="a LEF beside the platform's, such as a hardened block's abstract")
    parser.add_argument("--stitched", action="store_true", help="the scan chains are stitched and are counted")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.platform, args.lef)
    design = read_def(args.def_file)
    misses = check(design, PLANS[args.level], read_settings(args.config), sizes, args.platform, args.stitched)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"floorplan check of {args.def_file.name}: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
