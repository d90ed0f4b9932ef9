import pya

# layer, large box (w, h), small box or None, gap between boxes, keep-out from drawn shapes, blocked over macros
# Sizes and keep-outs follow the kit's own fill scripts, with the metal keep-out raised from 0.42 to 0.5 um for
# margin. On Metal2 to Metal5 the gap is 1.0 um, inside the kit's range from 0.42 um, because its default of
# 2.0 um left the routed slice under the 35% global minimum.
METALS = [
    (8, (3.5, 3.5), (1.0, 1.0), 1.5, 0.5, True),
    (10, (3.5, 3.5), (1.0, 1.0), 1.0, 0.5, True),
    (30, (4.0, 4.0), (1.0, 1.0), 1.0, 0.5, True),
    (50, (4.0, 4.0), (1.0, 1.0), 1.0, 0.5, True),
    (67, (4.0, 4.0), (1.0, 1.0), 1.0, 0.5, False),
    (126, (5.0, 10.0), None, 3.05, 3.1, False),
]

# TopMetal2 is filled only where top_metal2 is set, at the top level. A slice leaves it empty, because the top
# runs its supply straps on it across the slices. The top fills it over the slices too, which draw none, since
# its straps alone (10 um in 60 um) stay under the kit's 25% global minimum.
TOP_METAL2 = 134
if globals().get("top_metal2", "") == "1":
    METALS.append((TOP_METAL2, (5.0, 10.0), None, 3.05, 3.1, False))
ACTIV = 1
GATPOLY = 5
FILL = 22
EDGE = 1.0

# Layers named in dense_layers also get the free area that the boxes leave between the routes, cut into tiles of
# at most 4.4 um by slots of 0.5 um, and kept 0.45 um from drawn metal. The boxes alone left Metal2 and Metal3 of
# the routed slice under 35%, because most of their free area lies in gaps of 1 to 3 um between wires. Parts
# narrower than the kit's 1.0 um fill width are cut away, and any tile that still comes closer than 0.42 um to
# another, where a cut left two parts of one tile, is dropped.
SLOT = 0.5
TILE = 4.4
TILE_KEEPOUT = 0.45
FILL_WIDTH = 1.0
FILL_SPACE = 0.42
dense = [int(layer) for layer in globals().get("dense_layers", "").split()]

# Instances of the cells named in filled_cells bring their own fill, so every layer keeps out of them.
filled = globals().get("filled_cells", "").split()

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def drawn(layer, skip_macros):
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_macros:
            shapes.unselect_cells("RM_IHPSG13_*")
        # the filled blocks are kept out whole, so their own shapes need not be read
        for name in filled:
            shapes.unselect_cells(name)
        region.insert(shapes)
    return region.merged()


def everything(layer):
    region = pya.Region()
    for datatype in (0, 2, FILL):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region.merged()


# boxes on a grid over the free area, kept only where they lie wholly inside it
def grid_boxes(free, size, gap):
    width, height = um(size[0]), um(size[1])
    step_x, step_y = um(size[0] + gap), um(size[1] + gap)
    extent = free.bbox()
    boxes = pya.Region()
    y = extent.bottom
    while y + height <= extent.top:
        x = extent.left
        while x + width <= extent.right:
            boxes.insert(pya.Box(x, y, x + width, y + height))
            x += step_x
        y += step_y
    return boxes.inside(free)


# Two parts of a tile that touch only at a corner merge into one polygon with a zero-width neck, which the kit's
# deck reports as both a fill width and a fill spacing error. Such a polygon is dropped.
def pinched(polygon):
    points = [(point.x, point.y) for point in polygon.each_point_hull()]
    return len(points) != len(set(points))


def tiles(free):
    extent = free.bbox()
    slots = pya.Region()
    x = extent.left
    while x < extent.right:
        slots.insert(pya.Box(x, extent.bottom, x + um(SLOT), extent.top))
        x += um(TILE + SLOT)
    y = extent.bottom
    while y < extent.top:
        slots.insert(pya.Box(extent.left, y, extent.right, y + um(SLOT)))
        y += um(TILE + SLOT)
    half = um(FILL_WIDTH / 2)
    pieces = (free - slots).sized(-half).sized(half) & free
    pieces = pya.Region([polygon for polygon in pieces.each() if not pinched(polygon)])
    # A marker between two corners has no area, so each marker is widened by a few database units before it
    # selects the pieces it touches.
    faults = pieces.width_check(um(FILL_WIDTH)).polygons(5) + pieces.space_check(um(FILL_SPACE)).polygons(5)
    return pieces - pieces.interacting(faults)


# the kit's density windows: 800 um squares in steps of 400 um, and the row and column that end on the far edges
def windows(extent):
    size, step = um(800), um(400)
    xs = set(range(extent.left, max(extent.left, extent.right - size) + 1, step)) | {max(extent.left, extent.right - size)}
    ys = set(range(extent.bottom, max(extent.bottom, extent.top - size) + 1, step)) | {max(extent.bottom, extent.top - size)}
    return [pya.Region(pya.Box(x, y, min(x + size, extent.right), min(y + size, extent.top))) for x in xs for y in ys]


die = pya.Region(top.bbox())
area = die.area()
inside = die.sized(-um(EDGE))
macros = pya.Region()
blocks = pya.Region()
cells = pya.Region()
for inst in top.each_inst():
    box = inst.bbox()
    cells.insert(box)
    if inst.cell.name.startswith("RM_IHPSG13_"):
        macros.insert(box)
    if inst.cell.name in filled:
        blocks.insert(box)

# A hardened block's abstract obstructs only the extent of its drawn layout, so the level above may route in the
# margin between that extent and the block's edge. With keep_to_drawn set, the metals are filled only inside that
# extent, kept from its edge by each layer's keep-out, so that no fill stands beside the upper level's wires there.
metal_bound = inside
if globals().get("keep_to_drawn", "") == "1":
    extent = pya.Region()
    for metal in METALS:
        extent += drawn(metal[0], False)
    if extent.is_empty():
        raise RuntimeError("keep_to_drawn: no drawn metal to bound the fill")
    metal_bound = inside & pya.Region(extent.bbox())

lines = []
before = {}
for layer in [ACTIV, GATPOLY] + [metal[0] for metal in METALS if metal[0] != TOP_METAL2] + [TOP_METAL2]:
    before[layer] = everything(layer).area() / area

# metals: large boxes first, then small ones in what is left
for layer, large, small, gap, keepout, blocked in METALS:
    obstacles = drawn(layer, blocked).sized(um(keepout))
    if blocked:
        obstacles += macros.sized(um(keepout))
    if layer != TOP_METAL2:
        obstacles += blocks.sized(um(keepout))
    bound = metal_bound if metal_bound is inside else metal_bound.sized(-um(keepout))
    free = bound - obstacles
    if layer in (126, TOP_METAL2):
        free = bound.sized(-um(2.0)) - obstacles
    placed = grid_boxes(free, large, gap)
    if small:
        placed += grid_boxes(free - placed.sized(um(gap)), small, gap)
    if layer in dense:
        near = drawn(layer, blocked).sized(um(TILE_KEEPOUT)) + macros.sized(um(TILE_KEEPOUT)) + blocks.sized(um(keepout))
        placed += tiles(bound - near - placed.sized(um(SLOT)))
    top.shapes(layout.layer(layer, FILL)).insert(placed)

# Activ and GatPoly only outside every cell and macro, since no device layer may be drawn over a cell
devices = cells.sized(um(1.1))
activ = grid_boxes(inside - devices, (3.4, 3.4), 1.6)
top.shapes(layout.layer(ACTIV, FILL)).insert(activ)
poly = grid_boxes(inside - devices - activ.sized(um(1.1)), (5.0, 1.4), 1.1)
top.shapes(layout.layer(GATPOLY, FILL)).insert(poly)

layout.write(output)

names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}
squares = windows(top.bbox())
lines.append("layer        before    after   lowest window   (density over the die and in 800 um windows)")
for layer, share in before.items():
    shapes = everything(layer)
    lowest = min((shapes & square).area() / square.area() for square in squares)
    lines.append("%-10s %7.1f%% %7.1f%% %7.1f%%" % (names[layer], 100 * share, 100 * shapes.area() / area, 100 * lowest))
with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
