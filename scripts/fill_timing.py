import argparse
import csv
import pathlib
import re
import sys

# GDS layer numbers of the metals that take fill, and the filler datatype (sg13g2.map, FILL)
FILL_DATATYPE = 22
FILLED_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
OTHER_LAYERS = {"Metal1": 8, "TopMetal2": 134}


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# FILL BOXES

def boxes(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, and the fill must be in the design's own")
    top = tops[0]
    missing = []
    with open(arguments.out, "w") as out:
        out.write(f"# top {top.name}\n# dbu {layout.dbu}\n")
        for name, number in {**FILLED_LAYERS, **OTHER_LAYERS}.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            # Overlapping fill would count twice in the extraction.
            region.merge()
            count, slanted = 0, 0
            for polygon in region.decompose_trapezoids_to_region().each():
                box = polygon.bbox()
                # A slanted edge is taken as its bounding box, which can only add capacitance.
                slanted += not polygon.is_box()
                out.write(f"{name}\t{box.left}\t{box.bottom}\t{box.right}\t{box.top}\n")
                count += 1
            area = region.area() * layout.dbu ** 2 / 1e6
            note = f", {slanted} not rectangular" if slanted else ""
            print(f"fill {name} {number}/{FILL_DATATYPE}: {count} boxes, {area:.4f} mm2{note}")
            if name in FILLED_LAYERS and count == 0:
                missing.append(f"{name} ({number}/{FILL_DATATYPE})")
    if missing:
        fail(f"no fill in {top.name} of {arguments.gds} on {', '.join(missing)}")


# FILL AROUND REROUTED NETS

def prune(arguments):
    lines = pathlib.Path(arguments.boxes).read_text().splitlines()
    if len(lines) < 2 or not lines[1].startswith("# dbu "):
        fail(f"{arguments.boxes} has no GDS unit")
    unit = float(lines[1].split()[2])
    step = 50.0 / unit
    areas = {}
    for line in pathlib.Path(arguments.clear).read_text().splitlines():
        x0, y0, x1, y1 = (float(value) / unit for value in line.split())
        for column in range(int(x0 // step), int(x1 // step) + 1):
            for row in range(int(y0 // step), int(y1 // step) + 1):
                areas.setdefault((column, row), []).append((x0, y0, x1, y1))
    kept = lines[:2]
    dropped = 0
    for line in lines[2:]:
        name, *corners = line.split("\t")
        x0, y0, x1, y1 = (float(value) for value in corners)
        near = {area for column in range(int(x0 // step), int(x1 // step) + 1)
                for row in range(int(y0 // step), int(y1 // step) + 1) for area in areas.get((column, row), [])}
        if any(x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1 for a0, b0, a1, b1 in near):
            dropped += 1
        else:
            kept.append(line)
    pathlib.Path(arguments.out).write_text("\n".join(kept) + "\n")
    print(f"fill pruned around rerouted nets: {dropped} of {len(lines) - 2} boxes dropped")


# CORNER SPEF

def spef(arguments):
    text = pathlib.Path(arguments.raw).read_text()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        fail(f"{arguments.raw} holds no extracted net")
    text = text.replace("*C_UNIT 1 PF", f"*C_UNIT {arguments.scale} PF", 1)
    # A slash in a flat name would be read as a hierarchy divider.
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    pathlib.Path(arguments.out).write_text(text)


# SUMMARY

def net_totals(path):
    text = pathlib.Path(path).read_text()
    head = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", head, re.M))
    totals = {}
    for key, value in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M):
        totals[names.get(key.lstrip("*"), key).replace("\\", "")] = float(value) * 1000.0
    if not totals:
        raise Unreadable(f"{path} holds no *D_NET")
    return totals


def endpoint_class(row):
    if "lgcp" in row["end_cell"] or "gating" in row["role"]:
        return "clock gating"
    if row["role"] in ("recovery", "removal"):
        return "reset recovery/removal"
    if row["start_port"] == "1" and row["end_port"] == "1":
        return "input to output"
    if row["end_port"] == "1":
        return "register to output"
    if row["end_macro"] == "1":
        return "into SRAM"
    if row["start_port"] == "1":
        return "input to register"
    if row["start_macro"] == "1":
        return "SRAM to register"
    return "register to register"


def read_session(folder):
    path = folder / "session.tsv"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    worst, ends, sinks, facts = {}, {"max": {}, "min": {}}, {}, {}
    fields = ["side", "role", "slack", "end", "start", "end_port", "end_macro", "end_cell", "start_port", "start_macro"]
    for line in path.read_text().splitlines():
        cells = line.split("\t")
        kind = cells[0]
        try:
            if kind == "worst":
                worst[cells[1]] = float(cells[2])
            elif kind == "end":
                row = dict(zip(fields, cells[1:]))
                if len(row) != len(fields):
                    raise ValueError
                row["slack"] = float(row["slack"])
                row["class"] = endpoint_class(row)
                known = ends[row["side"]].get(row["end"])
                if known is None or row["slack"] < known["slack"]:
                    ends[row["side"]][row["end"]] = row
            elif kind == "sink":
                sinks[cells[1]] = float(cells[2])
            elif kind in ("mean_arrival", "unannotated", "partly_unannotated", "spef_warnings"):
                facts[kind] = float(cells[1])
            elif kind == "done":
                facts["done"] = 1
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: cannot read line {line[:120]!r}")
    for key in ("done", "mean_arrival", "unannotated", "partly_unannotated", "spef_warnings"):
        if key not in facts:
            raise Unreadable(f"{path} has no {key} line")
    if set(worst) != {"max", "min"} or not ends["max"] or not ends["min"] or not sinks:
        raise Unreadable(f"{path} lacks worst slacks, endpoints or clock sinks")
    return worst, ends, sinks, facts


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def summary(arguments):
    out = pathlib.Path(arguments.out)
    lines, failures = [], []

    # Net capacitance
    try:
        plain = net_totals(out / "parasitics" / "plain.raw.spef")
        filled = net_totals(out / "parasitics" / "filled.raw.spef")
    except (Unreadable, OSError, ValueError) as error:
        fail(str(error))
    if set(plain) != set(filled):
        fail(f"the two extractions hold different nets ({len(plain)} and {len(filled)})")
    increase = sorted(((filled[net] - plain[net], net) for net in plain), reverse=True)
    total_plain, total_filled = sum(plain.values()), sum(filled.values())
    lines.append("NET CAPACITANCE (nominal extraction, before corner scaling)")
    lines.append(f"total {total_plain / 1000:.3f} pF without fill, {total_filled / 1000:.3f} pF with fill "
                 f"({100 * (total_filled / total_plain - 1):+.2f}%), {sum(1 for delta, _ in increase if delta > 0.01)} nets gain over 0.01 fF")
    rows = [[net, f"{plain[net]:.2f}", f"{filled[net]:.2f}", f"{delta:+.2f}", f"{100 * delta / plain[net]:+.1f}" if plain[net] else "-"]
            for delta, net in increase[:20]]
    lines.append(table(rows, ["net", "plain fF", "filled fF", "delta fF", "delta %"]))
    relative = sorted(((filled[net] / plain[net] - 1, net) for net in plain if plain[net] > 1.0), reverse=True)
    rows = [[net, f"{plain[net]:.2f}", f"{filled[net]:.2f}", f"{100 * ratio:+.1f}"] for ratio, net in relative[:10]]
    lines.append("\nlargest relative increase (nets over 1 fF)")
    lines.append(table(rows, ["net", "plain fF", "filled fF", "delta %"]))

    # Sessions
    overview, classes, worst_paths, clocks = [], [], [], []
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            folder = out / "timing" / mode / corner
            try:
                plain_worst, plain_ends, plain_sinks, plain_facts = read_session(folder / "plain")
                filled_worst, filled_ends, filled_sinks, filled_facts = read_session(folder / "filled")
            except Unreadable as error:
                failures.append(str(error))
                continue
            for facts, variant in ((plain_facts, "plain"), (filled_facts, "filled")):
                if facts["spef_warnings"]:
                    failures.append(f"{mode}/{corner}/{variant}: {int(facts['spef_warnings'])} warnings while reading the SPEF")
            if (plain_facts["unannotated"], plain_facts["partly_unannotated"]) != (filled_facts["unannotated"], filled_facts["partly_unannotated"]):
                failures.append(f"{mode}/{corner}: the filled SPEF annotates other drivers than the plain one")
            overview.append([mode, corner,
                             f"{plain_worst['max']:.4f}", f"{filled_worst['max']:.4f}", f"{filled_worst['max'] - plain_worst['max']:+.4f}",
                             f"{plain_worst['min']:.4f}", f"{filled_worst['min']:.4f}", f"{filled_worst['min'] - plain_worst['min']:+.4f}"])
            for side, word in (("max", "setup"), ("min", "hold")):
                if filled_worst[side] < 0:
                    failures.append(f"{mode}/{corner}: {word} slack with fill is {filled_worst[side]:.4f} ns "
                                    f"(without fill {plain_worst[side]:.4f} ns)")
                if set(plain_ends[side]) != set(filled_ends[side]):
                    failures.append(f"{mode}/{corner}: {word} endpoints differ between the plain and filled sessions")
                    continue
                grouped = {}
                for end, row in plain_ends[side].items():
                    grouped.setdefault(row["class"], []).append((row["slack"], filled_ends[side][end]["slack"]))
                for name, pairs in sorted(grouped.items()):
                    worse = max(before - after for before, after in pairs)
                    classes.append([mode, corner, word, name, len(pairs), f"{min(p for p, _ in pairs):.4f}",
                                    f"{min(f for _, f in pairs):.4f}", f"{min(f for _, f in pairs) - min(p for p, _ in pairs):+.4f}",
                                    f"{worse:.4f}", sum(1 for p, _ in pairs if p < 0), sum(1 for _, f in pairs if f < 0)])
                ranked = sorted(filled_ends[side].values(), key=lambda row: row["slack"])[:20]
                for row in ranked:
                    before = plain_ends[side][row["end"]]["slack"]
                    worst_paths.append([mode, corner, word, row["class"], row["start"], row["end"],
                                        f"{before:.4f}", f"{row['slack']:.4f}", f"{row['slack'] - before:+.4f}"])
            if set(plain_sinks) != set(filled_sinks):
                failures.append(f"{mode}/{corner}: clock sinks differ between the plain and filled sessions")
                continue
            shift = max(((filled_sinks[pin] - plain_sinks[pin], pin) for pin in plain_sinks))
            clocks.append([mode, corner,
                           f"{plain_facts['mean_arrival']:.4f}", f"{filled_facts['mean_arrival']:.4f}",
                           f"{max(plain_sinks.values()):.4f}", f"{max(filled_sinks.values()):.4f}",
                           f"{max(plain_sinks.values()) - min(plain_sinks.values()):.4f}",
                           f"{max(filled_sinks.values()) - min(filled_sinks.values()):.4f}",
                           f"{shift[0]:+.4f}", shift[1]])

    lines.append("\nWORST SLACK (ns)")
    lines.append(table(overview, ["mode", "corner", "setup plain", "setup filled", "delta", "hold plain", "hold filled", "delta"]))
    lines.append("\nENDPOINT CLASSES (ns, worst path to each endpoint)")
    lines.append(table(classes, ["mode", "corner", "check", "class", "endpoints", "plain", "filled", "delta", "largest loss",
                                 "failing plain", "failing filled"]))
    lines.append("\nCLOCK TREE (ns, latest rising arrival at every register and macro clock pin)")
    lines.append(table(clocks, ["mode", "corner", "mean plain", "mean filled", "max plain", "max filled",
                                "spread plain", "spread filled", "largest sink shift", "at"]))
    lines.append("\nTWENTY WORST ENDPOINTS WITH FILL (ns)")
    lines.append(table(worst_paths, ["mode", "corner", "check", "class", "startpoint", "endpoint", "plain", "filled", "delta"]))
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    with open(out / "slack.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "setup_plain_ns", "setup_filled_ns", "setup_delta_ns", "hold_plain_ns", "hold_filled_ns", "hold_delta_ns"])
        writer.writerows(overview)
    print(text)

    expected = len(arguments.modes.split(",")) * len(arguments.corners.split(","))
    if len(overview) != expected:
        failures.append(f"{len(overview)} of {expected} mode and corner pairs were read")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: no negative setup or hold slack with fill in any mode and corner ({', '.join(arguments.modes.split(','))}; "
          f"{', '.join(arguments.corners.split(','))})")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("boxes")
    step.add_argument("gds")
    step.add_argument("out")
    step.set_defaults(run=boxes)
    step = steps.add_parser("prune")
    step.add_argument("boxes")
    step.add_argument("clear")
    step.add_argument("out")
    step.set_defaults(run=prune)
    step = steps.add_parser("spef")
    step.add_argument("raw")
    step.add_argument("out")
    step.add_argument("scale")
    step.set_defaults(run=spef)
    step = steps.add_parser("summary")
    step.add_argument("out")
    step.add_argument("--modes", required=True)
    step.add_argument("--corners", required=True)
    step.set_defaults(run=summary)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
