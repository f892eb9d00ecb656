"""Per GDS layer, the shapes that differ between two layouts of one design: XOR area and polygon count."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = db.DeepShapeStore()
store.threads = args.threads
rows = []
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            continue
        regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    rows.append((layer, datatype, difference.count(), area))

with open(args.out, "w") as stream:
    stream.write("layer\tdatatype\tdiffering_polygons\txor_area_um2\n")
    for layer, datatype, count, area in rows:
        stream.write(f"{layer}\t{datatype}\t{count}\t{area:.4f}\n")
changed = [row for row in rows if row[2]]
print(f"gds_layer_diff: {len(rows)} layers, {len(changed)} with differing shapes")
for layer, datatype, count, area in changed:
    print(f"  {layer}/{datatype}: {count} polygons, {area:.3f} um2")
