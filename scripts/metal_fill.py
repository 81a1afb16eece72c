#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import multiprocessing
import sys
import time

import klayout.db as db

layout = None
rules = None
chip = None
macro_boxes = []


def fail(message, code=1):
    print(f"metal_fill: FAIL: {message}", file=sys.stderr)
    sys.exit(code)


def to_dbu(value):
    return int(round(value / layout.dbu))


# RULES FILE

def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def check_rules(config):
    problems = []
    grid = config["grid_um"]
    for entry in config["layers"]:
        if not entry["fill"]:
            continue
        name = entry["name"]
        limits = entry["rules"]
        cell = entry["cell"]
        for side in ("width", "height"):
            if cell[side] < limits["min_width"]["value"]:
                problems.append(f"{name}: cell {side} {cell[side]} um is under "
                                f"{limits['min_width']['rule']} ({limits['min_width']['value']} um)")
            if cell[side] > limits["max_width"]["value"]:
                problems.append(f"{name}: cell {side} {cell[side]} um is over "
                                f"{limits['max_width']['rule']} ({limits['max_width']['value']} um)")
        if cell["space"] < limits["min_space"]["value"]:
            problems.append(f"{name}: cell space {cell['space']} um is under "
                            f"{limits['min_space']['rule']} ({limits['min_space']['value']} um)")
        if not cell["one_in"] or sorted(cell["one_in"], reverse=True) != cell["one_in"] \
                or not set(cell["one_in"]) <= {1, 2, 4}:
            problems.append(f"{name}: patterns must be one cell in 4, 2 or 1, sparsest first")
        if not entry["keepouts_um"]:
            problems.append(f"{name}: no keep-out")
        for keepout in entry["keepouts_um"]:
            if keepout < limits["space_to_metal"]["value"]:
                problems.append(f"{name}: keep-out {keepout} um is under "
                                f"{limits['space_to_metal']['rule']} ({limits['space_to_metal']['value']} um)")
        if sorted(entry["keepouts_um"], reverse=True) != entry["keepouts_um"]:
            problems.append(f"{name}: keep-outs must go from the largest to the smallest")
        values = [cell["width"], cell["height"], cell["space"], entry["edge_margin_um"]] + entry["keepouts_um"]
        values.append(limits["min_width"]["value"] / 2)
        for value in values:
            if not on_grid(value, grid):
                problems.append(f"{name}: {value} um is off the {grid} um grid")
    return problems


# TILES

def split(low, high, cuts, step):
    edges = sorted({low, high} | {c for c in cuts if low < c < high})
    result = [edges[0]]
    for edge in edges[1:]:
        count = max(1, math.ceil((edge - result[-1]) / step))
        start = result[-1]
        for k in range(1, count + 1):
            result.append(start + (edge - start) * k // count)
    return result


def density_windows(box, size, step):
    width = box.width()
    height = box.height()
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    origins = {(box.left + i * step, box.bottom + j * step) for i in range(count_x) for j in range(count_y)}
    top = box.bottom + max(height - size, 0)
    right = box.left + max(width - size, 0)
    if height > size + (count_y - 1) * step:
        origins |= {(box.left + i * step, top) for i in range(max(2, count_x))}
    if width > size + (count_x - 1) * step:
        origins |= {(right, box.bottom + j * step) for j in range(max(2, count_y))}
    origins |= {(right, top), (right, top + step)}
    windows = [db.Box(x, y, x + size, y + size) for x, y in sorted(origins)]
    return [w for w in windows if box.contains(w.p1) and box.contains(w.p2)]


# LAYER SHAPES

def shapes_in(layer, datatype, frame):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is None:
        return region
    top = layout.cell(rules["top_cell"])
    region.insert(db.RecursiveShapeIterator(layout, top, index, frame))
    return region & db.Region(frame)


def texts_in(layer, datatype, frame, halo):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is None:
        return region
    top = layout.cell(rules["top_cell"])
    iterator = db.RecursiveShapeIterator(layout, top, index, frame)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        point = iterator.trans() * iterator.shape().text.trans.disp.to_p()
        region.insert(db.Box(point, point).enlarged(halo, halo))
        iterator.next()
    return region


def metal_area(entry, frame):
    types = rules["datatypes"]
    metal = shapes_in(entry["layer"], types["drawing"], frame)
    metal += shapes_in(entry["layer"], types["filler"], frame)
    metal -= shapes_in(entry["layer"], types["slit"], frame)
    return metal.area()


def mask_cells(tile, origin, width, height, space, inside, one_in):
    # Sparser patterns keep every cell of the one grid that one_in selects (every cell, a
    # checkerboard, or one cell in each block of four), so that the cells of neighbouring tiles
    # never meet whatever pattern each tile takes.
    pitch_x = width + space
    pitch_y = height + space
    first_column = max(0, math.ceil((tile.left - origin.x) / pitch_x))
    first_row = max(0, math.ceil((tile.bottom - origin.y) / pitch_y))
    cells = db.Region()
    row = first_row
    while origin.y + row * pitch_y < tile.top:
        column = first_column
        while origin.x + column * pitch_x < tile.right:
            kept = {1: True, 2: (row + column) % 2 == 0, 4: row % 2 == 0 and column % 2 == 0}[one_in]
            x = origin.x + column * pitch_x
            y = origin.y + row * pitch_y
            box = db.Box(x, y, x + width, y + height)
            if kept and inside.contains(box.p1) and inside.contains(box.p2):
                cells.insert(box)
            column += 1
        row += 1
    return cells


def without_violations(fill, min_width, min_space):
    narrow = fill.width_check(min_width).edges()
    close = fill.space_check(min_space).edges()
    return fill.not_interacting(narrow).not_interacting(close)


# FILL ONE TILE

def fill_tile(job):
    layer_number, tile = job
    entry = next(e for e in rules["layers"] if e["layer"] == layer_number)
    types = rules["datatypes"]
    drawn = metal_area(entry, tile)
    result = {"layer": layer_number, "tile": tile, "area": drawn, "pieces": [], "keepout": None}
    if not entry["fill"]:
        return result

    cell = entry["cell"]
    width = to_dbu(cell["width"])
    height = to_dbu(cell["height"])
    keepouts = [to_dbu(k) for k in entry["keepouts_um"]]
    trans_space = to_dbu(entry["rules"]["space_to_trans"]["value"])
    min_width = to_dbu(entry["rules"]["min_width"]["value"])
    min_space = to_dbu(entry["rules"]["min_space"]["value"])
    halo = max(width, height) + max(keepouts[0], trans_space)
    frame = tile.enlarged(halo, halo)

    # Mask cells are owned by the tile that holds their lower left corner, and fill never
    # leaves its cell, so that no two tiles place fill in one cell.
    margin = to_dbu(entry["edge_margin_um"])
    inside = chip.enlarged(-margin, -margin)
    patterns = [mask_cells(tile, inside.p1, width, height, to_dbu(cell["space"]), inside, one_in)
                for one_in in cell["one_in"]]
    if patterns[-1].is_empty():
        return result

    obstacles = db.Region()
    for kind in ("drawing", "pin", "filler", "nofill", "slit"):
        obstacles += shapes_in(layer_number, types[kind], frame)
    for datatype in (types["drawing"], types["pin"], types["text"]):
        obstacles += texts_in(layer_number, datatype, frame, 1)
    if entry["avoid_macros"]:
        obstacles += db.Region([box for box in macro_boxes if box.overlaps(frame)])
    trans = rules["blockages"]["TRANS"]
    trans_blocked = shapes_in(trans[0], trans[1], frame).sized(trans_space)
    nofill = rules["blockages"]["NoMetFiller"]
    nofill_shapes = shapes_in(nofill[0], nofill[1], frame)

    # The largest keep-out that reaches the target density is taken, and with it the sparsest
    # pattern, to keep the fill's coupling to the signal wires low where the routing leaves room.
    # Opening the free space with a square still leaves diagonal necks and gaps between pieces that
    # the deck measures as Euclidean width and space, so such pieces are dropped.
    target = entry["target_density"] * tile.area()
    reached = False
    for keepout in keepouts:
        blocked = obstacles.sized(keepout) + nofill_shapes.sized(keepout) + trans_blocked
        for cells in patterns:
            fill = (cells - blocked).sized(-min_width // 2).sized(min_width // 2).merged()
            fill = without_violations(fill, min_width, min_space)
            if drawn + fill.area() >= target:
                reached = True
                break
        if reached:
            break
    result["keepout"] = keepout
    pieces = sorted((polygon.bbox().left, polygon.bbox().bottom, polygon.to_s()) for polygon in fill.each())
    result["pieces"] = [text for *_, text in pieces]
    return result


# MAIN

def main():
    global layout, rules, chip, macro_boxes

    parser = argparse.ArgumentParser(description="Metal fill in the top cell of a block's GDS")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    with open(args.rules) as handle:
        rules = json.load(handle)
    problems = check_rules(rules)
    if problems:
        for problem in problems:
            print(f"metal_fill: rule: {problem}", file=sys.stderr)
        fail("the fill cells break the rules file", 2)

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(rules["top_cell"])
    if top is None:
        fail(f"no cell {rules['top_cell']} in {args.input}", 2)
    if len(layout.top_cells()) != 1:
        fail(f"{args.input} has {len(layout.top_cells())} top cells", 2)
    for entry in rules["layers"]:
        if layout.find_layer(entry["layer"], rules["datatypes"]["drawing"]) is None:
            fail(f"{entry['name']} ({entry['layer']}/0) is missing in {args.input}", 2)
        if entry["fill"] and layout.find_layer(entry["layer"], rules["datatypes"]["filler"]) is not None:
            existing = db.Region(top.begin_shapes_rec(layout.find_layer(entry["layer"], rules["datatypes"]["filler"])))
            if not existing.is_empty():
                fail(f"{args.input} already holds {entry['name']} fill", 2)
    chip = top.bbox()
    macro_names = set(rules["macros"])
    macro_boxes = sorted(inst.bbox() for inst in top.each_inst() if inst.cell.name in macro_names)
    missing = macro_names - {inst.cell.name for inst in top.each_inst()}
    if missing:
        fail(f"no instance of {', '.join(sorted(missing))} in {rules['top_cell']}", 2)
    layout.update()

    # Tile edges follow the density windows so that each window is a sum of whole tiles.
    size = to_dbu(rules["window"]["size_um"])
    step = to_dbu(rules["window"]["step_um"])
    windows = density_windows(chip, size, step) or [chip]
    cuts_x = {w.left for w in windows} | {w.right for w in windows}
    cuts_y = {w.bottom for w in windows} | {w.top for w in windows}
    tile_size = to_dbu(rules["tile_um"])
    edges_x = split(chip.left, chip.right, cuts_x, tile_size)
    edges_y = split(chip.bottom, chip.top, cuts_y, tile_size)
    tiles = [db.Box(x0, y0, x1, y1)
             for y0, y1 in zip(edges_y, edges_y[1:])
             for x0, x1 in zip(edges_x, edges_x[1:])]
    jobs = [(entry["layer"], tile) for entry in rules["layers"] for tile in tiles]

    context = multiprocessing.get_context("fork")
    with context.Pool(max(1, args.threads)) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)

    # FILL INTO THE TOP CELL
    fill_area = {}
    counts = {}
    keepout_tiles = {}
    for entry in rules["layers"]:
        added = {tile: 0 for tile in tiles}
        counts[entry["layer"]] = 0
        keepout_tiles[entry["layer"]] = {}
        for result in results:
            if result["layer"] != entry["layer"] or result["keepout"] is None:
                continue
            keepout = result["keepout"] * layout.dbu
            keepout_tiles[entry["layer"]][keepout] = keepout_tiles[entry["layer"]].get(keepout, 0) + 1
            shapes = top.shapes(layout.layer(entry["layer"], rules["datatypes"]["filler"]))
            for text in result["pieces"]:
                polygon = db.Polygon.from_s(text)
                if polygon.is_box():
                    shapes.insert(polygon.bbox())
                else:
                    shapes.insert(polygon)
                counts[entry["layer"]] += 1
                box = polygon.bbox()
                column_first = bisect.bisect_right(edges_x, box.left) - 1
                column_last = bisect.bisect_left(edges_x, box.right) - 1
                row_first = bisect.bisect_right(edges_y, box.bottom) - 1
                row_last = bisect.bisect_left(edges_y, box.top) - 1
                if column_first == column_last and row_first == row_last:
                    added[tiles[row_first * (len(edges_x) - 1) + column_first]] += polygon.area()
                    continue
                for row in range(row_first, row_last + 1):
                    for column in range(column_first, column_last + 1):
                        tile = tiles[row * (len(edges_x) - 1) + column]
                        added[tile] += (db.Region(polygon) & db.Region(tile)).area()
        fill_area[entry["layer"]] = added

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    # DENSITY REPORT
    lines = []
    misses = []
    chip_area = chip.area()
    scale = layout.dbu * layout.dbu
    lines.append(f"metal fill of {args.input} into {args.out}, top cell {rules['top_cell']}")
    lines.append(f"chip {chip.to_dtype(layout.dbu)}, {chip_area * scale:.0f} um2, "
                 f"{len(tiles)} tiles, {len(windows)} windows of {rules['window']['size_um']:.0f} um")
    lines.append("")
    lines.append(f"{'':<10} {'chip':>8} {'':>8} {'':>14} {'window':>9} {'':>9} {'':>9}")
    lines.append(f"{'layer':<10} {'before':>8} {'after':>8} {'limits':>14} {'lowest':>9} {'lowest':>9} {'highest':>9} "
                 f"{'limits':>14} {'fill um2':>11} {'shapes':>8}")
    lines.append(f"{'':<10} {'':>8} {'':>8} {'':>14} {'before':>9} {'after':>9} {'after':>9}")
    for entry in rules["layers"]:
        drawn = {r["tile"]: r["area"] for r in results if r["layer"] == entry["layer"]}
        added = fill_area[entry["layer"]]
        before = sum(drawn.values()) / chip_area
        after = (sum(drawn.values()) + sum(added.values())) / chip_area
        window_before = []
        window_after = []
        for window in windows:
            inner = [t for t in tiles if window.contains(t.p1) and window.contains(t.p2)]
            window_before.append(sum(drawn[t] for t in inner) / window.area())
            window_after.append(sum(drawn[t] + added[t] for t in inner) / window.area())
        density = entry["density"]
        if not density["min"] <= after <= density["max"]:
            misses.append(f"{entry['name']} density {after:.2%} outside {density['min']:.0%} to "
                          f"{density['max']:.0%} ({' / '.join(density['rules'])})")
        window_text = f"{'':>9} {'':>9} {'':>9} {'':>14}"
        if "window_density" in entry:
            limit = entry["window_density"]
            low = min(window_after)
            high = max(window_after)
            window_text = (f"{min(window_before):>9.2%} {low:>9.2%} {high:>9.2%} "
                           f"{limit['min']:>6.0%} to {limit['max']:<4.0%}")
            if low < limit["min"] or high > limit["max"]:
                misses.append(f"{entry['name']} window density {low:.2%} to {high:.2%} outside "
                              f"{limit['min']:.0%} to {limit['max']:.0%} ({' / '.join(limit['rules'])})")
        shape_count = counts[entry["layer"]]
        lines.append(f"{entry['name']:<10} {before:>8.2%} {after:>8.2%} "
                     f"{density['min']:>6.0%} to {density['max']:<4.0%} {window_text} "
                     f"{sum(added.values()) * scale:>11.0f} {shape_count:>8}")
    lines.append("")
    for entry in rules["layers"]:
        if not entry["fill"]:
            continue
        cell = entry["cell"]
        spread = ", ".join(f"{keepout:g} um in {count}" for keepout, count in sorted(keepout_tiles[entry["layer"]].items()))
        lines.append(f"{entry['name']:<10} cells {cell['width']:g} x {cell['height']:g} um at {cell['space']:g} um, "
                     f"one in {' or '.join(str(one_in) for one_in in cell['one_in'])}, "
                     f"keep-out by tile {spread}")
    lines.append("")
    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append(f"runtime {time.time() - start:.0f} s, {args.threads} processes")
    lines.append("FAIL" if misses else "PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
