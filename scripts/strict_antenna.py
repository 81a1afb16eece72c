# Usage: python3 scripts/strict_antenna.py REPORT.lyrdb
# Lists each gate that the strict antenna deck marks, with its cumulative ratio, and fails above 220.
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

STANDING = 220.0
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit("STRICT_ANTENNA FAIL: %s" % error)
items = root.find("items")
if items is None:
    sys.exit("STRICT_ANTENNA FAIL: the report has no items section")

# MARKED GATES
gates = collections.defaultdict(dict)
misses = []
for item in items:
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    box = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
    found = re.match(r"Ant\.b_(\w+)$", category)
    if not found or found.group(1) not in CUMULATIVE or box is None:
        misses.append("%s marker of a rule without a standing ratio (%s)" % (category, box))
        continue
    tag = CUMULATIVE[found.group(1)]
    ratio = [float(value.split("float:")[1]) for value in values if value.startswith("[#%s]" % tag)]
    if not ratio:
        misses.append("%s marker without its %s value" % (category, tag))
        continue
    points = [float(number) for number in re.findall(r"-?[0-9.]+", box.split(":", 1)[1])]
    place = "%.1f, %.1f" % (min(points[0::2]), min(points[1::2]))
    gates[place][found.group(1)] = max(ratio[0], gates[place].get(found.group(1), 0.0))

# RESULT
worst = 0.0
for place, layers in sorted(gates.items(), key=lambda entry: -max(entry[1].values())):
    ratio = max(layers.values())
    worst = max(worst, ratio)
    print("gate shape at %s um: cumulative ratio %.1f (%s)" % (place, ratio, ", ".join(sorted(layers))))
    if ratio > STANDING:
        misses.append("gate shape at %s um over %.0f" % (place, STANDING))
for miss in misses:
    print("miss:", miss)
print("%d gate shapes marked, worst ratio %.1f, %.0f may stand" % (len(gates), worst, STANDING))
if misses:
    print("STRICT_ANTENNA FAIL")
    sys.exit(1)
print("STRICT_ANTENNA PASS")
