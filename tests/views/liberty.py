#!/usr/bin/env python3
import concurrent.futures
import os
import re
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
VIEWS = os.environ.get("VIEWS", "build/views")
OUT = os.environ.get("OUT", "build/check_views/liberty")
CORNERS = ("slow", "typ", "fast")
TIMEOUT = 1800

# The top drives clk and every input into the model's lumped pin capacitance, where the flat block
# drives the port net's RC, and the model's checks are single numbers at one input slew. On eco-2 that
# left every port within 22 ps, always the same way at a corner, so 25 ps is allowed.
TOLERANCE = 0.025

# INTERFACE
# The budgets of the Barnaul-FBC interface description, counted from the mean clock arrival, with
# every input driven by one sg13g2_buf_4 and every output loaded with 20 fF.
PERIOD = 8.333
UNCERTAINTY = {"max": 0.25, "min": 0.05}
BUDGETS = (
    (r"rx_", 3.3),
    (r"ref_", 4.2),
    (r"out_", 3.75),
    (r"alarm", 4.5),
    (r"scan_|test_mode", 0.3 * PERIOD),
)
# rst_n has a bound instead of a budget, and the model turns it into a setup arc, so it is left out.
UNBUDGETED = ("rst_n", "clk")


def fail(text):
    print(f"VIEWS_LIBERTY FAIL: {text}")
    sys.exit(1)


def budget(port):
    for pattern, value in BUDGETS:
        if re.match(pattern, port):
            return value
    fail(f"port {port} has no budget in this check")


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif ports and re.match(r"\s*(wire|sg13g2_|RM_)", line):
                break
    return ports


def liberty_pins(path):
    pins = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and name:
                pins[name] = match.group(1)
                name = None
    return pins


def bits(ports):
    for name, (direction, width) in ports.items():
        if width is None:
            yield name, direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                yield f"{name}[{index}]", direction


def run(script, corner, log, **settings):
    environment = dict(os.environ, VIEWS=VIEWS, CORNER=corner, **settings)
    command = ["timeout", str(TIMEOUT), "sta", "-exit", "-no_splash", "-threads", "1", script]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^(Error|Warning)", text, re.M):
        fail(f"{script} at {corner} stopped or warned (exit {status}), see {log}")
    return text


def slacks(text, log):
    found = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["port"]:
            if len(fields) != 5:
                fail(f"unreadable line in {log}: {line}")
            found[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[3:5])
    return found


# VIEWS
netlist = f"{VIEWS}/fbc_without_fill.v"
constraints = f"{VIEWS}/fbc_func.sdc"
for path in [netlist, constraints] + [f"{VIEWS}/fbc_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]:
    if not os.path.isfile(path):
        fail(f"no {path}")
os.makedirs(OUT, exist_ok=True)

references = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", open(constraints).read()))
if len(references) != 1:
    fail(f"{constraints} should count every budget from one reference pin, it has {len(references)}")
reference = references.pop()

ports = netlist_ports(netlist)
if "clk" not in ports:
    fail(f"no port list in {netlist}")
for corner in CORNERS:
    pins = liberty_pins(f"{VIEWS}/fbc_{corner}.lib")
    for bit, direction in bits(ports):
        if pins.get(bit) != direction:
            fail(f"fbc_{corner}.lib has {bit} as {pins.get(bit, 'nothing')}, the netlist as {direction}")

# SMALL TOP
top = f"{OUT}/fbc_top.v"
with open(top, "w") as verilog:
    verilog.write(f"module fbc_top ({', '.join(ports)});\n")
    for name, (direction, width) in ports.items():
        verilog.write(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};\n")
    verilog.write("  fbc u_fbc (" + ", ".join(f".{name}({name})" for name in ports) + ");\n")
    verilog.write("endmodule\n")


def top_constraints(corner, arrival):
    lines = [
        f"create_clock -name clk -period {PERIOD} [get_ports clk]",
        f"set_clock_uncertainty -setup {UNCERTAINTY['max']} [get_clocks clk]",
        f"set_clock_uncertainty -hold {UNCERTAINTY['min']} [get_clocks clk]",
        "set_propagated_clock [get_clocks clk]",
        "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]",
        "set_load 0.020 [all_outputs]",
        # The top applies the 5% OCV, which the model's clock-to-output arcs leave out.
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
    ]
    # The flat block counts each budget from the reference register's clock arrival, late for -max
    # and early for -min. The top has no such pin, so that arrival is added to the budget as a number.
    for bit, direction in bits(ports):
        if bit in UNBUDGETED:
            continue
        value = budget(bit)
        if direction == "input":
            lines.append(f"set_input_delay -clock clk -max {value + arrival['max']:.6f} [get_ports {{{bit}}}]")
            lines.append(f"set_input_delay -clock clk -min {arrival['min']:.6f} [get_ports {{{bit}}}]")
        else:
            lines.append(f"set_output_delay -clock clk -max {value - arrival['max']:.6f} [get_ports {{{bit}}}]")
            lines.append(f"set_output_delay -clock clk -min {-arrival['min']:.6f} [get_ports {{{bit}}}]")
    path = f"{OUT}/fbc_top_{corner}.sdc"
    with open(path, "w") as sdc:
        sdc.write("\n".join(lines) + "\n")
    return path


def corner_check(corner):
    log = f"{OUT}/flat_{corner}.log"
    text = run("tests/views/flat.tcl", corner, log, REFERENCE=reference)
    arrival = dict(re.findall(r"^reference (min|max) (\S+)$", text, re.M))
    if set(arrival) != {"min", "max"}:
        fail(f"no clock arrival at {reference} in {log}")
    arrival = {side: float(value) for side, value in arrival.items()}
    flat = slacks(text, log)

    log = f"{OUT}/top_{corner}.log"
    text = run("tests/views/top.tcl", corner, log, TOP=top, SDC=top_constraints(corner, arrival))
    return corner, arrival, flat, slacks(text, log)


# FLAT AND TOP
with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
    results = list(pool.map(corner_check, CORNERS))

# COMPARISON
misses = 0
print(f"tolerance {TOLERANCE * 1000:.0f} ps on each port's setup and hold slack, reference pin {reference}")
print("corner  slacks  worst setup flat/top  worst hold flat/top  largest difference")
for corner, arrival, flat, model in results:
    compared = 0
    largest = (0.0, "-", "-")
    table = [f"port\tflat_setup\ttop_setup\tflat_hold\ttop_hold"]
    for bit, _ in bits(ports):
        if bit in UNBUDGETED:
            continue
        if bit not in flat or bit not in model:
            fail(f"{bit} is missing from the {corner} timing reports")
        table.append("\t".join([bit] + [str(value) for pair in zip(flat[bit], model[bit]) for value in pair]))
        for index, check in enumerate(("setup", "hold")):
            expected, seen = flat[bit][index], model[bit][index]
            if (expected is None) != (seen is None):
                print(f"{corner} {bit} {check}: flat {expected}, top {seen} (an arc is missing or extra)")
                misses += 1
                continue
            if expected is None:
                continue
            compared += 1
            difference = seen - expected
            if abs(difference) > abs(largest[0]):
                largest = (difference, bit, check)
            if abs(difference) > TOLERANCE:
                print(f"{corner} {bit} {check}: flat {expected:.4f}, top {seen:.4f}, difference {difference * 1000:+.1f} ps")
                misses += 1
    with open(f"{OUT}/ports_{corner}.tsv", "w") as output:
        output.write("\n".join(table) + "\n")
    if compared == 0:
        fail(f"no port was timed at {corner}")

    def worst(side, index):
        values = [side[bit][index] for bit in side if bit not in UNBUDGETED and side[bit][index] is not None]
        return min(values)

    print(f"{corner:6}  {compared:6}  {worst(flat, 0):.4f}/{worst(model, 0):.4f}  "
          f"{worst(flat, 1):.4f}/{worst(model, 1):.4f}  "
          f"{largest[0] * 1000:+.1f} ps ({largest[1]} {largest[2]})")

if misses:
    fail(f"{misses} port slacks differ by more than {TOLERANCE * 1000:.0f} ps or have no counterpart")
print("VIEWS_LIBERTY PASS")
