import argparse
import bisect
import collections
import math
import os
import re
import subprocess
import sys

import odb

RESULTS = "build/flow/results/ihp-sg13g2/fbc/base"

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.1
FLUSH_UM = 0.5
CLOCK_CORNER_UM = 50.0
FREE_CORNER_UM = 150.0
HOLD_BAND_UM = 25.0
HOLD_BAND_MAX_DENSITY = 0.65
HOLD_CELL = "sg13g2_dlygate4sd3_1"
HOLD_CELLS_PER_INPUT = 2
CHAINS = 8

NORTH_ROW = ["u_history", "u_spectrum_b", "u_pattern"]
SOUTH_ROW = ["u_tap_a", "u_tap_b", "u_spectrum_a"]
MACRO_MASTERS = {
    "u_history": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_spectrum_b": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_pattern": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_tap_a": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_tap_b": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_spectrum_a": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_NETS = ["VDD", "VSS"]
STRAP_LAYER = "Metal5"
STRAP_CUT = "TopVia1"
UPPER_LAYER = "TopMetal1"
CLEARANCE_REACH_UM = 2.0
SPARE_SCRIPT = "flow/spares.tcl"
SPARE_PREFIX = "spare_"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
PORT_REGISTER_DEPTH = 3
SETTINGS = ["DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PLACE_DENSITY"]

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def passed(text):
    print("ok   " + text)


def figure(text):
    print("     " + text)


def check(condition, text):
    if condition:
        passed(text)
    else:
        miss(text)
    return condition


def stop(text, code=2):
    print("check_floorplan: " + text)
    sys.stdout.flush()
    os._exit(code)


def read_settings(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("FLOW_HOME is not set, so the flow settings cannot be read")
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"), "DESIGN_CONFIG=" + config]
    command += ["print-" + name for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    absent = [name for name in SETTINGS if not settings.get(name)]
    if result.returncode != 0 or absent:
        stop("could not read %s from %s\n%s" % (" ".join(absent), config, result.stderr))
    return settings


def load(path):
    if not os.path.exists(path):
        stop("%s does not exist" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def inst_area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for wrapper in MACRO_MASTERS:
            if inst.getName().startswith(wrapper + ".") or inst.getName().startswith(wrapper + "/"):
                found.setdefault(wrapper, []).append(inst)
    return found


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# UTILIZATION AND OUTLINE
def check_outline(settings, floorplan):
    _, block = load(floorplan)
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [float(value) for value in settings[name].split()]
        check(len(wanted) == 4 and all(abs(a - b) < 0.001 for a, b in zip(wanted, box)),
              "%s %s, database %s" % (name, settings[name], " ".join("%.3f" % value for value in box)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst_area(block, inst) for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          "starting utilization %.1f%% (cells and macros over the core), target %.0f +/- %.0f%%"
          % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          "core %.0f x %.0f um, %.2f:1, target %.1f:1 +/- %.1f"
          % (core[2] - core[0], core[3] - core[1], aspect, ASPECT, ASPECT_TOLERANCE))


# MACROS
def pin_side(block, inst):
    box = box_um(block, inst.getBBox())
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        ys.append(um(block, (pin_box.yMin() + pin_box.yMax()) / 2))
    if not ys:
        return "none"
    if all(y - box[1] < 1.0 for y in ys):
        return "bottom"
    if all(box[3] - y < 1.0 for y in ys):
        return "top"
    return "mixed"


def check_macros(block):
    core = box_um(block, block.getCoreArea())
    found = find_macros(block)
    macros = {}
    for wrapper, master in MACRO_MASTERS.items():
        insts = found.get(wrapper, [])
        if not check(len(insts) == 1 and insts[0].getMaster().getName() == master,
                     "%s holds one %s" % (wrapper, master)):
            return None
        macros[wrapper] = insts[0]
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}

    for name, inst in macros.items():
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              "%s is fixed (%s)" % (name, inst.getPlacementStatus()))
    for row, orientation, side, edge in ((NORTH_ROW, "R0", "bottom", 3), (SOUTH_ROW, "MX", "top", 1)):
        for name in row:
            check(macros[name].getOrient() == orientation,
                  "%s is %s, target %s" % (name, macros[name].getOrient(), orientation))
            check(pin_side(block, macros[name]) == side,
                  "%s has its pins on the %s edge, toward the central band" % (name, side))
            check(abs(boxes[name][edge] - core[edge]) <= FLUSH_UM,
                  "%s is flush with the core's %s edge" % (name, "north" if edge == 3 else "south"))
        lefts = [boxes[name][0] for name in row]
        check(lefts == sorted(lefts), "order from the west: " + ", ".join(row))
        check(abs(boxes[row[0]][0] - core[0]) <= FLUSH_UM, "%s is flush with the west edge" % row[0])
    check(core[2] - boxes["u_pattern"][2] <= FLUSH_UM, "u_pattern is flush with the east edge")
    check(boxes["u_history"][2] < boxes["u_spectrum_b"][0],
          "the north row has a gap between u_history and u_spectrum_b")
    corner = core[2] - max(boxes[name][2] for name in SOUTH_ROW)
    check(corner >= FREE_CORNER_UM,
          "the south-east corner is free for %.0f um (at least %.0f)" % (corner, FREE_CORNER_UM))
    return macros


# KEEP-OUTS AND HOLD BANDS
def check_keep_outs(settings, db, block, macros):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    check(halo_x > 0 and halo_y > 0, "macro keep-out %.1f x %.1f um" % (halo_x, halo_y))
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    hold_master = None
    for lib in db.getLibs():
        hold_master = hold_master or lib.findMaster(HOLD_CELL)
    if not check(hold_master is not None, "%s is in the libraries" % HOLD_CELL):
        return
    hold_area = um(block, hold_master.getWidth()) * um(block, hold_master.getHeight())
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]

    free_total = 0.0
    driven_inputs = 0
    for name, inst in macros.items():
        box = box_um(block, inst.getBBox())
        ring = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        check(not any(overlap(row, ring) > 0 for row in rows),
              "%s has no rows within its %.1f um keep-out" % (name, halo_x))
        if name in NORTH_ROW:
            band = [ring[0], ring[1] - HOLD_BAND_UM, ring[2], ring[1]]
        else:
            band = [ring[0], ring[3], ring[2], ring[3] + HOLD_BAND_UM]
        sites = sum(overlap(row, band) for row in rows)
        used = sum(overlap(cell, band) for cell in cells)
        density = used / sites if sites else 1.0
        check(density <= HOLD_BAND_MAX_DENSITY,
              "%s hold band %.0f%% full (at most %.0f%%)" % (name, 100 * density, 100 * HOLD_BAND_MAX_DENSITY))
        free_total += sites - used
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or iterm.getSigType() == "CLOCK":
                continue
            if iterm.getMTerm().getName().endswith("_CLK"):
                continue
            drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            driven_inputs += 1
    needed = driven_inputs * HOLD_CELLS_PER_INPUT * hold_area
    check(free_total >= needed,
          "hold bands keep %.0f um2 free for %d driven SRAM inputs, %d %s each (%.0f um2)"
          % (free_total, driven_inputs, HOLD_CELLS_PER_INPUT, HOLD_CELL, needed))


# PINS
def pin_boxes(block, bterm):
    return [(pin_box.getTechLayer().getName(), box_um(block, pin_box))
            for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]


def edge_of(die, box):
    if abs(box[0] - die[0]) < 0.01:
        return "west"
    if abs(box[2] - die[2]) < 0.01:
        return "east"
    if abs(box[1] - die[1]) < 0.01:
        return "south"
    if abs(box[3] - die[3]) < 0.01:
        return "north"
    return "inside"


def check_pins(block, macros):
    die = box_um(block, block.getDieArea())
    history = box_um(block, macros["u_history"].getBBox())
    spectrum_b = box_um(block, macros["u_spectrum_b"].getBBox())
    south_top = max(box_um(block, macros[name].getBBox())[3] for name in SOUTH_ROW)
    north_bottom = min(box_um(block, macros[name].getBBox())[1] for name in NORTH_ROW)
    south_end = die[1] + (die[3] - die[1]) / 4

    def side(name):
        if name == "clk":
            return "clock"
        for prefix, group in (("rx_", "west"), ("out_", "west"), ("ref_", "north"), ("alarm", "north")):
            if name.startswith(prefix):
                return group
        return "east"

    wrong = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(block, bterm)
        if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            wrong.setdefault("unplaced", []).append(name)
            continue
        layer, box = boxes[0]
        if layer not in SIGNAL_LAYERS:
            wrong.setdefault("on " + layer, []).append(name)
        edge = edge_of(die, box)
        group = side(name)
        y = (box[1] + box[3]) / 2
        x = (box[0] + box[2]) / 2
        if group == "west":
            good = edge == "west" and south_top < y < north_bottom
        elif group == "north":
            good = edge == "north" and history[2] < x < spectrum_b[0]
        elif group == "east":
            good = edge == "east" and y <= south_end
        else:
            good = edge == "south" and die[2] - x <= CLOCK_CORNER_UM
        if not good:
            wrong.setdefault(group, []).append(name)
    check("unplaced" not in wrong, "every port is placed " + " ".join(wrong.get("unplaced", [])[:8]))
    check("west" not in wrong, "rx_* and out_* on the west edge between the macro rows "
          + " ".join(wrong.get("west", [])[:8]))
    check("north" not in wrong, "ref_* and alarm on the north edge between u_history and u_spectrum_b "
          + " ".join(wrong.get("north", [])[:8]))
    check("east" not in wrong, "reset and test ports on the south quarter of the east edge "
          + " ".join(wrong.get("east", [])[:8]))
    check("clock" not in wrong, "clk on the south edge within %.0f um of the east corner" % CLOCK_CORNER_UM)
    layers = [key for key in wrong if key.startswith("on ")]
    check(not layers, "signal pins on Metal1 to Metal5 " + " ".join(layers))


# ROUTING LAYERS
def check_layers(settings, block):
    check(settings["MAX_ROUTING_LAYER"] == "Metal5",
          "MAX_ROUTING_LAYER is %s, target Metal5" % settings["MAX_ROUTING_LAYER"])
    check(settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS,
          "MIN_ROUTING_LAYER is %s, within Metal1 to Metal5" % settings["MIN_ROUTING_LAYER"])
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                if wire_box.isVia():
                    continue
                supply_layers.add(wire_box.getTechLayer().getName())
    check("TopMetal2" not in supply_layers, "no grid shape on TopMetal2")
    check({"Metal1", "Metal5", "TopMetal1"} <= supply_layers,
          "grid on Metal1, Metal5 and TopMetal1 (%s)" % ", ".join(sorted(supply_layers)))
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {layer for layer, _ in pin_boxes(block, bterm)} if bterm else set()
        check(layers == {"TopMetal1"}, "%s block pins on TopMetal1 (%s)" % (name, ", ".join(sorted(layers))))
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high.add(net.getName())
                break
    check(not high, "signal wires on Metal1 to Metal5 only " + " ".join(sorted(high)[:8]))


# CORE GRID
def stripes(net, layer, horizontal):
    found = []
    for swire in net.getSWires():
        for wire_box in swire.getWires():
            if wire_box.isVia() or wire_box.getWireShapeType() != "STRIPE":
                continue
            if wire_box.getTechLayer().getName() != layer:
                continue
            if (wire_box.getDX() > wire_box.getDY()) == horizontal:
                found.append(wire_box)
    return found


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def free_spans(low, high, blocked):
    spans = []
    for start, end in sorted(blocked):
        if start > low:
            spans.append((low, min(start, high)))
        low = max(low, end)
    if high > low:
        spans.append((low, high))
    return [span for span in spans if span[1] > span[0]]


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        else:
            result.append([start, end])
    return result


def common_step(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:])]
    return collections.Counter(steps).most_common(1)[0][0] if steps else None


def cut_boxes(block):
    layer_boxes = {}
    cuts = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                if not wire_box.isVia():
                    continue
                via = wire_box.getTechVia() or wire_box.getBlockVia()
                if via.getName() not in layer_boxes:
                    layer_boxes[via.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                                  for box in via.getBoxes()
                                                  if box.getTechLayer().getName() == STRAP_CUT]
                x, y = wire_box.getViaXY()
                for box in layer_boxes[via.getName()]:
                    cut = [um(block, value) for value in (x + box[0], y + box[1], x + box[2], y + box[3])]
                    cuts.append(((cut[0] + cut[2]) / 2, cut, net.getName()))
    cuts.sort(key=lambda item: item[0])
    return cuts


def cuts_within(cuts, left, right):
    centres = [item[0] for item in cuts]
    return cuts[bisect.bisect_left(centres, left):bisect.bisect_right(centres, right)]


def check_grid(settings, block):
    core = box_um(block, block.getCoreArea())
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    # Rows stop at the placement keep-out, so no strap is needed within it
    keep_outs = [[box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y] for box in macros]
    row_height = um(block, block.getRows()[0].getSite().getHeight())

    # Straps over an SRAM and its keep-out belong to the SRAM grid
    straps = {}
    uppers = {}
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            miss("%s net present" % name)
            return
        shapes = [box_um(block, box) for box in stripes(net, STRAP_LAYER, True)]
        straps[name] = [box for box in shapes if not any(inside(box, keep_out) for keep_out in keep_outs)]
        uppers[name] = sorted((box_um(block, box) for box in stripes(net, UPPER_LAYER, False)),
                              key=lambda box: box[0])
        check(straps[name], "%s has core %s straps (%d shapes, %d over the SRAMs)"
              % (name, STRAP_LAYER, len(straps[name]), len(shapes) - len(straps[name])))
        over = [box for box in straps[name] if any(overlap(box, macro) > 0 for macro in macros)]
        check(not over, "%s core %s straps clear the SRAMs %s"
              % (name, STRAP_LAYER, " ".join("y=%.2f" % box[1] for box in over[:5])))

    # Gaps along each TopMetal1 strap
    for name in SUPPLY_NETS:
        centres = [(box[0] + box[2]) / 2 for box in uppers[name]]
        pitch = common_step(centres)
        if pitch is None:
            miss("%s has %d %s straps, too few to set the strap pitch" % (name, len(centres), UPPER_LAYER))
            continue
        limit = pitch + row_height
        worst = (0.0, None, None)
        for x in centres:
            blocked = [(box[1], box[3]) for box in keep_outs if box[0] <= x <= box[2]]
            heights = sorted((box[1] + box[3]) / 2 for box in straps[name] if box[0] <= x <= box[2])
            for low, high in free_spans(core[1], core[3], blocked):
                points = [low] + [y for y in heights if low < y < high] + [high]
                for below, above in zip(points, points[1:]):
                    if above - below > worst[0]:
                        worst = (above - below, x, below)
        where = " at x=%.2f above y=%.2f" % (worst[1], worst[2]) if worst[1] is not None else ""
        check(worst[0] <= limit,
              "%s largest gap between core %s straps %.2f um%s, at most %.2f (%s pitch %.2f and one row)"
              % (name, STRAP_LAYER, worst[0], where, limit, UPPER_LAYER, pitch))

    # Straps across the core
    for name in SUPPLY_NETS:
        levels = collections.defaultdict(list)
        for box in straps[name]:
            levels[(round(box[1], 3), round(box[3], 3))].append((box[0], box[2]))
        broken = []
        for (bottom, top), segments in sorted(levels.items()):
            blocked = [(box[0], box[2]) for box in keep_outs if box[1] < top and box[3] > bottom]
            spans = merged(segments)
            for low, high in free_spans(core[0], core[2], blocked):
                crossing = [(box[0] + box[2]) / 2 for box in uppers[name]
                            if box[1] <= bottom and box[3] >= top and low <= (box[0] + box[2]) / 2 <= high]
                if not crossing:
                    continue
                start, end = min(crossing), max(crossing)
                if not any(span[0] <= start and span[1] >= end for span in spans):
                    broken.append("y=%.2f x=%.2f-%.2f" % (bottom, start, end))
        check(not broken, "%s core %s straps run from the first to the last %s strap outside the SRAMs %s"
              % (name, STRAP_LAYER, UPPER_LAYER, " ".join(broken[:4])))

    # Vias at crossings
    cuts = cut_boxes(block)
    for name in SUPPLY_NETS:
        crossings = 0
        foreign = 0
        missing = []
        shorts = []
        for other in SUPPLY_NETS:
            for upper in uppers[other]:
                nearby = cuts_within(cuts, upper[0], upper[2])
                for strap in straps[name]:
                    if overlap(strap, upper) <= 0:
                        continue
                    area = [max(strap[0], upper[0]), max(strap[1], upper[1]),
                            min(strap[2], upper[2]), min(strap[3], upper[3])]
                    found = [cut for _, cut, net_name in nearby
                             if (net_name == name or other != name) and overlap(cut, area) > 0]
                    where = "x=%.2f y=%.2f" % (area[0], area[1])
                    if other == name:
                        crossings += 1
                        if not found:
                            missing.append(where)
                    else:
                        foreign += 1
                        if found:
                            shorts.append(where)
        check(crossings and not missing, "%s %s at %d of %d crossings of core %s and %s straps %s"
              % (name, STRAP_CUT, crossings - len(missing), crossings, STRAP_LAYER, UPPER_LAYER,
                 " ".join(missing[:4])))
        check(not shorts, "%s at %d of %d crossings of %s core %s straps with %s straps of the other net %s"
              % (STRAP_CUT, len(shorts), foreign, name, STRAP_LAYER, UPPER_LAYER, " ".join(shorts[:4])))

    # Figures
    for name in SUPPLY_NETS:
        heights = sorted({round((box[1] + box[3]) / 2, 3) for box in straps[name]})
        widths = sorted({round(box[3] - box[1], 3) for box in straps[name]})
        steps = [round(b - a, 3) for a, b in zip(heights, heights[1:])]
        pitch = "%.2f um (%.2f to %.2f)" % (common_step(heights), min(steps), max(steps)) if steps else "none"
        figure("%s core %s straps: %d heights, %d shapes, width %s, pitch %s"
               % (name, STRAP_LAYER, len(heights), len(straps[name]),
                  " ".join("%.2f um" % width for width in widths) or "none", pitch))

    layer = block.getDataBase().getTech().findLayer(STRAP_LAYER)
    grid = block.findTrackGrid(layer)
    tracks = [um(block, y) for y in grid.getGridY()] if grid else []
    tracks = [y for y in tracks if core[1] <= y <= core[3]]
    if not check(tracks, "%s track grid in the core (%d tracks)" % (STRAP_LAYER, len(tracks))):
        return
    taken = collections.defaultdict(list)
    wire = um(block, layer.getWidth())
    for box in straps["VDD"] + straps["VSS"]:
        width = box[3] - box[1]
        length = box[2] - box[0]
        spacing = um(block, layer.getSpacing(int(round(width * block.getDbUnitsPerMicron())),
                                             int(round(length * block.getDbUnitsPerMicron()))))
        reach = width / 2 + spacing + wire / 2 - 1e-6
        centre = (box[1] + box[3]) / 2
        for index in range(bisect.bisect_right(tracks, centre - reach), bisect.bisect_left(tracks, centre + reach)):
            taken[index].append((box[0], box[2]))
    length = sum(span[1] - span[0] for spans in taken.values() for span in merged(spans))
    figure("core %s straps take %d of %d %s tracks (%.1f%%), %.1f%% of the track length in the core"
           % (STRAP_LAYER, len(taken), len(tracks), STRAP_LAYER, 100.0 * len(taken) / len(tracks),
              100.0 * length / (len(tracks) * (core[2] - core[0]))))


# CLEARANCE BETWEEN THE NETS
def supply_shapes(block, net, layer_name):
    shapes = []
    via_boxes = {}
    for swire in net.getSWires():
        for wire_box in swire.getWires():
            if not wire_box.isVia():
                if wire_box.getTechLayer().getName() == layer_name:
                    kind = {"STRIPE": "strap", "DRCFILL": "pad"}.get(wire_box.getWireShapeType(),
                                                                   wire_box.getWireShapeType().lower())
                    shapes.append((wire_box.xMin(), wire_box.yMin(), wire_box.xMax(), wire_box.yMax(), kind))
                continue
            via = wire_box.getTechVia() or wire_box.getBlockVia()
            if via.getName() not in via_boxes:
                via_boxes[via.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                            for box in via.getBoxes()
                                            if box.getTechLayer().getName() == layer_name]
            x, y = wire_box.getViaXY()
            for box in via_boxes[via.getName()]:
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3], via.getName()))
    return shapes


def shape_at(block, box):
    return "(%.2f %.2f %.2f %.2f)" % tuple(um(block, value) for value in box[:4])


def check_clearance(block):
    layer = block.getDataBase().getTech().findLayer(STRAP_LAYER)
    dbu = block.getDbUnitsPerMicron()
    shapes = {}
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            miss("%s net present" % name)
            return
        # Routed wiring on a supply net is not read, so it fails the check rather than pass unseen
        if not check(net.getWire() is None, "%s has special wiring only" % name):
            return
        shapes[name] = supply_shapes(block, net, STRAP_LAYER)
        if not check(shapes[name], "%s has %d %s shapes" % (name, len(shapes[name]), STRAP_LAYER)):
            return

    # Pairs within reach, bucketed by y
    rules = {}

    def spacing(width, length):
        if (width, length) not in rules:
            rules[(width, length)] = layer.getSpacing(width, length)
        return rules[(width, length)]

    largest = spacing(block.getDieArea().dx(), block.getDieArea().dx())
    reach = max(largest, int(CLEARANCE_REACH_UM * dbu))
    buckets = collections.defaultdict(list)
    others = shapes[SUPPLY_NETS[1]]
    for index, box in enumerate(others):
        for bucket in range((box[1] - reach) // reach, (box[3] + reach) // reach + 1):
            buckets[bucket].append(index)

    under = 0
    closest = None
    worst = None
    for box in shapes[SUPPLY_NETS[0]]:
        width = min(box[2] - box[0], box[3] - box[1])
        seen = set()
        for bucket in range(box[1] // reach, box[3] // reach + 1):
            for index in buckets.get(bucket, ()):
                if index in seen:
                    continue
                seen.add(index)
                other = others[index]
                gap_x = max(other[0] - box[2], box[0] - other[2])
                gap_y = max(other[1] - box[3], box[1] - other[3])
                if gap_x >= reach or gap_y >= reach:
                    continue
                if gap_x < 0 and gap_y < 0:
                    distance = 0.0
                    length = 0
                elif gap_x < 0:
                    distance = float(gap_y)
                    length = -gap_x
                elif gap_y < 0:
                    distance = float(gap_x)
                    length = -gap_y
                else:
                    distance = math.hypot(gap_x, gap_y)
                    length = 0
                limit = spacing(max(width, min(other[2] - other[0], other[3] - other[1])), length)
                pair = (distance, limit, box, other)
                if distance < limit:
                    under += 1
                if closest is None or distance < closest[0]:
                    closest = pair
                if worst is None or distance - limit < worst[0] - worst[1]:
                    worst = pair

    def describe(pair):
        distance, limit, box, other = pair
        return "%.3f um (limit %.2f) between %s %s at %s and %s %s at %s" % (
            um(block, distance), um(block, limit), SUPPLY_NETS[0], box[4], shape_at(block, box),
            SUPPLY_NETS[1], other[4], shape_at(block, other))

    if worst is None:
        passed("no %s shape of %s within %.2f um of one of %s" % (STRAP_LAYER, SUPPLY_NETS[0],
                                                                   um(block, reach), SUPPLY_NETS[1]))
        figure("smallest %s clearance between %s and %s over %.2f um"
               % (STRAP_LAYER, SUPPLY_NETS[0], SUPPLY_NETS[1], um(block, reach)))
        return
    check(under == 0, "%d pairs of %s and %s %s shapes under the spacing rule, tightest %s"
          % (under, SUPPLY_NETS[0], SUPPLY_NETS[1], STRAP_LAYER, describe(worst)))
    figure("smallest %s clearance between %s and %s %s" % (STRAP_LAYER, SUPPLY_NETS[0], SUPPLY_NETS[1],
                                                           describe(closest)))


# SCAN
def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_inverter(inst):
    return inst.getMaster().getName().startswith("sg13g2_inv_")


def repeater_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def reached(net, inverted=False, seen=None):
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            found += reached(repeater_output(inst), inverted != is_inverter(inst), seen)
        elif iterm.getMTerm().getName() in ("SCD", "SCE"):
            found.append((iterm, inverted))
    return found


def is_shift_stage(end):
    if isinstance(end, odb.dbBTerm):
        return end.getName().startswith("scan_out")
    return end.getMTerm().getName() == "SCD"


def check_scan(block):
    ports = ["scan_en", "test_mode"] + ["scan_in[%d]" % c for c in range(CHAINS)] \
        + ["scan_out[%d]" % c for c in range(CHAINS)]
    absent = [name for name in ports if block.findBTerm(name) is None]
    if not check(not absent, "scan ports present " + " ".join(absent)):
        return
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_dl"))
             and not inst.getName().startswith(SPARE_PREFIX)]
    check(flops and not plain, "%d scan flip-flops, %d plain flip-flops or latches %s"
          % (len(flops), len(plain), " ".join(plain[:5])))

    enabled = {iterm.getInst().getName() for iterm, inverted in reached(block.findBTerm("scan_en").getNet())
               if iterm.getMTerm().getName() == "SCE" and not inverted}
    lost = [inst.getName() for inst in flops if inst.getName() not in enabled]
    check(not lost, "every scan flip-flop has scan_en on SCE " + " ".join(lost[:5]))

    visited = set()
    lengths = {}
    for c in range(CHAINS):
        net = block.findBTerm("scan_in[%d]" % c).getNet()
        inverted = False
        length = 0
        last = None
        clocks = set()
        while True:
            ends = [(end, flip) for end, flip in reached(net, inverted) if is_shift_stage(end)]
            if len(ends) != 1:
                miss("chain %d breaks after %d flip-flops (%d next stages)" % (c, length, len(ends)))
                break
            end, inverted = ends[0]
            if isinstance(end, odb.dbBTerm):
                if check(end.getName() == "scan_out[%d]" % c and not inverted,
                         "chain %d: scan_in[%d] to %s through %d flip-flops"
                         % (c, c, end.getName(), length)):
                    check(len(clocks) == 1, "chain %d stays on one clock net %s" % (c, " ".join(sorted(clocks))))
                    lengths.setdefault(" ".join(sorted(clocks)), []).append(length)
                break
            last = end.getInst()
            if last.getName() in visited or length > len(flops):
                miss("chain %d loops at %s" % (c, last.getName()))
                break
            visited.add(last.getName())
            clock = last.findITerm("CLK").getNet()
            clocks.add(clock.getName() if clock is not None else "none")
            length += 1
            net = last.findITerm("Q").getNet()
        if last is not None and "u_reset_sync" in last.getName() and "first_stage" in last.getName():
            miss("chain %d ends on the reset synchroniser's first stage" % c)
    if sum(len(group) for group in lengths.values()) == CHAINS:
        for clock, group in sorted(lengths.items()):
            check(max(group) - min(group) <= 1, "chains on %s balanced (%d to %d)" % (clock, min(group), max(group)))
        check(len(visited) == len(flops), "chains hold %d of %d scan flip-flops" % (len(visited), len(flops)))


# SPARE CELLS
def tcl_words(text):
    return [braced if braced or not bare else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_spare_plan(path):
    if not os.path.exists(path):
        stop("%s does not exist, so the spare cells cannot be judged" % path)
    text = open(path).read()
    plan = {}
    for name in ("spare_mix", "spare_units", "spare_ports", "spare_edges"):
        found = re.search(r"^set %s \{(.*?)\}\s*$" % name, text, re.M | re.S)
        if not found:
            stop("%s sets no %s" % (path, name))
        words = tcl_words(found.group(1))
        if not words or len(words) % 2:
            stop("%s: %s is not a list of pairs" % (path, name))
        plan[name] = list(zip(words[::2], words[1::2]))
    for name in ("spare_reach_um", "tie_fanout", "spare_flop"):
        found = re.search(r"^set %s (\S+)" % name, text, re.M)
        if not found:
            stop("%s sets no %s" % (path, name))
        plan[name] = found.group(1)
    try:
        plan["spare_mix"] = [(master, int(count)) for master, count in plan["spare_mix"]]
        plan["spare_reach_um"] = float(plan["spare_reach_um"])
        plan["tie_fanout"] = int(plan["tie_fanout"])
    except ValueError as error:
        stop("%s: %s" % (path, error))
    return plan


def centre(block, inst):
    box = inst.getBBox()
    return (um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2))


def mean_point(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def is_register(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_") and "df" in name and inst.findITerm("CLK") is not None


def port_registers(net, depth):
    found = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if is_register(inst):
            found.add(inst)
        elif depth > 0 and re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()):
            for other in inst.getITerms():
                if other.getNet() is not None and other.getNet().getId() != net.getId() \
                        and other.getSigType() == "SIGNAL":
                    found |= port_registers(other.getNet(), depth - 1)
    return found


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def check_spares(db, block, script):
    plan = read_spare_plan(script)
    reach = plan["spare_reach_um"]
    flop = plan["spare_flop"]
    masters = {}
    for lib in db.getLibs():
        for master in [name for name, _ in plan["spare_mix"]] + list(TIE_PINS):
            masters[master] = masters.get(master) or lib.findMaster(master)
    absent = [master for master, found in masters.items() if found is None]
    if not check(not absent, "spare masters in the libraries " + " ".join(absent)):
        return

    # Declared contents of one cluster
    contents = collections.Counter(dict(plan["spare_mix"]))
    levels = collections.Counter()
    for master, count in plan["spare_mix"]:
        for mterm in masters[master].getMTerms():
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND", "CLOCK") \
                    or mterm.getName() == "CLK":
                continue
            levels["high" if mterm.getName() == "RESET_B" else "low"] += count
    fanout = plan["tie_fanout"]
    contents["sg13g2_tielo"] = -(-levels["low"] // fanout)
    contents["sg13g2_tiehi"] = -(-levels["high"] // fanout)

    clusters = collections.defaultdict(list)
    cells = []
    clock_pins = collections.Counter()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        name = inst.getName()
        if name.startswith(SPARE_PREFIX):
            clusters[name[len(SPARE_PREFIX):].split("_")[0]].append(inst)
            continue
        cells.append(inst)
        if is_register(inst) and inst.findITerm("CLK").getNet() is not None:
            clock_pins[inst.findITerm("CLK").getNet().getName()] += 1
    if not check(clusters, "%d spare clusters (%s*)" % (len(clusters), SPARE_PREFIX)):
        return
    spares = [inst for members in clusters.values() for inst in members]
    centres = {cluster: mean_point([centre(block, inst) for inst in members])
               for cluster, members in clusters.items()}

    # Contents, count and area
    wrong = [cluster for cluster, members in sorted(clusters.items())
             if collections.Counter(inst.getMaster().getName() for inst in members) != contents]
    check(not wrong, "every spare cluster holds %d cells as %s declares %s"
          % (sum(contents.values()), script, " ".join(wrong[:6])))
    spare_area = sum(inst_area(block, inst) for inst in spares)
    cell_area = sum(inst_area(block, inst) for inst in cells)
    cluster_area = sum(count * um(block, masters[master].getWidth()) * um(block, masters[master].getHeight())
                       for master, count in contents.items())
    check(len(spares) == len(clusters) * sum(contents.values())
          and abs(spare_area - len(clusters) * cluster_area) < 0.01,
          "%d spare cells, %.0f um2, as %d clusters of %d cells and %.1f um2"
          % (len(spares), spare_area, len(clusters), sum(contents.values()), cluster_area))
    figure("spare cells take %.2f%% of the other standard cells' %.0f um2" % (100 * spare_area / cell_area, cell_area))
    unplaced = [inst.getName() for inst in spares if not inst.isPlaced()]
    check(not unplaced, "every spare cell is placed " + " ".join(unplaced[:4]))

    # Named areas
    areas = {}
    for cluster, prefix in plan["spare_units"]:
        areas[cluster] = [centre(block, inst) for inst in cells if inst.getName().startswith(prefix)]
    lanes = sorted({int(found.group(1)) for found in
                    (re.match(r"g_lane\\\[(\d+)\\\]\.", inst.getName()) for inst in cells) if found})
    for lane in lanes:
        prefix = "g_lane\\[%d\\]." % lane
        areas["lane%d" % lane] = [centre(block, inst) for inst in cells if inst.getName().startswith(prefix)]
    for cluster, prefixes in plan["spare_ports"]:
        registers = set()
        for bterm in block.getBTerms():
            if bterm.getNet() is not None and bterm.getName().startswith(tuple(prefixes.split())):
                registers |= port_registers(bterm.getNet(), PORT_REGISTER_DEPTH)
        areas[cluster] = [centre(block, inst) for inst in registers]
    for cluster, prefixes in plan["spare_edges"]:
        areas[cluster] = []
        for bterm in block.getBTerms():
            if bterm.getName().startswith(tuple(prefixes.split())):
                box = bterm.getBBox()
                areas[cluster].append((um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)))
    check(len(lanes) >= 4, "%d lanes found by name (g_lane[N])" % len(lanes))
    for cluster, points in sorted(areas.items()):
        if not check(points and cluster in clusters, "spare cluster %s present, %d cells or pins in its area"
                     % (cluster, len(points))):
            continue
        target = mean_point(points)
        distance = abs(centres[cluster][0] - target[0]) + abs(centres[cluster][1] - target[1])
        check(distance <= reach / 4, "spare cluster %s at %.0f, %.0f um, %.0f um from its area's centroid (at most %.0f)"
              % (cluster, centres[cluster][0], centres[cluster][1], distance, reach / 4))

    # Reach
    spots = list(centres.values())
    worst = (0.0, None)
    far = 0
    for inst in cells:
        x, y = centre(block, inst)
        distance = min(abs(x - a) + abs(y - b) for a, b in spots)
        if distance > worst[0]:
            worst = (distance, inst.getName())
        if distance > reach:
            far += 1
    check(far == 0, "every standard cell within %.0f um (Manhattan) of a spare cluster, %d beyond, worst %.1f um at %s"
          % (reach, far, worst[0], worst[1]))

    # Ties, loads and dont_touch
    floating = []
    loaded = []
    free = []
    touched_flops = []
    clock_name = clock_pins.most_common(1)[0][0] if clock_pins else None
    off_clock = []
    tie_nets = set()
    for cluster, members in clusters.items():
        own = {inst.getId() for inst in members}
        for inst in members:
            master = inst.getMaster().getName()
            if master == flop:
                if inst.isDoNotTouch():
                    touched_flops.append(inst.getName())
                clock = inst.findITerm("CLK").getNet()
                if clock is None or clock.getName() != clock_name:
                    off_clock.append(inst.getName())
            elif not inst.isDoNotTouch():
                free.append(inst.getName())
            for iterm in signal_pins(inst):
                net = iterm.getNet()
                pin = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
                if iterm.isOutputSignal():
                    if master in TIE_PINS:
                        continue
                    if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                        loaded.append(pin)
                    continue
                if iterm.getMTerm().getName() == "CLK":
                    continue
                drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
                wanted = "sg13g2_tiehi" if iterm.getMTerm().getName() == "RESET_B" else "sg13g2_tielo"
                if net is None or net.getBTerms() or len(drivers) != 1 \
                        or drivers[0].getInst().getMaster().getName() != wanted \
                        or drivers[0].getInst().getId() not in own:
                    floating.append(pin)
                    continue
                tie_nets.add(net)
    check(not floating, "every spare input is on a tie net of its own cluster (%d not) %s"
          % (len(floating), " ".join(floating[:4])))
    check(not loaded, "no spare output drives a load %s" % " ".join(loaded[:4]))
    check(not free, "spare gates and tie cells are dont_touch (%d not) %s" % (len(free), " ".join(free[:4])))
    check(not touched_flops, "spare flops are free of dont_touch %s" % " ".join(touched_flops[:4]))
    check(clock_name is not None and not off_clock, "spare flops clocked from %s, the register clock net %s"
          % (clock_name, " ".join(off_clock[:4])))
    loose = sorted(net.getName() for net in tie_nets if not net.isDoNotTouch())
    check(tie_nets and not loose, "%d spare tie nets are dont_touch %s" % (len(tie_nets), " ".join(loose[:4])))
    crowded = sorted(net.getName() for net in tie_nets if len(net.getITerms()) - 1 > fanout)
    check(not crowded, "spare tie nets drive at most %d pins %s" % (fanout, " ".join(crowded[:4])))


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", default=RESULTS + "/2_floorplan.odb")
    parser.add_argument("--placed", default=RESULTS + "/3_place.odb")
    parser.add_argument("--spares", default=SPARE_SCRIPT, help="flow script that declares the spare clusters")
    parser.add_argument("--routed", help="check only the layer plan and the grid of a routed database")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if args.routed:
        db, block = load(args.routed)
        check_layers(settings, block)
        check_grid(settings, block)
        check_clearance(block)
        if misses:
            stop("FAIL, %d misses" % len(misses), 1)
        stop("PASS", 0)

    check_outline(settings, args.floorplan)
    db, block = load(args.placed)
    macros = check_macros(block)
    if macros:
        check_keep_outs(settings, db, block, macros)
        check_pins(block, macros)
    check_layers(settings, block)
    check_grid(settings, block)
    check_clearance(block)
    check_scan(block)
    check_spares(db, block, args.spares)

    if misses:
        stop("FAIL, %d misses" % len(misses), 1)
    stop("PASS", 0)


main()
