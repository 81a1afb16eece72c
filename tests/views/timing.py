#!/usr/bin/env python3
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
VIEWS = os.environ.get("VIEWS", "build/views")
FINAL = os.environ.get("FINAL", "build/flow/results/ihp-sg13g2/fbc/eco")
REPORT = os.environ.get("SIGNOFF_REPORT", "build/signoff/fbc/report.json")
RECORD = "runs/signoff.csv"
OUT = os.environ.get("OUT", "build/check_views/timing")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
NETLISTS = ("fbc.v", "fbc_without_fill.v")
TIMEOUT = 1800

# A slack may differ from the signed one by 1% of it, and by 0.5 ps where that is more.
RELATIVE = 0.01
FLOOR = 0.0005


def fail(text):
    print(f"VIEWS_TIMING FAIL: {text}")
    sys.exit(1)


def signed_figures():
    if os.path.isfile(REPORT):
        report = json.load(open(REPORT))
        inputs = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("/6_final.odb")]
        with open(f"{FINAL}/6_final.odb", "rb") as database:
            layout = hashlib.file_digest(database, "sha256").hexdigest()
        if inputs != [layout]:
            fail(f"{REPORT} was not made from {FINAL}/6_final.odb")
        figures = report.get("figures", {})
        signed = {}
        for mode in MODES:
            for corner, name in CORNERS.items():
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        fail(f"{REPORT} has no {key}")
                    signed[(mode, corner, check)] = float(figures[key])
        return REPORT, signed
    if not os.path.isfile(RECORD):
        fail(f"neither {REPORT} nor {RECORD} is there")
    rows = {row["figure"]: row["value"] for row in csv.DictReader(open(RECORD)) if row["name"] == "fbc"}
    if "setup_slack_ns" not in rows or "hold_slack_ns" not in rows:
        fail(f"{RECORD} has no setup_slack_ns or hold_slack_ns")
    print(f"note: {REPORT} is not there, so only the worst over all modes and corners is compared, "
          f"from {RECORD}, whose layout can't be confirmed")
    return RECORD, {("*", "*", "setup"): float(rows["setup_slack_ns"]), ("*", "*", "hold"): float(rows["hold_slack_ns"])}


def session(job):
    netlist, mode, corner = job
    log = f"{OUT}/{netlist.removesuffix('.v')}_{mode}_{corner}.log"
    environment = dict(os.environ, VIEWS=VIEWS, NETLIST=netlist, MODE=mode, CORNER=corner)
    command = ["timeout", str(TIMEOUT), "sta", "-exit", "-no_splash", "-threads", "1", "tests/views/timing.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^(Error|Warning)", text, re.M):
        fail(f"sta stopped or warned on {netlist} in {mode} at {corner} (exit {status}), see {log}")
    found = dict(re.findall(r"^slack (setup|hold) (-?[0-9.]+)$", text, re.M))
    if set(found) != {"setup", "hold"}:
        fail(f"no worst slack in {log}")
    unannotated = re.search(r"^unannotated (\d+)$", text, re.M)
    if not unannotated:
        fail(f"no parasitics count in {log}")
    if unannotated.group(1) != "0":
        fail(f"{unannotated.group(1)} driven nets have no parasitics in fbc_{corner}.spef, see {log}")
    return job, {check: float(value) for check, value in found.items()}


# VIEWS
for path in [f"{VIEWS}/{name}" for name in NETLISTS] + [f"{VIEWS}/fbc_{mode}.sdc" for mode in MODES] + \
        [f"{VIEWS}/fbc_{corner}.spef" for corner in CORNERS]:
    if not os.path.isfile(path):
        fail(f"no {path}")
for mode in MODES:
    text = open(f"{VIEWS}/fbc_{mode}.sdc").read()
    if re.search(r"^\s*(source|include)\b|/opt/|\$::env|\bMODE\b", text, re.M):
        fail(f"fbc_{mode}.sdc still reads a file or a variable of this machine")
os.makedirs(OUT, exist_ok=True)
source, signed = signed_figures()

# TIMING OF THE VIEWS
jobs = [(netlist, mode, corner) for netlist in NETLISTS for mode in MODES for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
    results = dict(pool.map(session, jobs))

# COMPARISON
misses = 0
print(f"signed figures from {source}; tolerance 1% of the signed slack, at least 0.5 ps")
print("netlist             mode   corner  check  signed     views      difference")
for (mode, corner, check), expected in sorted(signed.items()):
    for netlist in NETLISTS:
        if mode == "*":
            seen = min(results[(netlist, m, c)][check] for m in MODES for c in CORNERS)
        else:
            seen = results[(netlist, mode, corner)][check]
        difference = seen - expected
        bad = abs(difference) > max(RELATIVE * abs(expected), FLOOR)
        misses += bad
        print(f"{netlist:19} {mode:6} {corner:7} {check:6} {expected:9.6f}  {seen:9.6f}  "
              f"{difference * 1000:+8.3f} ps{'  MISS' if bad else ''}")

if misses:
    fail(f"{misses} figures are off the signed ones")
print("VIEWS_TIMING PASS")
