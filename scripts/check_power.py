#!/usr/bin/env python3
# coastline supply IR drop and EM check

import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

# Run under OpenROAD's Python, which carries the odb module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))

PEAK_SCALE = 1.25
DROP_LIMIT_PCT = 2.0
# The LEF's DC limit is halved for a 15-year mission at 125 C, and every segment must stay under 70% of that.
EM_DERATE = 0.5
EM_MARGIN = 0.7
BIN_UM = 20.0
VIA_REACH_UM = 20.0
CONTINUATION_UM = 5.0

# core supply pads of each rail, as in doc/pinout.rst
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CannotCheck(Exception):
    pass


Segment = namedtuple("Segment", "ratio layer middle amperes allowed size part span")
Network = namedtuple("Network", "segments wires vias skipped farthest ring pads covered used landings")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotCheck(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotCheck(f"{where}: '{text}' is not finite")
    return value


def read_table(path, header):
    if not path.is_file():
        raise CannotCheck(f"{path} is missing")
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except (csv.Error, UnicodeDecodeError) as error:
        raise CannotCheck(f"{path}: {error}")
    if not rows or [name.strip() for name in rows[0]] != header:
        raise CannotCheck(f"{path}: header is not {','.join(header)}")
    body = [row for row in rows[1:] if row]
    if not body:
        raise CannotCheck(f"{path} has no rows")
    for line, row in enumerate(body, 2):
        if len(row) != len(header):
            raise CannotCheck(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
    return body


def read_current_limits(path):
    """Routing and cut layers in LEF order, each with its DCCURRENTDENSITY AVERAGE (mA per um or per cut)."""
    if not path.is_file():
        raise CannotCheck(f"{path} is missing")
    layers = []
    current = None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[0] == "END" and words[1:2] == [current["name"]]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1]
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            # Only the single-value form is read, because the kit's LEF uses no width or cut-area table.
            if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CannotCheck(f"{path}: DCCURRENTDENSITY of {current['name']} is not a single AVERAGE value")
            current["limit"] = number(words[2], f"{path}: DCCURRENTDENSITY of {current['name']}")
    if not layers:
        raise CannotCheck(f"{path} has no routing or cut layer")
    return layers


def load_layout(path, lef, io_lef):
    print(f"coastline: reading {path}")
    if not path.is_file():
        raise CannotCheck(f"{path} is missing")
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    else:
        for library in (lef, io_lef):
            if not library.is_file():
                raise CannotCheck(f"{library} is missing")
            odb.read_lef(database, str(library))
        odb.read_def(database.getTech(), str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotCheck(f"{path} holds no design")
    return chip.getBlock()


class Shapes:
    """Boxes of one supply net on each layer, binned for lookup by point (dbu)."""

    def __init__(self, units):
        self.units = units
        self.bin = int(BIN_UM * units)
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.cells = None
        self.ring = []
        self.plain = []
        self.via_boxes = []
        self.bond_pads = {}
        self.used = defaultdict(int)
        self.landings = set()

    def add(self, table, layer, entry):
        box = entry[0]
        for column in range(box[0] // self.bin, box[2] // self.bin + 1):
            for row in range(box[1] // self.bin, box[3] // self.bin + 1):
                table[layer][(column, row)].append(entry)

    def near(self, table, layer, point):
        return table[layer].get((point[0] // self.bin, point[1] // self.bin), [])


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def within(box, outer):
    return outer[0] <= box[0] and box[2] <= outer[2] and outer[1] <= box[1] and box[3] <= outer[3]


def gap(first, second):
    return math.hypot(max(first[0] - second[2], second[0] - first[2], 0),
                      max(first[1] - second[3], second[1] - first[3], 0))


def placed(box, orient, origin):
    """A master's box in the layout, for an instance at the given orientation and origin."""
    turn = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
            "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}[orient]
    corners = [(turn[0] * x + turn[1] * y + origin[0], turn[2] * x + turn[3] * y + origin[1])
               for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def collect_shapes(block, net):
    shapes = Shapes(block.getDbUnitsPerMicron())
    wires = vias = 0

    # wires and vias of the grid, with the metal of each via
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.add(shapes.wires, box.getTechLayer().getName(), (rect,))
                if box.getWireShapeType() == "RING":
                    shapes.ring.append((box.getTechLayer().getName(), rect))
                else:
                    shapes.plain.append((box.getTechLayer().getName(), rect))
                shapes.used[box.getTechLayer().getName()] += 1
                wires += 1
                continue
            via = box.getBlockVia() or box.getTechVia()
            origin = box.getViaXY()
            origin = (origin.x(), origin.y()) if hasattr(origin, "x") else tuple(origin)
            cuts = []
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                rect = placed(shape, "R0", origin)
                if layer.getType() == "CUT":
                    cuts.append(layer.getName())
                else:
                    shapes.add(shapes.wires, layer.getName(), (rect,))
                    shapes.landings.add(layer.getName())
            if not cuts:
                raise CannotCheck(f"a via of {net.getName()} at {origin} has no cut")
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shapes.add(shapes.vias, cuts[0], (rect, len(cuts)))
            shapes.via_boxes.append(rect)
            shapes.used[cuts[0]] += 1
            vias += 1

    # Add block pins and the supply pins of macros and pads, since the solver
    # puts nodes on them too.
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes.add(shapes.wires, box.getTechLayer().getName(),
                           ((box.xMin(), box.yMin(), box.xMax(), box.yMax()),))
    pins = defaultdict(set)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isCore():
            continue
        origin = inst.getOrigin()
        outline = inst.getBBox()
        if inst.getMaster().getName().startswith("bondpad"):
            shapes.bond_pads[(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())] = inst.getName()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                    continue
                rect = placed(box, inst.getOrient(), origin)
                if not (outline.xMin() <= rect[0] and rect[2] <= outline.xMax()
                        and outline.yMin() <= rect[1] and rect[3] <= outline.yMax()):
                    raise CannotCheck(f"a pin shape of {inst.getName()} falls outside it")
                pins[box.getTechLayer().getName()].add(rect)

    # Join the abutting pin bands of neighbouring pad cells, since a narrow filler's band would
    # otherwise be taken as a wire as wide as the filler.
    for layer, rects in pins.items():
        for rect in rects | set(join_abutting(rects)):
            shapes.add(shapes.wires, layer, (rect,))
    if wires == 0:
        raise CannotCheck(f"{net.getName()} has no special wire in the layout")
    print(f"  {net.getName()}: {wires} wires, {vias} vias")
    return shapes


def join_abutting(rects):
    """Boxes that join runs of abutting boxes of equal extent across the run, along x and along y."""
    joined = []
    for axis in (0, 1):
        runs = defaultdict(list)
        for rect in rects:
            runs[(rect[1 - axis], rect[3 - axis])].append(rect)
        for run in runs.values():
            run.sort(key=lambda rect: rect[axis])
            current = list(run[0])
            for rect in run[1:] + [None]:
                if rect is not None and rect[axis] <= current[axis + 2]:
                    current[axis + 2] = max(current[axis + 2], rect[axis + 2])
                    continue
                if tuple(current) not in rects:
                    joined.append(tuple(current))
                if rect is not None:
                    current = list(rect)
    return joined


def on_cell_pin(shapes, net, layer, point):
    """Whether the point lies on a supply pin of a standard cell on the net, whose shapes are binned on first use."""
    if shapes.cells is None:
        shapes.cells = defaultdict(lambda: defaultdict(list))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isCore():
                continue
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        rect = placed(box, inst.getOrient(), inst.getOrigin())
                        shapes.add(shapes.cells, box.getTechLayer().getName(), (rect,))
    return any(inside(entry[0], point) for entry in shapes.near(shapes.cells, layer, point))


def wire_width(shapes, layer, first, second):
    """The narrow side of the widest box that holds the segment, else of the widest box at its middle."""
    near = shapes.near(shapes.wires, layer, first)
    holding = [entry[0] for entry in near if inside(entry[0], first) and inside(entry[0], second)]
    if not holding:
        middle = ((first[0] + second[0]) // 2, (first[1] + second[1]) // 2)
        holding = [entry[0] for entry in shapes.near(shapes.wires, layer, middle) if inside(entry[0], middle)]
    if not holding:
        return None
    return max(min(box[2] - box[0], box[3] - box[1]) for box in holding)


def distance(box, point):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def find_via(shapes, cut_layer, first, second):
    """The via on the cut layer nearest to both nodes, and that distance in dbu.

    The solver moves a via's nodes onto nearby nodes of each layer, so the nodes can lie a few um off the via."""
    candidates = {}
    for point in (first, second):
        for dx in (-shapes.bin, 0, shapes.bin):
            for dy in (-shapes.bin, 0, shapes.bin):
                for entry in shapes.near(shapes.vias, cut_layer, (point[0] + dx, point[1] + dy)):
                    candidates[entry[0]] = entry
    if not candidates:
        return None, None
    entry = min(candidates.values(), key=lambda entry: distance(entry[0], first) + distance(entry[0], second))
    return entry, distance(entry[0], first) + distance(entry[0], second)


def check_drop(folder, net, ground, supply, scale):
    """The worst drop, scaled and at the workload, its row, and every pin as (x um, y um, scaled drop)."""
    path = folder / "ir" / f"{net}.voltage.csv"
    rows = read_table(path, VOLTAGE_HEADER)
    worst = None
    points = []
    for line, row in enumerate(rows, 2):
        where = f"{path}:{line}"
        volts = number(row[5], where)
        drop = volts if ground else supply - volts
        points.append((number(row[3], where), number(row[4], where), drop * scale))
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    drop, row = worst
    return drop, drop * scale, row, points


def drop_map(points, die, tiles):
    """Worst drop of each tile of the die, rows from south to north, None where the table has no pin."""
    width = (die[2] - die[0]) / tiles
    height = (die[3] - die[1]) / tiles
    worst = [[None] * tiles for _ in range(tiles)]
    for x, y, drop in points:
        column = min(max(int((x - die[0]) // width), 0), tiles - 1)
        row = min(max(int((y - die[1]) // height), 0), tiles - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return worst, width, height


def layer_lines(name, network, layers):
    """One line per supply layer of the net: its worst current density anywhere and the grid's worst on it.

    Each line is (passes, text), with passes None for a layer that only lands vias and carries no row."""
    lines = []
    for layer in layers:
        kind = "wire" if layer["type"] == "ROUTING" else "via"
        unit = "mA/um" if kind == "wire" else "mA/cut"
        on_layer = [segment for segment in network.segments if segment.layer == layer["name"]]
        used = network.used.get(layer["name"], 0)
        if not on_layer and not used:
            if layer["name"] in network.landings:
                lines.append((None, f"{name} {layer['name']:<10} via landings only, no wire of its own"))
            continue
        if not on_layer:
            lines.append((False, f"{name} {layer['name']:<10} the current table holds no row on its {used} "
                                 f"{kind}s"))
            continue
        top = max(on_layer, key=lambda segment: segment.ratio)
        grid = [segment for segment in on_layer if segment.part == "grid"]
        if grid:
            best = max(grid, key=lambda segment: segment.ratio)
            beside = f"grid {best.amperes / best.span * 1e3:8.4f} ratio {best.ratio:5.3f}"
        else:
            beside = "grid: no segment"
        lines.append((top.ratio < 1.0,
                      f"{name} {layer['name']:<10} {kind:<4} {top.amperes / top.span * 1e3:8.4f} {unit:<6} "
                      f"limit {top.allowed / top.span * 1e3:8.4f} ratio {top.ratio:5.3f} at "
                      f"({top.middle[0]:.2f}, {top.middle[1]:.2f}) {top.part}; {beside}"))
    return lines


# colour ramp of the drop pictures, from no drop to the rail's worst
RAMP = [(0.0, (0x20, 0x30, 0xa0)), (0.35, (0x20, 0xb0, 0xd0)), (0.6, (0x40, 0xc0, 0x40)),
        (0.8, (0xe8, 0xd0, 0x20)), (1.0, (0xd0, 0x20, 0x20))]
LEVELS = 16


def ramp(fraction):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(first, second))
            return red << 16 | green << 8 | blue
    return ramp(1.0)


def draw_drop(path, name, points, die, macros, pads, ring, limit_mv, label, bins=120):
    """A PNG of the rail's worst drop per bin, with the die, the core ring, the macros and the rail's pads (um)."""
    try:
        import klayout.db as kdb
        import klayout.lay as klay
    except ImportError as error:
        raise CannotCheck(f"the klayout module is needed for pictures: {error}")

    # worst drop of each bin and its colour level
    worst, width, height = drop_map(points, die, bins)
    top = max(drop for _, _, drop in points)
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("DROP")
    level_layers = [layout.layer(index + 1, 0) for index in range(LEVELS)]
    for row, values in enumerate(worst):
        for column, drop in enumerate(values):
            if drop is None:
                continue
            level = min(int(max(drop, 0.0) / top * LEVELS), LEVELS - 1) if top > 0 else 0
            x = die[0] + column * width
            y = die[1] + row * height
            cell.shapes(level_layers[level]).insert(kdb.DBox(x, y, x + width, y + height))

    # outlines, pads and text
    span = die[2] - die[0]
    outline = layout.layer(100, 0)
    frame = layout.layer(101, 0)
    solid = layout.layer(102, 0)
    cell.shapes(outline).insert(kdb.DBox(*die))
    cell.shapes(outline).insert(kdb.DBox(*ring))
    for box in macros:
        cell.shapes(frame).insert(kdb.DBox(*box))
    for box in pads:
        cell.shapes(solid).insert(kdb.DBox(*box))
    font = kdb.TextGenerator.default_generator()
    size = span / 45 / font.dheight()

    def write(text, x, y, scale=1.0):
        cell.shapes(solid).insert(font.text(text, layout.dbu, size * scale).moved(round(x / layout.dbu),
                                                                                  round(y / layout.dbu)))

    line = span / 30
    write(f"{name} static drop at 1.25 x peak power", die[0], die[3] + 2.4 * line)
    write(label, die[0], die[3] + 1.0 * line, 0.7)

    # colour bar under the die
    bar = die[1] - 2.2 * line
    step = span * 0.6 / LEVELS
    for index in range(LEVELS):
        cell.shapes(level_layers[index]).insert(kdb.DBox(die[0] + index * step, bar, die[0] + (index + 1) * step,
                                                         bar + line * 0.8))
    write("0", die[0], bar - 1.2 * line, 0.7)
    write(f"{top * 1e3:.2f}", die[0] + span * 0.6 - 2 * line, bar - 1.2 * line, 0.7)
    write("drop in millivolts", die[0] + span * 0.2, bar - 1.2 * line, 0.7)
    write(f"limit {limit_mv:.1f}", die[0] + span * 0.65, bar, 0.7)

    # render
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(f"{index + 1}/0", ramp((index + 0.5) / LEVELS), 0, 1) for index in range(LEVELS)]
    styles += [("100/0", 0x000000, 1, 3), ("101/0", 0x606060, 1, 2), ("102/0", 0x303030, 0, 1)]
    for source, colour, pattern, line_width in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    margin = span * 0.04
    window = kdb.DBox(die[0] - margin, bar - 2 * line, die[2] + margin, die[3] + 4 * line)
    pixels = 1000
    view.save_image_with_options(str(path), pixels, round(pixels * window.height() / window.width()), 0, 1, 0,
                                 window, False)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotCheck(f"{path} was not written")


class Ring:
    """The net's core ring: its sides, the box round them and the width of a side (dbu)."""

    def __init__(self, shapes, net):
        if not shapes.ring:
            raise CannotCheck(f"{net} has no core ring (no RING wire) in the layout")
        self.sides = shapes.ring
        self.outer = (min(box[0] for _, box in self.sides), min(box[1] for _, box in self.sides),
                      max(box[2] for _, box in self.sides), max(box[3] for _, box in self.sides))
        self.width = min(min(box[2] - box[0], box[3] - box[1]) for _, box in self.sides)
        reach = self.width + self.width // 100
        self.inner = (self.outer[0] + reach, self.outer[1] + reach, self.outer[2] - reach, self.outer[3] - reach)

    def holds(self, layer, first, second):
        for index, (side_layer, box) in enumerate(self.sides):
            if side_layer == layer and inside(box, first) and inside(box, second):
                return index
        return None

    def under(self, rect):
        return any(overlaps(box, rect) for _, box in self.sides)


class Pad:
    """A core supply pad and its own wires and vias from the pad cell to the ring."""

    def __init__(self, inst, die, ring, shapes):
        self.name = inst.getName()
        box = inst.getBBox()
        self.box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        reach = {"west": self.box[0] - die[0], "south": self.box[1] - die[1],
                 "east": die[2] - self.box[2], "north": die[3] - self.box[3]}
        self.side = min(reach, key=reach.get)

        # Take the net's wires that start on the pad cell and head for the ring.
        toward = {"west": lambda rect: rect[2] > self.box[2], "south": lambda rect: rect[3] > self.box[3],
                  "east": lambda rect: rect[0] < self.box[0], "north": lambda rect: rect[1] < self.box[1]}[self.side]
        self.strips = [(layer, rect) for layer, rect in shapes.plain
                       if overlaps(rect, self.box) and toward(rect) and not within(rect, ring.outer)]

        # Follow the connection through its vias onto a continuation on the other top metal that starts
        # beside the pad cell, as the power-grid stage draws for the north and south pads.
        vias = [rect for rect in shapes.via_boxes if any(overlaps(rect, strip) for _, strip in self.strips)]
        for layer, rect in shapes.plain:
            if (layer, rect) in self.strips or not toward(rect) or within(rect, ring.outer):
                continue
            if gap(rect, self.box) <= CONTINUATION_UM * shapes.units and any(overlaps(rect, via) for via in vias):
                self.strips.append((layer, rect))
        self.vias = {rect for rect in shapes.via_boxes if any(overlaps(rect, strip) for _, strip in self.strips)}
        self.landing = {rect for rect in self.vias if ring.under(rect)}
        self.abutting = any(layer == side_layer and overlaps(strip, side)
                            for layer, strip in self.strips for side_layer, side in ring.sides)
        self.short = min((gap(strip, side) for _, strip in self.strips for _, side in ring.sides), default=None)
        self.bond = next((box for box in shapes.bond_pads if gap(box, self.box) == 0), None)
        self.entry = 0.0

    def holds(self, layer, point):
        return any(strip_layer == layer and inside(strip, point) for strip_layer, strip in self.strips)


def find_pads(block, net, ring, shapes):
    master = SUPPLY_PADS.get(net.getName())
    if master is None:
        raise CannotCheck(f"no core supply pad cell is known for {net.getName()}")
    area = block.getDieArea()
    die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
    pads = [Pad(iterm.getInst(), die, ring, shapes) for iterm in net.getITerms()
            if iterm.getInst().getMaster().getName() == master]
    if not pads:
        raise CannotCheck(f"no {master} pad is on {net.getName()}")
    return sorted(pads, key=lambda pad: pad.name)


def check_em(folder, net, layout_net, units, layers, scale):
    path = folder / "ir" / f"{net}.current.csv"
    rows = read_table(path, CURRENT_HEADER)
    limits = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    block = layout_net.getBlock()
    shapes = collect_shapes(block, layout_net)
    ring = Ring(shapes, net)
    pads = find_pads(block, layout_net, ring, shapes)
    via_owner = {rect: pad.name for pad in pads for rect in pad.vias}

    # terminal nodes of the voltage file
    terminals = set()
    voltage_path = folder / "ir" / f"{net}.voltage.csv"
    for line, row in enumerate(read_table(voltage_path, VOLTAGE_HEADER), 2):
        where = f"{voltage_path}:{line}"
        terminals.add((row[2], round(number(row[3], where) * units), round(number(row[4], where) * units)))

    segments = []
    via_current = defaultdict(float)
    via_entry = {}
    covered = set()
    skipped = 0
    farthest = 0.0
    for line, row in enumerate(rows, 2):
        where = f"{path}:{line}"
        nodes = []
        for layer, x, y in (row[0:3], row[3:6]):
            if layer not in limits or limits[layer]["type"] != "ROUTING":
                raise CannotCheck(f"{where}: {layer} is no routing layer of the technology LEF")
            nodes.append((layer, round(number(x, where) * units), round(number(y, where) * units)))
        amperes = abs(number(row[6], where)) * scale
        first, second = nodes[0][1:], nodes[1][1:]

        # current into each pad cell from its bond pad
        if not inside(ring.outer, first):
            for pad in pads:
                if pad.bond is not None and inside(pad.bond, first) != inside(pad.bond, second):
                    pad.entry += amperes
        if nodes[0] in terminals or nodes[1] in terminals:
            skipped += 1
            continue
        if nodes[0][0] == nodes[1][0]:
            layer = nodes[0][0]
            width = wire_width(shapes, layer, first, second)
            # The solver also joins the grid to nodes on the cells' own pin metal, which is no supply wire.
            if width is None and (on_cell_pin(shapes, layout_net, layer, first)
                                  or on_cell_pin(shapes, layout_net, layer, second)):
                skipped += 1
                continue
            if width is None:
                raise CannotCheck(f"{where}: no {layer} shape of {net} at {row[1]} {row[2]}")
            if limits[layer]["limit"] is None:
                raise CannotCheck(f"{layer} has no DCCURRENTDENSITY")
            allowed = limits[layer]["limit"] * EM_DERATE * EM_MARGIN * width / units * 1e-3
            middle = ((first[0] + second[0]) // 2, (first[1] + second[1]) // 2)

            # ring side, a supply pad's own wire, the rest of the pad ring, or the grid
            side = ring.holds(layer, first, second)
            owner = None
            if side is None and not inside(ring.inner, middle):
                owner = next((pad.name for pad in pads if pad.holds(layer, middle)), None)
            if side is not None:
                part = "ring"
                covered.add(("side", side))
            elif owner is not None:
                part = owner
                covered.add(("strip", owner))
            elif not inside(ring.outer, middle):
                part = "pad ring"
            else:
                part = "grid"
            segments.append(Segment(amperes / allowed, layer, (middle[0] / units, middle[1] / units), amperes,
                                    allowed, f"{width / units:g} um", part, width / units))
            continue
        low, high = sorted(order.index(node[0]) for node in nodes)
        if high - low != 2 or limits[order[low + 1]]["type"] != "CUT":
            raise CannotCheck(f"{where}: {row[0]} and {row[3]} are not joined by one cut layer")
        cut_layer = order[low + 1]
        entry, offset = find_via(shapes, cut_layer, first, second)
        if entry is None or offset > VIA_REACH_UM * units:
            raise CannotCheck(f"{where}: no {cut_layer} via of {net} within {VIA_REACH_UM:g} um of "
                              f"{row[1]} {row[2]}")
        farthest = max(farthest, offset / units)
        via_current[(cut_layer, entry[0])] += amperes
        via_entry[(cut_layer, entry[0])] = entry

    # Judge each via by the sum of its rows, since the solver splits a large via array into several.
    for (cut_layer, box), amperes in via_current.items():
        if limits[cut_layer]["limit"] is None:
            raise CannotCheck(f"{cut_layer} has no DCCURRENTDENSITY")
        cuts = via_entry[(cut_layer, box)][1]
        allowed = limits[cut_layer]["limit"] * EM_DERATE * EM_MARGIN * cuts * 1e-3
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if box in via_owner:
            part = via_owner[box]
            covered.add(("via", box))
        elif ring.under(box):
            part = "ring"
            covered.add(("ring via", None))
        elif not inside(ring.outer, middle):
            part = "pad ring"
        else:
            part = "grid"
        segments.append(Segment(amperes / allowed, cut_layer, (middle[0] / units, middle[1] / units), amperes,
                                allowed, f"{cuts} cuts", part, cuts))

    wires = sum(1 for segment in segments if limits[segment.layer]["type"] == "ROUTING")
    if not segments:
        raise CannotCheck(f"{path}: no wire or via segment")
    segments.sort(key=lambda segment: segment.ratio, reverse=True)
    return Network(segments, wires, len(segments) - wires, skipped, farthest, ring, pads, covered,
                   dict(shapes.used), shapes.landings)


def worst_by_layer(segments, order):
    worst = {}
    for segment in segments:
        if segment.layer not in worst or segment.ratio > worst[segment.layer].ratio:
            worst[segment.layer] = segment
    return [worst[layer] for layer in order if layer in worst]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop and supply EM at 1.25 times peak power.")
    parser.add_argument("folder", type=Path, help="sign-off output folder, such as build/signoff/coastline")
    parser.add_argument("--layout", type=Path, default=ROOT / "build" / "coastline" / "6_final.odb",
                        help="routed database (.odb), or a DEF read with --lef")
    parser.add_argument("--lef", type=Path, default=PLATFORM_DIR / "lef" / "sg13g2_tech.lef")
    parser.add_argument("--io-lef", type=Path, default=PLATFORM_DIR / "lef" / "sg13g2_io.lef",
                        help="pad cells, read with a DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner in volts")
    parser.add_argument("--peak-mw", type=float, help="peak power, in place of the workload's power_mw")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report", type=Path, help="also write the report to this file")
    parser.add_argument("--pictures", type=Path, help="write a drop picture of each rail (drop-NET.png) here")
    parser.add_argument("--label", help="second title line of the pictures, such as the run and database")
    parser.add_argument("--pads-per-rail", type=int, default=6,
                        help="core supply pads of each rail in the pinout (doc/pinout.rst)")
    parser.add_argument("--tiles", type=int, default=8, help="columns and rows of the printed drop map")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    failures = []

    def judge(condition, text):
        say(("  ok    " if condition else "  FAIL  ") + text)
        if not condition:
            failures.append(text)

    try:
        # workload power and scale
        path = arguments.folder / "report.json"
        if not path.is_file():
            raise CannotCheck(f"{path} is missing")
        try:
            figures = json.loads(path.read_text()).get("figures")
        except json.JSONDecodeError as error:
            raise CannotCheck(f"{path}: {error}")
        if not isinstance(figures, dict) or "power_mw" not in figures:
            raise CannotCheck(f"{path} has no figure power_mw")
        workload_mw = number(figures["power_mw"], f"{path}: power_mw")
        if workload_mw <= 0:
            raise CannotCheck(f"{path}: power_mw is {workload_mw}")
        say("coastline: supply check at 1.25 x peak power")
        length = figures.get("workload_ns")
        length_text = f" over {number(length, f'{path}: workload_ns'):.0f} ns" if length is not None else ""
        say(f"  workload power {workload_mw:.2f} mW{length_text} (report.json power_mw)")
        if arguments.peak_mw is not None:
            peak_mw = arguments.peak_mw
            say(f"  peak power {peak_mw:.2f} mW, given by --peak-mw")
        else:
            peak_mw = workload_mw
            say("  peak power is the workload's power: the testbench run 'workload' drives broadband")
            say("  full-rate input with every scale's smoothing window active and the delay lines")
            say("  preloaded, so that every scale's products switch, which is the peak case of the")
            say("  targets (doc/verification.rst, Peak power). Note that power_mw averages the whole")
            say("  run unless [power] from_ns and to_ns set a window.")
        if peak_mw < workload_mw:
            raise CannotCheck(f"peak power {peak_mw} mW is below the workload's {workload_mw} mW")
        scale = PEAK_SCALE * peak_mw / workload_mw
        say(f"  currents and drops of the sign-off run are scaled by {scale:.3f}")

        # layout and limits
        layers = read_current_limits(arguments.lef)
        layer_type = {layer["name"]: layer["type"] for layer in layers}
        block = load_layout(arguments.layout, arguments.lef, arguments.io_lef)
        units = block.getDbUnitsPerMicron()
        nets = {}
        for name in arguments.nets:
            net = block.findNet(name)
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                raise CannotCheck(f"{name} is no supply net of {arguments.layout}")
            nets[name] = net

        # supply against sign-off's own drop figures
        for figure in ("ir_drop_mv", "ir_drop_pct"):
            if figure not in figures:
                raise CannotCheck(f"{path} has no figure {figure}")
        signoff_mv = number(figures["ir_drop_mv"], f"{path}: ir_drop_mv")
        signoff_pct = number(figures["ir_drop_pct"], f"{path}: ir_drop_pct")
        if signoff_mv > 0 and signoff_pct > 0:
            implied = signoff_mv / signoff_pct / 10
            if abs(implied - arguments.supply) > 0.02 * arguments.supply:
                raise CannotCheck(f"the supply is given as {arguments.supply:g} V, but sign-off's drop figures "
                                  f"imply {implied:.3f} V")
        area = block.getDieArea()
        die = tuple(value / units for value in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))

        # IR drop
        limit_mv = DROP_LIMIT_PCT / 100 * arguments.supply * 1e3
        say(f"coastline: static IR drop, limit {DROP_LIMIT_PCT:g}% of {arguments.supply:g} V ({limit_mv:.1f} mV)")
        worst_mv = 0.0
        drops = {}
        for name, net in nets.items():
            drop, scaled, row, points = check_drop(arguments.folder, name, net.getSigType() == "GROUND",
                                                   arguments.supply, scale)
            drops[name] = points
            worst_mv = max(worst_mv, drop * 1e3)
            judge(scaled * 1e3 < limit_mv,
                  f"{name} worst drop {scaled * 1e3:.2f} mV ({100 * scaled / arguments.supply:.2f}%), "
                  f"{drop * 1e3:.2f} mV at the workload, at {row[0]}/{row[1]} ({row[3]}, {row[4]}) "
                  f"of {len(points)} pins")
        # Stop on tables from another run, whose worst drop would fall short of sign-off's figure.
        say(f"  sign-off's own figure ir_drop_mv {signoff_mv:.2f} mV against {worst_mv:.2f} mV read here")
        if worst_mv < 0.99 * signoff_mv:
            raise CannotCheck("the voltage tables do not hold sign-off's worst drop")

        # drop maps
        for name, points in drops.items():
            tiles, width, height = drop_map(points, die, arguments.tiles)
            say(f"coastline: {name} static drop map, worst mV at 1.25 x peak in each {width:.0f} x {height:.0f} um "
                f"tile, north at the top ('-' holds no pin)")
            say("  y \\ x um" + "".join(f"{die[0] + column * width:>8.0f}" for column in range(arguments.tiles)))
            for row in reversed(range(arguments.tiles)):
                say(f"  {die[1] + row * height:>6.0f}  " +
                    "".join("       -" if value is None else f"{value * 1e3:8.2f}" for value in tiles[row]))

        # EM
        say(f"coastline: supply EM, limit {EM_MARGIN:g} x {EM_DERATE:g} x DCCURRENTDENSITY of {arguments.lef.name}")
        say("  wires in mA per um of width, vias in mA per cut, currents in mA at 1.25 x peak")
        networks = {}
        for name, net in nets.items():
            network = check_em(arguments.folder, name, net, units, layers, scale)
            networks[name] = network
            segments = network.segments
            say(f"coastline: {name}, {network.wires} wire segments and {network.vias} vias "
                f"({network.skipped} connections on cell pins left out)")
            say(f"  each via row is given to the nearest via, at most {network.farthest:.2f} um from its nodes")
            say(f"  {'layer':<10} {'x um':>9} {'y um':>9} {'current mA':>11} {'limit mA':>10} {'ratio':>6}  size")
            for segment in segments[:arguments.worst]:
                say(f"  {segment.layer:<10} {segment.middle[0]:9.2f} {segment.middle[1]:9.2f} "
                    f"{segment.amperes * 1e3:11.4f} {segment.allowed * 1e3:10.4f} {segment.ratio:6.3f}  {segment.size}")

            # worst wire and via of each part, layer by layer
            ring, pads = network.ring, network.pads
            say(f"coastline: {name}, worst wire and via of each layer in the grid, the core ring, each core supply "
                f"pad's own connection to the ring and the rest of the pad ring")
            say(f"  {'part':<14} {'net':<4} {'layer':<10} {'x um':>9} {'y um':>9} {'current mA':>11} "
                f"{'limit mA':>10} {'ratio':>6}  size")
            worst = {}
            for part in ["grid", "ring"] + [pad.name for pad in pads] + ["pad ring"]:
                worst[part] = worst_by_layer([segment for segment in segments if segment.part == part],
                                             [layer["name"] for layer in layers])
                if not worst[part]:
                    bare = any(pad.name == part and not pad.strips for pad in pads)
                    say(f"  {part:<14} {name:<4} " + ("no wire of its own to the ring in the layout" if bare
                                                       else "no segment in the current table"))
                for segment in worst[part]:
                    say(f"  {part:<14} {name:<4} {segment.layer:<10} {segment.middle[0]:9.2f} "
                        f"{segment.middle[1]:9.2f} {segment.amperes * 1e3:11.4f} {segment.allowed * 1e3:10.4f} "
                        f"{segment.ratio:6.3f}  {segment.size}")
            say("  The solver joins every pin shape of a pad cell terminal to one node by a 1 mOhm link and")
            say("  leaves those links out of the current table, so no segment covers a pad cell's own metal")
            say("  between its bond pad side and its core side. 'pad ring' holds the pad cells' pin bands and")
            say("  the other pad and filler cells' wires to the ring. The entry is the current from each bond pad.")
            say(f"  {'pad':<14} {'side':<6} {'entry mA':>9}  own wires and vias to the ring")
            for pad in pads:
                entry = f"{pad.entry * 1e3:9.3f}" if pad.bond is not None else f"{'no bond':>9}"
                if not pad.strips:
                    joint = "none"
                elif pad.landing or pad.abutting:
                    joint = (f"{len(pad.strips)} wires, {len(pad.vias)} vias, "
                             f"{len(pad.landing)} of them on the ring")
                else:
                    joint = f"{len(pad.strips)} wires ending {pad.short / units:.2f} um short of the ring"
                say(f"  {pad.name:<14} {pad.side:<6} {entry}  {joint}")

            # worst current density of every supply layer, beside the grid's own worst
            say(f"coastline: {name}, worst current density of each supply metal and via layer against its limit, "
                f"with the grid's worst beside it")
            for passes, text in layer_lines(name, network, layers):
                if passes is None:
                    say("  note  " + text)
                else:
                    judge(passes, text)

            # ring: every side and some via in the current table, all under their limits
            for index, (layer, box) in enumerate(ring.sides):
                if ("side", index) not in network.covered:
                    judge(False, f"{name} ring: the current table holds no segment on its {layer} side "
                                 f"({box[0] / units:.2f}, {box[1] / units:.2f}) to ({box[2] / units:.2f}, "
                                 f"{box[3] / units:.2f})")
            if ("ring via", None) not in network.covered:
                judge(False, f"{name} ring: the current table holds no via on the ring")
            ring_wires = [segment for segment in worst["ring"] if layer_type[segment.layer] == "ROUTING"]
            ring_vias = [segment for segment in worst["ring"] if layer_type[segment.layer] == "CUT"]
            if ring_wires and ring_vias:
                top_wire = max(ring_wires, key=lambda segment: segment.ratio)
                top_via = max(ring_vias, key=lambda segment: segment.ratio)
                judge(top_wire.ratio < 1.0 and top_via.ratio < 1.0,
                      f"{name} ring: worst wire {top_wire.ratio:.3f} ({top_wire.layer}), "
                      f"worst via {top_via.ratio:.3f} ({top_via.layer})")

            # each supply pad: its own wires reach the ring, the current table covers them, all under their limits
            judge(len(pads) == arguments.pads_per_rail,
                  f"{name}: {len(pads)} core supply pads ({SUPPLY_PADS[name]}) in the layout, "
                  f"{arguments.pads_per_rail} in the pinout")
            for pad in pads:
                label = f"{pad.name} ({name}, {pad.side})"
                if not pad.strips:
                    judge(False, f"{label}: no {name} wire of its own joins the pad to the ring")
                    continue
                if not pad.landing and not pad.abutting:
                    judge(False, f"{label}: its {name} wires end {pad.short / units:.2f} um short of the ring")
                    continue
                if ("strip", pad.name) not in network.covered:
                    judge(False, f"{label}: the current table holds no segment on its wires to the ring")
                    continue
                if pad.landing and not any(("via", box) in network.covered for box in pad.landing):
                    judge(False, f"{label}: the current table holds no row on its vias on the ring")
                    continue
                top = max(worst[pad.name], key=lambda segment: segment.ratio)
                kinds = []
                for kind, wanted in (("wire", "ROUTING"), ("via", "CUT")):
                    own = [segment for segment in worst[pad.name] if layer_type[segment.layer] == wanted]
                    if own:
                        best = max(own, key=lambda segment: segment.ratio)
                        kinds.append(f"{kind} {best.ratio:.3f} ({best.layer}, {best.amperes * 1e3:.3f} mA)")
                judge(top.ratio < 1.0, f"{label}: worst ratio {top.ratio:.3f} ({top.layer}); " + ", ".join(kinds))

            over = [segment for segment in segments if segment.ratio >= 1.0]
            judge(not over, f"{name}: {len(over)} of {len(segments)} segments over their limit, "
                            f"worst ratio {segments[0].ratio:.3f}")

        # drop pictures
        if arguments.pictures is not None:
            try:
                arguments.pictures.mkdir(parents=True, exist_ok=True)
            except OSError as error:
                raise CannotCheck(f"cannot write pictures to {arguments.pictures}: {error}")
            macros = []
            for inst in block.getInsts():
                if inst.getMaster().isBlock():
                    box = inst.getBBox()
                    macros.append(tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            for name, points in drops.items():
                network = networks[name]
                picture = arguments.pictures / f"drop-{name.lower()}.png"
                draw_drop(picture, name, points, die, macros,
                          [tuple(value / units for value in pad.box) for pad in network.pads],
                          tuple(value / units for value in network.ring.outer), limit_mv,
                          arguments.label or str(arguments.folder))
                say(f"coastline: wrote {picture}")
    except CannotCheck as error:
        say(f"coastline: supply check cannot run: {error}")
        failures.append(str(error))

    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    if failures:
        print(f"coastline: supply check FAILED, {len(failures)} item(s)")
        sys.exit(1)
    print("coastline: supply check passed")


main()
