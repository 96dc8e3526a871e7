#!/usr/bin/env python3
"""Power of a sign-off run by cell group, unit and register group."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cell classes of the kit
# An SRAM counts in a group of its size, such as "SRAM 512x64", and the groups of larger
# SRAMs come first.
SRAM_CELL = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)\w*")
REGISTER_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]r?q?_\d+)")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER_CELL = re.compile(r"sg13g2_(buf_|inv_|dlygate)\w+")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|tie|antenna)\w*")
KIT_CELL = re.compile(r"sg13g2_\w+|RM_IHPSG13_\w+")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
THROUGH_PINS = {"A": ("X", "Y"), "CLK": ("GCLK",)}

# Registers clocked in nearly every cycle whose value seldom changes
GATEABLE_FLOPS = 8
GATEABLE_CLOCK = 0.9
GATEABLE_DATA = 0.1
BUSY_FLOP_W = 3e-6

# Sums are printed to 0.01 mW, and must agree with the report to 1 uW
SUM_TOLERANCE_MW = 0.001

GROUP_ORDER = ["registers", "clock buffers", "clock gates", "partitions", "other logic",
               "fill, tie and antenna cells"]


class ReportError(Exception):
    pass


def open_file(path):
    try:
        return open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    rows = []
    with open_file(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ReportError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell = fields[index[0]], fields[index[1]]
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number} is not an instance row: {line.strip()[:80]}")
            if not name or not cell:
                raise ReportError(f"{path} line {number} has no instance or cell name")
            rows.append({"instance": name, "cell": cell, "total_w": values[3]})
    if not rows:
        raise ReportError(f"{path} lists no instance")
    print(f"power_report: {len(rows)} instances in {path}")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open_file(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue

            # Stop at the loop that applies the table to the timer's pins
            if line.startswith("foreach ") and activity:
                break
            match = ACTIVITY_LINE.fullmatch(line.strip())
            try:
                if not match:
                    raise ValueError
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReportError(f"{path} line {number} is not an activity line: {line.strip()[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    print(f"power_report: {len(activity)} pins with activity in {path}")
    return activity


def read_figures(path):
    with open_file(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise ReportError(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise ReportError(f"{path} has no power_mw figure")
    return report.get("name", os.path.basename(os.path.dirname(path))), figures


def read_clocks(path):
    clocks = []
    with open_file(path) as handle:
        for line in handle:
            match = re.match(r"create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^}\]]+?)\}?\]", line)
            if match:
                clocks.append((match.group(1), match.group(2).strip()))
    if not clocks:
        raise ReportError(f"{path} creates no clock on a port")
    return clocks


# Read a flat netlist into its instances' cells and pin connections
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    with open_file(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise ReportError(f"{path} holds no module")
    cells, connections = {}, {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            raise ReportError(f"{path} has a statement that is not a cell instance: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        pins = {}
        for pin, nets in CONNECTION.findall(match.group(3)):
            nets = [net.lstrip("\\") for net in NET.findall(nets)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            for bit, net in enumerate(reversed(nets) if len(nets) > 1 else []):
                pins[f"{pin}[{bit}]"] = net
        connections[name] = pins
    print(f"power_report: {len(cells)} instances in {path}")
    return cells, connections


# Follow every clock from its port through buffers, inverters, delay cells and clock gates
def trace_clocks(clocks, cells, connections):
    loads = defaultdict(list)
    for name, pins in connections.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not KIT_CELL.fullmatch(cells[name]):
                loads[net].append((name, pin))
    buffers, gates, sinks = {}, {}, {}
    for clock, port in clocks:
        pending = [port]
        while pending:
            net = pending.pop()
            for name, pin in loads[net]:
                cell = cells[name]
                passes = (BUFFER_CELL.fullmatch(cell) and pin == "A") or (CLOCK_GATE_CELL.fullmatch(cell) and pin == "CLK")
                if not passes:
                    sinks[(name, pin)] = clock
                    continue
                found = buffers if BUFFER_CELL.fullmatch(cell) else gates
                if name in found:
                    continue
                found[name] = clock
                pending += [connections[name][out] for out in THROUGH_PINS[pin] if out in connections[name]]
    return buffers, gates, sinks


# Give each cell without a hierarchical name the unit that most of its loads belong to
#
# Partitions and diodes have no vote, so that a buffer in front of a partition pin is
# not charged to the partition, whose power comes from its own run.
def attribute_units(units, cells, connections):
    loads = defaultdict(list)
    for name, pins in connections.items():
        if not KIT_CELL.fullmatch(cells[name]) or PHYSICAL_CELL.fullmatch(cells[name]):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    changed = True
    while changed:
        changed = False
        for name, pins in connections.items():
            if units.get(name) is not None:
                continue
            votes = Counter(units.get(load) for net in (pins[pin] for pin in pins if pin in OUTPUT_PINS)
                            for load in loads[net])
            votes.pop(None, None)
            if votes:
                units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                changed = True


def register_group(name):
    if re.fullmatch(r"spare_\d+_flop_\d+", name):
        return "spare_*_flop_*"
    head, _, last = name.split("$")[0].rpartition(".")
    head = re.sub(r"\[\d+\]", "[*]", head)
    last = re.sub(r"(\[\d+\])+$", "", last)
    return f"{head}.{last}" if head else last


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def analyse(args):
    run = args.run
    name, figures = read_figures(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    clocks = read_clocks(os.path.join(run, "power", "mode.sdc"))
    cells, connections = read_netlist(args.netlist or os.path.join(run, "layout", "final.v"))

    # Take each clock's frequency from its port, which toggles twice a cycle
    frequency = {}
    for clock, port in clocks:
        if port not in activity or activity[port][0] <= 0:
            raise ReportError(f"clock port {port} has no activity")
        frequency[clock] = activity[port][0] / 2
        print(f"power_report: clock {clock} at {frequency[clock] / 1e6:.3f} MHz from port {port}")

    # Take each partition's power from its own run
    blocks = {}
    for item in args.block:
        master, _, path = item.partition("=")
        block_name, block_figures = read_figures(path)
        blocks[master] = block_figures["power_mw"] / 1e3
        print(f"power_report: partition {master} at {block_figures['power_mw']:.3f} mW from {block_name}")

    buffers, gates, sinks = trace_clocks(clocks, cells, connections)
    print(f"power_report: {len(buffers)} clock buffers and {len(gates)} clock gates on "
          f"{', '.join(clock for clock, _ in clocks)}, {len(sinks)} clock sinks")

    # Sort every instance into its group
    units = {}
    groups = defaultdict(lambda: [0, 0.0])
    sram_sizes = {}
    flops = []
    for row in rows:
        instance, cell, power = row["instance"], row["cell"], row["total_w"]
        if instance not in cells and not PHYSICAL_CELL.fullmatch(cell):
            raise ReportError(f"instance {instance} of the power report is not in the netlist")
        if instance in cells and cell != cells[instance]:
            raise ReportError(f"instance {instance} is {cell} in the power report and {cells[instance]} in the netlist")
        sram = SRAM_CELL.fullmatch(cell)
        if sram:
            group = f"SRAM {sram.group(1)}x{sram.group(2)}"
            sram_sizes[group] = int(sram.group(1)) * int(sram.group(2))
        elif not KIT_CELL.fullmatch(cell):
            if cell not in blocks:
                raise ReportError(f"instance {instance} is partition {cell}, and no report of {cell} was given")
            group, power = "partitions", blocks[cell]
        elif REGISTER_CELL.fullmatch(cell):
            group = "registers"
            flops.append((instance, power))
        elif CLOCK_GATE_CELL.fullmatch(cell):
            group = "clock gates"
        elif instance in buffers:
            group = "clock buffers"
        elif PHYSICAL_CELL.fullmatch(cell):
            group = "fill, tie and antenna cells"
        else:
            group = "other logic"
        groups[group][0] += 1
        groups[group][1] += power
        row["power"] = power

        if group == "fill, tie and antenna cells":
            units[instance] = "fill, tie and antenna cells"
        elif instance.startswith("spare_"):
            units[instance] = "spare cells"
        elif instance in buffers:
            units[instance] = "clock tree"
        elif group == "partitions" or "." in instance:
            units[instance] = instance.split(".")[0]
        elif group == "registers":
            units[instance] = "top-level registers"
    for instance in cells:
        units.setdefault(instance, None)
    attribute_units(units, cells, connections)

    # Check the sum against the report
    total = sum(power for _, power in groups.values())
    expected = figures["power_mw"]
    if abs(total * 1e3 - expected) > SUM_TOLERANCE_MW:
        raise ReportError(f"the instances add up to {total * 1e3:.4f} mW, the report gives {expected:.4f} mW")
    print(f"power_report: instances add up to {total * 1e3:.3f} mW, as the report's {expected:.3f} mW")

    # Tabulate by unit
    by_unit = defaultdict(lambda: [0, 0, 0.0])
    flop_names = {instance for instance, _ in flops}
    for row in rows:
        unit = units[row["instance"]] or "logic to ports and partitions"
        by_unit[unit][0] += 1
        by_unit[unit][1] += row["instance"] in flop_names
        by_unit[unit][2] += row["power"]

    # Tabulate the register groups by their clock and data activity
    register_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    busy = [0, 0.0]
    for instance, power in flops:
        pin = next((pin for pin in ("CLK", "GATE", "GATE_N") if (instance, pin) in sinks), None)
        if pin is None:
            raise ReportError(f"register {instance} is not clocked from a clock port")
        clock = sinks[(instance, pin)]
        if f"{instance}.{pin}" not in activity:
            raise ReportError(f"register {instance} has no activity on its clock pin {pin}")
        data = activity.get(f"{instance}.Q", activity.get(f"{instance}.Q_N"))
        if data is None:
            raise ReportError(f"register {instance} has no activity on its output")
        entry = register_rows[register_group(instance)]
        entry[0] += 1
        entry[1] += activity[f"{instance}.{pin}"][0] / 2 / frequency[clock]
        entry[2] += data[0] / frequency[clock]
        entry[3] += power
        if power > BUSY_FLOP_W:
            busy[0] += 1
            busy[1] += power
    registers = []
    for group, (count, clock_sum, data_sum, power) in register_rows.items():
        clock_activity, data_activity = clock_sum / count, data_sum / count
        gateable = count >= GATEABLE_FLOPS and clock_activity > GATEABLE_CLOCK and data_activity < GATEABLE_DATA
        registers.append((group, count, clock_activity, data_activity, power, gateable))
    registers.sort(key=lambda item: -item[4])

    return {
        "name": name, "figures": figures, "frequency": frequency, "total": total,
        "groups": [(group, *groups[group]) for group in sorted(sram_sizes, key=lambda name: -sram_sizes[name])
                   + GROUP_ORDER if group in groups],
        "units": sorted(((unit, *values) for unit, values in by_unit.items()), key=lambda item: -item[3]),
        "registers": registers, "busy": busy, "flops": len(flops),
    }


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {field}" for field in row[1:]]
    return lines + [""]


def write_outputs(result, output_dir, base):
    os.makedirs(output_dir, exist_ok=True)
    name, total = result["name"], result["total"]
    share = lambda watts: f"{100 * watts / total:.1f}"

    group_rows = [[group, f"{count:,}", milliwatts(power), share(power)] for group, count, power in result["groups"]]
    group_rows.append(["total", f"{sum(row[1] for row in result['groups']):,}", milliwatts(total), "100.0"])
    unit_rows = [[unit, f"{count:,}", f"{flops:,}", milliwatts(power), share(power)]
                 for unit, count, flops, power in result["units"]]
    gateable = [item for item in result["registers"] if item[5]]
    register_rows = [[f"``{group}``", str(count), f"{clock:.3f}", f"{data:.3f}", milliwatts(power)]
                     for group, count, clock, data, power, _ in gateable]

    lines = list_table(f"Power of {name} by cell group", ["Group", "Cells", "mW", "%"], group_rows, [40, 15, 15, 10])
    lines += list_table(f"Power of {name} by unit", ["Unit", "Cells", "Registers", "mW", "%"], unit_rows,
                        [40, 15, 15, 15, 10])
    lines += list_table(f"Registers of {name} clocked in over {GATEABLE_CLOCK:g} of the cycles and changed in "
                        f"under {GATEABLE_DATA:g}, groups of {GATEABLE_FLOPS} or more",
                        ["Register group", "Flops", "Clock activity", "Data activity", "mW"], register_rows,
                        [52, 10, 13, 13, 12])
    busy_count, busy_power = result["busy"]
    lines.append(f"Of {result['flops']:,} registers, {busy_count:,} take over {BUSY_FLOP_W * 1e6:g} uW each, "
                 f"{milliwatts(busy_power)} mW in all. The groups above take "
                 f"{milliwatts(sum(item[4] for item in gateable))} mW in {sum(item[1] for item in gateable):,} flops.")
    with open(os.path.join(output_dir, f"{base}.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    tables = {
        "groups": (["group", "cells", "power_mw"], [[group, count, f"{power * 1e3:.4f}"]
                                                     for group, count, power in result["groups"]]),
        "units": (["unit", "cells", "registers", "power_mw"], [[unit, count, flops, f"{power * 1e3:.4f}"]
                                                               for unit, count, flops, power in result["units"]]),
        "registers": (["register_group", "flops", "clock_activity", "data_activity", "power_mw", "gateable"],
                      [[group, count, f"{clock:.4f}", f"{data:.4f}", f"{power * 1e3:.4f}", "yes" if flag else "no"]
                       for group, count, clock, data, power, flag in result["registers"]]),
    }
    for table, (header, rows) in tables.items():
        with open(os.path.join(output_dir, f"{base}_{table}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
    print("\n".join(lines))
    print(f"power_report: wrote {base}.rst and {base}_groups.csv, _units.csv, _registers.csv in {output_dir}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", help="netlist of the run, by default its layout/final.v")
    parser.add_argument("--block", action="append", default=[], help="MASTER=report.json of a partition's run")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--name", help="base name of the tables, by default the run's name")
    args = parser.parse_args()

    try:
        result = analyse(args)
    except ReportError as error:
        print(f"power_report: FAIL {error}")
        return 1
    write_outputs(result, args.output_dir, args.name or result["name"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
