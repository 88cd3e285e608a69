"""Placement picture: the register-file region, its cells, and the capture and crossing registers.

Usage (under openroad -python): region_picture.py --odb PLACED.odb --out PICTURE.png [--region X0 Y0 X1 Y1]
The cells are drawn by KLayout's Python module, in a python3 process of its own.
"""
import argparse
import re
import subprocess
import sys
import tempfile

import odb

GROUPS = [
    ("register_file", r"^u_register_file\.", "#e04040"),
    ("columns", r"^gen_column", "#40a0ff"),
    ("weight_register", r"^u_scheduler\.(weight\\?\[|u_weight_gate)", "#ffff40"),
    ("capture_registers", r"^u_mem_\w+\.(read_data|u_capture_gate)", "#40ff40"),
    ("crossing_register", r"^u_bist\.north_crossing", "#ff40ff"),
    ("other_cells", r"", "#4a4a60"),
]

RENDER = r'''
import sys
import pya

boxes, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {}
with open(boxes) as handle:
    for line in handle:
        kind, color, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            layers[kind] = (len(layers) + 1, color)
            layout.layer(layers[kind][0], 0)
        top.shapes(layout.layer(layers[kind][0], 0)).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, color) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if kind == "macro" else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(out, width, int(width * 0.72))
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", nargs=4, type=float)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = 1000.0 / block.getDbUnitsPerMicron()
    counts = {name: 0 for name, _, _ in GROUPS}
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as boxes:
        die = block.getDieArea()
        boxes.write("die #181818 %d %d %d %d\n" % (die.xMin() * scale, die.yMin() * scale, die.xMax() * scale, die.yMax() * scale))
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            coords = (box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)
            if master.isBlock():
                boxes.write("macro #909090 %d %d %d %d\n" % coords)
                continue
            if master.getName().startswith("sg13g2_fill"):
                continue
            for name, pattern, color in GROUPS:
                if re.match(pattern, inst.getName()):
                    counts[name] += 1
                    boxes.write("%s %s %d %d %d %d\n" % (name, color, *coords))
                    break
        if args.region:
            x0, y0, x1, y1 = (value * 1000 for value in args.region)
            for edge in ((x0, y0, x1, y0 + 3000), (x0, y1 - 3000, x1, y1), (x0, y0, x0 + 3000, y1), (x1 - 3000, y0, x1, y1)):
                boxes.write("region #ffffff %d %d %d %d\n" % edge)
    for name, count in counts.items():
        print(f"{name}: {count} cells")

    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(RENDER)
    result = subprocess.run(["python3", script.name, boxes.name, args.out, str(args.width)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"rendering failed: {result.stderr.strip()}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
