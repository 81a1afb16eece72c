# Usage: openroad -exit -no_splash -python tests/views/antenna.py, with FINAL and VIEWS in the environment.
# Holds the gate and diffusion areas on the abstract's pins to the cells that each port's net reaches.
import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(os.environ["FINAL"], "6_final.odb"))
block = database.getChip().getBlock()
lef = open(os.path.join(os.environ["VIEWS"], "fbc.lef")).read()

# PINS IN THE ABSTRACT
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    gate = re.search(r"ANTENNAGATEAREA ([0-9.]+)", body)
    diffusion = re.search(r"ANTENNADIFFAREA ([0-9.]+)", body)
    pins[name] = (float(gate.group(1)) if gate else 0.0, float(diffusion.group(1)) if diffusion else 0.0)

# PORTS IN THE DATABASE
misses = []
checked = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name not in pins:
        misses.append(f"{name} has no pin in the abstract")
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if iterm.isInputSignal() and model:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    if bterm.getIoType() == "INPUT" and gate == 0.0:
        misses.append(f"{name} reaches no gate")
    if abs(pins[name][0] - gate) > 1e-3 or abs(pins[name][1] - diffusion) > 1e-3:
        misses.append(f"{name}: abstract gate {pins[name][0]} diffusion {pins[name][1]}, "
                      f"database gate {gate:.4f} diffusion {diffusion:.4f}")
    checked += 1

for miss in misses[:20]:
    print("miss:", miss)
if misses or checked == 0:
    print(f"VIEWS_ANTENNA FAIL: {len(misses)} differences in {checked} ports")
    sys.exit(1)
print(f"{checked} ports hold their areas")
print("VIEWS_ANTENNA PASS")
