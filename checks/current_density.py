#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# node positions of the grid solver are given to 0.1 nm, shapes to 1 nm
TOLERANCE = 0.002
BIN = 20.0
# a via further than this from both its nodes is not taken
NEAREST = 3.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


OPENERS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "SITE", "UNITS", "PROPERTYDEFINITIONS", "PORT", "OBS",
           "NONDEFAULTRULE"}


def lef_statements(path):
    """Statements of a LEF file up to their semicolon, and the lines that open or end a block."""
    words = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            fields = line.split()
            if not fields:
                continue
            if not words and ";" not in line and fields[0].upper() in OPENERS | {"END"}:
                yield fields, True
                continue
            for part in re.split(r"(;)", line):
                if part == ";":
                    yield words, False
                    words = []
                else:
                    words.extend(part.split())


def read_lefs(paths):
    """Layers with their DC limits, vias with cut counts and metal boxes, macros with their pins."""
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        stack = []
        shape_layer = None
        for words, opener in lef_statements(path):
            if not words:
                continue
            key = words[0].upper()
            if opener and key == "END":
                if stack:
                    stack.pop()
                continue
            if opener:
                stack.append((key, words[1] if len(words) > 1 else None))
                if key == "LAYER" and len(stack) == 1:
                    if words[1] not in layers:
                        layers[words[1]] = {"type": None, "limit": None, "table": None}
                        order.append(words[1])
                elif key == "VIA" and len(stack) == 1:
                    vias[words[1]] = {"cuts": 0, "cut_area": 0.0, "boxes": {}}
                elif key == "MACRO":
                    macros[words[1]] = {"size": None, "class": None, "pins": defaultdict(list), "uses": {}}
                continue
            context = [kind for kind, _ in stack]
            name = stack[0][1] if stack else None
            if context == ["LAYER"]:
                layer = layers[name]
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    if len(words) == 3:
                        layer["limit"] = float(words[2])
                    else:
                        layer["table"] = [words[2], [float(value) for value in words[3:]]]
                elif key == "TABLEENTRIES" and layer["table"]:
                    layer["table"].append([float(value) for value in words[1:]])
            elif context == ["VIA"]:
                if key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if layers.get(shape_layer, {}).get("type") == "CUT":
                        vias[name]["cuts"] += 1
                        vias[name]["cut_area"] += (box[2] - box[0]) * (box[3] - box[1])
                    vias[name]["boxes"].setdefault(shape_layer, []).append(box)
            elif context == ["MACRO"]:
                if key == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macros[name]["class"] = words[1]
            elif context == ["MACRO", "PIN"] and key == "USE":
                macros[name]["uses"][stack[1][1]] = words[1]
            elif context == ["MACRO", "PIN", "PORT"]:
                if key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    macros[name]["pins"][stack[1][1]].append((shape_layer, tuple(float(value) for value in words[1:5])))
    for macro in macros.values():
        macro["supplies"] = {pin: shapes for pin, shapes in macro["pins"].items()
                             if macro["uses"].get(pin) in ("POWER", "GROUND")}
    for via in vias.values():
        via["layers"] = [layer for layer in order if layer in via["boxes"] and layers[layer]["type"] == "ROUTING"]
    return layers, order, vias, macros


ANGLES = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FW": 90, "FS": 180, "FE": 270}


def turned(x, y, orient):
    """A point of a macro after its orientation: flipped orientations mirror x first, then
    every orientation turns counterclockwise by its angle."""
    if orient.startswith("F"):
        x = -x
    for _ in range(ANGLES[orient] // 90):
        x, y = -y, x
    return x, y


def placed(box, origin, orient, size):
    """A macro's box in the design, in any of the eight orientations."""
    if orient not in ANGLES:
        raise Unreadable(f"orientation {orient} of a macro is not handled")
    width, height = size
    corners = [turned(x, y, orient) for x, y in ((0, 0), (width, height))]
    shift_x = min(x for x, _ in corners)
    shift_y = min(y for _, y in corners)
    points = [turned(x, y, orient) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x - shift_x for x, _ in points]
    ys = [y - shift_y for _, y in points]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def read_def(path, layers, vias, macros):
    """Supply shapes by net and layer (wires and pins of placed cells), and placed vias by net."""
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    local_vias = {}
    pin_shapes = defaultdict(list)
    net_pins = {}
    scale = 1000.0
    section = None
    with open(path) as text:
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                read_def_via(statement, scale, layers, local_vias)
            elif section == "COMPONENTS":
                read_component(statement, scale, macros, pin_shapes)
            elif section == "SPECIALNETS":
                net = statement[1]
                net_pins[net] = {statement[at + 2] for at in range(len(statement) - 2)
                                 if statement[at] == "(" and statement[at + 1] == "*"}
                read_special_net(net, statement, scale, vias, local_vias, wires, placed_vias)
            statement = []

    # pins of cells join the net that the special net's connection list names
    for net, pins in net_pins.items():
        for pin in pins:
            for layer, box, where in pin_shapes.get(pin, ()):
                wires[net, layer].append((box, where))
    return wires, placed_vias


def read_def_via(statement, scale, layers, local_vias):
    name = statement[1]
    fields = {}
    shapes = []
    at = 2
    while at < len(statement):
        if statement[at] == "+" and statement[at + 1] == "RECT":
            values = [float(value) / scale for value in statement[at + 4:at + 6] + statement[at + 8:at + 10]]
            shapes.append((statement[at + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
            at += 11
        elif statement[at] == "+":
            key = statement[at + 1]
            values = []
            at += 2
            while at < len(statement) and statement[at] not in ("+", ";"):
                values.append(statement[at])
                at += 1
            fields[key] = values
        else:
            at += 1

    # a via drawn rectangle by rectangle
    if shapes and "VIARULE" not in fields:
        boxes = defaultdict(list)
        for layer, box in shapes:
            boxes[layer].append(box)
        metals = [layer for layer in boxes if layers.get(layer, {}).get("type") == "ROUTING"]
        cuts = sum(len(found) for layer, found in boxes.items() if layers.get(layer, {}).get("type") == "CUT")
        if len(metals) != 2 or not cuts:
            raise Unreadable(f"via {name} does not join two metal layers through cuts")
        order = list(layers)
        metals.sort(key=order.index)
        cut_area = sum((box[2] - box[0]) * (box[3] - box[1]) for layer, found in boxes.items()
                       if layers.get(layer, {}).get("type") == "CUT" for box in found)
        local_vias[name] = {"cuts": cuts, "cut_area": cut_area, "layers": metals, "boxes": dict(boxes)}
        return

    if "ROWCOL" not in fields:
        raise Unreadable(f"via {name} is not a generated array")
    rows, cols = (int(value) for value in fields["ROWCOL"])
    cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) / scale for value in fields["ENCLOSURE"])
    bottom, _, top = fields["LAYERS"]
    if "OFFSET" in fields or "PATTERN" in fields:
        raise Unreadable(f"via {name} has an offset or pattern, which is not handled")
    offset_x, offset_y = (float(value) / scale for value in fields.get("ORIGIN", ["0", "0"]))
    half_x = (cols * cut_x + (cols - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    local_vias[name] = {
        "cuts": rows * cols,
        "cut_area": rows * cols * cut_x * cut_y,
        "layers": [bottom, top],
        "boxes": {bottom: [(offset_x - half_x - bottom_x, offset_y - half_y - bottom_y,
                            offset_x + half_x + bottom_x, offset_y + half_y + bottom_y)],
                  top: [(offset_x - half_x - top_x, offset_y - half_y - top_y,
                         offset_x + half_x + top_x, offset_y + half_y + top_y)]},
    }


def read_component(statement, scale, macros, pin_shapes):
    master = macros.get(statement[2])
    if master is None:
        return
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            at = statement.index(status)
            break
    else:
        return
    origin = (float(statement[at + 2]) / scale, float(statement[at + 3]) / scale)
    orient = statement[at + 5]
    for pin, shapes in master["supplies"].items():
        for layer, box in shapes:
            pin_shapes[pin].append((layer, placed(box, origin, orient, master["size"]), f"pin {statement[1]}/{pin}"))


def read_special_net(net, statement, scale, vias, local_vias, wires, placed_vias):
    wiring = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
    at = 0
    while at < len(statement):
        word = statement[at]
        if word == "+" and statement[at + 1] == "RECT":
            layer = statement[at + 2]
            values = [float(value) / scale for value in statement[at + 4:at + 6] + statement[at + 8:at + 10]]
            wires[net, layer].append(((min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])), "rect"))
            at += 11
            continue
        if word not in wiring or word != "NEW" and statement[at - 1] != "+":
            at += 1
            continue
        at += 1
        if word == "SHIELD":
            at += 1
        layer = statement[at]
        width = float(statement[at + 1]) / scale
        at += 2
        points = []
        via_name = None
        while at < len(statement):
            word = statement[at]
            if word == "+" and statement[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            elif word == "(":
                close = statement.index(")", at)
                x, y = statement[at + 1], statement[at + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
                at = close + 1
            elif word in ("NEW", ";", "+"):
                break
            elif word == "DO":
                raise Unreadable(f"via array {via_name} with DO is not handled")
            else:
                via_name = word
                at += 1
        if via_name is not None:
            via = local_vias.get(via_name) or vias.get(via_name)
            if via is None:
                raise Unreadable(f"via {via_name} has no definition")
            placed_vias[net].append((via, points[-1][0], points[-1][1]))
        half = width / 2
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            wires[net, layer].append((box, "wire"))


class Grid:
    """Boxes by bins of the plane, so that a point finds the few near it."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for index, entry in enumerate(boxes):
            box = self.outline(entry)
            for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                    self.bins[bx, by].append(index)

    @staticmethod
    def outline(entry):
        return entry[0]

    def holding(self, x, y):
        found = []
        for index in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            box = self.outline(self.boxes[index])
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append(index)
        return found

    def near(self, x, y):
        found = set()
        for bx in (int(x // BIN) - 1, int(x // BIN), int(x // BIN) + 1):
            for by in (int(y // BIN) - 1, int(y // BIN), int(y // BIN) + 1):
                found.update(self.bins.get((bx, by), ()))
        return found


class ViaGrid(Grid):
    """Vias by the metal box of one side, each entry holding the box on its own side only."""

    @staticmethod
    def outline(entry):
        return entry[0][0] if entry[0][0] is not None else entry[0][1]


def routing_limit(layer, width):
    """Allowed current in mA of a wire of this width."""
    if layer["table"]:
        kind, widths, entries = layer["table"]
        if kind != "WIDTH":
            return None
        density = entries[0]
        for step, value in zip(widths, entries):
            if width >= step:
                density = value
        return density * width
    return None if layer["limit"] is None else layer["limit"] * width


def cut_limit(layer, via):
    """Allowed current in mA of a via, from the LEF's density per um2 of cut area."""
    if layer["table"] or layer["limit"] is None:
        return None
    return layer["limit"] * via["cut_area"]


def wire_limit(grid, layers, layer, x0, y0, x1, y1):
    """Allowed current of a segment on one layer, from the widest supply shape that holds it."""
    if grid is None or layers.get(layer, {}).get("type") != "ROUTING":
        return None
    inside = set(grid.holding(x0, y0)) & set(grid.holding(x1, y1))
    if not inside:
        inside = set(grid.holding((x0 + x1) / 2, (y0 + y1) / 2))
    widths = []
    for index in inside:
        box = grid.boxes[index][0]
        if abs(y1 - y0) <= TOLERANCE:
            widths.append(box[3] - box[1])
        elif abs(x1 - x0) <= TOLERANCE:
            widths.append(box[2] - box[0])
        else:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
    return routing_limit(layers[layer], max(widths)) if widths else None


def via_limit(grid, layers, cut, x0, y0, x1, y1):
    """Allowed current of a via between two nodes and the placed via itself: the via whose
    metal holds a node, else the nearest."""
    if grid is None:
        return None, False, None
    for x, y, side in ((x1, y1, 1), (x0, y0, 0)):
        for index in grid.holding(x, y):
            box, via, centre = grid.boxes[index]
            if box[side] is not None:
                return cut_limit(layers[cut], via), False, (id(via), centre)
    nearest = None
    for x, y in ((x0, y0), (x1, y1)):
        for index in grid.near(x, y):
            box, via, centre = grid.boxes[index]
            distance = math.hypot(centre[0] - x, centre[1] - y)
            if distance <= NEAREST and (nearest is None or distance < nearest[0]):
                nearest = (distance, via, centre)
    if nearest is None:
        return None, False, None
    return cut_limit(layers[cut], nearest[1]), True, (id(nearest[1]), nearest[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the grid was solved on")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("currents", nargs="+", help="NET=FILE, the solver's segment currents in amperes")
    options = parser.parse_args()

    try:
        layers, order, vias, macros = read_lefs(options.lef)
        wires, placed_vias = read_def(options.layout, layers, vias, macros)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"ERROR {options.layout}: {error}")
        return 2

    # shapes and vias by net, with each via kept once a layer pair by its bottom and top metal;
    # a via's metal also holds the solver's segments that join its parallel nodes
    via_grids = {}
    for net, placements in placed_vias.items():
        by_pair = defaultdict(list)
        for via, x, y in placements:
            bottom, top = via["layers"][0], via["layers"][-1]
            for side, layer in ((0, bottom), (1, top)):
                for box in via["boxes"][layer]:
                    moved = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    by_pair[bottom, top].append(((moved, None) if side == 0 else (None, moved), via, (x, y)))
                    wires[net, layer].append((moved, "via"))
        for pair, entries in by_pair.items():
            via_grids[net, pair] = ViaGrid(entries)
    grids = {key: Grid(boxes) for key, boxes in wires.items()}

    worst = {}
    over = defaultdict(int)
    via_currents = {}

    def judge(key, current_ma, allowed, net, number):
        ratio = current_ma / allowed
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, current_ma, allowed, net, number)
        if ratio > 1.0:
            over[key] += 1
    rows = defaultdict(int)
    unmatched = defaultdict(int)
    guessed = defaultdict(int)
    examples = {}
    misses = 0
    for item in options.currents:
        net, path = item.split("=", 1)
        try:
            table = open(path, newline="")
        except OSError as error:
            print(f"ERROR {path}: {error}")
            return 2
        with table:
            reader = csv.reader(table)
            header = [name.strip() for name in next(reader, [])]
            if header != COLUMNS:
                print(f"ERROR {path}: columns {header}, expected {COLUMNS}")
                return 2
            for number, row in enumerate(reader, start=2):
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                current_ma = abs(float(current)) * 1000.0
                if layer0 == layer1:
                    key = layer0
                    allowed = wire_limit(grids.get((net, layer0)), layers, layer0, x0, y0, x1, y1)
                else:
                    cut = None
                    if layer0 in order and layer1 in order and order.index(layer1) == order.index(layer0) + 2:
                        cut = order[order.index(layer0) + 1]
                    key = cut or f"{layer0}-{layer1}"
                    allowed, near, placed = via_limit(via_grids.get((net, (layer0, layer1))), layers, cut,
                                                      x0, y0, x1, y1) if cut else (None, False, None)
                    guessed[key] += near
                rows[key] += 1
                if allowed is None or allowed <= 0:
                    unmatched[key] += 1
                    examples.setdefault(key, f"{net} line {number}: {','.join(row)}")
                    continue

                # the solver splits a wide via into parallel nodes, so a via is judged on the sum
                if layer0 != layer1:
                    entry = via_currents.setdefault((net, key, placed), [0.0, allowed, number])
                    entry[0] += current_ma
                    continue
                judge(key, current_ma, allowed, net, number)

    for (net, key, placed), (current_ma, allowed, number) in via_currents.items():
        judge(key, current_ma, allowed, net, number)

    if not rows:
        print("ERROR: no segments in the current files")
        return 2
    for key in [name for name in order if name in rows] + sorted(set(rows) - set(order)):
        notes = []
        if guessed[key]:
            notes.append(f"{guessed[key]} vias taken as the nearest within {NEAREST:g} um")
        if unmatched[key]:
            notes.append(f"{unmatched[key]} without a limit")
        if key in worst:
            ratio, current_ma, allowed, net, number = worst[key]
            good = over[key] == 0 and unmatched[key] == 0
            print(f"{'PASS' if good else 'FAIL'}  {key:10s} {rows[key]:7d} segments, worst {100 * ratio:6.2f}% "
                  f"({current_ma:.4f} of {allowed:.4f} mA, {net} line {number}), {over[key]} over the limit"
                  + "".join(f", {note}" for note in notes))
        else:
            good = False
            print(f"FAIL  {key:10s} {rows[key]:7d} segments, none matched to a limit")
        misses += not good
        if unmatched[key]:
            print(f"FAIL  {key:10s} no limit for {examples[key]}")
    print(f"current density: {'met' if not misses else f'{misses} layers missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
