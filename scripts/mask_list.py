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
parser.add_argument("--enclosures", default="Metal1",
                    help="masks that may differ only at the enclosures of changed cuts of the via above them")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
allowed = arguments.allowed.split()
enclosures = arguments.enclosures.split()
VIA_ABOVE = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
NUMBERS = {name: number for number, name in NAMES.items()}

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


def changed(layer, datatype):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    return regions[0] ^ regions[1]


# A metal named in enclosures may differ only where it touches a changed cut of the via above, within
# 0.3 um: the enclosure that a new cut needs on a cell pin, or that a removed cut leaves behind.
rows = []
bad = []
for layer, datatype in keys:
    difference = changed(layer, datatype)
    count = difference.count()
    area = difference.area() * before.dbu * before.dbu
    name = NAMES.get(layer, "other")
    verdict = "same"
    if count:
        verdict = "differs"
        if name in enclosures and name not in allowed:
            cuts = changed(NUMBERS[VIA_ABOVE[name]], 0).sized(int(round(0.3 / before.dbu)))
            stray = difference.not_interacting(cuts).count()
            verdict = f"differs at {count - stray} cut enclosures" + (f", {stray} elsewhere" if stray else "")
            if stray:
                bad.append(f"{layer}/{datatype} ({name}) away from the cuts")
        elif name not in allowed:
            verdict = "DIFFERS, not allowed"
            bad.append(f"{layer}/{datatype} ({name})")
    rows.append((f"{layer}/{datatype}", name, count, area, verdict))

with open(arguments.output, "w") as report:
    report.write(f"# written by scripts/mask_list.py: {arguments.before} against {arguments.after}\n")
    report.write(f"# masks allowed to differ: {' '.join(allowed)}, and {' '.join(enclosures)} at changed cut enclosures\n")
    report.write("# shapes are compared, text labels are not, since they make no mask\n")
    report.write(f"{'layer':<9} {'mask':<10} {'xor polygons':>12} {'xor area um2':>14}  verdict\n")
    for key, name, count, area, verdict in rows:
        report.write(f"{key:<9} {name:<10} {count:>12} {area:>14.3f}  {verdict}\n")
    masks = sorted({name for _, name, count, _, _ in rows if count})
    report.write(f"masks that differ: {' '.join(masks) if masks else 'none'}\n")

print(open(arguments.output).read())
if bad:
    sys.exit("layers outside the allowed masks differ: " + " ".join(bad))
