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

# repair_timing -hold names the cells that it inserts hold1, hold2 and so on
HOLD_REPAIR = r"^hold\d+$"
SCAN_FLOP = r"^sg13g2_sdf"
LINK_CELL = r"^sg13g2_(buf|dlygate)"


def scan_links(path, block):
    """Buffers and delay cells from each flip-flop's Q, or a scan_in port, to the next SCD pin."""
    flops = [inst for inst in block.getInsts() if re.match(SCAN_FLOP, inst.getMaster().getName())]
    if not flops:
        return None
    links = {}
    for flop in flops:
        net = flop.findITerm("SCD").getNet()
        for _ in range(1000):
            where = f"{path}: scan link into {flop.getName()}/SCD"
            if net is None:
                sys.exit(f"{where} is open")
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if len(drivers) + len(ports) != 1:
                sys.exit(f"{where}: net {net.getName()} has {len(drivers) + len(ports)} drivers")
            if ports:
                if not ports[0].getName().startswith("scan_in"):
                    sys.exit(f"{where} starts at input {ports[0].getName()}")
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if re.match(SCAN_FLOP, master) and drivers[0].getMTerm().getName() in ("Q", "Q_N"):
                break
            if not re.match(LINK_CELL, master):
                sys.exit(f"{where} passes {inst.getName()}/{drivers[0].getMTerm().getName()} ({master})")
            links[inst.getName()] = master
            net = inst.findITerm("A").getNet()
        else:
            sys.exit(f"{where} does not end")
    return links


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
    hold_buffers = [0, 0.0]
    links = scan_links(path, block)
    link_buffers = [0, 0.0] if links is not None else None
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
        if re.match(HOLD_REPAIR, inst.getName()):
            hold_buffers[0] += 1
            hold_buffers[1] += area
        if links is not None and inst.getName() in links:
            link_buffers[0] += 1
            link_buffers[1] += area
    placed = sum(count for kind, (count, _) in counts.items() if kind != "fill")
    area = sum(area for kind, (_, area) in counts.items() if kind != "fill")
    columns.append((path.split("/")[-1].removesuffix(".odb"), counts,
                    {"on clock nets": clock_buffers, "hold repair": hold_buffers, "on scan links": link_buffers},
                    placed, area))

width = max(len(column[0]) for column in columns) + 2
print(f"{'kind':<16}" + "".join(f"{column[0]:>{width + 8}}" for column in columns))
for kind, _ in KINDS:
    print(f"{kind:<16}" + "".join(f"{column[1][kind][0]:>{width}}{column[1][kind][1]:>8.0f}" for column in columns))
for row in ("on clock nets", "hold repair", "on scan links"):
    print(f"{'  ' + row:<16}" + "".join(f"{column[2][row][0]:>{width}}{column[2][row][1]:>8.0f}"
                                       if column[2][row] is not None else f"{'-':>{width}}{'':>8}"
                                       for column in columns))
print(f"{'placed cells':<16}" + "".join(f"{column[3]:>{width}}{column[4]:>8.0f}" for column in columns))
