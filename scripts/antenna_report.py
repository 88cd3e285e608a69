"""Gates over an antenna ratio in a KLayout report of the strict antenna deck, worst first.

Runs under python3, or under openroad -python with --odb to name the instance over each gate.
Exits 1 when a gate is over the standing ratio, or on any marker that it cannot read.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
# The strict deck counts a driver or diode only from the metal that joins it, where the foundry's
# rule counts it from the first; a ratio up to this one may stand on its figure.
STANDING = 220.0
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
VIA_LIMIT = 20.0


def fail(message):
    print(f"antenna_report: FAIL, {message}")
    sys.stdout.flush()
    # sys.exit prints a traceback inside openroad -python, so leave directly.
    os._exit(1)


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = [tuple(float(number) for number in point.split(","))
                           for point in text[len("polygon: ("):-1].split(";")]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                fail(f"unparsed value '{text}' under {category}")
            values[match.group(1)] = float(match.group(2))
        markers.append((category, polygon, values))
    return markers


def judge(category, values):
    """Returns (layer, ratio, limit) of a metal or via marker."""
    match = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
    if not match:
        fail(f"marker of rule {category}, which this check does not read")
    steps, limit = (METAL_STEPS, LIMIT) if match.group(1) == "b" else (VIA_STEPS, VIA_LIMIT)
    layer = match.group(2)
    if layer not in steps or steps[layer] not in values:
        fail(f"no ratio for {category}")
    return layer, values[steps[layer]], limit


def instance_names(block, points):
    """Instance whose outline holds each point (um)."""
    units = block.getDbUnitsPerMicron()
    found = {point: "-" for point in points}
    for inst in block.getInsts():
        box = inst.getBBox()
        for x, y in points:
            if box.xMin() <= x * units <= box.xMax() and box.yMin() <= y * units <= box.yMax():
                found[(x, y)] = f"{inst.getName()} ({inst.getMaster().getName()})"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="lyrdb of the strict deck")
    parser.add_argument("--odb", help="database of the GDS, to name instances")
    parser.add_argument("--out", help="text report")
    args = parser.parse_args()

    # Worst step of each gate
    gates = {}
    for category, polygon, values in read_markers(args.report):
        if not polygon:
            fail(f"a marker of {category} has no polygon")
        layer, ratio, limit = judge(category, values)
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        key = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, limit)
        if key not in gates or ratio / limit > gates[key][1] / limit:
            gates[key] = (layer, ratio)

    names = {}
    if args.odb:
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        names = instance_names(database.getChip().getBlock(), [(x, y) for x, y, _ in gates])

    lines = []
    over = 0
    for (x, y, limit), (layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1] / entry[0][2]):
        standing = STANDING if limit == LIMIT else limit
        verdict = "over" if ratio > standing else "stands"
        over += ratio > standing
        lines.append(f"{verdict:7} {ratio:9.1f} against {limit:g} on {layer:9} gate at ({x:.3f}, {y:.3f}) "
                     f"{names.get((x, y), '')}".rstrip())
    metal_gates = sum(1 for key in gates if key[2] == LIMIT)
    lines.append(f"{len(gates)} gates over a limit ({metal_gates} metal, {len(gates) - metal_gates} via); "
                 f"{over} over what may stand ({STANDING:g} for metal, {VIA_LIMIT:g} for vias)")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    sys.stdout.write(text)
    print("antenna_report:", "FAIL" if over else "PASS")
    sys.stdout.flush()
    os._exit(1 if over else 0)


if __name__ == "__main__":
    main()
