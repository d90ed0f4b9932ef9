import argparse
import sys

import klayout.db as db

# kit layer numbers of the metal and via masks, drawing, pin and fill datatypes alike
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
    49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2",
}

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--output", required=True)
parser.add_argument("--allowed", default="Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4",
                    help="masks that may differ")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
allowed = arguments.allowed.split()

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
before, after = layouts
if before.dbu != after.dbu:
    sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
tops = [layout.top_cell().name for layout in layouts]
if tops[0] != tops[1]:
    sys.exit(f"top cells differ: {tops[0]} and {tops[1]}")

keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

# Each layer is compared hierarchically, so cells that both files share are compared once.
store = db.DeepShapeStore()
store.threads = arguments.threads
rows = []
bad = []
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * before.dbu * before.dbu
    name = NAMES.get(layer, "other")
    if count:
        rows.append((f"{layer}/{datatype}", name, count, area))
        if name not in allowed:
            bad.append(f"{layer}/{datatype} ({name})")
    else:
        rows.append((f"{layer}/{datatype}", name, 0, 0.0))

with open(arguments.output, "w") as report:
    report.write(f"# written by scripts/mask_list.py: {arguments.before} against {arguments.after}\n")
    report.write(f"# masks allowed to differ: {' '.join(allowed)}\n")
    report.write("# shapes are compared, text labels are not, since they make no mask\n")
    report.write(f"{'layer':<9} {'mask':<10} {'xor polygons':>12} {'xor area um2':>14}  verdict\n")
    for key, name, count, area in rows:
        verdict = "same" if not count else ("differs" if name in allowed else "DIFFERS, not allowed")
        report.write(f"{key:<9} {name:<10} {count:>12} {area:>14.3f}  {verdict}\n")
    changed = sorted({name for _, name, count, _ in rows if count})
    report.write(f"masks that differ: {' '.join(changed) if changed else 'none'}\n")

print(open(arguments.output).read())
if bad:
    sys.exit("layers outside the allowed masks differ: " + " ".join(bad))
