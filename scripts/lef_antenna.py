# Usage: openroad -exit -no_splash -python scripts/lef_antenna.py ODB LEF
# Adds to each pin of the abstract the gate and diffusion areas that its net reaches inside the block.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# AREAS BY PORT
areas = {}
for bterm in block.getBTerms():
    gate = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model and iterm.isInputSignal():
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    areas[bterm.getName()] = (gate, diffusion)

# PINS OF THE ABSTRACT
lines = open(sys.argv[2]).read().split("\n")
written = []
pin = None
for line in lines:
    written.append(line)
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    elif pin is not None and re.match(r"\s*DIRECTION ", line):
        if pin not in areas:
            sys.exit(f"lef_antenna: pin {pin} has no port in the database")
        gate, diffusion = areas.pop(pin)
        if gate > 0.0:
            written.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0.0:
            written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        pin = None
supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
left = sorted(set(areas) - supplies)
if left:
    sys.exit(f"lef_antenna: {len(left)} ports without a pin in the abstract: {left[:5]}")
open(sys.argv[2], "w").write("\n".join(written))
count = sum(1 for line in written if "ANTENNA" in line)
print(f"lef_antenna: {count} antenna areas written")
