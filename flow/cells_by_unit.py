#!/usr/bin/env python3
"""Cells, flops, cell area and macros per unit of the hierarchical synthesis netlist, and the
2:1 outline that gives 50% starting utilization."""
import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict

# Outline rule: cells with every flop at its scan flop's area, 12% growth for repair and the
# clock trees, taps at 0.35% of the core (as placed at 248 x 124 um), and the LEF area of the
# 22 macros, over a 2:1 core at 50%. Tiles are whole sites (0.054 um), rows 0.27 um.
GROWTH = 1.12
TAP_SHARE = 0.0035
MACRO_AREA = 16 * 8.36 * 28.0 + 6 * 8.36 * 33.6
SITE = 0.054
ROW = 0.27


def unit_name(module):
    name = module.lstrip("\\")
    match = re.match(r"\$paramod\\([^\\]+)", name)
    if match:
        return match.group(1)
    return name.split("$")[0]


def cell_areas():
    areas = {}
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def main(netlist):
    modules = {}
    current = None
    instance = re.compile(r"^  (\\?\S+)\s+(\\?\S+)\s*\($")
    with open(netlist) as source:
        for line in source:
            if line.startswith("module "):
                current = re.match(r"module (\\?\S+?)\s*\(", line).group(1)
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                found = instance.match(line)
                if found:
                    modules[current].append(found.group(1))

    areas = cell_areas()
    top = os.environ.get("DESIGN_NAME", "csirx")
    totals = defaultdict(lambda: [0, 0, 0, 0.0, 0])
    extra = [0.0]

    # Walk the tree from the top, adding each module's own leaf cells to its unit
    def walk(module):
        own = totals[unit_name(module)]
        own[0] += 1
        for cell in modules[module]:
            if cell in modules:
                walk(cell)
            elif cell.startswith("fakeregfile_"):
                own[4] += 1
            else:
                own[1] += 1
                own[2] += cell.startswith(("DFF", "SDF"))
                own[3] += areas.get(cell, 0.0)
                scan = re.match(r"DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$", cell)
                if scan:
                    scan_cell = f"SDF{scan.group(1)}{scan.group(2)}_ASAP7_75t_{scan.group(3)}"
                    extra[0] += areas.get(scan_cell, 0.0) - areas.get(cell, 0.0)

    top_module = next(name for name in modules if unit_name(name) == top)
    walk(top_module)

    print(f"{'unit':24} {'instances':>9} {'cells':>8} {'flops':>7} {'area_um2':>10} {'macros':>6}")
    for unit in sorted(totals, key=lambda name: -totals[name][1]):
        count, cells, flops, area, macros = totals[unit]
        print(f"{unit:24} {count:9d} {cells:8d} {flops:7d} {area:10.1f} {macros:6d}")
    cells = sum(value[1] for value in totals.values())
    flops = sum(value[2] for value in totals.values())
    area = sum(value[3] for value in totals.values())
    macros = sum(value[4] for value in totals.values())
    print(f"{'total':24} {'':9} {cells:8d} {flops:7d} {area:10.1f} {macros:6d}")

    scan_area = area + extra[0]
    core_area = (GROWTH * scan_area + MACRO_AREA) / (0.5 - TAP_SHARE)
    tile_sites = round(math.sqrt(2 * core_area) / 8 / SITE)
    rows = round(8 * tile_sites * SITE / 2 / ROW)
    width = 8 * tile_sites * SITE
    height = rows * ROW
    print()
    print(f"cell area with scan flops {scan_area:.1f} um2, macros {MACRO_AREA:.1f} um2")
    print(f"outline at 50%: TILE_SITES={tile_sites} CORE_ROWS={rows}, core {width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main(sys.argv[1])
