import gzip
import re


class LayoutError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None


# LEF

class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.vias = {}


def read_lef(paths, lef=None):
    """Macro sizes and classes, routing layer rules and fixed vias, in microns."""
    lef = lef or Lef()
    for path in paths:
        with open_text(path) as file:
            _read_lef_file(path, file, lef)
    return lef


def _read_lef_file(path, file, lef):
    macro = layer = via = None
    via_layer = table = None
    ended = False
    for number, line in enumerate(file, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if macro is not None:
            if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                lef.macros[macro["name"]] = macro
                macro = None
            elif key == "CLASS" and "class" not in macro:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and "size" not in macro:
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{where}: SIZE not read: {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            continue
        if layer is not None:
            if key == "END" and len(words) > 1 and words[1] == layer["name"]:
                lef.layers[layer["name"]] = layer
                layer = None
                table = None
            elif key == "SPACINGTABLE":
                table = layer["spacing_table"] = []
            elif table is not None and key in ("PARALLELRUNLENGTH", "WIDTH"):
                if key == "WIDTH":
                    numbers = [float(w) for w in words[1:] if w != ";"]
                    if len(numbers) < 2:
                        raise LayoutError(f"{where}: spacing table row not read: {line.strip()}")
                    table.append((numbers[0], numbers[1]))
                if ";" in line:
                    table = None
            elif key in ("TYPE", "DIRECTION", "PITCH", "WIDTH", "SPACING", "OFFSET") and key.lower() not in layer:
                if len(words) < 2:
                    raise LayoutError(f"{where}: {key} not read: {line.strip()}")
                value = words[1]
                layer[key.lower()] = value if key in ("TYPE", "DIRECTION") else float(value)
            continue
        if via is not None:
            if key == "END" and len(words) > 1 and words[1] == via["name"]:
                lef.vias[via["name"]] = via["shapes"]
                via = None
            elif key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                numbers = [float(w) for w in words[1:] if w != ";"]
                if len(numbers) != 4 or via_layer is None:
                    raise LayoutError(f"{where}: via rectangle not read: {line.strip()}")
                via["shapes"].append((via_layer, *numbers))
            continue
        if key == "MACRO":
            macro = {"name": words[1]}
        elif key == "LAYER" and len(words) == 2:
            layer = {"name": words[1]}
        elif key == "VIA" and len(words) >= 2:
            via = {"name": words[1], "shapes": []}
        elif key == "END" and len(words) > 1 and words[1] == "LIBRARY":
            ended = True
    if macro is not None or layer is not None or via is not None:
        raise LayoutError(f"{path}: ends inside a MACRO, LAYER or VIA statement")
    if not ended:
        raise LayoutError(f"{path}: no END LIBRARY, the file may be cut short")


# DEF

def def_statements(path, skipped=()):
    """Statements of a DEF file as word lists, with the line each starts on.

    Entries of the sections in skipped are not split into words: each comes as ["-"].
    """
    with open_text(path) as file:
        words = []
        start = 0
        skipping = None
        for number, line in enumerate(file, 1):
            if skipping is not None:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    yield number, ["-"]
                elif stripped.startswith("END "):
                    skipping = None
                    yield number, stripped.split()
                continue
            parts = line.split()
            if not parts:
                continue
            if not words:
                start = number
                if parts[0] == "END":
                    yield start, parts
                    continue
                if parts[0] in skipped:
                    skipping = parts[0]
            if '"' in line:
                parts = _quoted(line)
            for part in parts:
                if part == ";":
                    yield start, words
                    words = []
                    start = number
                else:
                    words.append(part)
        if words:
            raise LayoutError(f"{path}:{start}: statement without its ';', the file may be cut short")


def _quoted(line):
    return [part.replace("\0", " ") for part in
            re.sub(r'"[^"]*"', lambda m: m.group(0).replace(" ", "\0"), line).split()]


def unescape(name):
    """A DEF or Verilog instance name as plain text."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.vias = {}
        self.rules = {}
        self.regions = {}


SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES")


def read_def(path, wanted=("COMPONENTS",), on_net=None, on_special=None):
    """The header, the sections named in wanted and, through the callbacks, the routed nets.

    Every section is checked against its declared count and the file must close with END DESIGN.
    """
    design = Def(path)
    section = None
    count = 0
    declared = 0
    closed = False
    wanted = set(wanted)
    if on_net is not None:
        wanted.add("NETS")
    if on_special is not None:
        wanted.add("SPECIALNETS")
    skipped = [name for name in SECTIONS if name not in wanted]
    for line, words in def_statements(path, skipped):
        where = f"{path}:{line}"
        key = words[0]
        if closed:
            raise LayoutError(f"{where}: text after END DESIGN")
        if section is not None:
            if key == "END":
                if len(words) < 2 or words[1] != section:
                    raise LayoutError(f"{where}: {' '.join(words)} inside {section}")
                if section not in ("PROPERTYDEFINITIONS",) and count != declared:
                    raise LayoutError(f"{where}: {section} declares {declared} entries and holds {count}")
                section = None
                continue
            if key != "-":
                if section == "PROPERTYDEFINITIONS":
                    continue
                raise LayoutError(f"{where}: unexpected '{' '.join(words[:6])}' in {section}")
            count += 1
            if section in wanted:
                _read_entry(design, section, words, where, on_net, on_special)
            continue
        if key in SECTIONS:
            section = key
            count = 0
            declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            continue
        if key == "END":
            if words[1:2] == ["DESIGN"]:
                closed = True
                continue
            raise LayoutError(f"{where}: {' '.join(words)} outside a section")
        if key == "UNITS":
            design.units = int(words[3])
        elif key == "DESIGN":
            design.design = words[1]
        elif key == "DIEAREA":
            numbers = [int(w) for w in words[1:] if w not in ("(", ")")]
            if len(numbers) != 4:
                raise LayoutError(f"{where}: only rectangular die areas are read")
            design.die = tuple(numbers)
        elif key == "ROW":
            design.rows.append(_row(words, where))
        elif key == "TRACKS":
            design.tracks.append(_tracks(words, where))
        elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "GCELLGRID", "HISTORY", "TECHNOLOGY"):
            pass
        else:
            raise LayoutError(f"{where}: statement '{' '.join(words[:4])}' not read")
    if section is not None:
        raise LayoutError(f"{path}: ends inside {section}, the file may be cut short")
    if not closed:
        raise LayoutError(f"{path}: no END DESIGN, the file may be cut short")
    if design.units is None or design.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return design


def _row(words, where):
    try:
        name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
        count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise LayoutError(f"{where}: ROW not read") from None
    return {"name": name, "site": site, "x": x, "y": y, "orient": orient,
            "count": (count_x, count_y), "step": (step_x, step_y)}


def _tracks(words, where):
    try:
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        layers = words[words.index("LAYER") + 1:]
    except (IndexError, ValueError):
        raise LayoutError(f"{where}: TRACKS not read") from None
    if axis not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" or not layers:
        raise LayoutError(f"{where}: TRACKS not read")
    return {"axis": axis, "start": start, "count": count, "step": step, "layers": layers}


def _read_entry(design, section, words, where, on_net, on_special):
    if section == "COMPONENTS":
        design.components[unescape(words[1])] = _component(words, where)
    elif section == "VIAS":
        design.vias[words[1]] = _def_via(words, where)
    elif section == "NONDEFAULTRULES":
        design.rules[words[1]] = _rule(words, where)
    elif section == "REGIONS":
        end = words.index("+") if "+" in words else len(words)
        numbers = [int(w) for w in words[2:end] if w not in ("(", ")")]
        if not numbers or len(numbers) % 4:
            raise LayoutError(f"{where}: region {words[1]} not read")
        design.regions[words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
    elif section == "NETS" and on_net is not None:
        on_net(*_net(design, words, where, special=False))
    elif section == "SPECIALNETS" and on_special is not None:
        on_special(*_net(design, words, where, special=True))


def _component(words, where):
    entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    entry.update(status=keyword, x=int(words[index + 3]), y=int(words[index + 4]),
                                 orient=words[index + 6])
                except (IndexError, ValueError):
                    raise LayoutError(f"{where}: placement of {words[1]} not read") from None
                index += 7
                continue
            if keyword == "UNPLACED":
                entry["status"] = keyword
        index += 1
    return entry


def _def_via(words, where):
    """Metal and cut shapes of a via of the DEF, relative to its origin."""
    shapes = []
    params = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise LayoutError(f"{where}: via {words[1]} not read at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "RECT":
            layer = words[index]
            numbers = [int(w) for w in words[index + 1:index + 9] if w not in ("(", ")")]
            if len(numbers) != 4:
                raise LayoutError(f"{where}: via {words[1]}: rectangle not read")
            shapes.append((layer, *numbers))
            index += 9
        elif keyword == "VIARULE":
            params["rule"] = words[index]
            index += 1
        elif keyword == "LAYERS":
            params["layers"] = words[index:index + 3]
            index += 3
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            params[keyword] = (int(words[index]), int(words[index + 1]))
            index += 2
        elif keyword in ("ENCLOSURE", "OFFSET"):
            params[keyword] = tuple(int(w) for w in words[index:index + 4])
            index += 4
        elif keyword == "PATTERN":
            index += 1
        else:
            raise LayoutError(f"{where}: via {words[1]}: '{keyword}' not read")
    if "rule" in params:
        try:
            bottom, cut, top = params["layers"]
            cut_x, cut_y = params["CUTSIZE"]
            space_x, space_y = params["CUTSPACING"]
            bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
        except KeyError as missing:
            raise LayoutError(f"{where}: via {words[1]} lacks {missing}") from None
        rows, columns = params.get("ROWCOL", (1, 1))
        origin_x, origin_y = params.get("ORIGIN", (0, 0))
        offsets = params.get("OFFSET", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, enclose_x, enclose_y, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                    (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, origin_x + dx - width / 2 - enclose_x, origin_y + dy - height / 2 - enclose_y,
                           origin_x + dx + width / 2 + enclose_x, origin_y + dy + height / 2 + enclose_y))
        shapes.append((cut, origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2))
    if not shapes:
        raise LayoutError(f"{where}: via {words[1]} has no shape")
    return [(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) for layer, x0, y0, x1, y1 in shapes]


def _rule(words, where):
    layers = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            entry = {}
            index += 3
            while index < len(words) and words[index] != "+":
                if words[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                    entry[words[index].lower()] = int(words[index + 1])
                    index += 2
                else:
                    raise LayoutError(f"{where}: rule {words[1]}: '{words[index]}' not read")
            layers[layer] = entry
        else:
            index += 1
    return layers


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "SHIELDNET", "VOLTAGE", "ORIGINAL", "FIXEDBUMP",
                "FREQUENCY", "PROPERTY", "NOSHIELD"}


class Wiring:
    """Layer widths for the wires of one net."""

    def __init__(self, design, lef, rule):
        self.design = design
        self.lef = lef
        self.rule = design.rules.get(rule, {}) if rule else {}

    def width(self, layer):
        if layer in self.rule and "width" in self.rule[layer]:
            return self.rule[layer]["width"]
        if layer not in self.lef.layers or "width" not in self.lef.layers[layer]:
            raise LayoutError(f"layer {layer} has no width in the LEF")
        return round(self.lef.layers[layer]["width"] * self.design.units)


def _net(design, words, where, special):
    """Name, use, rule and routed shapes of one entry of NETS or SPECIALNETS.

    Shapes are (layer, x0, y0, x1, y1, kind) in DEF units, kind being wire, via or patch.
    """
    name = unescape(words[1])
    use = "SIGNAL"
    rule = None
    shapes = []
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        if words[index] != "+":
            raise LayoutError(f"{where}: net {name}: '{words[index]}' not read")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = _wiring(design, words, index, shapes, where, name, special)
        elif keyword == "NONDEFAULTRULE":
            rule = words[index]
            index += 1
        elif keyword == "USE":
            use = words[index]
            index += 1
        elif keyword == "RECT" and special:
            layer = words[index]
            numbers = [int(w) for w in words[index + 1:index + 9] if w not in ("(", ")")]
            if len(numbers) != 4:
                raise LayoutError(f"{where}: net {name}: rectangle not read")
            shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]), "patch"))
            index += 9
        elif keyword == "POLYGON":
            raise LayoutError(f"{where}: net {name}: polygons are not read")
        elif keyword in NET_KEYWORDS:
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise LayoutError(f"{where}: net {name}: '+ {keyword}' not read")
    return name, use, rule, shapes


def _wiring(design, words, index, shapes, where, name, special):
    """Reads routed paths from words[index] on, up to the next property; returns the index after them."""
    pending = []
    while index < len(words) and words[index] != "+":
        layer = words[index]
        index += 1
        width = None
        if special:
            width = int(words[index])
            index += 1
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if words[index] == "TAPER" else 2
        points = []
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise LayoutError(f"{where}: net {name}: point '{' '.join(values)}' not read")
                last = points[-1] if points else (None, None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                points.append((x, y, ext))
                index = close + 1
            elif word == "RECT":
                numbers = [int(w) for w in words[index + 1:index + 7] if w not in ("(", ")")]
                if not points or len(numbers) != 4:
                    raise LayoutError(f"{where}: net {name}: RECT not read")
                x, y = points[-1][:2]
                shapes.append((layer, x + min(numbers[0], numbers[2]), y + min(numbers[1], numbers[3]),
                               x + max(numbers[0], numbers[2]), y + max(numbers[1], numbers[3]), "patch"))
                index += 7
            elif word == "VIRTUAL":
                index += 5
            elif word == "MASK":
                index += 2
            elif word == "DO":
                if not pending:
                    raise LayoutError(f"{where}: net {name}: DO without a via")
                via, x, y, orient = pending.pop()
                columns, rows, step_x, step_y = int(words[index + 1]), int(words[index + 3]), \
                    int(words[index + 5]), int(words[index + 6])
                for row in range(rows):
                    for column in range(columns):
                        pending.append((via, x + column * step_x, y + row * step_y, orient))
                index += 7
            else:
                if not points:
                    raise LayoutError(f"{where}: net {name}: via {word} without a point")
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                pending.append((word, points[-1][0], points[-1][1], orient))
                index += 1
        for first, second in zip(points, points[1:]):
            shapes.append(_segment(layer, width, first, second, special, where, name))
        if index < len(words) and words[index] == "NEW":
            index += 1
    for via, x, y, orient in pending:
        shapes.append(("via", via, x, y, orient))
    return index


def _segment(layer, width, first, second, special, where, name):
    x0, y0, ext0 = first
    x1, y1, ext1 = second
    if x0 != x1 and y0 != y1:
        raise LayoutError(f"{where}: net {name}: diagonal wire on {layer}")
    return (layer, x0, y0, x1, y1, "wire", width, ext0, ext1, special)


def resolve(design, lef, wiring, shapes):
    """Rectangles (layer, x0, y0, x1, y1, kind) from the shapes that _net gives."""
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y, orient = shape
            for layer, x0, y0, x1, y1 in via_shapes(design, lef, via):
                ax, ay = ORIENTS[orient](x0, y0)
                bx, by = ORIENTS[orient](x1, y1)
                yield (layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by), "via")
        elif shape[5] == "patch":
            yield shape
        else:
            layer, x0, y0, x1, y1, kind, width = shape[:7]
            ext0, ext1, special = (shape[7], shape[8], shape[9]) if len(shape) > 7 else (None, None, True)
            if width is None:
                width = wiring.width(layer)
            half = width / 2
            default = 0 if special else half
            ext0 = default if ext0 is None else ext0
            ext1 = default if ext1 is None else ext1
            if y0 == y1:
                low, high = (x0 - ext0, x1 + ext1) if x0 <= x1 else (x1 - ext1, x0 + ext0)
                yield (layer, low, y0 - half, high, y0 + half, kind)
            else:
                low, high = (y0 - ext0, y1 + ext1) if y0 <= y1 else (y1 - ext1, y0 + ext0)
                yield (layer, x0 - half, low, x0 + half, high, kind)


_via_cache = {}


def via_shapes(design, lef, via):
    key = (id(design), via)
    if key not in _via_cache:
        if via in design.vias:
            _via_cache[key] = design.vias[via]
        elif via in lef.vias:
            units = design.units
            _via_cache[key] = [(layer, round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
                               for layer, x0, y0, x1, y1 in lef.vias[via]]
        else:
            raise LayoutError(f"{design.path}: via {via} is defined neither in the DEF nor in the LEF")
    return _via_cache[key]


# tables

def rst_table(header, rows):
    """A simple reStructuredText table."""
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.rjust(w) if i and re.match(r"[-+]?[\d,.]+\b", c) else c.ljust(w)
                               for i, (c, w) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=1):
    return f"{value:,.{digits}f}"
