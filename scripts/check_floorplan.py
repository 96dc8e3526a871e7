#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import sys
import tkinter

# Targets from the specification, sections Floorplan and Clocks, resets and modes
TARGETS = {
    "beam_port": {
        # Release 2.1 keeps 3 points. With the growth of 1.18 on its placed cells the estimate
        # reads 53.7% after global and 54.3% after detailed placement, against 52.0% routed
        # (record r6).
        #
        # It also keeps the older pin edge test, no macro within two halos of a pin edge. Its
        # frozen stack leaves IB1's pins 30.24 um of free rows where IB1 overlaps IB0 in x, and
        # ES's none over IB1, so the rows are only reported there.
        "utilization_pct": 52.0,
        "utilization_tolerance_pct": 3.0,
        "halo_um": (20.0, 40.0),
        "sram_orientations": {"N", "FS"},
        "signal_layers": ("Metal1", "Metal5"),
        "grid_layers": {"Metal1", "Metal5", "TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "chains": {"clk": 4},
        "chain_offset": 0,
        "edges": {
            "bottom": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*", "xbar_*",
                       "voq_*", "grant_*", "slot_sync", "egress_xoff*", "bod_*", "cfg_*", "csr_*"],
            "top": ["dmd_*", "mod_*"],
        },
        "middle_of_bottom": ["clk"],
    },
    "cell_switch": {
        "halo_um": (20.0, 40.0),
        "sram_orientations": {"N", "FS"},
        "partition_orientations": {0: "N", 1: "N", 2: "FS", 3: "FS"},
        "channel_um": 40.0,
        "edge_rows_um": 30.0,
        "signal_layers": ("Metal1", "TopMetal1"),
        "grid_layers": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"},
        "chains": {"clk": 3, "ctl_clk": 1},
        "chain_offset": 16,
        "partition_chains": 4,
        "beam_edges": {0: "top", 1: "top", 2: "bottom", 3: "bottom"},
        "corner_ports": ["clk", "rst_n", "ctl_clk", "ctl_rst_n", "reg_*", "scan_en", "test_mode",
                         "scan_in*", "scan_out*"],
    },
}

# Targets of the 144 MHz derivative that differ, from the architecture's section on release 3.0
# Each bank is a pair of macros round a channel, the crossbar pins take the half of the
# spine edge that faces the die's middle, and the east partitions are mirrored in the top.
# An SRAM pin edge outside a pair must face 60 um of rows that no keep-out covers.
PRODUCT_TARGETS = {
    "144": {
        "beam_port": {
            "utilization_tolerance_pct": 1.0,
            "pin_edge_rows_um": 60.0,
            "sram_pairs": ("ingress_bank0", "ingress_bank1", "egress_buffer"),
            "inner_half_of_bottom": ["xbar_*"],
        },
        "cell_switch": {
            "partition_orientations": {0: "N", 1: "FN", 2: "FS", 3: "S"},
        },
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PIN_EDGE_TOLERANCE_UM = 1.0
CLOCK_MIDDLE_TOLERANCE_UM = 5.0


class CheckError(Exception):
    pass


failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def product():
    return os.environ.get("PRODUCT", "")


def level_targets(level):
    targets = dict(TARGETS[level])
    if product():
        if product() not in PRODUCT_TARGETS:
            raise CheckError(f"no targets of product {product()}")
        targets.update(PRODUCT_TARGETS[product()].get(level, {}))
    return targets


# Settings of the level, with the product's on top as the flow reads them
def read_settings(flow_dir, level):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{os.path.join(flow_dir, 'kit.tcl')}}}")
    tcl.eval(f"source {{{os.path.join(flow_dir, level, 'settings.tcl')}}}")
    if product():
        tcl.eval(f"source {{{os.path.join(flow_dir, level, f'settings_{product()}.tcl')}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def as_list(name):
        return list(tcl.splitlist(value(name)))

    return value, as_list


# LEF: sizes, classes, pin directions and the span of the signal pins on the south edge
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            tokens = handle.read().split()
        index = 0
        current = None
        pin = None
        use = None
        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                current = {"size": None, "class": None, "pins": {}, "south_pins": None}
                masters[tokens[index + 1]] = current
                index += 2
                continue
            if current is not None:
                if word == "SIZE" and pin is None:
                    current["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                elif word == "CLASS" and pin is None and current["class"] is None:
                    current["class"] = tokens[index + 1]
                elif word == "PIN":
                    pin = tokens[index + 1]
                    use = "SIGNAL"
                    current["pins"][pin] = "INPUT"
                elif word == "DIRECTION" and pin is not None:
                    current["pins"][pin] = tokens[index + 1]
                elif word == "USE" and pin is not None:
                    use = tokens[index + 1]
                elif word == "RECT" and pin is not None and use not in ("POWER", "GROUND"):
                    start = index + 3 if tokens[index + 1] == "MASK" else index + 1
                    x1, y1, x2 = (float(tokens[start + offset]) for offset in (0, 1, 2))
                    if abs(y1) < 1e-6:
                        span = current["south_pins"] or (x1, x2)
                        current["south_pins"] = (min(span[0], x1), max(span[1], x2))
                elif word == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
                    pin = None
                    index += 2
                    continue
            index += 1
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE or CLASS")
    return masters


# DEF: die, components, pins, blockages, supply shapes and nets
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS")


def def_statements(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    tokens = text.split()
    statement = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if not statement and word == "END" and index + 1 < len(tokens) and tokens[index + 1] in SECTIONS + ("DESIGN",):
            yield ["END", tokens[index + 1]]
            index += 2
            continue
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
        index += 1
    if statement:
        raise CheckError("DEF ends inside a statement")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "partial_blockages": [], "rows": [],
              "special_layers": set(), "nets": {}}
    section = None
    for words in def_statements(path):
        if not words:
            continue
        if section is None:
            key = words[0]
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID"):
                continue
            if key == "ROW":
                parse_row(design, words)
            elif key == "DESIGN":
                design["name"] = words[1]
            elif key == "UNITS":
                design["dbu"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise CheckError("DIEAREA is not a rectangle")
                design["die"] = numbers
            elif key in SECTIONS:
                section = key
            elif words == ["END", "DESIGN"]:
                break
            else:
                raise CheckError(f"DEF statement not understood: {' '.join(words[:6])}")
            continue
        if words == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            parse_component(design, words)
        elif section == "PINS":
            parse_pin(design, words)
        elif section == "BLOCKAGES":
            parse_blockage(design, words)
        elif section == "SPECIALNETS":
            parse_supply_wires(design, words)
        elif section == "NETS":
            parse_net(design, words)
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key}")
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_row(design, words):
    """ROW name site x y orient DO columns BY rows STEP x_step y_step, as site counts and steps in DBU."""
    if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
        raise CheckError(f"ROW not understood: {' '.join(words[:8])}")
    columns, rows = int(words[7]), int(words[9])
    steps = (0.0, 0.0)
    if len(words) >= 13 and words[10] == "STEP":
        steps = (float(words[11]), float(words[12]))
    elif len(words) != 10:
        raise CheckError(f"ROW not understood: {' '.join(words[:8])}")
    if columns > 1 and rows > 1:
        raise CheckError(f"ROW {words[1]} is an array of {columns} x {rows} sites")
    design["rows"].append({"origin": (float(words[3]), float(words[4])), "columns": columns, "rows": rows,
                           "step": steps})


def parse_component(design, words):
    if words[0] != "-":
        raise CheckError(f"component not understood: {' '.join(words[:6])}")
    component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None, "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"component place not understood: {words[1]}")
            component["status"] = word
            component["location"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
        elif word == "HALO":
            # HALO [SOFT] left bottom right top
            margins = [item for item in words[index + 1:index + 6] if item != "SOFT"][:4]
            if len(margins) != 4 or not all(item.isdigit() for item in margins):
                raise CheckError(f"component halo not understood: {words[1]}")
            component["halo"] = tuple(float(item) for item in margins)
    design["components"][unescape(words[1])] = component


def parse_pin(design, words):
    if words[0] != "-":
        raise CheckError(f"pin not understood: {' '.join(words[:6])}")
    pin = {"net": None, "use": "SIGNAL", "layers": set(), "location": None, "direction": None}
    for index, word in enumerate(words):
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "LAYER":
            pin["layers"].add(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["location"] = (float(words[index + 2]), float(words[index + 3]))
    design["pins"][unescape(words[1])] = pin


def parse_blockage(design, words):
    if words[:2] != ["-", "PLACEMENT"]:
        return
    if "RECT" not in words or "POLYGON" in words:
        raise CheckError(f"placement blockage not understood: {' '.join(words[:8])}")
    rect = words[words.index("RECT") + 1:]
    if len(rect) != 8 or rect[0] != "(" or rect[3:5] != [")", "("] or rect[7] != ")":
        raise CheckError(f"placement blockage is not one rectangle: {' '.join(words[:12])}")
    numbers = [float(word) for word in rect[1:3] + rect[5:7]]

    # Only a hard blockage keeps every cell out, a partial or soft one still takes some
    kind = "partial_blockages" if "PARTIAL" in words or "SOFT" in words else "blockages"
    design[kind].append(numbers)


def parse_supply_wires(design, words):
    starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
    for start, end in zip(starts, starts[1:] + [len(words)]):
        segment = words[start:end]
        if segment.count("(") >= 2:
            design["special_layers"].add(segment[1])


def parse_net(design, words):
    if words[0] != "-":
        raise CheckError(f"net not understood: {' '.join(words[:6])}")
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise CheckError(f"net {words[1]} not understood")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    design["nets"][unescape(words[1])] = connections


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def component_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    x, y = component["location"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def row_boxes(design, site_width, row_height):
    """Every ROW as a box in um, one site high or wide per step."""
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        x, y = (number / dbu for number in row["origin"])
        step_x, step_y = (number / dbu for number in row["step"])
        width = (row["columns"] - 1) * step_x + site_width
        height = (row["rows"] - 1) * step_y + row_height
        boxes.append((x, y, x + width, y + height))
    return boxes


def covered_length(intervals, low, high):
    """Length of the union of the intervals within low to high."""
    length = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            length += end - start
            reach = end
    return length


def facing_rows(box, pins_up, span, rows, keepouts, others, core):
    """Depth of rows outside every keep-out in front of a pin edge, up to the nearest macro or
    the core edge, as the least over the span, with its x and what ends it there."""
    edges = {span[0], span[1]}
    for rect in rows + keepouts + list(others.values()):
        edges.update(x for x in (rect[0], rect[2]) if span[0] < x < span[1])
    edges = sorted(edges)
    worst = None
    for left, right in zip(edges, edges[1:]):
        if right - left < 0.005:
            continue
        middle = (left + right) / 2
        ahead = {name: rect for name, rect in others.items() if rect[0] < middle < rect[2]}
        if pins_up:
            ahead = {name: rect[1] for name, rect in ahead.items() if rect[1] >= box[3] - 0.005}
            limit = min(ahead, key=ahead.get, default=None)
            low, high = box[3], ahead[limit] if limit else core[3]
        else:
            ahead = {name: rect[3] for name, rect in ahead.items() if rect[3] <= box[1] + 0.005}
            limit = max(ahead, key=ahead.get, default=None)
            low, high = ahead[limit] if limit else core[1], box[1]

        # Free length is the rows' union less the part of it that the keep-outs cover
        row_spans = [(rect[1], rect[3]) for rect in rows if rect[0] < middle < rect[2]]
        blocked = [(rect[1], rect[3]) for rect in keepouts if rect[0] < middle < rect[2]]
        free = covered_length(row_spans, low, high) - covered_length(
            [(max(a, c), min(b, d)) for a, b in row_spans for c, d in blocked if min(b, d) > max(a, c)], low, high)
        if worst is None or free < worst[0] - 1e-6:
            worst = (free, middle, limit or "the core edge")
    if worst is None:
        raise CheckError("a pin span of no width")
    return worst


# Connectivity: pin -> net and net -> pins
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters[self.design["components"][inst]["master"]]
        if pin not in master["pins"]:
            raise CheckError(f"{inst} has no pin {pin} in its LEF")
        return master["pins"][pin]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if self.direction(inst, pin) != "OUTPUT"]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                   if self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def master(self, inst):
        return self.design["components"][inst]["master"]


def cell_through(netlist, inst, kit):
    """Input and output pins of a buffer, inverter or clock gate; None for other cells."""
    master = netlist.master(inst)
    if matches(master, kit["clock_gates"]):
        return ("CLK", "GCLK")
    if matches(master, kit["buffers"]):
        return ("A", "X")
    if matches(master, kit["inverters"]):
        return ("A", "Y")
    return None


def clock_port(netlist, inst, kit):
    net = netlist.net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        through = cell_through(netlist, driver[0], kit)
        if through is None:
            return None
        net = netlist.net_of.get((driver[0], through[0]))
    return None


def follow_forward(netlist, net, kit, stop):
    """Pins where a signal from this net ends, through buffers and inverters."""
    ends = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads(current):
            if inst != "PIN":
                through = cell_through(netlist, inst, kit)
                if through is not None and through[0] == pin and not matches(netlist.master(inst), kit["clock_gates"]):
                    pending.append(netlist.net_of.get((inst, through[1])))
                    continue
            if stop(inst, pin):
                ends.append((inst, pin))
    return ends


def check_chains(design, netlist, kit, value, as_list, targets):
    scan_masters = set(kit["scan_flops"])
    scan_data = value("scan_data_pin")
    scan_enable = value("scan_enable_pin")
    flops = {name for name, component in design["components"].items() if component["master"] in scan_masters}
    chained = set()
    chain_clocks = {}
    offset = targets["chain_offset"]
    first_stage = value("synchronizer_first_stage")
    index = offset
    for domain, count in targets["chains"].items():
        for _ in range(count):
            start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
            if start is None:
                report(f"chain {index}", False, f"scan_in[{index}] is not connected")
                index += 1
                continue
            members = []
            net = start
            ok = True
            detail = ""
            while True:
                ends = follow_forward(netlist, net, kit,
                                      lambda inst, pin: pin == scan_data or (inst == "PIN" and pin.startswith("scan_out")))
                if len(ends) != 1:
                    ok, detail = False, f"{len(ends)} scan inputs follow {members[-1] if members else 'the port'}"
                    break
                inst, pin = ends[0]
                if inst == "PIN":
                    if pin != f"scan_out[{index}]":
                        ok, detail = False, f"ends on {pin}"
                    break
                if inst in chained or inst in members:
                    ok, detail = False, f"passes {inst} twice"
                    break
                members.append(inst)
                net = netlist.net_of.get((inst, "Q"))
                if net is None:
                    ok, detail = False, f"{inst} has no Q net"
                    break
            chained.update(members)
            chain_clocks.update((member, domain) for member in members)
            domains = {clock_port(netlist, member, kit) for member in members}
            if ok and domains != {domain}:
                ok, detail = False, f"clocked by {sorted(str(name) for name in domains)}, not {domain} alone"
            if ok and fnmatch.fnmatchcase(members[-1], first_stage):
                ok, detail = False, f"ends on the synchronizer stage {members[-1]}"
            if ok:
                detail = f"{len(members)} flops on {domain}, scan_in[{index}] to scan_out[{index}]"
            report(f"chain {index}", ok, detail)
            index += 1
    left = flops - chained
    report("chained flops", not left, f"{len(chained)} of {len(flops)} scan flops in chains"
           + (f", {len(left)} outside, such as {sorted(left)[0]}" if left else ""))

    # Spare flops: the settings' number in each cluster, each in a chain of the spare clock
    cluster_cells = dict(zip(*[iter(as_list("spare_cluster"))] * 2))
    per_cluster = sum(int(count) for master, count in cluster_cells.items() if master in scan_masters)
    clusters = {name.split("_")[1] for name in design["components"] if fnmatch.fnmatchcase(name, "spare_[0-9]*_*")}
    spares = {name for name in flops if fnmatch.fnmatchcase(name, "spare_*")}
    spare_clock = value("spare_clock_net")
    on_clock = {name for name in spares if chain_clocks.get(name) == spare_clock
                and clock_port(netlist, name, kit) == spare_clock}
    report("spare flops", len(spares) == per_cluster * len(clusters) and on_clock == spares,
           f"{len(on_clock)} of {len(spares)} in chains on {spare_clock}, "
           f"{per_cluster} expected in each of {len(clusters)} clusters")

    # Every scan enable pin under scan_en, through a buffer tree
    enable_ends = follow_forward(netlist, netlist.net_of.get(("PIN", "scan_en")), kit,
                                 lambda inst, pin: pin == scan_enable)
    enabled = {inst for inst, _ in enable_ends}
    report("scan enable", enabled >= flops, f"{len(enabled & flops)} of {len(flops)} scan flops under scan_en")
    fanout = len(netlist.loads(netlist.net_of.get(("PIN", "scan_en"))))
    report("scan enable tree", fanout <= 8, f"scan_en port drives {fanout} pins")


def check_level(args):
    flow_dir = args.flow
    value, as_list = read_settings(flow_dir, args.level)
    targets = level_targets(args.level)
    if product():
        print(f"Product {product()}: the settings and targets of the derivative")
    lef_paths = [value("tech_lef"), value("cell_lef")]
    lef_paths += [os.path.join(value("sram_lef_dir"), f"{master}.lef") for master in as_list("macro_masters")]
    lef_paths += args.partition_lef
    masters = read_lef(lef_paths)
    design = read_def(args.def_file)
    print(f"Checking {args.def_file} ({design['name']}) against the {args.level} targets")
    if design["name"] != args.level:
        raise CheckError(f"DEF holds {design['name']}, not {args.level}")
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise CheckError(f"no LEF for {component['master']} ({name})")
    kit = {
        "scan_flops": list(dict(zip(*[iter(as_list("scan_flops"))] * 2)).values()),
        "buffers": as_list("buffer_cells"),
        "inverters": as_list("inverter_cells"),
        "clock_gates": as_list("clock_gate_cells"),
    }
    netlist = Netlist(design, masters)
    dbu = design["dbu"]
    die = [number / dbu for number in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # Settings against the targets
    halo = float(value("macro_halo"))
    low, high = targets["halo_um"]
    report("halo setting", low <= halo <= high, f"{halo:g} um, target {low:g} to {high:g} um")
    orientations = {ORIENT_NAMES.get(name, name) for name in as_list("macro_orientations")}
    report("orientation setting", orientations <= targets["sram_orientations"],
           f"{sorted(as_list('macro_orientations'))}")
    layers = value("signal_routing_layers").split("-")
    bottom, top = targets["signal_layers"]
    in_range = (LAYER_ORDER.index(layers[0]) >= LAYER_ORDER.index(bottom)
                and LAYER_ORDER.index(layers[-1]) <= LAYER_ORDER.index(top))
    report("routing layer setting", in_range and layers[-1] == top,
           f"signals on {'-'.join(layers)}, target up to {top}")
    chains = dict(zip(*[iter(as_list("scan_chains"))] * 2))
    chains = {domain: int(count) for domain, count in chains.items()}
    report("chain setting", chains == targets["chains"] and int(value("scan_port_offset")) == targets["chain_offset"],
           f"{chains} from scan_in[{value('scan_port_offset')}]")

    # Placement status
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    if unplaced:
        return

    # Macros: SRAMs and partitions
    sram_masters = set(as_list("macro_masters"))
    partition_masters = set(as_list("partition_masters"))
    srams = [name for name, c in design["components"].items() if c["master"] in sram_masters]
    partitions = [name for name, c in design["components"].items() if c["master"] in partition_masters]
    blocks = srams + partitions
    boxes = {name: component_box(design, masters, name) for name in blocks}
    for name in srams:
        orient = design["components"][name]["orient"]
        report(f"orientation {name}", orient in targets["sram_orientations"], orient)

    # Keep-outs around each SRAM, and its pin edge facing logic
    cells = [name for name, c in design["components"].items()
             if masters[c["master"]]["class"].startswith("CORE") and c["master"] not in sram_masters]
    cell_boxes = [component_box(design, masters, name) for name in cells]
    blockages = [[number / dbu for number in rect] for rect in design["blockages"]]
    margin_x = int(value("core_margin_sites")) * float(value("site_width"))
    margin_y = int(value("core_margin_rows")) * float(value("row_height"))
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    if args.global_placement:
        print("NOTE keep-outs: cells are not legalized at global placement, so only the blockages are judged")
    partners = check_pairs(design, boxes, srams, value, targets) if "sram_pairs" in targets else {}
    if "sram_pairs" in targets:
        check_passage(boxes, srams, float(value("pair_column_gap")))
    clearance = float(value("pair_pin_clearance")) if partners else 0.0

    # Halo of every SRAM, cut to the pin access strip on the channel side of a pair
    halos = {}
    for name in srams:
        halos[name] = grow(boxes[name], halo)
        if name in partners:
            if partners[name][1] == "top":
                halos[name] = halos[name][:3] + (boxes[name][3] + clearance,)
            else:
                halos[name] = (halos[name][0], boxes[name][1] - clearance) + halos[name][2:]
    keepouts = list(halos.values()) + [boxes[name] for name in partitions] + [tuple(rect) for rect in blockages]
    for name, component in design["components"].items():
        if component["halo"] is not None and component["location"] is not None:
            box = component_box(design, masters, name)
            left, bottom, right, top = (number / dbu for number in component["halo"])
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    rows = row_boxes(design, float(value("site_width")), float(value("row_height")))
    if "pin_edge_rows_um" in targets:
        report("rows", bool(rows), f"{len(rows)} rows in the DEF")

    for name in srams:
        keepout = grow(halos[name], -0.01)
        ring = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
        covered = any(rect[0] <= ring[0] + 0.02 and rect[1] <= ring[1] + 0.02 and rect[2] >= ring[2] - 0.02
                      and rect[3] >= ring[3] - 0.02 for rect in blockages)
        intruders = [] if args.global_placement else \
            [cells[i] for i, box in enumerate(cell_boxes) if overlaps(box, keepout)]
        neighbours = [other for other in blocks if other != name and overlaps(boxes[other], keepout)]
        report(f"keep-out {name}", covered and not intruders and not neighbours,
               f"{'blocked' if covered else 'not blocked'} for {halo:g} um, "
               f"{len(intruders)} cells and {len(neighbours)} macros inside")
        box = boxes[name]
        pins_up = design["components"][name]["orient"] in ("FS", "S")
        if name in partners:
            partner = partners[name][0]
            partner_box = boxes[partner]
            depth = max(2 * halo, partner_box[1] - box[3], box[1] - partner_box[3]) + 0.01
            front = (box[0], box[3], box[2], box[3] + depth) if pins_up else (box[0], box[1] - depth, box[2], box[1])
            facing = [other for other in blocks if other != name and overlaps(boxes[other], front)]
            report(f"pin edge {name}", facing == [partner],
                   f"faces the channel to {partner}" if facing == [partner]
                   else f"faces {', '.join(facing) or 'no partner'} within {depth:g} um, not the channel to {partner}")
            continue

        # Rows outside every keep-out in front of the pins, up to the next macro or the core edge
        master_name = design["components"][name]["master"]
        span = masters[master_name]["south_pins"]
        if span is None:
            if "pin_edge_rows_um" in targets:
                raise CheckError(f"{master_name} has no signal pins on its south edge to measure {name}'s pin edge")
            figure = f"not measured, {master_name} has no signal pins on its south edge"
        else:
            if design["components"][name]["orient"] in ("FN", "S"):
                span = (box[2] - box[0] - span[1], box[2] - box[0] - span[0])
            span = (box[0] + span[0], box[0] + span[1])
            others = {other: boxes[other] for other in blocks if other != name}
            depth, at_x, limit = facing_rows(box, pins_up, span, rows, keepouts, others, core)
            figure = (f"{depth:.2f} um of rows outside the keep-outs up to {limit}, "
                      f"least over the pin span x {span[0]:.2f} to {span[1]:.2f} um at x {at_x:.2f} um")
        if "pin_edge_rows_um" in targets:
            needed = targets["pin_edge_rows_um"]
            report(f"pin edge {name}", depth >= needed, f"{figure}, {needed:g} um needed")
            continue
        reach = 2 * halo
        front = (box[0], box[3], box[2], box[3] + reach) if pins_up else (box[0], box[1] - reach, box[2], box[1])
        facing = [other for other in blocks if other != name and overlaps(boxes[other], front)]
        report(f"pin edge {name}", not facing,
               f"{'faces ' + facing[0] if facing else 'faces logic'} within {reach:g} um")
        print(f"NOTE pin edge rows {name}: {figure}, not judged at this level or product")

    # Utilization of the partition core
    if "utilization_pct" in targets:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cell_boxes)
        macro_area = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in srams)
        # A level may give the growth of its placed cells by placement step, since the
        # cells placed globally have had less repair than those placed in detail
        growth = float(value("cell_growth"))
        try:
            by_step = dict(zip(*[iter(as_list("placed_cell_growth"))] * 2))
        except tkinter.TclError:
            by_step = {}
        if by_step:
            growth = float(by_step["global" if args.global_placement else "detail"])
        placed = 100 * (cell_area + macro_area) / core_area
        final = 100 * (cell_area * growth + macro_area) / core_area
        target = targets["utilization_pct"]
        tolerance = targets["utilization_tolerance_pct"]
        setting = float(value("core_utilization"))
        report("utilization", abs(final - target) <= tolerance and setting == target,
               f"{placed:.1f}% placed, {final:.1f}% with {growth:g} growth, target {target:g} +/- {tolerance:g}%")
    else:
        print("NOTE utilization: no target at this level")

    # Pin edges
    def edge_of(pin):
        x, y = (number / dbu for number in pin["location"])
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(distances, key=distances.get)
        return (edge if distances[edge] <= PIN_EDGE_TOLERANCE_UM else None), x, y

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal_pins.items() if pin["location"] is None]
    report("pins placed", not unplaced_pins, f"{len(unplaced_pins)} pins unplaced")
    if unplaced_pins:
        return
    wrong = []
    if args.level == "beam_port":
        for name, pin in signal_pins.items():
            expected = [edge for edge, patterns in targets["edges"].items() if matches(name, patterns)]
            edge, x, _ = edge_of(pin)
            if len(expected) != 1 or edge != expected[0]:
                wrong.append(f"{name} on {edge}")
            if name in targets["middle_of_bottom"] and abs(x - (die[0] + die_width / 2)) > CLOCK_MIDDLE_TOLERANCE_UM:
                wrong.append(f"{name} at x {x:.1f} um, not the middle")
            if matches(name, targets.get("inner_half_of_bottom", [])) and x < die[0] + die_width / 2:
                wrong.append(f"{name} at x {x:.1f} um, not on the half facing the die's middle")
    else:
        beams = partition_beams(netlist, partitions, kit)
        report("partitions", sorted(beams.values()) == [0, 1, 2, 3],
               f"beams {sorted(beams.values())} found on {len(partitions)} partitions")
        by_beam = {beam: name for name, beam in beams.items()}
        corner_span = float(value("corner_pin_span"))
        for name, pin in signal_pins.items():
            edge, x, y = edge_of(pin)
            beam = modem_beam(name)
            if beam is not None:
                box = boxes.get(by_beam.get(beam), (0, 0, 0, 0))
                if edge != targets["beam_edges"][beam] or not box[0] <= x <= box[2]:
                    wrong.append(f"{name} on {edge} at x {x:.1f} um")
            elif matches(name, targets["corner_ports"]):
                if edge != "left" or y - die[1] > corner_span:
                    wrong.append(f"{name} on {edge} at y {y:.1f} um")
            else:
                wrong.append(f"{name} has no edge")
        check_partitions(design, boxes, by_beam, targets, die, report)
    report("pin edges", not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} on their edges"
           + (f", first misses: {', '.join(wrong[:4])}" if wrong else ""))

    # Routing and supply layers
    top = targets["signal_layers"][1]
    high_pins = [name for name, pin in signal_pins.items()
                 if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in pin["layers"])]
    report("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top}")
    routing = {layer for layer in design["special_layers"] if layer in LAYER_ORDER}
    report("grid layers", routing <= targets["grid_layers"], f"supply wires on {sorted(routing)}")
    if "supply_pin_layer" in targets:
        supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
        layers = set().union(*(pin["layers"] for pin in supply)) if supply else set()
        report("supply pins", bool(supply) and layers == {targets["supply_pin_layer"]},
               f"{len(supply)} supply pins on {sorted(layers)}")

    # Scan chains
    check_chains(design, netlist, kit, value, as_list, targets)
    if args.level == "cell_switch":
        check_partition_chains(netlist, kit, by_beam, targets)


def check_passage(boxes, srams, gap):
    """Wherever macros of both columns stand at one height, the passage between them is the gap."""
    narrowest = None
    for first in srams:
        for second in srams:
            a, b = boxes[first], boxes[second]
            if a[2] > b[0] or min(a[3], b[3]) <= max(a[1], b[1]):
                continue
            width = b[0] - a[2]
            if narrowest is None or width < narrowest[0]:
                narrowest = (width, first, second)
    if narrowest is None:
        report("column passage", False, "no macros of the two columns stand at one height")
        return
    width, first, second = narrowest
    report("column passage", width >= gap - 0.005,
           f"{width:.2f} um between {first} and {second} at least, {gap:g} um needed")


def check_pairs(design, boxes, srams, value, targets):
    """Each bank's two macros face to face round their channel; gives each its partner and channel side."""
    channels = dict(zip(*[iter(value("bank_pair_channels").split())] * 2))
    row_height = float(value("row_height"))
    partners = {}
    for pair in targets["sram_pairs"]:
        halves = [[name for name in srams if fnmatch.fnmatchcase(name, value(f"{pair}_{half}_pattern"))]
                  for half in ("lower", "upper")]
        if any(len(names) != 1 for names in halves):
            report(f"pair {pair}", False, f"{len(halves[0])} lower and {len(halves[1])} upper macros found")
            continue
        lower, upper = halves[0][0], halves[1][0]
        orients = (design["components"][lower]["orient"], design["components"][upper]["orient"])
        gap = boxes[upper][1] - boxes[lower][3]
        planned = float(channels[pair.split("_")[0]])
        aligned = abs(boxes[upper][0] - boxes[lower][0]) < 0.01
        report(f"pair {pair}", orients == ("FS", "N") and aligned and planned - 0.01 <= gap < planned + row_height,
               f"{lower} {orients[0]} below {upper} {orients[1]}{'' if aligned else ' at another x'}, "
               f"channel {gap:.2f} um, planned {planned:g} um")
        partners[lower] = (upper, "top")
        partners[upper] = (lower, "bottom")
    return partners


def modem_beam(name):
    for prefix in ("dmd", "mod"):
        if name.startswith(prefix) and len(name) > len(prefix) and name[len(prefix)].isdigit():
            return int(name[len(prefix)])
    return None


def partition_beams(netlist, partitions, kit):
    """Beam of each partition, from the modem port that drives its dmd_valid through buffers."""
    beams = {}
    for name in partitions:
        net = netlist.net_of.get((name, "dmd_valid"))
        for _ in range(16):
            driver = netlist.driver(net) if net is not None else None
            if driver is None:
                break
            if driver[0] == "PIN":
                if modem_beam(driver[1]) is not None:
                    beams[name] = modem_beam(driver[1])
                break
            through = cell_through(netlist, driver[0], kit)
            if through is None:
                break
            net = netlist.net_of.get((driver[0], through[0]))
    return beams


def check_partitions(design, boxes, by_beam, targets, die, report):
    for beam, name in sorted(by_beam.items()):
        orient = design["components"][name]["orient"]
        expected = targets["partition_orientations"][beam]
        box = boxes[name]
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        west = box[2] <= middle_x
        north = box[1] >= middle_y
        quadrant_ok = west == (beam in (0, 2)) and north == (beam in (0, 1))
        report(f"partition {beam}", orient == expected and quadrant_ok,
               f"{name} {orient} at {box[0]:.1f} {box[1]:.1f}")
    if len(by_beam) == 4:
        channels = [boxes[by_beam[1]][0] - boxes[by_beam[0]][2], boxes[by_beam[3]][0] - boxes[by_beam[2]][2]]
        report("channels", all(0 < gap <= targets["channel_um"] for gap in channels),
               f"{channels[0]:.2f} and {channels[1]:.2f} um between east and west")
        edges = [min(box[0] for box in boxes.values()) - die[0], die[2] - max(box[2] for box in boxes.values()),
                 min(box[1] for box in boxes.values()) - die[1], die[3] - max(box[3] for box in boxes.values())]
        report("edge rows", all(edge >= targets["edge_rows_um"] for edge in edges),
               f"{min(edges):.2f} um at the narrowest die edge")


def check_partition_chains(netlist, kit, by_beam, targets):
    count = targets["partition_chains"]
    for beam, name in sorted(by_beam.items()):
        missing = []
        for chain in range(count):
            port = beam * count + chain
            source = netlist.net_of.get((name, f"scan_in[{chain}]"))
            start = netlist.net_of.get(("PIN", f"scan_in[{port}]"))
            ends = follow_forward(netlist, start, kit, lambda inst, pin: inst == name) if start else []
            if (name, f"scan_in[{chain}]") not in ends or source is None:
                missing.append(f"scan_in[{port}]")
            output = netlist.net_of.get((name, f"scan_out[{chain}]"))
            ends = follow_forward(netlist, output, kit, lambda inst, pin: inst == "PIN") if output else []
            if ("PIN", f"scan_out[{port}]") not in ends:
                missing.append(f"scan_out[{port}]")
        report(f"partition {beam} chains", not missing,
               f"{name} chains through scan ports {beam * count} to {beam * count + count - 1}"
               if not missing else f"{name} not joined to {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is from global placement, before legalization")
    args = parser.parse_args()
    try:
        check_level(args)
    except (CheckError, OSError, tkinter.TclError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_floorplan: {error}")
        return 1
    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
