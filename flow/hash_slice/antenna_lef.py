import argparse
import os
import sys
import tempfile

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/hash_slice/6_final.odb")
parser.add_argument("--abstract", default="build/hash_slice/views/hash_slice.lef")
parser.add_argument("--output", default="build/hash_slice/views/hash_slice_antenna.lef")
parser.add_argument("--report", default="build/hash_slice/reports/antenna_lef.rpt")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
top_name = block.getName()
tech = db.getTech()

# owner of the block pin's shapes, apart from the cell pins' ids
PIN = -1


# pin antenna figures of the kit's cells and banks
# Both take the largest of a pin's per-layer entries, as the router's antenna checker does.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, layer in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, layer in mterm.getDiffArea()), default=0.0)


# The router's patches (RECT in a DEF route) are not handed out by the wire iterator, so they are read from a DEF
# that the database writes of itself.
def router_patches(names):
    patches = {}
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "wires.def")
        odb.write_def(block, path)
        with open(path) as stream:
            words = stream.read().split()
    start = words.index("NETS")
    net = None
    index = start
    while words[index:index + 2] != ["END", "NETS"]:
        word = words[index]
        if word == "-" and words[index - 1] == ";":
            net = words[index + 1].replace("\\", "")
            layer = None
            index += 2
            continue
        if net in names:
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tech.findLayer(words[index + 1])
                index += 2
                continue
            if word == "(" and layer is not None and words[index - 1] != "RECT":
                x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                point = (x, y)
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                rect = (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                patches.setdefault(net, []).append((layer, rect, None))
        index += 1
    return patches


# Shapes of a net, each with its layer and owner: wires, via cuts and enclosures, cell pins and the block pin.
# Owners are ids, because the database hands out a new proxy object on every call.
def net_shapes(net, bterm):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                        shapes.append((box.getTechLayer(), rect, None))
                else:
                    box = shape.getBox()
                    shapes.append((shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None))
    shapes += patches.get(net.getName(), [])
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.append((layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), iterm.getId()))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), PIN))
    return shapes


# pairs of shapes that touch on one layer, or a cut and a metal above or below it, or parts of one pin
def connections(shapes):
    numbers = [layer.getNumber() for layer, rect, owner in shapes]
    cuts = [layer.getType() == "CUT" for layer, rect, owner in shapes]
    pairs = []
    for first, (layer, rect, owner) in enumerate(shapes):
        for second in range(first + 1, len(shapes)):
            other_layer, other_rect, other_owner = shapes[second]
            step = abs(numbers[first] - numbers[second])
            if owner is not None and owner == other_owner:
                pairs.append((first, second))
            elif (step == 0 or (step == 1 and (cuts[first] or cuts[second]))) \
                    and rect[0] <= other_rect[2] and other_rect[0] <= rect[2] \
                    and rect[1] <= other_rect[3] and other_rect[1] <= rect[3]:
                pairs.append((first, second))
    return pairs


# Shapes that reach the block pin over layers up to and including one layer. A layer's etch sees only what the
# layers below it and the layer itself already join, so the top's wire on that layer charges exactly these gates
# and is relieved by exactly this diffusion.
def reached(shapes, pairs, limit):
    parent = {index: index for index, (layer, rect, owner) in enumerate(shapes) if layer.getNumber() <= limit}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, second in pairs:
        if first in parent and second in parent:
            parent[find(first)] = find(second)

    roots = {find(index) for index in parent if shapes[index][2] == PIN}
    return [shapes[index] for index in parent if find(index) in roots]


# area of a union of rectangles, in square microns
def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area / (dbu * dbu)


# figures of one pin, for each layer from the pin's own up to the highest that the net inside uses
def pin_figures(bterm):
    net = bterm.getNet()
    if net.getWire() is None and len(net.getITerms()) > 0:
        sys.exit(f"{top_name} pin {bterm.getName()}: net {net.getName()} has cells but no routed wire")
    shapes = net_shapes(net, bterm)
    pairs = connections(shapes)
    masters = {iterm.getId(): iterm.getMTerm() for iterm in net.getITerms()}
    pin_layer = min((layer for layer, rect, owner in shapes if owner == PIN), key=lambda layer: layer.getNumber())
    highest = max(layer.getNumber() for layer, rect, owner in shapes)

    figures = {"layers": [], "metal": [], "cut": [], "gate": [], "diff": []}
    layer = pin_layer
    while layer is not None and layer.getNumber() <= highest:
        name = layer.getName()
        figures["layers"].append(name)
        part = reached(shapes, pairs, layer.getNumber())
        on_layer = [rect for shape_layer, rect, owner in part if shape_layer.getNumber() == layer.getNumber()]
        if layer.getType() == "CUT":
            cuts = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in on_layer) / (dbu * dbu)
            figures["cut"].append((name, cuts))
        elif layer.getType() == "ROUTING":
            # the pin's own shape stands in the abstract, where the top's checker counts it
            own = [rect for shape_layer, rect, owner in shapes
                   if owner == PIN and shape_layer.getNumber() == layer.getNumber()]
            metal = union_area(on_layer + own) - union_area(own)
            figures["metal"].append((name, metal))
            cells = {owner for shape_layer, rect, owner in part if owner is not None and owner != PIN}
            figures["gate"].append((name, sum(gate_area(masters[cell]) for cell in cells)))
            figures["diff"].append((name, sum(diff_area(masters[cell]) for cell in cells)))
        layer = layer.getUpperLayer()

    # every cell pin on the net must be found on its wires, or the figures would leave out a gate or a driver
    joined = {owner for shape_layer, rect, owner in reached(shapes, pairs, highest)}
    apart = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.getId() not in joined]
    if apart:
        sys.exit(f"{top_name} pin {bterm.getName()}: no wire found to {' '.join(apart[:5])}")
    return figures


# LEF lines of one pin, layer by layer. Note that OpenROAD's antenna checker reads only the gate and diffusion
# areas of a block pin, the largest of their per-layer values, and none of the partial areas.
def lef_lines(figures):
    lines = []
    for keyword, key, indent in (("ANTENNAPARTIALMETALAREA", "metal", 4), ("ANTENNAPARTIALCUTAREA", "cut", 4),
                                 ("ANTENNADIFFAREA", "diff", 4), ("ANTENNAGATEAREA", "gate", 6)):
        entries = [(name, value) for name, value in figures[key] if value >= 0.00005]
        if key == "gate" and entries:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines += [f"{' ' * indent}{keyword} {value:.4f} LAYER {name} ;" for name, value in entries]
    return lines


# figures of every signal pin of the routed block
signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
patches = router_patches({bterm.getNet().getName() for bterm in signal_pins if bterm.getNet() is not None})
pins = {}
for bterm in signal_pins:
    if bterm.getNet() is None or not list(bterm.getBPins()):
        sys.exit(f"{top_name} pin {bterm.getName()}: no net or no pin shape in {args.database}")
    pins[bterm.getName()] = (bterm.getIoType(), pin_figures(bterm))

# The abstract is copied line by line and each signal pin gets its lines after USE, where the kit's cells carry
# theirs. Geometry stays exactly as in the plain abstract, which the top was placed and routed against.
with open(args.abstract) as stream:
    abstract = stream.read().splitlines()
annotated = []
macro = None
pin = None
seen = set()
for line in abstract:
    annotated.append(line)
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["PIN"] and macro == top_name:
        pin = words[1]
    elif words[:1] == ["USE"] and pin is not None:
        if words[1] in ("POWER", "GROUND"):
            pin = None
            continue
        if pin not in pins:
            sys.exit(f"{args.abstract}: pin {pin} is not a signal pin of {args.database}")
        if pin in seen:
            sys.exit(f"{args.abstract}: pin {pin} appears twice")
        annotated += lef_lines(pins[pin][1])
        seen.add(pin)
        pin = None
missing = sorted(set(pins) - seen)
if macro is None or missing:
    sys.exit(f"{args.abstract}: no macro, or pins without a USE line: {' '.join(missing[:10])}")

with open(args.output, "w") as stream:
    stream.write("\n".join(annotated) + "\n")

# the written view read back by the same LEF reader as the top's check, with the figures that its check takes
library = odb.read_lef(db, args.output)
master = library.findMaster(top_name) if library is not None else None
if master is None:
    sys.exit(f"{args.output}: no macro {top_name} read back")
for name, (direction, figures) in pins.items():
    mterm = master.findMTerm(name)
    for key, value in (("gate", gate_area(mterm)), ("diff", diff_area(mterm))):
        written = max((round(area, 4) for layer, area in figures[key]), default=0.0)
        if abs(value - written) > 0.00005:
            sys.exit(f"{args.output}: pin {name} reads back {key} area {value}, {written} written")

# one row a pin and layer, and a last line with the pins that reach neither a gate nor a diffusion
bare = []
with open(args.report, "w") as stream:
    stream.write("pin direction layer metal_um2 cut_um2 gate_um2 diff_um2\n")
    for name in sorted(pins):
        direction, figures = pins[name]
        values = {key: dict(figures[key]) for key in ("metal", "cut", "gate", "diff")}
        for layer in figures["layers"]:
            row = " ".join(f"{values[key].get(layer, 0.0):.4f}" for key in ("metal", "cut", "gate", "diff"))
            stream.write(f"{name} {direction} {layer} {row}\n")
        if not any(values["gate"].values()) and not any(values["diff"].values()):
            bare.append(name)
    stream.write(f"pins {len(pins)}, reaching neither a gate nor a diffusion {len(bare)}: {' '.join(bare)}\n")
print(f"{args.output}: {len(seen)} pins annotated, {len(bare)} reach neither a gate nor a diffusion")
