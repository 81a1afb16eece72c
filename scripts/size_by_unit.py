#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNITS = [
    ("g_lane[0].u_lane", "lane 0"),
    ("g_lane[1].u_lane", "lane 1"),
    ("g_lane[2].u_lane", "lane 2"),
    ("g_lane[3].u_lane", "lane 3"),
    ("u_refresh", "refresh engine, butterfly aside"),
    ("u_refresh.u_butterfly", "FFT butterfly"),
    ("u_est_buf", "estimate buffer"),
    ("u_sched", "scheduler"),
    ("u_status", "status"),
    ("u_config", "configuration"),
    ("u_rx_path", "receive path"),
    ("u_ref_in", "reference input"),
    ("u_monitor", "monitor"),
    ("u_tap_read", "tap read path"),
    ("u_window", "sample window"),
]
REST = "the rest: reset synchroniser, SRAM wrappers, top level"


def fail(text):
    print(f"size_by_unit: {text}", file=sys.stderr)
    sys.exit(1)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)', text, re.S):
            areas[match.group(1)] = float(match.group(3))
    if not areas:
        fail("no cell area found in the Liberty files")
    return areas


def classify(cell):
    if cell.startswith("RM_"):
        return "macro"
    if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_tie"):
        return "buffer"
    if cell.startswith("sg13g2_"):
        return "logic"
    return None


def count_modules(stat, areas):
    """Local figures of each module, and the instance path of each module."""
    local = {}
    children = {}
    for name, module in stat["modules"].items():
        name = name.lstrip("\\")
        figures = {"logic": 0, "buffer": 0, "flops": 0, "area": 0.0, "macros": 0}
        children[name] = []
        for cell, number in module["num_cells_by_type"].items():
            kind = classify(cell)
            if kind is None:
                children[name].append(cell.lstrip("\\"))
                continue
            if cell not in areas:
                fail(f"{cell} has no area in the Liberty files")
            if kind == "macro":
                figures["macros"] += number
                continue
            figures[kind] += number
            figures["area"] += number * areas[cell]
            if cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
                figures["flops"] += number
        local[name] = figures
    return local, children


def instance_path(module):
    return module.split("$fbc.", 1)[1] if "$fbc." in module else ""


def totals(stat, areas):
    figures = {"logic": 0, "buffer": 0, "flops": 0, "area": 0.0, "macros": 0}
    for cell, number in stat["design"]["num_cells_by_type"].items():
        kind = classify(cell)
        if kind is None:
            continue
        if kind == "macro":
            figures["macros"] += number
            continue
        figures[kind] += number
        figures["area"] += number * areas[cell]
        if cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
            figures["flops"] += number
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--flat", help="stat -json of the flat synthesis, for the comparison row")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    with open(arguments.stat) as channel:
        stat = json.load(channel)
    local, children = count_modules(stat, areas)

    # Every module must be instantiated once, so that local figures add up to the design.
    by_path = {}
    for module in local:
        by_path[instance_path(module)] = module
    if "" not in by_path or by_path[""] != "fbc":
        fail("the top module fbc is missing")
    for module, below in children.items():
        for child in below:
            if child not in local:
                fail(f"{module} instantiates {child}, which has no figures")

    rows = []
    used = set()
    for path, label in UNITS:
        if path not in by_path:
            fail(f"no module for {path}")
        rows.append((label, local[by_path[path]]))
        used.add(path)
    rest = {"logic": 0, "buffer": 0, "flops": 0, "area": 0.0, "macros": 0}
    for path, module in by_path.items():
        if path in used:
            continue
        for key in rest:
            rest[key] += local[module][key]
    rows.append((REST, rest))

    whole = totals(stat, areas)
    for key in ("logic", "buffer", "flops", "macros"):
        if sum(row[1][key] for row in rows) != whole[key]:
            fail(f"the units' {key} do not add up to the design's")
    if abs(sum(row[1]["area"] for row in rows) - whole["area"]) > 1.0:
        fail("the units' area does not add up to the design's")

    print(f".. list-table:: Cells by unit, RTL at commit {arguments.commit}, every module kept "
          "(written by scripts/size_by_unit.sh)")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - logic cells")
    print("     - of which flip-flops")
    print("     - buffers and ties")
    print("     - cell area (um2)")
    for label, figures in rows + [("total", whole)]:
        print(f"   * - {label}")
        print(f"     - {figures['logic']:,}")
        print(f"     - {figures['flops']:,}")
        print(f"     - {figures['buffer']:,}")
        print(f"     - {figures['area']:,.0f}")
    if arguments.flat:
        with open(arguments.flat) as channel:
            flat = totals(json.load(channel), areas)
        print("   * - flat synthesis, same script")
        print(f"     - {flat['logic']:,}")
        print(f"     - {flat['flops']:,}")
        print(f"     - {flat['buffer']:,}")
        print(f"     - {flat['area']:,.0f}")


if __name__ == "__main__":
    main()
