# LEF and DEF reading for the layout checks

import os
import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


# Geometry

def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def rotate_point(x, y, orient):
    """Turn a point about the origin as a pin or via orientation does."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def rotate_rect(rect, orient):
    x1, y1 = rotate_point(rect[0], rect[1], orient)
    x2, y2 = rotate_point(rect[2], rect[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_rect(rect, width, height, x, y, orient):
    """Move a rectangle from master coordinates to the layout, the master's box kept at (x, y)."""
    turned = rotate_rect(rect, orient)
    corner = rotate_rect((0, 0, width, height), orient)
    return (turned[0] - corner[0] + x, turned[1] - corner[1] + y, turned[2] - corner[0] + x, turned[3] - corner[1] + y)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.obstruction_vias = []

    def signal_pins(self):
        return [name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")]


class Library:
    """Layers, vias and masters, with geometry in microns."""

    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.masters = {}

    def cut_above(self, layer):
        index = self.layer_order.index(layer)
        for name in self.layer_order[index + 1:]:
            if self.layers[name]["type"] == "CUT":
                return name
            if self.layers[name]["type"] == "ROUTING":
                break
        raise ParseError(f"no cut layer above {layer} in the technology LEF")

    def rank(self, layer):
        if layer not in self.layers:
            raise ParseError(f"layer {layer} is not in the technology LEF")
        return self.layers[layer]["index"]


def _lef_tokens(path):
    with open(path) as stream:
        text = stream.read()
    # Quoted strings (LEF58 rules) span lines and are never needed here.
    text = re.sub(r'"[^"]*"', ' "" ', text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def _statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def _rect_words(words):
    """The corner coordinates of a RECT or POLYGON statement, a MASK number dropped."""
    values = words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values]
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def _geometry(tokens, index, end_word, shapes, path, library, vias):
    """Read LAYER, RECT, POLYGON and VIA statements up to a bare END. A via's pieces join the
    shapes, and the via itself is listed in vias as (name, pieces)."""
    layer = None
    while True:
        word = tokens[index]
        if word == "END":
            return index + 1
        words, index = _statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"{path}: {words[0]} before any LAYER in {end_word}")
            shapes.append((layer, _rect_words(words)))
        elif words[0] == "VIA":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            if values[0] == "ITERATE" or len(values) != 3:
                raise ParseError(f"{path}: VIA {' '.join(values)} in {end_word} is not supported")
            x, y, name = float(values[0]), float(values[1]), values[2]
            if name not in library.vias:
                raise ParseError(f"{path}: via {name} in {end_word} is not in the technology LEF")
            pieces = [(piece, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for piece, rect in library.vias[name]]
            shapes.extend(pieces)
            vias.append((name, pieces))
        elif words[0] == "PATH":
            raise ParseError(f"{path}: {words[0]} geometry in {end_word} is not supported")


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        try:
            _read_lef_file(path, library)
        except (IndexError, ValueError) as error:
            raise ParseError(f"{path}: cannot read it ({type(error).__name__}: {error})") from None
    return library


def _read_lef_file(path, library):
    if not os.path.exists(path):
        raise ParseError(f"LEF {path} is missing")
    tokens = _lef_tokens(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER":
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            layer = {"type": "", "width": None, "index": len(library.layer_order)}
            for position, item in enumerate(body[:-1]):
                if item == "TYPE" and not layer["type"]:
                    layer["type"] = body[position + 1]
                elif item == "WIDTH" and layer["width"] is None and body[position - 1] == ";":
                    layer["width"] = float(body[position + 1])
            if name not in library.layers:
                library.layer_order.append(name)
                library.layers[name] = layer
            index = end + 2
        elif word == "VIA":
            name = tokens[index + 1]
            index += 2
            while tokens[index] != ";" and tokens[index] != "LAYER":
                index += 1
            if tokens[index] == ";":
                index += 1
            shapes = []
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                words, index = _statement(tokens, index)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    shapes.append((layer, _rect_words(words)))
                elif words[0] in ("VIARULE", "CUTSIZE"):
                    raise ParseError(f"{path}: generated LEF via {name} is not supported")
            library.vias[name] = shapes
            index += 2
        elif word == "MACRO":
            index = _read_macro(tokens, index, library, path)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            index += 2
        elif word in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            index += 2
        elif word == "END" and tokens[index + 1] == "LIBRARY":
            break
        else:
            _, index = _statement(tokens, index)


def _read_macro(tokens, index, library, path):
    master = Master(tokens[index + 1])
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == master.name):
        word = tokens[index]
        if word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": "", "use": "SIGNAL", "shapes": [], "vias": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PORT":
                    index = _geometry(tokens, index + 1, f"pin {name} of {master.name}", pin["shapes"], path, library,
                                      pin["vias"])
                    continue
                words, index = _statement(tokens, index)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            master.pins[name] = pin
            index += 2
        elif word == "OBS":
            index = _geometry(tokens, index + 1, f"obstructions of {master.name}", master.obstructions, path, library,
                              master.obstruction_vias)
        else:
            words, index = _statement(tokens, index)
            if words[0] == "CLASS":
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "ORIGIN":
                master.origin = (float(words[1]), float(words[2]))
    library.masters[master.name] = master
    return index + 2


# DEF

class Net:
    __slots__ = ("name", "connections", "use", "rule", "routed", "offset")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.routed = False
        self.offset = None


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = {}
        self.sections = {}
        self.skipped = {}
        # Shapes on the layers that the caller asked for: (kind, owner, [(layer, rect)], via name)
        self.kept = []
        self._masters = {}
        self._via_layers = {}

    def dbu(self, value):
        return int(round(value * self.units))

    def master_shapes(self, name):
        """A master's pins and obstructions in layout units: {pin: [(layer, rect)]}, with None for obstructions."""
        if name not in self._masters:
            master = self.library.masters[name]
            shapes = {}
            for pin, data in master.pins.items():
                shapes[pin] = [(layer, tuple(self.dbu(v + master.origin[i % 2]) for i, v in enumerate(rect)))
                               for layer, rect in data["shapes"]]
            shapes[None] = [(layer, tuple(self.dbu(v + master.origin[i % 2]) for i, v in enumerate(rect)))
                            for layer, rect in master.obstructions]
            self._masters[name] = (shapes, self.dbu(master.width), self.dbu(master.height))
        return self._masters[name]

    def instance_box(self, name):
        master, _, x, y, orient = self.components[name]
        _, width, height = self.master_shapes(master)
        return place_rect((0, 0, width, height), width, height, x, y, orient)

    def instance_shapes(self, name, pin):
        master, _, x, y, orient = self.components[name]
        shapes, width, height = self.master_shapes(master)
        return [(layer, place_rect(rect, width, height, x, y, orient)) for layer, rect in shapes.get(pin, [])]

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            shapes = [(layer, tuple(self.dbu(v) for v in rect)) for layer, rect in self.library.vias[name]]
            self.vias[name] = shapes
            return shapes
        raise ParseError(f"via {name} is defined neither in the DEF nor in the LEFs")

    def via_layers(self, name):
        if name not in self._via_layers:
            self._via_layers[name] = frozenset(layer for layer, _ in self.via_shapes(name))
        return self._via_layers[name]

    def via_metals(self, name):
        metals = sorted((layer for layer in self.via_layers(name) if self.library.layers.get(layer, {}).get("type") == "ROUTING"),
                        key=self.library.rank)
        if len(metals) != 2:
            raise ParseError(f"via {name} joins {len(metals)} routing layers")
        return metals

    def layer_width(self, layer, rule=None):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise ParseError(f"layer {layer} has no default width in the technology LEF")
        return self.dbu(width)


def _split_clauses(tokens):
    """Split an item's tokens after the name at '+' marks, keeping parenthesised groups whole."""
    clauses = []
    current = []
    depth = 0
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == "+" and depth == 0:
            if current:
                clauses.append(current)
            current = []
        else:
            current.append(token)
    if current:
        clauses.append(current)
    return clauses


def _points(tokens):
    """Read ( x y ) groups from a token list."""
    values = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise ParseError(f"expected '(' but read '{tokens[index]}'")
        close = tokens.index(")", index)
        values.append(tuple(int(round(float(value))) for value in tokens[index + 1:close]))
        index = close + 1
    return values


def _generated_via(clauses, name):
    fields = {clause[0]: clause[1:] for clause in clauses}
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
    offset = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    for key in fields:
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            raise ParseError(f"via {name}: unknown field {key}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    shapes = [
        (bottom, (left - bottom_x + offset[0], low - bottom_y + offset[1], left + width + bottom_x + offset[0], low + height + bottom_y + offset[1])),
        (top, (left - top_x + offset[2], low - top_y + offset[3], left + width + top_x + offset[2], low + height + top_y + offset[3])),
    ]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


class _Reader:
    """Reads a DEF statement by statement and keeps the shapes on the chosen layers."""

    TOP_LEVEL = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                 "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
    PARSED = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS"}
    NOT_JUDGED = {"REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS",
                  "COMPONENTMASKSHIFT"}

    def __init__(self, design, layers):
        self.design = design
        self.layers = set(layers)

    # path walking, shared by nets and special nets

    def wire(self, layer, start, end, width, extension_default, start_extension, end_extension):
        half = width // 2
        first = start_extension if start_extension is not None else extension_default
        last = end_extension if end_extension is not None else extension_default
        if start[1] == end[1] and start[0] != end[0]:
            low, high = (start, end) if start[0] < end[0] else (end, start)
            low_extension, high_extension = (first, last) if start[0] < end[0] else (last, first)
            return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
        if start[0] == end[0] and start[1] != end[1]:
            low, high = (start, end) if start[1] < end[1] else (end, start)
            low_extension, high_extension = (first, last) if start[1] < end[1] else (last, first)
            return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
        if start == end:
            extension = max(first, last)
            return (start[0] - max(half, extension), start[1] - max(half, extension), start[0] + max(half, extension), start[1] + max(half, extension))
        raise ParseError(f"diagonal wire from {start} to {end} on {layer}")

    def point(self, tokens, index, last):
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise ParseError(f"bad point {' '.join(tokens[index:close + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y), extension, close + 1

    def path(self, tokens, index, special, rule, emit):
        """Walk one routing statement from its first layer name; returns the index after it."""
        design = self.design
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = int(tokens[index])
            index += 1
        last = None
        last_extension = None
        current_rule = rule
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                return index
            if token == "+":
                if special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if token == "NEW":
                layer = tokens[index + 1]
                index += 2
                if special:
                    width = int(tokens[index])
                    index += 1
                last = None
                last_extension = None
                current_rule = rule
                continue
            if token == "TAPER":
                current_rule = None
                index += 1
                continue
            if token == "TAPERRULE":
                current_rule = tokens[index + 1] if tokens[index + 1] != "DEFAULT" else None
                index += 2
                continue
            if token in ("STYLE", "MASK"):
                index += 2
                continue
            if token == "(":
                point, extension, index = self.point(tokens, index, last or (0, 0))
                if last is not None:
                    wire_width = width if special else design.layer_width(layer, current_rule)
                    default = 0 if special else wire_width // 2
                    emit("wire", [(layer, self.wire(layer, last, point, wire_width, default, last_extension, extension))])
                last = point
                last_extension = extension
                continue
            if token == "VIRTUAL":
                point, _, index = self.point(tokens, index + 1, last or (0, 0))
                last = point
                last_extension = None
                continue
            if token == "RECT":
                close = tokens.index(")", index)
                delta = [int(v) for v in tokens[index + 2:close]]
                if last is None or len(delta) != 4:
                    raise ParseError("RECT patch without a point before it")
                emit("patch", [(layer, (last[0] + delta[0], last[1] + delta[1], last[0] + delta[2], last[1] + delta[3]))])
                index = close + 1
                continue
            # a via at the last point
            name = token
            if last is None:
                raise ParseError(f"via {name} without a point before it")
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orient = tokens[index]
                index += 1
            count_x = count_y = 1
            step_x = step_y = 0
            if index < len(tokens) and tokens[index] == "DO":
                count_x = int(tokens[index + 1])
                count_y = int(tokens[index + 3])
                step_x = int(tokens[index + 5])
                step_y = int(tokens[index + 6])
                index += 7
            shapes = design.via_shapes(name)
            for column in range(count_x):
                for row in range(count_y):
                    x = last[0] + column * step_x
                    y = last[1] + row * step_y
                    emit("via", [(via_layer, self.offset(rotate_rect(rect, orient), x, y)) for via_layer, rect in shapes], name)
            metals = design.via_metals(name)
            if layer == metals[0]:
                layer = metals[1]
            elif layer == metals[1]:
                layer = metals[0]
            else:
                raise ParseError(f"via {name} does not touch the wire's layer {layer}")
        raise ParseError("routing runs past the end of its statement")

    @staticmethod
    def offset(rect, x, y):
        return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)

    def wanted(self, shapes):
        return any(layer in self.layers for layer, _ in shapes)

    # sections

    def item(self, section, tokens):
        design = self.design
        if tokens[0] != "-":
            raise ParseError(f"item of {section} does not start with '-'")
        name = tokens[1]
        if section == "VIAS":
            clauses = _split_clauses(tokens[2:-1])
            if clauses and clauses[0][0] == "VIARULE":
                design.vias[name] = _generated_via(clauses, name)
            else:
                shapes = []
                for clause in clauses:
                    words = [w for position, w in enumerate(clause) if w != "MASK" and (position == 0 or clause[position - 1] != "MASK")]
                    if words[0] not in ("RECT", "POLYGON"):
                        raise ParseError(f"via {name}: unknown field {clause[0]}")
                    points = _points(words[2:])
                    shapes.append((words[1], bounding_box([(x, y, x, y) for x, y in points])))
                design.vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            widths = {}
            for clause in _split_clauses(tokens[2:-1]):
                if clause[0] == "LAYER":
                    if "WIDTH" not in clause:
                        raise ParseError(f"rule {name}: layer {clause[1]} has no width")
                    widths[clause[1]] = int(clause[clause.index("WIDTH") + 1])
            design.rules[name] = widths
        elif section == "COMPONENTS":
            master = tokens[2]
            status = None
            place = None
            for clause in _split_clauses(tokens[3:-1]):
                if clause[0] in ("PLACED", "FIXED", "COVER"):
                    status = clause[0]
                    place = (int(clause[2]), int(clause[3]), clause[5])
                elif clause[0] == "UNPLACED":
                    status = "UNPLACED"
                elif clause[0] not in ("SOURCE", "EEQMASTER", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT"):
                    raise ParseError(f"component {name}: unknown field {clause[0]}")
            if master not in design.library.masters:
                raise ParseError(f"component {name}: master {master} is in no LEF")
            if place is None:
                raise ParseError(f"component {name} is not placed")
            design.components[name] = (master, status, place[0], place[1], place[2])
        elif section == "PINS":
            self.pin(name, tokens)
        elif section == "BLOCKAGES":
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            design.blockages[(kind, layer)] = design.blockages.get((kind, layer), 0) + 1
        elif section == "FILLS":
            clauses = _split_clauses(tokens[1:-1])
            for clause in clauses:
                words = [w for position, w in enumerate(clause) if w not in ("MASK", "OPC") and (position == 0 or clause[position - 1] != "MASK")]
                if words[0] == "LAYER":
                    rect_words = words[2:]
                    if rect_words and rect_words[0] in ("RECT", "POLYGON"):
                        rect_words = rect_words[1:]
                    points = _points(rect_words)
                    shapes = [(words[1], bounding_box([(x, y, x, y) for x, y in points]))]
                    if self.wanted(shapes):
                        design.kept.append(("fill", "fill", shapes, None))
                elif words[0] == "VIA":
                    for x, y in _points(words[2:]):
                        shapes = [(layer, self.offset(rect, x, y)) for layer, rect in design.via_shapes(words[1])]
                        if self.wanted(shapes):
                            design.kept.append(("fill", "fill", shapes, words[1]))
                elif words[0] not in ("RECT", "POLYGON"):
                    raise ParseError(f"fill: unknown field {words[0]}")
        elif section == "SPECIALNETS":
            self.special_net(name, tokens)
        elif section == "NETS":
            raise ParseError("nets are read by net()")
        elif section in self.NOT_JUDGED:
            design.skipped[section] = design.skipped.get(section, 0) + 1
        else:
            raise ParseError(f"unknown section {section}")

    def pin(self, name, tokens):
        design = self.design
        pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": []}
        port = []
        for clause in _split_clauses(tokens[2:-1]):
            word = clause[0]
            if word == "NET":
                pin["net"] = clause[1]
            elif word == "DIRECTION":
                pin["direction"] = clause[1]
            elif word == "USE":
                pin["use"] = clause[1]
            elif word == "PORT":
                port = []
            elif word in ("LAYER", "POLYGON"):
                words = list(clause)
                layer = words[1]
                rest = words[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                points = _points(rest)
                port.append((layer, bounding_box([(x, y, x, y) for x, y in points])))
            elif word == "VIA":
                rest = clause[2:]
                if rest and rest[0] == "MASK":
                    rest = rest[2:]
                x, y = _points(rest)[0]
                port.extend((layer, self.offset(rect, x, y)) for layer, rect in design.via_shapes(clause[1]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(clause[2]), int(clause[3])
                orient = clause[5]
                placed = [(layer, self.offset(rotate_rect(rect, orient), x, y)) for layer, rect in port]
                pin["shapes"].extend(placed)
                for shape in placed:
                    if self.wanted([shape]):
                        design.kept.append(("pin", name, [shape], None))
                port = []
            elif word == "SPECIAL" or word.startswith("ANTENNA") or word in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                pass
            else:
                raise ParseError(f"pin {name}: unknown field {word}")
        if port:
            raise ParseError(f"pin {name} has shapes that are never placed")
        design.pins[name] = pin

    def special_net(self, name, tokens):
        design = self.design
        net = {"use": "SIGNAL", "shapes": []}
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        keep_everything = False

        def emit(kind, shapes, via=None):
            if keep_everything or self.wanted(shapes):
                record = ("special " + kind, name, shapes, via)
                if keep_everything:
                    net["shapes"].append(record)
                if self.wanted(shapes):
                    design.kept.append(record)

        clauses = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"special net {name}: expected '+' but read '{tokens[index]}'")
            clauses.append(index + 1)
            word = tokens[index + 1]
            if word == "USE":
                net["use"] = tokens[index + 2]
            index = self.skip_clause(tokens, index + 1)
        keep_everything = net["use"] not in ("POWER", "GROUND")
        for start in clauses:
            word = tokens[start]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                first = start + (2 if word == "SHIELD" else 1)
                if tokens[first] not in ("+", ";"):
                    self.path(tokens, first, True, None, emit)
            elif word == "RECT":
                layer = tokens[start + 1]
                rest = tokens[start + 2:self.skip_clause(tokens, start)]
                if rest and rest[0] == "MASK":
                    rest = rest[2:]
                points = _points(rest)
                emit("wire", [(layer, bounding_box([(x, y, x, y) for x, y in points]))])
            elif word == "POLYGON":
                layer = tokens[start + 1]
                rest = tokens[start + 2:self.skip_clause(tokens, start)]
                if rest and rest[0] == "MASK":
                    rest = rest[2:]
                points = _points(rest)
                emit("wire", [(layer, bounding_box([(x, y, x, y) for x, y in points]))])
            elif word == "VIA":
                via = tokens[start + 1]
                rest = tokens[start + 2:self.skip_clause(tokens, start)]
                orient = "N"
                if rest and rest[0] in ORIENTATIONS:
                    orient = rest[0]
                    rest = rest[1:]
                for x, y in _points(rest):
                    emit("via", [(layer, self.offset(rotate_rect(rect, orient), x, y)) for layer, rect in design.via_shapes(via)], via)
            elif word not in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                              "PROPERTY", "SHAPE", "MASK", "STYLE"):
                raise ParseError(f"special net {name}: unknown field {word}")
        design.special_nets[name] = net

    @staticmethod
    def skip_clause(tokens, index):
        """Index of the '+' or ';' that ends the clause starting at index, skipping routing words."""
        word = tokens[index]
        index += 1
        depth = 0
        while True:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0 and token == ";":
                return index
            elif depth == 0 and token == "+":
                # shape, style and mask marks belong to the routing they sit in
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD") and tokens[index + 1] in ("SHAPE", "STYLE", "MASK") \
                        and tokens[index + 3] not in ("+", ";"):
                    index += 3
                    continue
                return index
            index += 1

    def net(self, tokens, offset, keep_all):
        """Read a regular net. With keep_all, every shape is returned; else only the chosen layers are kept."""
        design = self.design
        name = tokens[1]
        net = design.nets.get(name) or Net(name)
        net.offset = offset
        shapes = []

        def emit(kind, pieces, via=None):
            net.routed = True
            if keep_all:
                shapes.append((kind, name, pieces, via))
            elif self.wanted(pieces):
                design.kept.append((kind, name, pieces, via))

        index = 2
        connections = []
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            close = tokens.index(")", index)
            words = tokens[index + 1:close]
            if len(words) < 2:
                raise ParseError(f"net {name}: bad connection {' '.join(tokens[index:close + 1])}")
            connections.append((words[0], words[1]))
            index = close + 1
        clauses = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ParseError(f"net {name}: expected '+' but read '{tokens[index]}'")
            word = tokens[index + 1]
            if word == "USE":
                net.use = tokens[index + 2]
            elif word == "NONDEFAULTRULE":
                net.rule = tokens[index + 2]
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                clauses.append(index + 2)
            elif word not in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "PROPERTY",
                              "SHIELDNET", "FIXEDBUMP"):
                raise ParseError(f"net {name}: unknown field {word}")
            index = self.skip_clause(tokens, index + 1)
        for start in clauses:
            self.path(tokens, start, False, net.rule, emit)
        net.connections = connections
        design.nets[name] = net
        return shapes


def _statements(path, start=0, stop=None):
    """Yield (line number, byte offset, tokens) for each statement of a DEF, or of a byte range of it."""
    pending = []
    pending_line = 0
    pending_offset = 0
    with open(path, "rb") as stream:
        stream.seek(start)
        offset = start
        number = 0
        for raw in stream:
            number += 1
            line_offset = offset
            offset += len(raw)
            line = raw.decode()
            if '"' in line:
                if line.count('"') % 2:
                    raise ParseError(f"line {number}: a quoted string runs past the line")
                tokens = re.findall(r'"[^"]*"|\S+', line)
            else:
                tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                if stop is not None and offset >= stop and not pending:
                    return
                continue
            if not pending:
                pending_line = number
                pending_offset = line_offset
                if tokens[0] == "END" or (tokens == ["PROPERTYDEFINITIONS"]):
                    yield number, line_offset, tokens
                    if stop is not None and offset >= stop:
                        return
                    continue
            for token in tokens:
                if token.endswith(";") and token != ";" and not token.startswith('"'):
                    pending.append(token[:-1])
                    pending.append(";")
                else:
                    pending.append(token)
            if pending[-1] == ";":
                yield pending_line, pending_offset, pending
                pending = []
                if stop is not None and offset >= stop:
                    return
    if pending:
        raise ParseError(f"line {pending_line}: statement without ';' at the end of the file")


def read_def(path, library, layers=(), judged=None):
    """Read a DEF. Shapes with a piece on one of layers are kept in design.kept. With judged, the items
    of other sections are counted but not read."""
    design = Design(path, library)
    reader = _Reader(design, layers)
    section = None
    expected = 0
    count = 0
    for number, offset, tokens in _statements(path):
        try:
            word = tokens[0]
            if section is None:
                if word == "END":
                    if tokens[1:] == ["DESIGN"]:
                        break
                    raise ParseError(f"END {' '.join(tokens[1:])} outside a section")
                if word == "PROPERTYDEFINITIONS":
                    section, expected, count = word, None, 0
                elif word in reader.PARSED or word in reader.NOT_JUDGED:
                    section, expected, count = word, int(tokens[1]), 0
                elif word == "DESIGN":
                    design.name = tokens[1]
                elif word == "UNITS":
                    design.units = int(tokens[3])
                elif word == "DIEAREA":
                    points = _points(tokens[1:-1])
                    design.die = bounding_box([(x, y, x, y) for x, y in points])
                elif word == "ROW":
                    words = tokens[1:-1]
                    row = {"name": words[0], "site": words[1], "x": int(words[2]), "y": int(words[3]), "orient": words[4],
                           "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
                    if len(words) > 5 and words[5] == "DO":
                        row["count_x"] = int(words[6])
                        row["count_y"] = int(words[8])
                        if len(words) > 9 and words[9] == "STEP":
                            row["step_x"] = int(words[10])
                            row["step_y"] = int(words[11])
                    design.rows.append(row)
                elif word in reader.TOP_LEVEL:
                    pass
                else:
                    raise ParseError(f"unknown statement {word}")
                continue
            if word == "END":
                if tokens[1:] != [section]:
                    raise ParseError(f"END {' '.join(tokens[1:])} inside {section}")
                if expected is not None and count != expected:
                    raise ParseError(f"{section} declares {expected} items but holds {count}")
                design.sections[section] = count
                section = None
                continue
            count += 1
            if section == "PROPERTYDEFINITIONS":
                continue
            if judged is not None and section not in judged:
                if word != "-":
                    raise ParseError(f"item of {section} does not start with '-'")
                continue
            if section == "NETS":
                if word != "-":
                    raise ParseError("item of NETS does not start with '-'")
                reader.net(tokens, offset, False)
            else:
                reader.item(section, tokens)
        except ParseError as error:
            raise ParseError(f"{path}, line {number}: {error}") from None
        except (ValueError, IndexError, KeyError) as error:
            raise ParseError(f"{path}, line {number}: cannot read '{' '.join(tokens[:8])} ...' ({type(error).__name__}: {error})") from None
    else:
        raise ParseError(f"{path}: no END DESIGN")
    if section is not None:
        raise ParseError(f"{path}: section {section} never ends")
    if design.units is None or design.die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def net_shapes(design, names, layers=()):
    """Read every shape of the named nets again from the DEF: {net: [(kind, net, pieces, via)]}."""
    reader = _Reader(design, layers)
    found = {}
    for name in names:
        net = design.nets[name]
        for number, _, tokens in _statements(design.path, net.offset, net.offset + 1):
            try:
                found[name] = reader.net(tokens, net.offset, True)
            except ParseError as error:
                raise ParseError(f"{design.path}, net {name}: {error}") from None
            break
    return found
