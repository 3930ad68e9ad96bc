import sys
import xml.etree.ElementTree as ElementTree

# RULES
# Ant.b on metal: the ratio of the cumulative metal area to the gate area, 200 at most. A ratio up to
# 220 is listed as standing and does not fail. Every other rule fails on any item.
METAL_LIMIT = 200.0
METAL_STANDING = 220.0
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

root = ElementTree.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.find("categories").findall("category")]
if not any(name.startswith("Ant.b_") for name in categories):
    print("ANTENNA FAIL: the report holds no Ant.b category")
    sys.exit(1)

failing = []
standing = []
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    values = {}
    polygon = ""
    for value in item.find("values").iter("value"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text.split(":", 1)[1].strip()
        elif text.startswith("[#"):
            name, number = text[2:].split("]", 1)
            values[name] = float(number.split(":", 1)[1])
    entry = (category, polygon, values)
    if category.startswith("Ant.b_"):
        layer = category[len("Ant.b_"):]
        if SUMS[layer] not in values:
            print(f"ANTENNA FAIL: {category} item at {polygon} has no ratio {SUMS[layer]}")
            sys.exit(1)
        ratio = values[SUMS[layer]]
        entry = (category, polygon, ratio)
        (standing if ratio <= METAL_STANDING else failing).append(entry)
    else:
        failing.append((category, polygon, None))


def show(title, entries):
    # one line a gate, at the lowest layer over the rule
    gates = {}
    for category, polygon, ratio in entries:
        gates.setdefault(polygon, (category, ratio))
    print(f"{title}: {len(gates)} gates")
    for polygon, (category, ratio) in sorted(gates.items(), key=lambda g: -(g[1][1] or 0)):
        figure = f"{ratio:9.1f}" if ratio is not None else "         "
        print(f"  {category:18s} {figure}  gate {polygon}")
    return len(gates)


show(f"standing, Ant.b ratio over {METAL_LIMIT:.0f} up to {METAL_STANDING:.0f}", standing)
failing_gates = show("failing", failing)
standing_gates = len({polygon for _, polygon, _ in standing} - {polygon for _, polygon, _ in failing})
if failing:
    print(f"ANTENNA FAIL: {failing_gates} gates over their rule")
    sys.exit(1)
print(f"ANTENNA PASS: no gate over its rule; {standing_gates} gates stand between {METAL_LIMIT:.0f} and {METAL_STANDING:.0f}")
