#!/usr/bin/env python3
import argparse
import json
import os
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UPPER = ("M6", "M7")
ORIENTS = ("N", "FS", "S", "FN")


class LayoutError(Exception):
    pass


def fail(message):
    raise LayoutError(message)


def words_of(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0] if path.endswith(".lef") else line
            yield number, line.split()


# technology and block abstracts

def read_tech_lef(path):
    """Routing layers with their widths, cut layers, and the fixed vias."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for number, words in words_of(path):
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None}
            layers[words[1]] = layer
        elif words[0] == "VIA" and len(words) >= 2:
            via = {"name": words[1], "rects": []}
            vias[words[1]] = via
        elif words[0] == "END" and len(words) == 2:
            if via is not None and words[1] == via["name"]:
                via = None
                via_layer = None
            elif layer is not None and words[1] == layer["name"]:
                layer = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
            via["rects"].append((via_layer, x0, y0, x1, y1))
        elif layer is not None and words[0] == "TYPE":
            layer["type"] = layer["type"] or words[1]
        elif layer is not None and words[0] == "WIDTH" and layer["width"] is None:
            layer["width"] = round(float(words[1]) * 1000)
    if not any(layers[name]["type"] == "ROUTING" for name in layers):
        fail(f"{path}: no routing layers")
    for name in LAYERS:
        if name not in layers or layers[name]["width"] is None:
            fail(f"{path}: no width for {name}")
    for name, via in vias.items():
        for rect in via["rects"]:
            if rect[0] not in layers:
                fail(f"{path}: via {name} on unknown layer {rect[0]}")
    return {"layers": layers, "vias": vias}


def read_block_lef(path, master):
    """Size, pin shapes and obstructions of one block, in database units of 1000 per micron."""
    size = None
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    inside = False
    pin = None
    in_obs = False
    layer = None
    ended = False
    for number, words in words_of(path):
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            try:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in values[:4])
            except ValueError:
                fail(f"{path}:{number}: unparsed rectangle: {' '.join(words)}")
            if in_obs:
                obstructions[layer].append((x0, y0, x1, y1))
            elif pin is not None:
                pins[pin].append((layer, x0, y0, x1, y1))
            else:
                fail(f"{path}:{number}: rectangle outside a pin or OBS")
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {words[0]} shapes are not read")
        elif words[0] == "END" and len(words) == 2:
            if words[1] == master:
                inside = False
                ended = True
            elif words[1] == pin:
                pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if size is None or not ended:
        fail(f"{path}: no complete MACRO {master}")
    if not pins:
        fail(f"{path}: {master} has no pin shapes")
    if not obstructions:
        fail(f"{path}: {master} has no OBS section")
    return {"size": size, "pins": dict(pins), "obstructions": dict(obstructions)}


# placement

def place(orient, size, x, y, origin):
    width, height = size
    ox, oy = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "FS":
        return ox + x, oy + height - y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    fail(f"orientation {orient} is not handled")


def place_rect(orient, size, rect, origin):
    x0, y0 = place(orient, size, rect[0], rect[1], origin)
    x1, y1 = place(orient, size, rect[2], rect[3], origin)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def unplace_rect(orient, size, rect, origin):
    # N, FS, S and FN are their own inverses about the block's box
    ox, oy = origin
    return place_rect(orient, size, (rect[0] - ox, rect[1] - oy, rect[2] - ox, rect[3] - oy), (0, 0))


def via_orient(orient, rect):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return -x1, -y1, -x0, -y0
    if orient == "FN":
        return -x1, y0, -x0, y1
    if orient == "FS":
        return x0, -y1, x1, -y0
    fail(f"via orientation {orient} is not handled")


# DEF

class DefReader:
    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.units = None
        self.die = None
        self.vias = {name: via["rects"] for name, via in tech["vias"].items()}
        self.rules = {}
        self.components = []
        self.sections = set()

    def statements(self, stream, section):
        tokens = []
        start = None
        for number, line in stream:
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                if words[1:2] != [section]:
                    fail(f"{self.path}:{number}: {section} ends with {' '.join(words)}")
                self.sections.add(section)
                return
            if not tokens:
                if words[0] != "-":
                    fail(f"{self.path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
                start = number
            tokens.extend(words)
            if tokens[-1] == ";":
                yield start, tokens[:-1]
                tokens = []
        fail(f"{self.path}: {section} has no end")

    def via_from_def(self, number, words):
        name = words[1]
        rects = []
        options = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                fail(f"{self.path}:{number}: unparsed via {name} at {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                if words[index + 1] == "+" and words[index + 2] == "MASK":
                    index += 3
                else:
                    index += 1
                box = words[index:index + 8]
                if len(box) < 8 or (box[0], box[3], box[4], box[7]) != ("(", ")", "(", ")"):
                    fail(f"{self.path}:{number}: unparsed rectangle in via {name}")
                rects.append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
                index += 8
            elif key in ("VIARULE", "PATTERN"):
                options[key] = words[index]
                index += 1
            elif key == "LAYERS":
                options[key] = words[index:index + 3]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                options[key] = [int(value) for value in words[index:index + 2]]
                index += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                options[key] = [int(value) for value in words[index:index + 4]]
                index += 4
            elif key == "ROWCOL":
                options[key] = [int(value) for value in words[index:index + 2]]
                index += 2
            else:
                fail(f"{self.path}:{number}: via {name} has {key}, which is not read")
        if "VIARULE" in options:
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if key not in options:
                    fail(f"{self.path}:{number}: via {name} lacks {key}")
            if "PATTERN" in options:
                fail(f"{self.path}:{number}: via {name} has a cut pattern, which is not read")
            rows, columns = options.get("ROWCOL", [1, 1])
            cut_x, cut_y = options["CUTSIZE"]
            space_x, space_y = options["CUTSPACING"]
            bottom, cut, top = options["LAYERS"]
            origin_x, origin_y = options.get("ORIGIN", [0, 0])
            offsets = options.get("OFFSET", [0, 0, 0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left = origin_x - width // 2
            low = origin_y - height // 2
            enclosure = options["ENCLOSURE"]
            rects.append((bottom, left - enclosure[0] + offsets[0], low - enclosure[1] + offsets[1],
                          left + width + enclosure[0] + offsets[0], low + height + enclosure[1] + offsets[1]))
            rects.append((top, left - enclosure[2] + offsets[2], low - enclosure[3] + offsets[3],
                          left + width + enclosure[2] + offsets[2], low + height + enclosure[3] + offsets[3]))
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    rects.append((cut, x, y, x + cut_x, y + cut_y))
        if not rects:
            fail(f"{self.path}:{number}: via {name} has no shapes")
        self.vias[name] = rects

    def rule_from_def(self, number, words):
        name = words[1]
        widths = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                if words[index + 3] != "WIDTH":
                    fail(f"{self.path}:{number}: rule {name} layer {layer} has no width")
                widths[layer] = int(words[index + 4])
                index += 5
                while index < len(words) and words[index] != "+":
                    index += 1
            elif words[index] == "+":
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                fail(f"{self.path}:{number}: unparsed rule {name} at {words[index]}")
        self.rules[name] = widths

    def component(self, number, words, masters):
        if words[2] not in masters:
            return
        for index, word in enumerate(words):
            if word in ("FIXED", "PLACED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    fail(f"{self.path}:{number}: unparsed placement of {words[1]}")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                self.components.append({"name": words[1].replace("\\", ""), "master": words[2],
                                        "origin": (x, y), "orient": orient})
                return
        fail(f"{self.path}:{number}: block {words[1]} is not placed")

    def net(self, number, words, special):
        """One net: its name, connections, use, and the routed pieces as tuples."""
        name = words[1].replace("\\", "")
        connections = []
        use = "SIGNAL"
        rule = None
        pieces = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index = end + 1
        while index < len(words):
            if words[index] != "+":
                fail(f"{self.path}:{number}: unparsed net {name} at {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "USE":
                use = words[index]
                index += 1
            elif key == "NONDEFAULTRULE":
                rule = words[index]
                if rule not in self.rules:
                    fail(f"{self.path}:{number}: net {name} names unknown rule {rule}")
                index += 1
            elif key in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.routing(number, name, words, index, special, rule, pieces)
            elif key in ("RECT", "POLYGON", "SHIELD", "SUBNET", "VPIN", "PROPERTY", "SHIELDNET"):
                fail(f"{self.path}:{number}: net {name} has + {key}, which is not read")
            else:
                fail(f"{self.path}:{number}: net {name} has unknown + {key}")
        return {"name": name, "connections": connections, "use": use, "pieces": pieces}

    def width_of(self, layer, rule, taper):
        if layer not in self.tech["layers"]:
            fail(f"{self.path}: unknown layer {layer}")
        if rule and not taper and layer in self.rules[rule]:
            return self.rules[rule][layer]
        return self.tech["layers"][layer]["width"]

    def routing(self, number, name, words, index, special, rule, pieces):
        count = len(words)
        while True:
            layer = words[index]
            index += 1
            width = None
            taper = False
            if special:
                width = int(words[index])
                index += 1
            while index < count:
                if words[index] == "TAPER":
                    taper = True
                    index += 1
                elif words[index] == "TAPERRULE":
                    taper = True
                    index += 2
                elif words[index] == "STYLE":
                    fail(f"{self.path}:{number}: net {name} has a wire style, which is not read")
                elif words[index] == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    if words[index + 1] == "STYLE":
                        fail(f"{self.path}:{number}: net {name} has a wire style, which is not read")
                    index += 3
                else:
                    break
            if width is None:
                width = self.width_of(layer, rule, taper)
            elif layer not in self.tech["layers"]:
                fail(f"{self.path}:{number}: net {name} on unknown layer {layer}")
            last = None
            last_ext = None
            while index < count and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3) or last is None and "*" in values:
                        fail(f"{self.path}:{number}: net {name} has point {' '.join(values)}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    default = 0 if special else width // 2
                    ext = int(values[2]) if len(values) == 3 else default
                    if last is not None:
                        if x != last[0] and y != last[1]:
                            fail(f"{self.path}:{number}: net {name} has a diagonal wire")
                        pieces.append(("wire", layer, last[0], last[1], x, y, width, last_ext, ext))
                    last = (x, y)
                    last_ext = ext
                    index = end + 1
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                        fail(f"{self.path}:{number}: net {name} has an unparsed patch")
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    pieces.append(("patch", layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    index += 7
                elif word == "VIRTUAL":
                    end = words.index(")", index)
                    values = words[index + 2:end]
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                    index = end + 1
                elif word == "MASK":
                    index += 2
                elif word in self.vias:
                    if last is None:
                        fail(f"{self.path}:{number}: net {name} has via {word} without a point")
                    orient = "N"
                    index += 1
                    if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = words[index]
                        index += 1
                    if index < count and words[index] == "DO":
                        fail(f"{self.path}:{number}: net {name} has a via array, which is not read")
                    pieces.append(("via", word, last[0], last[1], orient))
                    metals = [rect[0] for rect in self.vias[word] if rect[0] in self.tech["layers"]
                              and self.tech["layers"][rect[0]]["type"] == "ROUTING"]
                    others = [metal for metal in metals if metal != layer]
                    if others:
                        layer = others[0]
                else:
                    fail(f"{self.path}:{number}: net {name} has unknown routing word {word}")
            if index >= count or words[index] == "+":
                return index
            index += 1

    def read(self, masters, on_net):
        stream = words_lines(self.path)
        for number, line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                self.units = int(words[3])
            elif head == "DIEAREA":
                self.die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif head == "VIAS":
                for start, tokens in self.statements(stream, "VIAS"):
                    self.via_from_def(start, tokens)
            elif head == "NONDEFAULTRULES":
                for start, tokens in self.statements(stream, "NONDEFAULTRULES"):
                    self.rule_from_def(start, tokens)
            elif head == "COMPONENTS":
                for start, tokens in self.statements(stream, "COMPONENTS"):
                    self.component(start, tokens, masters)
            elif head in ("SPECIALNETS", "NETS"):
                if self.units != 1000:
                    fail(f"{self.path}: units of {self.units} per micron, where 1000 are read")
                for start, tokens in self.statements(stream, head):
                    on_net(self.net(start, tokens, head == "SPECIALNETS"), head == "SPECIALNETS")
            elif head == "END" and words[1:2] == ["DESIGN"]:
                self.sections.add("DESIGN")
        for section in ("COMPONENTS", "SPECIALNETS", "NETS", "DESIGN"):
            if section not in self.sections:
                fail(f"{self.path}: no complete {section} section")
        if self.die is None:
            fail(f"{self.path}: no DIEAREA")


def words_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as stream:
        yield from enumerate(stream, 1)


# geometry

def wire_rect(piece):
    _, layer, x0, y0, x1, y1, width, ext0, ext1 = piece
    half = width // 2
    if y0 == y1:
        low, high = (x0 - ext0, x1 + ext1) if x0 <= x1 else (x1 - ext1, x0 + ext0)
        return low, y0 - half, high, y0 + half
    low, high = (y0 - ext0, y1 + ext1) if y0 <= y1 else (y1 - ext1, y0 + ext0)
    return x0 - half, low, x0 + half, high


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return x0, y0, x1, y1


def inside_span(piece, box):
    """The piece's centre line inside the box, as a box of zero width, or None."""
    _, _, x0, y0, x1, y1 = piece[:6]
    if y0 == y1:
        if not box[1] <= y0 <= box[3]:
            return None
        low, high = max(min(x0, x1), box[0]), min(max(x0, x1), box[2])
        return (low, y0, high, y0) if high > low else None
    if not box[0] <= x0 <= box[2]:
        return None
    low, high = max(min(y0, y1), box[1]), min(max(y0, y1), box[3])
    return (x0, low, x0, high) if high > low else None


def span_length(span):
    return (span[2] - span[0]) + (span[3] - span[1])


def covered_length(span, zones):
    """Length of a straight span lying in the union of the zones."""
    horizontal = span[1] == span[3]
    intervals = []
    for zone in zones:
        if horizontal and zone[1] <= span[1] <= zone[3]:
            low, high = max(span[0], zone[0]), min(span[2], zone[2])
        elif not horizontal and zone[0] <= span[0] <= zone[2]:
            low, high = max(span[1], zone[1]), min(span[3], zone[3])
        else:
            continue
        if high > low:
            intervals.append((low, high))
    total = 0
    reach = None
    for low, high in sorted(intervals):
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return total


def split_by_zones(shape, zones, horizontal):
    """Parts of a straight wire shape outside and inside the zones, along the wire."""
    axis = 0 if horizontal else 1
    cross = 1 - axis
    cuts = []
    for zone in zones:
        if zone[cross] < shape[cross + 2] and zone[cross + 2] > shape[cross]:
            low, high = max(shape[axis], zone[axis]), min(shape[axis + 2], zone[axis + 2])
            if high > low:
                cuts.append((low, high))
    parts = []
    position = shape[axis]
    for low, high in sorted(cuts):
        if low > position:
            parts.append(((position, low), "run"))
        if high > position:
            parts.append(((max(position, low), high), "access"))
            position = high
    if position < shape[axis + 2]:
        parts.append(((position, shape[axis + 2]), "run"))
    result = []
    for (low, high), role in parts:
        rect = list(shape)
        rect[axis], rect[axis + 2] = low, high
        result.append((tuple(rect), role))
    return result


def union_area(rects):
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


# measurement

class Slots:
    def __init__(self, block, components, band):
        self.block = block
        self.slots = []
        width, height = block["size"]
        for component in components:
            ox, oy = component["origin"]
            if component["orient"] not in ORIENTS:
                fail(f"slot {component['name']} has orientation {component['orient']}, which is not handled")
            pins = defaultdict(list)
            for pin, shapes in block["pins"].items():
                for layer, *rect in shapes:
                    x0, y0, x1, y1 = place_rect(component["orient"], block["size"], rect, (ox, oy))
                    pins[pin].append((layer, x0 - band, y0 - band, x1 + band, y1 + band))
            box = (ox, oy, ox + width, oy + height)
            inner = (ox + band, oy + band, ox + width - band, oy + height - band)
            self.slots.append({**component, "box": box, "inner": inner, "pins": pins})
        columns = sorted({slot["box"][0] for slot in self.slots})
        rows = sorted({slot["box"][1] for slot in self.slots})
        for slot in self.slots:
            slot["row"] = rows.index(slot["box"][1])
            slot["column"] = columns.index(slot["box"][0])

    def touching(self, rect):
        return [slot for slot in self.slots if rect[0] <= slot["box"][2] and rect[2] >= slot["box"][0]
                and rect[1] <= slot["box"][3] and rect[3] >= slot["box"][1]]


def depth_of(span, box):
    """How far the span reaches into the box from its nearest edge."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    x = min(max(centre[0], span[0]), span[2])
    y = min(max(centre[1], span[1]), span[3])
    return min(x - box[0], box[2] - x, y - box[1], box[3] - y)


class Tally:
    def __init__(self, reader, slots):
        self.reader = reader
        self.slots = slots
        self.length = defaultdict(float)
        self.vias = defaultdict(int)
        self.shapes = defaultdict(list)
        self.nets = defaultdict(set)
        self.deepest = defaultdict(float)
        self.boxes = {}

    def kind(self, net, special):
        if special:
            return "special"
        return "clock" if net["use"] == "CLOCK" else "signal"

    def zones(self, net, slot):
        zones = []
        for instance, pin in net["connections"]:
            if instance == slot["name"]:
                zones.extend(rect for _, *rect in slot["pins"].get(pin, []))
        return zones

    def via_rects(self, piece):
        _, name, x, y, orient = piece
        for layer, *rect in self.reader.vias[name]:
            x0, y0, x1, y1 = via_orient(orient, rect)
            yield layer, (x + x0, y + y0, x + x1, y + y1)

    def via_box(self, name, orient):
        if (name, orient) not in self.boxes:
            rects = [via_orient(orient, rect) for _, *rect in self.reader.vias[name]]
            self.boxes[name, orient] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                        max(r[2] for r in rects), max(r[3] for r in rects))
        return self.boxes[name, orient]

    def add(self, net, special):
        kind = self.kind(net, special)
        for piece in net["pieces"]:
            if piece[0] == "wire":
                rect = wire_rect(piece)
            elif piece[0] == "patch":
                rect = piece[2:6]
            else:
                x0, y0, x1, y1 = self.via_box(piece[1], piece[4])
                rect = (piece[2] + x0, piece[3] + y0, piece[2] + x1, piece[3] + y1)
            for slot in self.slots.touching(rect):
                self.add_piece(net, kind, piece, rect, slot)

    def add_piece(self, net, kind, piece, rect, slot):
        box = slot["box"]
        name = slot["name"]
        zones = [] if kind == "special" else self.zones(net, slot)
        if piece[0] == "wire":
            layer = piece[1]
            span = inside_span(piece, box)
            if span is not None:
                total = span_length(span)
                access = covered_length(span, zones)
                deep = inside_span(piece, slot["inner"])
                interior = span_length(deep) - covered_length(deep, zones) if deep else 0
                self.length[name, layer, kind, "access"] += access / 1000
                self.length[name, layer, kind, "band"] += (total - access - interior) / 1000
                self.length[name, layer, kind, "interior"] += interior / 1000
                if interior > 0:
                    self.nets[name, layer, kind].add(net["name"])
                    self.deepest[name, layer, kind] = max(self.deepest[name, layer, kind], depth_of(span, box) / 1000)
            shape = clip(rect, box)
            if shape is not None:
                for part, role in split_by_zones(shape, zones, piece[3] == piece[5]):
                    self.shapes[name].append((kind, layer, role, part))
        elif piece[0] == "patch":
            shape = clip(rect, box)
            if shape is not None:
                at_pin = any(clip(shape, zone) for zone in zones)
                self.shapes[name].append((kind, piece[1], "access" if at_pin else "run", shape))
        else:
            x, y = piece[2], piece[3]
            if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                return
            at_pin = any(zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3] for zone in zones)
            cut = None
            for layer, via_rect in self.via_rects(piece):
                if self.reader.tech["layers"][layer]["type"] == "CUT":
                    cut = layer
                    continue
                shape = clip(via_rect, box)
                if shape is not None:
                    self.shapes[name].append((kind, layer, "access" if at_pin else "run", shape))
            if cut is None:
                fail(f"via {piece[1]} has no cut layer")
            self.vias[name, cut, kind, "access" if at_pin else "run"] += 1

    def total(self, layer, kinds, roles, slots=None):
        return sum(self.length[slot["name"], layer, kind, role] for slot in (slots or self.slots.slots)
                   for kind in kinds for role in roles)

    def deepest_of(self, layer, slots=None):
        return max([self.deepest[slot["name"], layer, kind] for slot in (slots or self.slots.slots)
                    for kind in ("signal", "clock")] + [0.0])


REGULAR = ("signal", "clock")
RUN = ("band", "interior")


def obstruction_rows(block, tally, layers, band):
    width, height = block["size"]
    inner = (band, band, width - band, height - band)
    inner_area = (inner[2] - inner[0]) * (inner[3] - inner[1])
    rows = []
    for layer in layers:
        rects = block["obstructions"].get(layer, [])
        clipped = [shape for shape in (clip(rect, inner) for rect in rects) if shape]
        covered = union_area(clipped) / inner_area if clipped else 0.0
        outline = union_area(rects) / (width * height) if rects else 0.0
        if not rects:
            obstructs = "nothing"
        else:
            obstructs = "whole outline" if covered >= 0.999 else "shapes only"
        rows.append([layer, str(len(rects)), f"{100 * outline:.1f}", f"{100 * covered:.1f}", obstructs,
                     f"{tally.total(layer, REGULAR, ('band',)):.1f}",
                     f"{tally.total(layer, REGULAR, ('interior',)):.1f}",
                     f"{tally.deepest_of(layer):.2f}", f"{tally.total(layer, REGULAR, ('access',)):.1f}"])
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--master", default="kiosk_tile")
    # The tile's cells and its own wires start one core margin inside the outline. Wire of a net that
    # close to a pin of its own on that slot is pin access, and stays out of the exported shapes, because
    # a grounded copy of a port net's own wire would load that port net in the tile's extraction.
    parser.add_argument("--band", type=float, default=1.08)
    parser.add_argument("--slot", default="", help="slot whose shapes are exported, else the most covered")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    tech = read_tech_lef(args.tech_lef)
    block = read_block_lef(args.block_lef, args.master)
    reader = DefReader(args.def_file, tech)
    read = []
    reader.read({args.master}, lambda net, special: read.append((net, special)))
    if not reader.components:
        fail(f"{args.def_file}: no placed {args.master}")
    slots = Slots(block, reader.components, round(args.band * 1000))
    band = round(args.band * 1000)
    tally = Tally(reader, slots)
    counts = {"special": 0, "regular": 0, "pieces": 0}
    routed = defaultdict(float)
    for net, special in read:
        counts["special" if special else "regular"] += 1
        counts["pieces"] += len(net["pieces"])
        tally.add(net, special)
        for piece in net["pieces"]:
            if piece[0] == "wire" and not special:
                routed[piece[1]] += (abs(piece[4] - piece[2]) + abs(piece[5] - piece[3])) / 1000
    if counts["regular"] == 0 or counts["pieces"] == 0:
        fail(f"{args.def_file}: no routed nets")

    # all slots by layer
    by_layer = []
    every = ("signal", "clock", "special")
    for layer in LAYERS:
        cut = f"V{layer[1:]}"
        nets = set()
        for slot in slots.slots:
            for kind in REGULAR:
                nets |= tally.nets[slot["name"], layer, kind]
        by_layer.append([
            layer, f"{tally.total(layer, ('signal',), RUN):.1f}", f"{tally.total(layer, ('clock',), RUN):.1f}",
            f"{tally.total(layer, REGULAR, ('interior',)):.1f}", f"{tally.total(layer, REGULAR, ('access',)):.1f}",
            f"{tally.total(layer, ('special',), RUN):.1f}",
            str(sum(tally.vias[slot["name"], cut, kind, "run"] for slot in slots.slots for kind in REGULAR)),
            str(sum(tally.vias[slot["name"], cut, kind, "access"] for slot in slots.slots for kind in every)),
            str(len(nets)), f"{routed[layer]:.0f}"])

    # each slot
    by_slot = []
    for slot in sorted(slots.slots, key=lambda slot: (slot["row"], slot["column"])):
        one = [slot]
        slot["upper"] = sum(tally.total(layer, REGULAR, RUN, one) for layer in UPPER)
        by_slot.append([
            slot["name"], f"{slot['row']},{slot['column']}", slot["orient"],
            *[f"{tally.total(layer, (kind,), RUN, one):.1f}" for layer in UPPER for kind in REGULAR],
            f"{slot['upper']:.1f}",
            f"{sum(tally.total(layer, REGULAR, ('band',), one) for layer in LAYERS[:5]):.1f}",
            f"{sum(tally.total(layer, REGULAR, ('interior',), one) for layer in LAYERS[:5]):.1f}",
            f"{sum(tally.total(layer, REGULAR, ('access',), one) for layer in LAYERS):.1f}",
            f"{sum(tally.total(layer, ('special',), RUN, one) for layer in LAYERS):.1f}"])
    by_slot.append(["all", "", "", *[f"{sum(float(row[index]) for row in by_slot):.1f}" for index in range(3, 12)]])
    most = max(slots.slots, key=lambda slot: slot["upper"])
    total_upper = sum(slot["upper"] for slot in slots.slots)
    chosen = most
    if args.slot:
        named = [slot for slot in slots.slots if slot["name"] == args.slot]
        if not named:
            fail(f"no slot {args.slot} in {args.def_file}")
        chosen = named[0]

    # every slot's pin access must land on the abstract's pins once turned back into the tile's coordinates
    for slot in slots.slots:
        for kind, layer, role, shape in tally.shapes[slot["name"]]:
            if role != "access":
                continue
            local = unplace_rect(slot["orient"], block["size"], shape, slot["box"][:2])
            if not any(clip(local, (x0 - band, y0 - band, x1 + band, y1 + band))
                       for pins in block["pins"].values() for _, x0, y0, x1, y1 in pins):
                fail(f"pin access {layer} {shape} of {slot['name']} lands on no pin of {args.master}")

    # the chosen slot's shapes in the tile's own coordinates, pin access left out
    written = defaultdict(int)
    with open(args.shapes, "w") as stream:
        for kind, layer, role, shape in tally.shapes[chosen["name"]]:
            if kind == "special" or role == "access" or layer not in LAYERS:
                continue
            local = unplace_rect(chosen["orient"], block["size"], shape, chosen["box"][:2])
            stream.write(f"{layer} {local[0]} {local[1]} {local[2]} {local[3]}\n")
            written[layer] += 1
    if not written:
        fail(f"slot {chosen['name']} holds no shapes of the top's regular nets")

    size = f"{block['size'][0] / 1000:.3f} x {block['size'][1] / 1000:.3f} um"
    text = [
        "Top wiring inside the tile outlines",
        "===================================",
        "",
        f"The top ({args.def_file}) places {len(slots.slots)} copies of {args.master} ({size}) and routes "
        f"{counts['regular']} regular and {counts['special']} special nets. Lengths are wire centre lines in um "
        f"inside the outlines. Pin access is wire of a net within {args.band} um of a pin of its own "
        f"on that slot. The band is the outline's outer {args.band} um, where the tile has pins and no cells, "
        "and interior is wire deeper than that. The last column is the top's regular wiring over the whole die.",
        "",
        "All slots by layer",
        "------------------",
        "",
        table(["layer", "signal", "clock", "interior", "pin access", "special", "vias up", "vias at pins",
               "nets interior", "whole top"], by_layer),
        "",
        "Each slot, regular nets without pin access",
        "------------------------------------------",
        "",
        table(["slot", "row,col", "orient", "M6 signal", "M6 clock", "M7 signal", "M7 clock", "M6+M7",
               "M1-M5 band", "M1-M5 interior", "pin access", "special"], by_slot),
        "",
        f"The most covered slot on M6 and M7 is {most['name']} (row {most['row']}, column "
        f"{most['column']}, {most['orient']}) with {most['upper']:.1f} um of the {total_upper:.1f} um "
        "over all slots." + (f" Shapes are exported for {chosen['name']}." if chosen is not most else ""),
        "",
        "Tile abstract",
        "-------------",
        "",
        f"Cover is the union of the abstract's OBS shapes over the outline and over the outline less the band. "
        "The top's regular wiring is summed over all slots.",
        "",
        table(["layer", "OBS shapes", "outline %", "inner %", "obstructs", "top band", "top interior",
               "deepest", "pin access"], obstruction_rows(block, tally, LAYERS[:6], round(args.band * 1000))),
        "",
    ]
    report = "\n".join(text)
    with open(args.out, "w") as stream:
        stream.write(report)
    summary = {"slot": chosen["name"], "orient": chosen["orient"], "origin": list(chosen["box"][:2]),
               "size": list(block["size"]), "upper_um": round(chosen["upper"], 3), "shapes": dict(written)}
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1)


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, ValueError, IndexError) as error:
        print(f"wire_over_tiles: {error}", file=sys.stderr)
        sys.exit(1)
