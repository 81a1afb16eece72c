#!/usr/bin/env python3
import argparse
import sys


def statements(path, section, required=True):
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            tokens.extend(words)
            if words[-1] == ";":
                yield tokens
                tokens = []
    if not inside:
        if required:
            raise ValueError(f"{path}: no {section} section")
        return
    raise ValueError(f"{path}: {section} does not end")


def lef_widths(path):
    widths = {}
    layer = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, routing = words[1], False
            elif layer is not None and words[:2] == ["END", layer]:
                layer = None
            elif layer is not None and words == ["TYPE", "ROUTING", ";"]:
                routing = True
            elif routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
    if not widths:
        raise ValueError(f"{path}: no routing layer width")
    return widths


def read_def(path, default_widths):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    defaults = {layer: round(width * units) for layer, width in default_widths.items()}

    # WIDTHS
    rules = {}
    for tokens in statements(path, "NONDEFAULTRULES", required=False):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths

    # CELLS AND NETS
    cells = {}
    for tokens in statements(path, "COMPONENTS"):
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed component {' '.join(tokens[:6])}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = tuple(tokens[index + 2:index + 4] + tokens[index + 5:index + 6])
        cells[tokens[1]] = (tokens[2], place)

    nets = {}
    for tokens in statements(path, "NETS"):
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed net {' '.join(tokens[:6])}")
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            owner, pin = tokens[index + 1], tokens[index + 2]
            if tokens[index + 3] != ")":
                raise ValueError(f"{path}: unparsed connection of {name}")
            if owner == "PIN":
                pins.append(("PIN", pin))
            elif owner in cells:
                pins.append((owner, pin) + cells[owner])
            else:
                raise ValueError(f"{path}: net {name} names an unknown cell {owner}")
            index += 4
        rule = None
        wiring = []
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                rule = rules[tokens[index + 2]]
                index += 3
            elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    wiring.append(tokens[index])
                    index += 1
            else:
                index += 1
        nets[name] = (tuple(sorted(pins, key=repr)), resolve_widths(wiring, rule, rules, defaults, name))
    return nets


# Each statement's rule (the net's own, TAPER or TAPERRULE) is replaced by the width that it gives.
# The router writes back a net whose rule only widens the spacing without that rule, and DEF then
# marks its statements TAPER, though every shape stays as it was.
def resolve_widths(wiring, rule, rules, defaults, name):
    resolved = []
    index = 0
    while index < len(wiring):
        token = wiring[index]
        if token not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            resolved.append(token)
            index += 1
            continue
        layer = wiring[index + 1]
        if layer not in defaults:
            raise ValueError(f"net {name}: no width for layer {layer}")
        index += 2
        width = rule.get(layer, defaults[layer]) if rule else defaults[layer]
        if index < len(wiring) and wiring[index] == "TAPER":
            width = defaults[layer]
            index += 1
        elif index < len(wiring) and wiring[index] == "TAPERRULE":
            width = rules[wiring[index + 1]].get(layer, defaults[layer])
            index += 2
        resolved += [token, layer, f"width={width}"]
    return tuple(resolved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", required=True, help="technology LEF with the routing layers' widths")
    parser.add_argument("--edited", help="file with the lines 'net NAME' of an edit that must show")
    args = parser.parse_args()

    widths = lef_widths(args.lef)
    before = read_def(args.before, widths)
    after = read_def(args.after, widths)
    if not before or not after:
        print("WIRES FAIL: a DEF holds no nets")
        return 1

    # A net is edited when its pins or the cells on them (master, place, orientation) differ. Every
    # other net must keep its wiring token for token.
    edited = set()
    rerouted = set()
    for name, (pins, wiring) in after.items():
        if name not in before or before[name][0] != pins:
            edited.add(name)
        if name not in before or before[name][1] != wiring:
            rerouted.add(name)
    removed = set(before) - set(after)

    unexpected = sorted(rerouted - edited)
    open_nets = sorted(name for name in edited if len(after[name][0]) > 1 and not after[name][1])
    missing = []
    if args.edited:
        with open(args.edited) as handle:
            named = [line.split()[1] for line in handle if line.startswith("net ")]
        if not named:
            print(f"WIRES FAIL: {args.edited} names no net")
            return 1
        missing = sorted(name for name in named if name not in edited or name not in rerouted)

    print(f"nets {len(after)}, edited {len(edited)}, removed {len(removed)}, "
          f"wires changed {len(rerouted)}, wires kept {len(after) - len(rerouted)}")
    for name in sorted(rerouted & edited):
        print(f"  rerouted {name}")
    status = 0
    if unexpected:
        print(f"WIRES FAIL: {len(unexpected)} nets changed their wires without an edit: {' '.join(unexpected[:20])}")
        status = 1
    if open_nets:
        print(f"WIRES FAIL: {len(open_nets)} edited nets have no wire: {' '.join(open_nets[:20])}")
        status = 1
    if missing:
        print(f"WIRES FAIL: the edit's nets were not routed again: {' '.join(missing)}")
        status = 1
    if status == 0:
        print("WIRES PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
