# Cell counts and areas by kind at each saved stage of the flow.
# Usage: openroad -python -no_init scripts/stage_counts.py build/flow/floorplan.odb build/flow/placed.odb ...
import re
import sys

import odb

KINDS = [
    ("flip-flops", r"^sg13g2_s?dfr"),
    ("clock gates", r"^sg13g2_slgcp"),
    ("ties", r"^sg13g2_tie"),
    ("antenna diodes", r"^sg13g2_antenna"),
    ("delay cells", r"^sg13g2_dly"),
    ("buffers", r"^sg13g2_buf"),
    ("inverters", r"^sg13g2_inv"),
    ("fill", r"^sg13g2_(fill|decap)"),
    ("logic", r"^sg13g2_"),
]

if len(sys.argv) < 2:
    sys.exit("usage: stage_counts.py DATABASE...")

columns = []
for path in sys.argv[1:]:
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    counts = {kind: [0, 0.0] for kind, _ in KINDS}
    clock_buffers = [0, 0.0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = master.getName()
        for kind, pattern in KINDS:
            if re.match(pattern, name):
                counts[kind][0] += 1
                counts[kind][1] += area
                break
        else:
            sys.exit(f"{path}: unknown cell {name}")
        clock_net = inst.findITerm("X").getNet() if re.match(r"^sg13g2_buf", name) else None
        if clock_net is not None and clock_net.getSigType() == "CLOCK":
            clock_buffers[0] += 1
            clock_buffers[1] += area
    placed = sum(count for kind, (count, _) in counts.items() if kind != "fill")
    area = sum(area for kind, (_, area) in counts.items() if kind != "fill")
    columns.append((path.split("/")[-1].removesuffix(".odb"), counts, clock_buffers, placed, area))

width = max(len(column[0]) for column in columns) + 2
print(f"{'kind':<16}" + "".join(f"{column[0]:>{width + 8}}" for column in columns))
for kind, _ in KINDS:
    print(f"{kind:<16}" + "".join(f"{column[1][kind][0]:>{width}}{column[1][kind][1]:>8.0f}" for column in columns))
print(f"{'  on clock nets':<16}" + "".join(f"{column[2][0]:>{width}}{column[2][1]:>8.0f}" for column in columns))
print(f"{'placed cells':<16}" + "".join(f"{column[3]:>{width}}{column[4]:>8.0f}" for column in columns))
