# Nets whose global-route guides cross the middle macro row, by gap.
# Usage: openroad -python -no_init scripts/crossing_nets.py --odb build/flow/groute.odb
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

macros = {}
for inst in block.getInsts():
    name = inst.getName()
    if inst.getMaster().isBlock() and name.startswith("u_mem_") and name.endswith(".u_sram"):
        macros[name[len("u_mem_"):-len(".u_sram")]] = inst.getBBox()
if sorted(macros) != ["h0", "h1", "l0", "l1", "p0", "p1", "w"]:
    sys.exit(f"expected the seven macros, found {sorted(macros)}")

# Middle row: L0 and L1 on the west, the channel, W, and the east gap
core = block.getCoreArea()
middle = (macros["l0"].yMin() + macros["l0"].yMax()) // 2
gaps = {
    "west of L0": (core.xMin(), macros["l0"].xMin()),
    "between L0 and L1": (macros["l0"].xMax(), macros["l1"].xMin()),
    "channel between L1 and W": (macros["l1"].xMax(), macros["w"].xMin()),
    "east gap": (macros["w"].xMax(), core.xMax()),
}

crossings = {gap: set() for gap in gaps}
unrouted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = net.getGuides()
    if not guides:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted += 1
        continue
    for guide in guides:
        box = guide.getBox()
        if not box.yMin() <= middle <= box.yMax():
            continue
        center = (box.xMin() + box.xMax()) // 2
        for gap, (left, right) in gaps.items():
            if left <= center <= right:
                crossings[gap].add(net.getName())
if unrouted:
    sys.exit(f"{unrouted} nets have no global-route guides")

print(f"Middle row at y = {middle / dbu:.1f} um")
print(f"{'gap':<26} {'width um':>9} {'nets':>6}")
for gap, (left, right) in gaps.items():
    print(f"{gap:<26} {(right - left) / dbu:>9.1f} {len(crossings[gap]):>6}")
groups = {}
for gap in gaps:
    for name in crossings[gap]:
        prefix = name.split(".")[0].split("[")[0] if "." in name else "top level"
        groups.setdefault(gap, {}).setdefault(prefix, 0)
        groups[gap][prefix] += 1
for gap, prefixes in groups.items():
    listed = ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items(), key=lambda item: -item[1])[:8])
    print(f"{gap}: {listed}")
