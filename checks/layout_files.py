# LEF and DEF readers for the view checks

import gzip
import re

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class ReadError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


def logical_lines(path):
    """Yield the tokens of each line, with quoted strings that run over lines joined."""
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            line = pending + line
            if line.count('"') % 2:
                pending = line.rstrip("\n") + " "
                continue
            pending = ""
            line = re.sub(r'#(?=(?:[^"]*"[^"]*")*[^"]*$).*', "", line)
            tokens = TOKEN.findall(line)
            if tokens:
                yield tokens


def statements(path):
    """Yield each statement of a DEF file as a list of tokens, without its semicolon.
    A line that starts with END closes a section and stands alone."""
    tokens = []
    for line in logical_lines(path):
        if line[0] == "END" and not tokens:
            yield line
            continue
        for token in line:
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def to_dbu(text, units):
    return int(round(float(text) * units))


def rect_of(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Lef:
    """Layers, vias and macros of one or more LEF files, in database units."""

    def __init__(self, units=1000):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.files = []

    def read(self, path):
        self.files.append(path)
        context = []
        for tokens in logical_lines(path):
            words = [token for token in tokens if token != ";"]
            if not words:
                continue
            head = words[0]
            kind = context[-1][0] if context else None
            if head == "END":
                if len(words) == 1:
                    if kind in ("port", "obs"):
                        context.pop()
                    continue
                while context and context[-1][1] != words[1]:
                    context.pop()
                if context:
                    context.pop()
                continue
            if kind is None:
                self.read_top(words, context)
            elif kind == "layer":
                layer = self.layers[context[-1][1]]
                if head == "TYPE":
                    layer["type"] = words[1]
                elif head == "WIDTH" and len(words) == 2 and layer["width"] is None:
                    layer["width"] = to_dbu(words[1], self.units)
            elif kind == "via":
                if head == "LAYER":
                    context[-1][2]["layer"] = words[1]
                elif head == "RECT":
                    self.vias[context[-1][1]].append((context[-1][2]["layer"], self.shape(words)[1]))
            elif kind == "macro":
                macro = self.macros[context[-1][1]]
                if head == "SIZE":
                    macro["size"] = (to_dbu(words[1], self.units), to_dbu(words[3], self.units))
                elif head == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif head == "ORIGIN":
                    macro["origin"] = (to_dbu(words[1], self.units), to_dbu(words[2], self.units))
                elif head == "FOREIGN":
                    macro["foreign"] = words[1:]
                elif head == "PIN":
                    macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    context.append(("pin", words[1], macro["pins"][words[1]]))
                elif head == "OBS":
                    context.append(("obs", None, {"macro": macro, "layer": None}))
            elif kind == "pin":
                pin = context[-1][2]
                if head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "PORT":
                    context.append(("port", None, {"pin": pin, "layer": None}))
            elif kind == "port":
                state = context[-1][2]
                if head == "LAYER":
                    state["layer"] = words[1]
                elif head in ("RECT", "POLYGON"):
                    state["pin"]["shapes"].append((state["layer"], self.shape(words)))
            elif kind == "obs":
                state = context[-1][2]
                if head == "LAYER":
                    state["layer"] = words[1]
                elif head in ("RECT", "POLYGON"):
                    state["macro"]["obs"].append((state["layer"], self.shape(words)))
        return self

    def read_top(self, words, context):
        head = words[0]
        if head == "LAYER" and len(words) >= 2:
            self.layers[words[1]] = {"type": None, "width": None}
            context.append(("layer", words[1], None))
        elif head == "VIA" and len(words) >= 2:
            self.vias[words[1]] = []
            context.append(("via", words[1], {"layer": None}))
        elif head == "MACRO" and len(words) >= 2:
            self.macros[words[1]] = {"name": words[1], "size": None, "pins": {}, "obs": [], "class": None,
                                     "origin": (0, 0), "foreign": None}
            context.append(("macro", words[1], None))
        elif head in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
            context.append(("skip", words[1], None))
        elif head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            context.append(("skip", head, None))

    def shape(self, words):
        numbers = [to_dbu(word, self.units) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
        if words[0] == "RECT":
            return ("rect", rect_of(*numbers[:4]))
        return ("polygon", list(zip(numbers[0::2], numbers[1::2])))

    def routing_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]

    def macro_layers(self, name):
        macro = self.macros[name]
        layers = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
        layers |= {layer for layer, _ in macro["obs"]}
        layers.discard(None)
        return layers


class Def:
    """Outline, pins, components and wires of a DEF file, in database units."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.design = None
        self.die = []
        self.pins = {}
        self.components = []
        self.vias = {}
        self.wires = []
        self.read(path)

    def read(self, path):
        section = None
        for tokens in statements(path):
            if not tokens:
                continue
            head = tokens[0]
            if section is None:
                if head == "DESIGN":
                    self.design = tokens[1]
                elif head == "UNITS":
                    self.units = int(tokens[3])
                elif head == "DIEAREA":
                    self.die = points_of(tokens[1:])
                elif head in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
                    section = head
                elif head in ("NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES"):
                    section = "skip"
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "PINS":
                self.read_pin(tokens)
            elif section == "COMPONENTS":
                self.read_component(tokens)
            elif section == "VIAS":
                self.vias[tokens[1]] = tokens[2:]
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(tokens, special=section == "SPECIALNETS")
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    def read_pin(self, tokens):
        pin = {"name": tokens[1], "direction": None, "use": None, "shapes": [], "net": None}
        ports = []
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "NET":
                    pin["net"] = tokens[index + 2]
                elif key == "DIRECTION":
                    pin["direction"] = tokens[index + 2]
                elif key == "USE":
                    pin["use"] = tokens[index + 2]
                elif key == "PORT":
                    if shapes:
                        ports.append((shapes, None))
                    shapes = []
                elif key == "LAYER":
                    layer = tokens[index + 2]
                    at = index + 3
                    while tokens[at] != "(":
                        at += 2
                    corners = points_of(tokens[at:at + 8])
                    shapes.append((layer, rect_of(corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
                    index = at + 8
                    continue
                elif key == "POLYGON":
                    layer = tokens[index + 2]
                    at = index + 3
                    end = at
                    while end < len(tokens) and tokens[end] != "+":
                        end += 1
                    shapes.append((layer, ("polygon", points_of(tokens[at:end]))))
                    index = end
                    continue
                elif key in ("PLACED", "FIXED", "COVER"):
                    x, y = int(tokens[index + 3]), int(tokens[index + 4])
                    orient = tokens[index + 6]
                    ports.append((shapes, (x, y, orient)))
                    shapes = []
                    index += 7
                    continue
            index += 1
        if shapes:
            ports.append((shapes, None))
        for port_shapes, place in ports:
            for layer, shape in port_shapes:
                if place is None:
                    pin["shapes"].append((layer, shape))
                elif isinstance(shape, tuple) and shape and shape[0] == "polygon":
                    pin["shapes"].append((layer, ("polygon", [orient_point(point, place) for point in shape[1]])))
                else:
                    pin["shapes"].append((layer, orient_rect(shape, place)))
        self.pins[pin["name"]] = pin

    def read_component(self, tokens):
        component = {"name": tokens[1], "master": tokens[2], "place": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                component["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        self.components.append(component)

    def read_net(self, tokens, special):
        index = 0
        count = len(tokens)
        while index < count:
            if tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and (tokens[index] == "NEW" or tokens[index - 1] == "+"):
                index = self.read_route(tokens, index + 1 + (1 if tokens[index] == "SHIELD" else 0), special)
                continue
            if tokens[index] in ("RECT", "POLYGON") and tokens[index - 1] == "+" and special:
                layer = tokens[index + 1]
                at = index + 2
                end = at
                while end < count and tokens[end] not in ("+", "NEW"):
                    end += 1
                points = points_of(tokens[at:end])
                if tokens[index] == "RECT":
                    self.wires.append((layer, rect_of(points[0][0], points[0][1], points[1][0], points[1][1])))
                else:
                    self.wires.append((layer, polygon_box(points)))
                index = end
                continue
            index += 1

    def read_route(self, tokens, index, special):
        """Read one routed path from its layer name; return the index after it."""
        count = len(tokens)
        layer = tokens[index]
        index += 1
        width = None
        if special and index < count and re.match(r"^-?\d+$", tokens[index]):
            width = int(tokens[index])
            index += 1
        last = None
        while index < count:
            token = tokens[index]
            if token == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if token in ("MASK",):
                index += 2
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if last is not None:
                    self.wires.append(("segment", layer, width, last, point))
                last = point
                index = end + 1
                continue
            if token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                x, y = last[0], last[1]
                self.wires.append((layer, rect_of(x + values[0], y + values[1], x + values[2], y + values[3])))
                index += 7
                continue
            if token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]), None)
                index = end + 1
                continue
            if token in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD") or token.startswith("("):
                break
            if last is not None:
                orient = "N"
                if index + 1 < count and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                self.wires.append(("via", token, orient, (last[0], last[1])))
            index += 1
        return index

    def box(self):
        return polygon_box(self.die)


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def points_of(tokens):
    points = []
    values = [token for token in tokens if token not in ("(", ")")]
    previous = None
    for index in range(0, len(values) - 1, 2):
        x = previous[0] if values[index] == "*" else int(values[index])
        y = previous[1] if values[index + 1] == "*" else int(values[index + 1])
        previous = (x, y)
        points.append(previous)
    return points


def orient_point(point, place):
    x, y = point
    origin_x, origin_y, orient = place
    turned = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]
    return (turned[0] + origin_x, turned[1] + origin_y)


def orient_rect(rect, place):
    x1, y1, x2, y2 = rect
    a = orient_point((x1, y1), place)
    b = orient_point((x2, y2), place)
    return rect_of(a[0], a[1], b[0], b[1])


def inside_polygon(x, y, points):
    """Whether the point lies inside a rectilinear polygon, by the crossing count."""
    inside = False
    count = len(points)
    for index in range(count):
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        if (y1 > y) != (y2 > y):
            cross = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < cross:
                inside = not inside
    return inside


def outside_parts(points):
    """Rectangles of the polygon's bounding box that lie outside the polygon."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    parts = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside_polygon((left + right) / 2, (bottom + top) / 2, points):
                parts.append((left, bottom, right, top))
    return parts


def polygon_rects(points):
    """Rectangles that together make up a rectilinear polygon."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    parts = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if inside_polygon((left + right) / 2, (bottom + top) / 2, points):
                parts.append((left, bottom, right, top))
    return parts


def subtract(rect, cover):
    """Parts of rect that the rectangles of cover leave open."""
    pieces = [rect]
    for x1, y1, x2, y2 in cover:
        left_over = []
        for a1, b1, a2, b2 in pieces:
            if x1 >= a2 or x2 <= a1 or y1 >= b2 or y2 <= b1:
                left_over.append((a1, b1, a2, b2))
                continue
            if a1 < x1:
                left_over.append((a1, b1, x1, b2))
            if x2 < a2:
                left_over.append((x2, b1, a2, b2))
            low, high = max(a1, x1), min(a2, x2)
            if b1 < y1:
                left_over.append((low, b1, high, y1))
            if y2 < b2:
                left_over.append((low, y2, high, b2))
        pieces = left_over
        if not pieces:
            break
    return pieces


def covered(rect, cover):
    for x1, y1, x2, y2 in cover:
        if x1 <= rect[0] and rect[2] <= x2 and y1 <= rect[1] and rect[3] <= y2:
            return True
    return not subtract(rect, cover)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(rect, units=1000):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


def def_via_shapes(tokens):
    """Shapes of a via from the DEF's VIAS section, about its origin."""
    fields = {}
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            values = tokens[index + 2:end]
            if key in ("RECT", "POLYGON"):
                points = points_of(values[1:])
                if key == "RECT":
                    shapes.append((values[0], rect_of(points[0][0], points[0][1], points[1][0], points[1][1])))
                else:
                    shapes.append((values[0], polygon_box(points)))
            else:
                fields[key] = values
            index = end
            continue
        index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"]))
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        centre = (origin_x, origin_y)

        def around(extra_x, extra_y, shift_x=0, shift_y=0):
            return (centre[0] + shift_x - width // 2 - extra_x, centre[1] + shift_y - height // 2 - extra_y,
                    centre[0] + shift_x + width - width // 2 + extra_x, centre[1] + shift_y + height - height // 2 + extra_y)

        shapes.append((bottom, around(bottom_x, bottom_y, offsets[0], offsets[1])))
        shapes.append((top, around(top_x, top_y, offsets[2], offsets[3])))
        shapes.append((cut, around(0, 0)))
    return shapes
