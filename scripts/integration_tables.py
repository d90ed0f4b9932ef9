#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

LEVELS = ("fail_merger", "hash_slice")
RAILS = ("VDD", "VSS")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
WORKLOAD_SCALE = 1.25
SUPPLY_V = 1.2
BLOCK_DROP_PCT = 2.0
DENSITY_PCT = 70.0

# ports of each interface, as the interface document groups them
INTERFACES = (
    ("core clock and reset", ("clk", "rst_n")),
    ("ingress", ("in_valid", "in_ready", "in_data")),
    ("drain", ("out_valid", "out_ready", "out_data")),
    ("APB", ("pclk", "presetn", "apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata", "apb_rdata",
             "apb_ready", "apb_slverr")),
    ("test", ("test_mode", "scan_en", "scan_in", "scan_out", "mbist_en", "mbist_done", "mbist_fail")),
)
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

parser = argparse.ArgumentParser(description="Write the figure tables of the integration notes.")
parser.add_argument("--run", required=True, help='the runs that made the results, e.g. "run 12 and sign-off signoff-3"')
parser.add_argument("--commit", required=True, help="commit of the flow that made them")
parser.add_argument("--top-lef", default="build/fail_merger/views/fail_merger.lef")
parser.add_argument("--slice-lef", default="build/hash_slice/views/hash_slice.lef")
parser.add_argument("--top-def", default="build/signoff/fail_merger/layout/final.def")
parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs, one per level")
parser.add_argument("--checks", default="build/checks", help="folder of the own checks, one per level")
parser.add_argument("--clock-insertion", help="folder of clock_insertion_func_CORNER.rpt (default: the top's checks)")
parser.add_argument("--top-chains", default="build/fail_merger/scan_chains.txt")
parser.add_argument("--slice-chains", default="build/hash_slice/scan_chains.txt")
parser.add_argument("--top-spares", default="build/fail_merger/spare_cells.csv")
parser.add_argument("--slice-spares", default="build/hash_slice/spare_cells.csv")
parser.add_argument("--output", default="doc/integration_tables.rst")
args = parser.parse_args()
insertion_dir = args.clock_insertion or os.path.join(args.checks, "fail_merger")


def source(path):
    if not os.access(path, os.R_OK):
        sys.exit(f"missing input: {path}")
    with open(path) as stream:
        return stream.read()


def need(match, what, path):
    if not match:
        sys.exit(f"{path}: no {what}")
    return match


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# lef

def read_lef(path):
    text = source(path)
    size = need(re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text), "SIZE", path)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.search(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[match.group(1)] = shapes
    if not pins:
        sys.exit(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def side(box, width, height):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def along(box, edge):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


die_width, die_height, top_pins = read_lef(args.top_lef)
slice_width, slice_height, _ = read_lef(args.slice_lef)

# sign-off reports and own checks

reports = {}
for level in LEVELS:
    path = os.path.join(args.signoff, level, "report.json")
    reports[level] = json.loads(source(path))
    reports[level]["path"] = path


def figure(level, name):
    figures = reports[level]["figures"]
    if name not in figures:
        sys.exit(f"{reports[level]['path']}: no figure {name}")
    return figures[name]


def check_item(level, check, name):
    for item in reports[level]["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    sys.exit(f"{reports[level]['path']}: no item {name} in the check {check}")


def check_report(level, name):
    return os.path.join(args.checks, level, name)


# tables

blocks = {}


def table(key, title, header, rows, widths=None):
    lines = [f".. begin {key}", "", f".. list-table:: {title} ({args.run}, flow of commit {args.commit})",
             "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * -" if index == 0 else "     -"
            lines.append(f"{bullet} {cell}" if str(cell) else bullet)
    lines += ["", f".. end {key}"]
    blocks[key] = "\n".join(lines)


# outline

table("outline", "Outline", ["level", "width (um)", "height (um)", "area (mm2)"], [
    [f"``{level}``", number(width), number(height), number(width * height / 1e6, 3)]
    for level, width, height in (("fail_merger", die_width, die_height), ("hash_slice", slice_width, slice_height))
])

# signal pins

rows = []
listed = set()
for interface, names in INTERFACES:
    for name in names:
        members = [pin for pin in top_pins if bus(pin) == name]
        if not members:
            sys.exit(f"{args.top_lef}: no pin {name}")
        listed.update(members)
        shapes = [(layer, box) for pin in members for layer, box in top_pins[pin]]
        edges = {side(box, die_width, die_height) for _, box in shapes}
        layers = sorted({layer for layer, _ in shapes})
        if len(edges) != 1:
            sys.exit(f"{args.top_lef}: {name} stands on more than one edge: {sorted(edges)}")
        edge = edges.pop()
        positions = [along(box, edge) for _, box in shapes]
        label = name if len(members) == 1 and members[0] == name else f"{name}[{len(members) - 1}:0]"
        span = number(min(positions))
        if len(positions) > 1:
            span += f" to {number(max(positions))}"
        rows.append([interface if name == names[0] else "", f"``{label}``", len(members), edge, ", ".join(layers),
                     span])
unlisted = sorted(set(top_pins) - listed - set(RAILS))
if unlisted:
    sys.exit(f"{args.top_lef}: pins of no interface: {' '.join(unlisted)}")
table("pins", "Signal pins of the top", ["interface", "port", "pins", "edge", "layer", "position along the edge (um)"],
      rows, [18, 22, 8, 10, 12, 30])

counts = {}
for pin in listed:
    edge = side(top_pins[pin][0][1], die_width, die_height)
    counts[edge] = counts.get(edge, 0) + 1
table("edges", "Signal pins by edge", ["edge", "pins"],
      [[edge, counts.get(edge, 0)] for edge in ("west", "east", "south", "north")])

# clock pins

rows = []
for name in ("clk", "pclk"):
    layer, box = top_pins[name][0]
    edge = side(box, die_width, die_height)
    rows.append([f"``{name}``", edge, layer, number(along(box, edge)),
                 f"{number(box[2] - box[0])} x {number(box[3] - box[1])}"])
table("clock_pins", "Clock pins", ["port", "edge", "layer", "centre along the edge (um)", "shape (um)"], rows)

# clock arrival at the register and SRAM clock pins

kinds = (("flop-clk", "flops on ``clk``"), ("fifo-sram", "FIFO SRAM clock pins"),
         ("slice-sram", "bank SRAM clock pins in the slices"), ("flop-pclk", "flops on ``pclk``"))
arrivals = {}
for corner in ("slow", "fast"):
    path = os.path.join(insertion_dir, f"clock_insertion_func_{corner}.rpt")
    for line in source(path).splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[4] == "pins":
            arrivals[(fields[2], corner)] = (int(fields[3]), float(fields[5]), float(fields[6]))
    for kind, _ in kinds:
        if (kind, corner) not in arrivals:
            sys.exit(f"{path}: no line for {kind}")
rows = []
for kind, label in kinds:
    pins, slow_first, slow_last = arrivals[(kind, "slow")]
    _, fast_first, fast_last = arrivals[(kind, "fast")]
    rows.append([label, pins, number(slow_first, 3), number(slow_last, 3), number(fast_first, 3),
                 number(fast_last, 3)])
table("insertion", "Clock arrival from the clock ports, mode func, in ns",
      ["clock pins", "pins", "slow, earliest", "slow, latest", "fast, earliest", "fast, latest"], rows,
      [34, 10, 14, 14, 14, 14])

# mean arrival at the port registers, which the port budgets count from

rows = []
for corner, name in CORNERS.items():
    row = [corner]
    for clock in ("clk", "pclk"):
        text = check_item("fail_merger", "clocks", f"port_skew/func/{name}/{clock}")
        found = need(re.match(r"([\d.]+) ns .*mean ([\d.]+); \d+ of (\d+) port registers", text),
                     f"port skew of {clock} at {corner}", reports["fail_merger"]["path"])
        row += [found.group(3), number(float(found.group(2)), 3), number(float(found.group(1)), 3)]
    rows.append(row)
table("port_registers", "Clock arrival at the port registers, mode func, in ns",
      ["corner", "``clk`` registers", "``clk`` mean", "``clk`` largest deviation", "``pclk`` registers",
       "``pclk`` mean", "``pclk`` largest deviation"], rows)

# slice clock ports at the slow corner

path = os.path.join(args.checks, "fail_merger", "clock_tree_func_slow.rpt")
rows = []
skews = {}
text = source(path)
for found in re.finditer(r"skew-(u_slice\d)\s+([\d.]+) ns", text):
    skews[found.group(1)] = float(found.group(2))
for found in re.finditer(r"insertion-(u_slice\d)\s+([\d.]+) ns from the port \(at ([\d.]+) ns\) to the latest of (\d+)",
                         text):
    instance = found.group(1)
    rows.append([f"``{instance}``", number(float(found.group(3)), 3), number(float(found.group(2)), 3),
                 number(skews[instance], 3), found.group(4)])
if len(rows) != 4:
    sys.exit(f"{path}: expected four slices, found {len(rows)}")
found = need(re.search(r"skew-block\s+([\d.]+) ns, flops from ([\d.]+) to ([\d.]+) ns", text), "block skew", path)
registers = need(re.search(r"registers\s+(\d+) flop clock pins on clk", text), "register count", path)
rows.append(["block, from ``clk``", "", number(float(found.group(3)), 3), number(float(found.group(1)), 3),
             registers.group(1)])
table("slice_clocks", "Clock tree by slice, mode func, slow corner, in ns",
      ["instance", "arrival at the slice's clk", "port to latest flop", "skew", "flops"], rows)

# scan chains

def read_chains(path):
    chains = []
    for line in source(path).splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append((int(fields[1]), fields[2], fields[3], fields[4], int(fields[5])))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


slice_chains = read_chains(args.slice_chains)
top_chains = read_chains(args.top_chains)
rows = []
for index in range(4):
    for chain, clock, _, _, length in slice_chains:
        rows.append([len(slice_chains) * index + chain, f"``{clock}``", f"``u_slice{index}``, its chain {chain}",
                     number(length, 0)])
for chain, clock, _, _, length in top_chains:
    rows.append([chain, f"``{clock}``", "top", number(length, 0)])
rows.sort(key=lambda row: row[0])
flops = 4 * sum(chain[4] for chain in slice_chains) + sum(chain[4] for chain in top_chains)
rows.append(["all", "", "", number(flops, 0)])
table("chains", "Scan chains, each from ``scan_in[n]`` to ``scan_out[n]``", ["n", "clock", "flops of", "length"], rows)

# supply taps

rows = []
for rail in RAILS:
    shapes = sorted(top_pins.get(rail, []), key=lambda shape: (-shape[1][1], shape[1][0]))
    if not shapes:
        sys.exit(f"{args.top_lef}: no pin {rail}")
    for layer, (x0, y0, x1, y1) in shapes:
        rows.append([rail, side((x0, y0, x1, y1), die_width, die_height), layer, f"{number(x0)} to {number(x1)}",
                     f"{number(y0)} to {number(y1)}", f"{number(x1 - x0)} x {number(y1 - y0)}"])
table("taps", "Supply taps of the top", ["rail", "edge", "layer", "x (um)", "y (um)", "size (um)"], rows)

# power

rows = []
for level in LEVELS:
    power = figure(level, "power_mw")
    text = check_item(level, "power", "total")
    found = need(re.search(r"on the run (\S+), mode (\S+), corner (\S+)", text), "power run", reports[level]["path"])
    rows.append([f"``{level}``", f"``{found.group(1)}``, {found.group(3)}", number(power),
                 number(WORKLOAD_SCALE * power), number(WORKLOAD_SCALE * power / SUPPLY_V)])
table("power", "Power", ["level", "workload and corner", "workload (mW)", f"{WORKLOAD_SCALE} times (mW)",
                         f"{WORKLOAD_SCALE} times, current at {SUPPLY_V:.2f} V (mA)"], rows)

# static drop

drops = {}
rows = []
for level in LEVELS:
    for rail in RAILS:
        text = check_item(level, "ir", f"drop/{rail}")
        found = need(re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text),
                     f"drop of {rail}", reports[level]["path"])
        percent, limit, millivolts = (float(found.group(index)) for index in (1, 2, 3))
        drops[(level, rail)] = percent
        rows.append([f"``{level}``", rail, number(percent, 3), number(millivolts, 2), number(limit, 1),
                     number(WORKLOAD_SCALE * percent, 3), number(WORKLOAD_SCALE * millivolts, 2),
                     f"``{found.group(4)}`` ({found.group(5)}, {found.group(6)})"])
table("drop_levels", "Static drop by level",
      ["level", "rail", "workload (%)", "workload (mV)", "limit at workload (%)", f"{WORKLOAD_SCALE} times (%)",
       f"{WORKLOAD_SCALE} times (mV)", "worst instance (um)"], rows, [14, 7, 10, 10, 10, 10, 10, 29])

rows = []
for rail in RAILS:
    total = sum(drops[(level, rail)] for level in LEVELS)
    rows.append([rail, number(drops[("fail_merger", rail)], 3), number(drops[("hash_slice", rail)], 3),
                 number(total, 3), number(WORKLOAD_SCALE * total, 3), number(BLOCK_DROP_PCT, 1)])
table("drop_total", "Static drop over both levels, in %",
      ["rail", "top", "slice", "sum at workload", f"sum at {WORKLOAD_SCALE} times", "limit"], rows)

# current density

rows = []
for level in LEVELS:
    path = check_report(level, "current_density.rpt")
    worst = re.compile(r"worst (\S+) ([\d.]+) mA on (\d+ cuts|[\d.]+ um) at \(([-\d.]+), ([-\d.]+)\), "
                       r"([\d.]+)% of the limit")
    for found in worst.finditer(source(path)):
        layer, current, extent, x, y, share = found.groups()
        rows.append([f"``{level}``", layer, current, extent.replace(" um", " um wide"), f"({x}, {y})", share,
                     number(DENSITY_PCT, 0)])
    if not any(row[0] == f"``{level}``" for row in rows):
        sys.exit(f"{path}: no worst segments")
table("density", f"Worst supply current density by layer at {WORKLOAD_SCALE} times the workload's power",
      ["level", "layer", "current (mA)", "segment", "place (um)", "share of the DC limit (%)", "limit (%)"], rows,
      [14, 11, 10, 13, 22, 15, 15])

# spare groups

rows = []
for level, path in (("fail_merger", args.top_spares), ("hash_slice", args.slice_spares)):
    groups = {}
    with open(path, newline="") as stream:
        for entry in csv.DictReader(stream):
            found = need(re.match(r"spare_(\d+)_", entry["instance"]), "spare group name", path)
            groups.setdefault(found.group(1), []).append(entry["master"])
    report = check_report(level, "spare_cells.rpt")
    found = need(re.search(r"windows\s+(\d+) of (\d+) windows of ([\d.]+) x ([\d.]+) um hold an unused group, "
                           r"(\d+) used by the change, (\d+) covered by macros, (\d+) without rows, (\d+) lack one",
                           source(report)), "window line", report)
    served, total, step_x, step_y, used, covered, empty, lacking = found.groups()
    rows.append([f"``{level}``", len(groups), f"{step_x} x {step_y}", int(total) - int(covered) - int(empty), served,
                 used, lacking])
table("spares", "Spare groups", ["level", "groups", "window (um)", "windows with rows", "windows holding an unused group",
                                 "windows whose group the change used", "windows without one"], rows)

text = source(args.top_def)
rows = []
for found in re.finditer(r"- (\S+) hash_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
    instance, x, y, orientation = found.groups()
    rows.append([f"``{instance}``", number(int(x) / 1000), number(int(y) / 1000),
                 ORIENTATIONS.get(orientation, orientation)])
if len(rows) != 4:
    sys.exit(f"{args.top_def}: expected four hash_slice instances, found {len(rows)}")
table("slices", "Slice instances in the top", ["instance", "x (um)", "y (um)", "orientation"], sorted(rows))

with open(args.output, "w") as stream:
    stream.write(f".. generated by scripts/integration_tables.py from the results of {args.run}, do not edit\n\n")
    stream.write("\n\n".join(blocks.values()) + "\n")
print(f"{args.output}: {len(blocks)} tables")
