#!/usr/bin/env python3
# writes the floorplan check's cases beside this file, each level at its
# frozen outline with a few pins of each group
import pathlib

HERE = pathlib.Path(__file__).parent
SCALE = 1000
ROW = 0.27
SITE = 0.054
FLOP = ("SDFHx1_ASAP7_75t_R", 1.35)
OUTPUTS = ("wr0_", "wr1_", "wck", "ca_", "credit_", "cfg_rdata", "stat_", "scan_out", "rsp_valid", "rsp_data")

CHANNEL_DIE = (104.274, 52.110)
CHANNEL_CORE = (1.080, 1.080, 1891, 185)
TOP_DIE = (448.632, 199.530)
TOP_CORE = (0.540, 0.540, 8288, 735)
PARTITION = (104.274, 52.110)
COLUMNS = (0.768, 115.056, 229.344, 343.632)
SOUTH_ROW = 2.700
NORTH_ROW = 144.720


def um(value):
    return round(value * SCALE)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def header(design, die):
    return ["# written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
            f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;"]


def rows(core):
    x, y, sites, count = core
    return [f"ROW ROW_{row} asap7sc7p5t {um(x)} {um(y + row * ROW)} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {um(SITE)} 0 ;"
            for row in range(count)]


def lane(prefix, clock, control):
    return [f"{prefix}_data[0]", f"{prefix}_data[1]", control, clock, f"{prefix}_data[2]", f"{prefix}_data[3]"]


def write(path, moved_clock=False, chain=False, die=CHANNEL_DIE, muxed=False):
    core = CHANNEL_CORE
    lines = header("channel", die) + rows(core)

    # pins
    south = [lane("wr0", "wck0", "wr0_en"), lane("wr1", "wck1", "wr1_en"), ["ca_cmd[0]", "ca_cmd[1]"],
             lane("rd0", "rqk0", "rd0_valid"), lane("rd1", "rqk1", "rd1_valid")]
    north = ["req_wr_valid", "req_wr_data[0]", "req_rd_valid", "cfg_sel", "clk_core", "credit_win", "cfg_rdata[0]",
             "stat_lane_error", "rst_n", "test_mode", "scan_en", "scan_in[0]", "scan_out[0]", "rsp_valid", "rsp_data[0]"]
    pins = []
    for slot, group in enumerate(south):
        for index, name in enumerate(group):
            x = slot * 20.0 + 2.0 + index * 0.4
            pins.append((name, x, 0.0) if not (moved_clock and name == "wck0") else (name, x, die[1]))
    for index, name in enumerate(north):
        pins.append((name, 2.0 + index * 6.0, die[1]))
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, x, y in pins:
        direction = "OUTPUT" if name.startswith(OUTPUTS) else "INPUT"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER M6 ( 0 -144 ) ( {um(die[0])} 144 ) + FIXED ( 0 {um(26.0)} ) N ;")
    lines.append("END PINS")

    # lane regions over their pins
    regions = {"u_wr_lane0": 1.5, "u_wr_lane1": 21.5, "u_rd_lane0": 61.5, "u_rd_lane1": 81.5}
    lines.append(f"REGIONS {len(regions)} ;")
    for name, x in regions.items():
        lines.append(f"    - {name} ( {um(x)} {um(core[1])} ) ( {um(x + 3.0)} {um(core[1] + 4 * ROW)} ) ;")
    lines.append("END REGIONS")

    # flops, and eight register files that stand in for the logic, so that
    # the case keeps the plan's utilization at the frozen core
    components = []
    for name, x in regions.items():
        for index in range(2):
            components.append((f"{name}.data[{index}]", FLOP[0], x, core[1] + index * ROW))
    row = 6
    while len(components) < 192:
        for column in range(13):
            components.append((f"word[{len(components)}]", FLOP[0], core[0] + column * FLOP[1], core[1] + row * ROW))
        row += 1
    for index in range(8):
        components.append((f"logic[{index}]", "fakeregfile_128x64", 2.0 + index * 12.5, 10.0))
    if muxed:
        for index in range(2):
            components.append((f"clock_mux{index}", "OA222x2_ASAP7_75t_R", core[0] + index * 2.0, core[1] + 5 * ROW))
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {escape(name)} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END COMPONENTS")

    lines.append(f"GROUPS {len(regions)} ;")
    for name in regions:
        members = " ".join(name + ".data\\[" + str(index) + "\\]" for index in range(2))
        lines.append(f"    - {name} {members} + REGION {name} ;")
    lines.append("END GROUPS")

    if chain:
        # scan_in[0], a clk_core flop, a rqk0 flop of the lane region, scan_out[0]
        core_flop = "word\\[8\\]"
        lane_flop = "u_rd_lane0.data\\[0\\]"
        nets = [("clk_core", [("PIN", "clk_core"), (core_flop, "CLK")]),
                ("rqk0", [("PIN", "rqk0"), (lane_flop, "CLK")]),
                ("scan_in[0]", [("PIN", "scan_in[0]"), (core_flop, "SI")]),
                ("chain_link", [(core_flop, "QN"), (lane_flop, "SI")]),
                ("scan_out[0]", [(lane_flop, "QN"), ("PIN", "scan_out[0]")])]
        if muxed:
            # each flop clocked from a mux with only its clock input connected,
            # which the trace can't pass
            nets[:2] = [("clk_core", [("PIN", "clk_core"), ("clock_mux0", "A1")]),
                        ("rqk0", [("PIN", "rqk0"), ("clock_mux1", "A1")]),
                        ("core_clock", [("clock_mux0", "Y"), (core_flop, "CLK")]),
                        ("lane_clock", [("clock_mux1", "Y"), (lane_flop, "CLK")])]
        lines.append(f"NETS {len(nets)} ;")
        for name, ends in nets:
            lines.append(f"    - {escape(name)} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


# the SRAM row as the floorplan hooks place it, by master, first west edge and count
SRAMS = [
    ("u_queue_engine.u_queue_table.g_table[{}].u_table.u_macro", "fakeregfile_128x64", 15.996, 4, 82.896),
    ("u_queue_engine.u_link_cache.g_link[{}].u_link.u_macro", "fakeregfile_128x64", 69.996, 2, 82.896),
    ("u_rob.gen_bank[{}].u_bank_w.u_macro", "fakeregfile_128x64", 96.012, 4, 82.896),
    ("u_queue_engine.u_alloc.g_pool[{}].u_pool.u_macro", "fakeregfile_64x64", 155.004, 8, 85.872),
    ("u_rob.gen_bank[{}].u_bank_e.u_macro", "fakeregfile_128x64", 316.716, 4, 82.896),
]


def write_top(path, unmirrored=False, north_row=NORTH_ROW, fault=None):
    die = TOP_DIE
    lines = header("celestite", die) + rows(TOP_CORE)

    middle = (SOUTH_ROW + PARTITION[1] + NORTH_ROW) / 2
    pins = [("tm_enq_valid", 0.0, middle + 1.0), ("clk_core", 0.0, middle), ("scan_clk", 0.0, middle - 0.5),
            ("rst_n", 0.0, middle + 0.5), ("apb_sel", die[0], middle + 1.0), ("pclk", die[0], middle + 2.0)]
    scan_ports = ["test_mode", "scan_en"] + [f"scan_{way}[{chain}]" for chain in range(36) for way in ("in", "out")]
    for index, name in enumerate(scan_ports):
        pins.append((name, die[0], middle - 1.0 - index * 0.3))
    for column, x in enumerate(COLUMNS):
        pins.append((f"ch{column}_ca_cmd[0]", x + 52.0, die[1]))
        pins.append((f"ch{column + 4}_ca_cmd[0]", x + 52.0, 0.0))
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, x, y in pins:
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M5 ( -12 -60 ) ( 12 60 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER M9 ( 0 -800 ) ( {um(die[0])} 800 ) + FIXED ( 0 {um(middle)} ) N ;")
    lines.append("END PINS")

    # channels 0 to 3 in the north row, mirrored, and 4 to 7 in the south row
    components = []
    for column, x in enumerate(COLUMNS):
        north = "N" if unmirrored and column == 1 else "FS"
        components.append((f"u_ch{column}", "channel", "FIXED", x, north_row, north))
        components.append((f"u_ch{column + 4}", "channel", "FIXED", x, SOUTH_ROW, "N"))
    for pattern, master, first, count, y in SRAMS:
        for index in range(count):
            components.append((pattern.format(index), master, "FIXED", round(first + index * 13.5, 3), y, "N"))

    # one block the size of the placed top's cells stands in for them
    components.append(("u_logic", "strip_logic", "PLACED", 4.0, 58.0, "N"))

    # test clock muxes as synthesis builds the clock_mux wrapper, under numbered
    # names: (!test_mode + scan_clk) (test_mode + clock) (scan_clk + clock);
    # in case mux_on_scan_en the pclk mux selects on scan_en
    cells = [("input1", "BUFx2_ASAP7_75t_R"), ("_0100_", "INVx1_ASAP7_75t_R"), ("input2", "BUFx2_ASAP7_75t_R"),
             ("_0103_", "INVx1_ASAP7_75t_R"), ("_0101_", "OA222x2_ASAP7_75t_R"), ("_0102_", "OA222x2_ASAP7_75t_R")]
    nets = {"test_mode": [("PIN", "test_mode"), ("input1", "A")], "net1": [("input1", "Y"), ("_0100_", "A")],
            "net1_n": [("_0100_", "Y")], "scan_en": [("PIN", "scan_en"), ("input2", "A")],
            "net2": [("input2", "Y"), ("_0103_", "A")], "net2_n": [("_0103_", "Y")],
            "scan_clk": [("PIN", "scan_clk")], "clk_core": [("PIN", "clk_core")], "pclk": [("PIN", "pclk")],
            "core_clk": [("_0101_", "Y")], "apb_clk": [("_0102_", "Y")]}
    for mux, clock in (("_0101_", "clk_core"), ("_0102_", "pclk")):
        select = "net2" if fault == "mux_on_scan_en" and clock == "pclk" else "net1"
        nets[select + "_n"].append((mux, "A1"))
        nets[select].append((mux, "B1"))
        nets["scan_clk"] += [(mux, "A2"), (mux, "C1")]
        nets[clock] += [(mux, "B2"), (mux, "C2")]
    nets["core_clk"] += [(f"u_ch{channel}", "clk_core") for channel in range(8)]

    # partition chains 4c + k, retimed in the top at both ends
    for channel in range(8):
        for bit in range(4):
            chain = 4 * channel + bit
            entry = f"scan_retime_in_u_ch{channel}_{bit}"
            outgoing = f"scan_retime{chain}"
            cells += [(entry, "DFFHQNx2_ASAP7_75t_R"), (outgoing, "DFFHQNx2_ASAP7_75t_R")]
            nets["core_clk"] += [(entry, "CLK"), (outgoing, "CLK")]
            nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (entry, "D")]
            nets[f"{entry}_q"] = [(entry, "QN")]
            # case retime_broken: the stage in front of u_ch2's chain 1 drives nothing
            if not (fault == "retime_broken" and chain == 9):
                nets[f"{entry}_q"].append((f"u_ch{channel}", f"scan_in[{bit}]"))
            nets[f"partition_scan_out{chain}"] = [(f"u_ch{channel}", f"scan_out[{bit}]"), (outgoing, "D")]
            # case outputs_swapped: chains 0 and 1 leave at each other's port
            port = 1 - chain if fault == "outputs_swapped" and chain < 2 else chain
            nets[f"scan_out[{port}]"] = [(outgoing, "QN"), ("PIN", f"scan_out[{port}]")]

    # the top's chains 32 to 35, each from a buffer at its ports; chain 35
    # takes a pclk flop between two lockup latches, case no_lockup lacks the first
    for chain in range(32, 36):
        elements = [f"core_flop{chain}_0", f"core_flop{chain}_1"]
        if chain == 35:
            elements[1:1] = (["lockup35_0"] if fault != "no_lockup" else []) + ["apb_flop35", "lockup35_1"]
        cells += [(f"scan_input{chain}", "BUFx2_ASAP7_75t_R"), (f"scan_output{chain}", "BUFx2_ASAP7_75t_R")]
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"scan_input{chain}", "A")]
        net = f"scan_chain{chain}_in"
        nets[net] = [(f"scan_input{chain}", "Y")]
        for element in elements:
            lockup = element.startswith("lockup")
            cells.append((element, "DLLx1_ASAP7_75t_R" if lockup else "SDFHx1_ASAP7_75t_R"))
            nets[net].append((element, "D" if lockup else "SI"))
            nets["apb_clk" if element in ("apb_flop35", "lockup35_1") else "core_clk"].append((element, "CLK"))
            net = f"{element}_q"
            nets[net] = [(element, "Q" if lockup else "QN")]
        nets[net].append((f"scan_output{chain}", "A"))
        nets[f"scan_out[{chain}]"] = [(f"scan_output{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]
    for index, (name, master) in enumerate(cells):
        components.append((name, master, "PLACED", 10.0 + (index % 100) * 1.4, 120.0 + (index // 100) * ROW, "N"))

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {escape(name)} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, ends in nets.items():
        lines.append(f"    - {escape(name)} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


LEF = f"""# written by make_cases.py
VERSION 5.8 ;
MACRO channel
  CLASS BLOCK ;
  SIZE {PARTITION[0]:.3f} BY {PARTITION[1]:.3f} ;
END channel
MACRO strip_logic
  CLASS BLOCK ;
  SIZE 440 BY 22 ;
END strip_logic
END LIBRARY
"""

# the partition's settings as they were before the outline was frozen, with
# the die sized from the netlist
SIZED_SETTINGS = """# written by make_cases.py
export MAX_ROUTING_LAYER = M6
export FINAL_UTILIZATION = 58
export CELL_GROWTH = 10
export DIE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
"""

# partition: as planned, wck0 on the north edge, a chain across clock trees
# without a lockup latch, the same chain with each clock through a mux, and a
# die one site wider
write(HERE / "channel_good.def")
write(HERE / "channel_clock_north.def", moved_clock=True)
write(HERE / "channel_chain_no_lockup.def", chain=True)
write(HERE / "channel_chain_muxed_clocks.def", chain=True, muxed=True)
write(HERE / "channel_die_wide.def", die=(CHANNEL_DIE[0] + SITE, CHANNEL_DIE[1]))
(HERE / "channel_sized.mk").write_text(SIZED_SETTINGS)

# top: as planned, a north partition unmirrored, the north row one row
# lower, which narrows the middle strip, and the scan chains with the stage
# in front of u_ch2's chain 1 driving nothing, with no lockup latch where
# chain 35 enters the pclk tree, with the pclk mux selecting on scan_en, and
# with chains 0 and 1 at each other's scan output
(HERE / "channel_block.lef").write_text(LEF)
write_top(HERE / "celestite_good.def")
write_top(HERE / "celestite_north_unmirrored.def", unmirrored=True)
write_top(HERE / "celestite_strip_narrow.def", north_row=NORTH_ROW - ROW)
write_top(HERE / "celestite_retime_broken.def", fault="retime_broken")
write_top(HERE / "celestite_chain_no_lockup.def", fault="no_lockup")
write_top(HERE / "celestite_mux_on_scan_en.def", fault="mux_on_scan_en")
write_top(HERE / "celestite_outputs_swapped.def", fault="outputs_swapped")
