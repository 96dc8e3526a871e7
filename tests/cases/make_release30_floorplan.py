#!/usr/bin/env python3
"""Release 3.0's partition floorplan of the 144 MHz derivative for check_floorplan.py."""

import math
import os

DBU = 1000
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release30_floorplan_144.def")

# Die, core and rows of release 3.0's floorplan stage (commit 80653e8)
DIE = (1738.56, 1020.60)
CORE = (4.80, 3.78, 1733.76, 1016.82)
SITE = (0.48, 3.78)
ROWS = 268
ROW_SITES = 3602

# SRAMs as release 3.0 placed them, with PR mirrored under the back of ES's lower macro
BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
POINTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
SIZES = {BANK: (784.48, 118.78), POINTER: (236.8, 118.78)}
PAIRS = [
    ("u_buffer.g_bank\\[0\\].u_sram.g_half\\[0\\].u_macro", "u_buffer.g_bank\\[0\\].u_sram.g_half\\[1\\].u_macro",
     35.04, 124.74, 306.18, 30),
    ("u_buffer.g_bank\\[1\\].u_sram.g_half\\[0\\].u_macro", "u_buffer.g_bank\\[1\\].u_sram.g_half\\[1\\].u_macro",
     929.28, 457.38, 638.82, 30),
    ("u_egress.u_es.g_half\\[0\\].u_macro", "u_egress.u_es.g_half\\[1\\].u_macro", 35.04, 638.82, 827.82, 60),
]
POINTER_RAM = ("u_pointers.u_sram.u_macro", 308.64, 457.38)
HALO = 30.0
PIN_CLEARANCE = 3.78

# Rows are cut 30 um beside a macro and one row above and below it
ROW_CUT = (30.0, 3.78)

# Cells: release 3.0's routed cell area of 278,780 um2 (run bp40) over the growth of 1.065
# that was still to come after its detailed placement (261,889 um2 placed), as plain flops,
# and a scan flop for each chain
CELL_AREA = 278780.0
GROWTH = 1.065
BULK_CELL = ("sg13g2_dfrbp_2", 14.4)
CHAIN_CELL = ("sg13g2_sdfrbp_2", 19.2)
CHAINS = 4

# Pins: the clock at the middle of the spine edge, the scan ports beside it, and the supply
# pins on TopMetal1
SIGNAL_PINS = [("clk", "INPUT", DIE[0] / 2), ("scan_en", "INPUT", 820.0)]
SIGNAL_PINS += [(f"scan_in[{chain}]", "INPUT", 700.0 + 20 * chain) for chain in range(CHAINS)]
SIGNAL_PINS += [(f"scan_out[{chain}]", "OUTPUT", 910.0 + 20 * chain) for chain in range(CHAINS)]


def position(value):
    return int(round(value * DBU))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box):
    return (max(box[0], CORE[0]), max(box[1], CORE[1]), min(box[2], CORE[2]), min(box[3], CORE[3]))


def macros():
    placed = []
    for lower, upper, x, lower_y, upper_y, _ in PAIRS:
        placed.append((lower, BANK, x, lower_y, "FS"))
        placed.append((upper, BANK, x, upper_y, "N"))
    name, x, y = POINTER_RAM
    placed.append((name, POINTER, x, y, "FS"))
    return placed


def box_of(x, y, master):
    width, height = SIZES[master]
    return (x, y, x + width, y + height)


def blockages():
    """Hard blockages on each macro's halo, a pin access strip on a pair's channel side,
    and the channels themselves as partial blockages."""
    hard = []
    partial = []
    for _, _, x, lower_y, upper_y, density in PAIRS:
        lower = box_of(x, lower_y, BANK)
        upper = box_of(x, upper_y, BANK)
        hard.append(clip((lower[0] - HALO, lower[1] - HALO, lower[2] + HALO, lower[3] + PIN_CLEARANCE)))
        hard.append(clip((upper[0] - HALO, upper[1] - PIN_CLEARANCE, upper[2] + HALO, upper[3] + HALO)))
        partial.append(((lower[0], lower[3], upper[2], upper[1]), density))
    _, x, y = POINTER_RAM
    pointer = box_of(x, y, POINTER)
    hard.append(clip((pointer[0] - HALO, pointer[1] - HALO, pointer[2] + HALO, pointer[3] + HALO)))
    return hard, partial


def rows():
    """Every row cut round the macros, in whole sites, named as the floorplan names the pieces."""
    cuts = [box_of(x, y, master) for _, master, x, y, _ in macros()]
    cuts = [(box[0] - ROW_CUT[0], box[1] - ROW_CUT[1], box[2] + ROW_CUT[0], box[3] + ROW_CUT[1]) for box in cuts]
    result = []
    for index in range(ROWS):
        y = CORE[1] + index * SITE[1]
        orient = "N" if index % 2 == 0 else "FS"
        row = (CORE[0], y, CORE[0] + ROW_SITES * SITE[0], y + SITE[1])
        blocked = sorted((box[0], box[2]) for box in cuts if box[1] < row[3] and row[1] < box[3])
        if not blocked:
            result.append((f"ROW_{index}", CORE[0], y, orient, ROW_SITES))
            continue
        pieces = []
        start = CORE[0]
        for low, high in blocked:
            pieces.append((start, low))
            start = max(start, high)
        pieces.append((start, row[2]))
        for number, (low, high) in enumerate(pieces, 1):
            first = math.ceil((low - CORE[0]) / SITE[0] - 1e-6)
            last = math.floor((high - CORE[0]) / SITE[0] + 1e-6)
            if last > first:
                result.append((f"ROW_{index}_{number}", CORE[0] + first * SITE[0], y, orient, last - first))
    return result


def place_cells(row_list, keepouts, count, master, width, names):
    """Cells abutted from the lowest row up, on whole sites and clear of every keep-out."""
    placed = []
    sites = round(width / SITE[0])
    for _, x, y, orient, row_sites in sorted(row_list, key=lambda row: (row[2], row[1])):
        first = round((x - CORE[0]) / SITE[0])
        site = first
        while site + sites <= first + row_sites and len(placed) < count:
            left = CORE[0] + site * SITE[0]
            box = (left, y, left + width, y + SITE[1])
            blocking = [other for other in keepouts if overlaps(box, other)]
            if blocking:
                site = max(site + 1, math.ceil((max(other[2] for other in blocking) - CORE[0]) / SITE[0] - 1e-6))
                continue
            placed.append((names(len(placed)), master, left, y, orient))
            keepouts.append(box)
            site += sites
        if len(placed) == count:
            return placed
    raise SystemExit(f"make_release30_floorplan: room for only {len(placed)} of {count} {master} cells")


def main():
    hard, partial = blockages()
    row_list = rows()
    print(f"make_release30_floorplan: {len(row_list)} rows, {len(hard)} hard and {len(partial)} partial blockages")

    # Place the chain flops under the scan pins, then the bulk clear of the macros and channels
    keepouts = hard + [box for box, _ in partial]
    chain_rows = [row for row in row_list if row[2] >= 40.0]
    chain_area = CHAINS * CHAIN_CELL[1] * SITE[1]
    bulk_count = round((CELL_AREA / GROWTH - chain_area) / (BULK_CELL[1] * SITE[1]))
    chain_cells = place_cells([row for row in chain_rows if row[1] <= 700.0], keepouts, CHAINS, *CHAIN_CELL,
                              lambda number: f"chain_{number}_reg")
    bulk_cells = place_cells(row_list, keepouts, bulk_count, *BULK_CELL, lambda number: f"reg_{number}")
    placed_area = chain_area + bulk_count * BULK_CELL[1] * SITE[1]
    print(f"make_release30_floorplan: {len(chain_cells) + len(bulk_cells)} cells, {placed_area:.0f} um2 placed, "
          f"{placed_area * GROWTH:.0f} um2 with the growth of {GROWTH}")

    lines = [
        "# Generated by tests/cases/make_release30_floorplan.py: release 3.0's partition floorplan of the "
        "144 MHz derivative, with PR's pins facing ES's lower macro",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN beam_port ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {position(DIE[0])} {position(DIE[1])} ) ;",
    ]
    for name, x, y, orient, sites in row_list:
        lines.append(f"ROW {name} CoreSite {position(x)} {position(y)} {orient} DO {sites} BY 1 "
                     f"STEP {position(SITE[0])} 0 ;")

    components = macros()
    lines.append(f"COMPONENTS {len(components) + len(chain_cells) + len(bulk_cells)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {position(x)} {position(y)} ) {orient} ;")
    for name, master, x, y, orient in chain_cells + bulk_cells:
        lines.append(f"  - {name} {master} + PLACED ( {position(x)} {position(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(SIGNAL_PINS) + 2} ;")
    for name, direction, x in SIGNAL_PINS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT + LAYER Metal4 ( -120 -360 ) ( 120 360 )")
        lines.append(f"        + PLACED ( {position(x)} 500 ) N ;")
    for name, use, y in (("VDD", "POWER", 100.0), ("VSS", "GROUND", 200.0)):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )")
        lines.append(f"        + FIXED ( {position(DIE[0] - 1.0)} {position(y)} ) N ;")
    lines.append("END PINS")

    lines.append(f"BLOCKAGES {len(hard) + len(partial)} ;")
    for box in hard:
        lines.append("    - PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*(position(value) for value in box)))
    for box, density in partial:
        lines.append(f"    - PLACEMENT + PARTIAL {density:.6f} RECT ( {position(box[0])} {position(box[1])} ) "
                     f"( {position(box[2])} {position(box[3])} ) ;")
    lines.append("END BLOCKAGES")

    # Chain each scan flop between its ports, clocked by clk and enabled by scan_en
    nets = [("clk", [("PIN", "clk")] + [(name, "CLK") for name, *_ in chain_cells]),
            ("scan_en", [("PIN", "scan_en")] + [(name, "SCE") for name, *_ in chain_cells])]
    for chain, (name, *_) in enumerate(chain_cells):
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (name, "SCD")]))
        nets.append((f"scan_out[{chain}]", [("PIN", f"scan_out[{chain}]"), (name, "Q")]))
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets:
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"make_release30_floorplan: wrote {OUTPUT}")


if __name__ == "__main__":
    main()
