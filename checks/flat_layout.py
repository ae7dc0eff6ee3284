#!/usr/bin/env python3
# Flat layout of the engine

import argparse
import collections
import os
import re
import sys
import time

CHECK = "flat_layout"

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
ORIENT_OF = {matrix: name for name, matrix in ORIENTS.items()}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
OTHER_SECTIONS = ("REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                  "SCANCHAINS", "GROUPS", "STYLES")
ROUTE_STARTS = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "+ SHIELD ")


class DefError(Exception):
    pass


def say(message):
    print(f"{CHECK}: {message}", flush=True)


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


class Placement:
    """Maps the tile's coordinates to the top's for one copy."""

    def __init__(self, name, x, y, orient, width, height):
        self.name = name
        self.prefix = name + "/"
        self.orient = orient
        self.matrix = ORIENTS[orient]
        corners = [self.rotate(px, py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
        self.dx = x - min(cx for cx, _ in corners)
        self.dy = y - min(cy for _, cy in corners)
        self.box = (x, y, x + max(cx for cx, _ in corners) - min(cx for cx, _ in corners),
                    y + max(cy for _, cy in corners) - min(cy for _, cy in corners))

    def rotate(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        rx, ry = self.rotate(x, y)
        return rx + self.dx, ry + self.dy

    def rect(self, x1, y1, x2, y2):
        ax, ay = self.point(x1, y1)
        bx, by = self.point(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def offset_rect(self, x1, y1, x2, y2):
        ax, ay = self.rotate(x1, y1)
        bx, by = self.rotate(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def instance(self, x, y, orient, width, height):
        """Location and orientation of a cell placed in the tile."""
        local = ORIENTS[orient]
        a, b, c, d = local
        corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
        local_w = max(cx for cx, _ in corners) - min(cx for cx, _ in corners)
        local_h = max(cy for _, cy in corners) - min(cy for _, cy in corners)
        x1, y1, _, _ = self.rect(x, y, x + local_w, y + local_h)
        return x1, y1, ORIENT_OF[compose(self.matrix, local)]


# DEF reading

class Def:
    """A DEF file split into its header, its sections' statements and its trailer."""

    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            raise DefError(f"no DEF {path}")
        with open(path) as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        self.header = []
        self.sections = collections.OrderedDict()
        self.counts = {}
        self.trailer = []
        index = 0
        while index < len(lines):
            line = lines[index]
            words = line.split()
            if len(words) == 3 and words[0] in SECTIONS + OTHER_SECTIONS and words[2] == ";":
                name = words[0]
                end = "END " + name
                statements = []
                current = []
                index += 1
                while index < len(lines) and lines[index].strip() != end:
                    text = lines[index]
                    if not current and not text.lstrip().startswith("- "):
                        raise DefError(f"{path}:{index + 1}: statement of {name} does not start with '-'")
                    current.append(text)
                    if text.rstrip().endswith(";"):
                        statements.append(current)
                        current = []
                    index += 1
                if index >= len(lines):
                    raise DefError(f"{path}: no {end}")
                if current:
                    raise DefError(f"{path}: unfinished statement at the end of {name}")
                if len(statements) != int(words[1]):
                    raise DefError(f"{path}: {name} says {words[1]} statements and holds {len(statements)}")
                self.sections[name] = statements
                index += 1
                continue
            if self.sections:
                self.trailer.append(line)
            else:
                self.header.append(line)
            index += 1
        if not any(line.strip() == "END DESIGN" for line in self.trailer):
            raise DefError(f"{path}: no END DESIGN")
        self.units = None
        self.die = None
        for line in self.header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            if words and words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
        if self.units is None or self.die is None:
            raise DefError(f"{path}: no UNITS or DIEAREA")

    def section(self, name):
        return self.sections.get(name, [])


def statement_name(statement):
    return statement[0].split()[1]


def header_and_routes(statement, path):
    """Split a net statement into header tokens and route lines (without the final ';')."""
    header = []
    routes = []
    for text in statement:
        stripped = text.strip()
        if not routes and not stripped.startswith(ROUTE_STARTS):
            header.extend(stripped.split())
            continue
        if routes and not stripped.startswith(("NEW ",) + ROUTE_STARTS):
            raise DefError(f"{path}: net {statement_name(statement)}: unexpected line '{stripped[:60]}'")
        routes.append(stripped)
    if routes:
        if not routes[-1].endswith(";"):
            raise DefError(f"{path}: net {statement_name(statement)} does not end with ';'")
        routes[-1] = routes[-1][:-1].rstrip()
    else:
        if header[-1] != ";":
            raise DefError(f"{path}: net {statement_name(statement)} does not end with ';'")
        header.pop()
    return header, routes


def parse_net_header(tokens, path):
    """Name, connections and the remaining attribute tokens of a net."""
    if tokens[0] != "-":
        raise DefError(f"{path}: net statement starts with {tokens[0]}")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        group = tokens[index + 1:close]
        if len(group) < 2:
            raise DefError(f"{path}: net {name}: connection {' '.join(group)}")
        connections.append(tuple(group))
        index = close + 1
    attributes = tokens[index:]
    if attributes and attributes[0] != "+":
        raise DefError(f"{path}: net {name}: unexpected token {attributes[0]}")
    # Wiring that shares a line with the header would pass untransformed
    for word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "NEW"):
        if word in attributes:
            raise DefError(f"{path}: net {name}: wiring on the header's line")
    return name, connections, attributes


def attribute_value(attributes, key):
    for index in range(len(attributes) - 1):
        if attributes[index] == "+" and attributes[index + 1] == key:
            return attributes[index + 2]
    return None


# Route statements

Route = collections.namedtuple("Route", "text segments vias rects shapes")


def route_statement(line, place, via_names, special, path, context, extra_rule=None):
    """Transform one routing statement; returns the new text and what it holds.

    A point given as '*' repeats the previous one; it is written out in full,
    because an axis swap would change which value it stands for."""
    tokens = line.split()
    out = []
    index = 0
    if tokens[0] == "+":
        kind = tokens[1]
        out += ["+", kind]
        index = 2
        if kind == "SHIELD":
            out.append(tokens[2])
            index = 3
        if kind in ("RECT", "POLYGON", "VIA"):
            raise DefError(f"{path}: {context}: '+ {kind}' wiring is not handled")
    elif tokens[0] == "NEW":
        out.append("NEW")
        index = 1
    else:
        raise DefError(f"{path}: {context}: route line starts with {tokens[0]}")
    layer = tokens[index]
    out.append(layer)
    index += 1
    width = None
    if special:
        width = tokens[index]
        out.append(width)
        index += 1
    shape = None
    tapered = False
    while index < len(tokens) and tokens[index] in ("+", "TAPER", "TAPERRULE", "STYLE"):
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            if key not in ("SHAPE", "MASK", "STYLE"):
                raise DefError(f"{path}: {context}: unexpected '+ {key}'")
            out += ["+", key, tokens[index + 2]]
            if key == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        elif word == "TAPER":
            out.append(word)
            tapered = True
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            value = tokens[index + 1]
            if word == "TAPERRULE":
                tapered = True
                value = via_names.get(("rule", value), value)
            out += [word, value]
            index += 2
    if extra_rule and not tapered:
        out += extra_rule
    previous = None
    points = 0
    segments = []
    vias = []
    rects = []
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{path}: {context}: point ( {' '.join(values)} )")
            if values[0] == "*" or values[1] == "*":
                if previous is None:
                    raise DefError(f"{path}: {context}: '*' with no previous point")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and points > 0:
                segments.append((previous, (x, y)))
            previous = (x, y)
            points += 1
            fx, fy = place.point(x, y) if place else (x, y)
            out += ["(", str(fx), str(fy)] + values[2:] + [")"]
            index = close + 1
        elif word == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                raise DefError(f"{path}: {context}: RECT")
            box = tuple(int(value) for value in tokens[index + 2:index + 6])
            rects.append((previous, box))
            new_box = place.offset_rect(*box) if place else box
            out += ["RECT", "("] + [str(value) for value in new_box] + [")"]
            index += 7
        elif word == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"{path}: {context}: VIRTUAL")
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            previous = (x, y)
            fx, fy = place.point(x, y) if place else (x, y)
            out += ["VIRTUAL", "(", str(fx), str(fy), ")"]
            index += 5
        elif word == "MASK":
            out += [word, tokens[index + 1]]
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]\.\-]*", word):
            if previous is None:
                raise DefError(f"{path}: {context}: via {word} with no point")
            name = word
            orient = None
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            array = (1, 1, 0, 0)
            if index < len(tokens) and tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise DefError(f"{path}: {context}: via array")
                array = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            count_x, count_y, step_x, step_y = array
            for column in range(count_x):
                for row in range(count_y):
                    vias.append((name, orient, previous[0] + column * step_x, previous[1] + row * step_y))
            new_name, new_orient = via_names.get(name, name), orient
            if place and place.orient != "N":
                if orient:
                    new_orient = ORIENT_OF[compose(place.matrix, ORIENTS[orient])]
                    if new_orient == "N":
                        new_orient = None
                    if new_orient and special:
                        raise DefError(f"{path}: {context}: via {name} would need an orientation in special wiring")
                else:
                    new_name, new_orient = via_names.get((name, place.orient), (new_name, None))
            if count_x * count_y == 1:
                out.append(new_name)
                if new_orient:
                    out.append(new_orient)
            else:
                # Expand a via array, whose first via need not stay lower-left once mirrored
                expanded = []
                for column in range(count_x):
                    for row in range(count_y):
                        vx, vy = previous[0] + column * step_x, previous[1] + row * step_y
                        expanded.append(place.point(vx, vy) if place else (vx, vy))
                out.append(new_name)
                if new_orient:
                    out.append(new_orient)
                head = " ".join(out)
                lead = head[:head.index("(")].replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW")
                lines = [head]
                for vx, vy in expanded[1:]:
                    lines.append(f"{lead}( {vx} {vy} ) {new_name}" + (f" {new_orient}" if new_orient else ""))
                return Route("\n      ".join(lines), segments, vias, rects, (layer, width, shape))
        else:
            raise DefError(f"{path}: {context}: unexpected token {word}")
    return Route(" ".join(out), segments, vias, rects, (layer, width, shape))


# LEF reading

def read_lefs(paths):
    sizes = {}
    vias = {}
    units = 1000
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"no LEF {path}")
        macro = None
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "VIA" and len(words) >= 2 and via is None and macro is None:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and words[0] == "RECT":
                    vias[via].append((layer, tuple(round(float(value) * units) for value in words[1:5])))
                elif via and words[0] in ("POLYGON", "VIARULE"):
                    vias[via] = None
                elif words[0] == "END" and len(words) > 1:
                    if via and words[1] == via:
                        via = None
                    elif macro and words[1] == macro:
                        macro = None
    return sizes, vias


def def_via_shapes(statement):
    """Shapes of a via defined in DEF, or None where they depend on an origin or offset."""
    tokens = " ".join(statement).split()
    if "VIARULE" in tokens:
        if "ORIGIN" in tokens or "OFFSET" in tokens or "PATTERN" in tokens:
            return None
        return "symmetric"
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            layer = tokens[index + 1]
            if tokens[index + 2] != "(":
                return None
            values = [int(value) for value in tokens[index + 3:index + 5] + tokens[index + 7:index + 9]]
            shapes.append((layer, tuple(values)))
            index += 10
        elif tokens[index] == "POLYGON":
            return None
        else:
            index += 1
    return shapes


def mirror_shapes(shapes, matrix):
    a, b, c, d = matrix
    result = []
    for layer, (x1, y1, x2, y2) in shapes:
        ax, ay = a * x1 + b * y1, c * x1 + d * y1
        bx, by = a * x2 + b * y2, c * x2 + d * y2
        result.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
    return sorted(result)


# Merge

def normal(statement):
    return " ".join(" ".join(statement).split()[2:])


def read_inputs(args):
    started = time.time()
    top = Def(args.top)
    tile = Def(args.tile)
    say(f"read {args.top} and {args.tile} in {time.time() - started:.1f} s")
    sizes, lef_vias = read_lefs(args.lef)
    say(f"read {len(args.lef)} LEF files, {len(sizes)} macros and {len(lef_vias)} vias")
    tile_name = None
    for line in tile.header:
        if line.startswith("DESIGN "):
            tile_name = line.split()[1]
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    if tile.die[:2] != (0, 0):
        raise DefError(f"{args.tile}: the die does not start at the origin")
    places = []
    for statement in top.section("COMPONENTS"):
        words = " ".join(statement).split()
        if words[2] != tile_name:
            continue
        index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        places.append(Placement(words[1], x, y, orient, width, height))
    if not places:
        raise DefError(f"{args.top} places no {tile_name}")
    places.sort(key=lambda place: place.name)
    for place in places:
        say(f"{place.name} at ( {place.box[0]} {place.box[1]} ) {place.orient}, "
            f"footprint ( {place.box[0]} {place.box[1]} ) ( {place.box[2]} {place.box[3]} )")
    return top, tile, tile_name, places, sizes, lef_vias


def merge_definitions(top, tile, section, suffix):
    """Top's statements, then the tile's that differ, renamed on a clash."""
    names = {}
    known = {statement_name(statement): normal(statement) for statement in top.section(section)}
    merged = [list(statement) for statement in top.section(section)]
    for statement in tile.section(section):
        name = statement_name(statement)
        if name in known and known[name] == normal(statement):
            names[name] = name
            continue
        new_name = name
        while new_name in known:
            new_name = f"{new_name}_{suffix}"
        first = statement[0].replace(f"- {name}", f"- {new_name}", 1)
        merged.append([first] + statement[1:])
        known[new_name] = normal(statement)
        names[name] = new_name
    return merged, names


def via_mirrors(tile, places, via_names, lef_vias, merged_vias):
    """Map (via, orientation) to the via that a copy uses, adding mirrored vias where needed."""
    mapping = {}
    def_vias = {statement_name(statement): statement for statement in tile.section("VIAS")}
    used = set()
    for statement in tile.section("NETS") + tile.section("SPECIALNETS"):
        for text in statement[1:]:
            for word in re.findall(r"\) ([A-Za-z_][\w\.\-]*)", text):
                if word not in ("RECT", "VIRTUAL", "MASK"):
                    used.add(word)
    orients = sorted({place.orient for place in places if place.orient != "N"})
    added = []
    for name in sorted(used):
        if name in def_vias:
            shapes = def_via_shapes(def_vias[name])
        elif name in lef_vias:
            shapes = lef_vias[name]
        else:
            raise DefError(f"via {name} is defined neither in the tile's DEF nor in the LEF")
        for orient in orients:
            if shapes == "symmetric" or (shapes is not None and mirror_shapes(shapes, ORIENTS[orient]) == sorted(shapes)):
                mapping[(name, orient)] = (via_names.get(name, name), None)
                continue
            if shapes is None:
                raise DefError(f"via {name} is not symmetric and can't be mirrored here")
            new_name = f"{via_names.get(name, name)}_{orient}"
            rects = " ".join(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
                             for layer, (x1, y1, x2, y2) in mirror_shapes(shapes, ORIENTS[orient]))
            added.append([f"    - {new_name} {rects} ;"])
            mapping[(name, orient)] = (new_name, None)
    merged_vias.extend(added)
    return mapping, used, added


def tile_pin_nets(tile, path):
    """Tile net of each tile pin, from the NETS section."""
    pins = {}
    for statement in tile.section("NETS"):
        header, _ = header_and_routes(statement, path)
        name, connections, _ = parse_net_header(header, path)
        for connection in connections:
            if connection[0] == "PIN":
                if name in pins.values():
                    raise DefError(f"{path}: tile net {name} reaches more than one pin, which the merge does not handle")
                pins[connection[1]] = name
    return pins


def top_tile_connections(top, tile_names, path):
    """Top net on each pin of each copy."""
    joins = {}
    for statement in top.section("NETS"):
        text = " ".join(statement[:3])
        if "( u_tile" not in text and not any(f"( {name} " in " ".join(statement) for name in tile_names):
            continue
        header, _ = header_and_routes(statement, path)
        name, connections, _ = parse_net_header(header, path)
        for connection in connections:
            if connection[0] in tile_names:
                joins[(connection[0], connection[1])] = name
    return joins


def wrap(tokens, indent="      ", width=110):
    lines = []
    current = ""
    for token in tokens:
        if current and len(current) + len(token) + 1 > width and token in ("(", "+"):
            lines.append(current)
            current = indent + token
        else:
            current = f"{current} {token}" if current else token
    if current:
        lines.append(current)
    return lines


def merge(args):
    started = time.time()
    top, tile, tile_name, places, sizes, lef_vias = read_inputs(args)
    tile_names = {place.name for place in places}
    for section in tile.sections:
        if section not in SECTIONS:
            raise DefError(f"{args.tile}: the tile's {section} are not merged")

    # Merge vias and rules
    merged_vias, via_names = merge_definitions(top, tile, "VIAS", "ssm_tile")
    merged_rules, rule_names = merge_definitions(top, tile, "NONDEFAULTRULES", "ssm_tile")
    mirrors, used_vias, added = via_mirrors(tile, places, via_names, lef_vias, merged_vias)
    say(f"vias: {len(top.section('VIAS'))} of the top, {len(merged_vias) - len(top.section('VIAS'))} added, "
        f"{len(used_vias)} used by the tile, {len(added)} mirrored copies needed")
    names = dict(via_names)
    names.update(mirrors)
    for old, new in rule_names.items():
        names[("rule", old)] = new

    # Place the copies' cells
    components = [statement for statement in top.section("COMPONENTS") if statement_name(statement) not in tile_names]
    for place in places:
        for statement in tile.section("COMPONENTS"):
            components.append([component_line(statement, place, sizes, args.tile)])
    say(f"components: {len(components)} ({len(top.section('COMPONENTS')) - len(places)} of the top, "
        f"{len(tile.section('COMPONENTS'))} in each of {len(places)} copies)")

    # Join the supply wiring
    special = []
    tile_special = {statement_name(statement): statement for statement in tile.section("SPECIALNETS")}
    for statement in top.section("SPECIALNETS"):
        name = statement_name(statement)
        if name not in tile_special:
            special.append(statement)
            continue
        _, tile_routes = header_and_routes(tile_special.pop(name), args.tile)
        lines = list(statement)
        last = lines[-1].rstrip()
        if not last.endswith(";"):
            raise DefError(f"{args.top}: special net {name} does not end with ';'")
        lines[-1] = last[:-1].rstrip()
        for place in places:
            for number, route in enumerate(tile_routes):
                text = route_statement(route, place, names, True, args.tile, f"{place.name} {name}").text
                if number == 0 and not text.startswith("+ ROUTED"):
                    raise DefError(f"{args.tile}: special net {name} starts with '{route[:20]}'")
                lines.append("      " + text)
        lines[-1] += " ;"
        special.append(lines)
    if tile_special:
        raise DefError(f"{args.tile}: special nets {sorted(tile_special)} have no net of that name in the top")

    # Join the signal nets
    pin_nets = tile_pin_nets(tile, args.tile)
    joins = top_tile_connections(top, tile_names, args.top)
    tile_nets = {}
    for statement in tile.section("NETS"):
        header, routes = header_and_routes(statement, args.tile)
        name, connections, attributes = parse_net_header(header, args.tile)
        tile_nets[name] = (connections, attributes, routes)
    joined = collections.defaultdict(list)
    for (copy, pin), net in joins.items():
        if pin not in pin_nets:
            raise DefError(f"{args.top}: net {net} reaches {copy} pin {pin}, which the tile's nets do not hold")
        joined[net].append((copy, pin))
    place_of = {place.name: place for place in places}
    nets = []
    for statement in top.section("NETS"):
        name = statement_name(statement)
        if name not in joined:
            nets.append(statement)
            continue
        header, routes = header_and_routes(statement, args.top)
        _, connections, attributes = parse_net_header(header, args.top)
        top_rule = attribute_value(attributes, "NONDEFAULTRULE")
        kept = [connection for connection in connections if connection[0] not in tile_names]
        added_routes = []
        for copy, pin in joined[name]:
            place = place_of[copy]
            tile_connections, tile_attributes, tile_routes = tile_nets[pin_nets[pin]]
            kept += [(place.prefix + connection[0],) + connection[1:] for connection in tile_connections
                     if connection[0] != "PIN"]
            tile_rule = attribute_value(tile_attributes, "NONDEFAULTRULE")
            tile_rule = rule_names.get(tile_rule, tile_rule) if tile_rule else None
            # Keep the tile's wire widths where its rule differs from the top net's
            extra = None
            if tile_rule != top_rule:
                extra = ["TAPERRULE", tile_rule] if tile_rule else ["TAPER"]
            for route in tile_routes:
                added_routes.append(route_statement(route, place, names, False, args.tile,
                                                    f"{copy} {pin_nets[pin]}", extra).text)
        tokens = ["-", name]
        for connection in kept:
            tokens += ["("] + list(connection) + [")"]
        tokens += attributes
        lines = wrap(tokens, "      ")
        lines[0] = "    " + lines[0]
        all_routes = list(routes)
        for route in added_routes:
            if not all_routes:
                route = route.replace("NEW ", "+ ROUTED ", 1)
            elif route.startswith("+ ROUTED "):
                route = route.replace("+ ROUTED ", "NEW ", 1)
            all_routes.append(route)
        lines += ["      " + route for route in all_routes]
        lines[-1] += " ;"
        nets.append(lines)
    for place in places:
        for name, (connections, attributes, routes) in tile_nets.items():
            flat_name = place.prefix + name
            pins = [connection[1] for connection in connections if connection[0] == "PIN"]
            if pins and (place.name, pins[0]) in joins:
                continue
            tokens = ["-", flat_name]
            for connection in connections:
                if connection[0] != "PIN":
                    tokens += ["(", place.prefix + connection[0]] + list(connection[1:]) + [")"]
            tokens += [rule_names.get(token, token) if attributes[index - 1:index] == ["NONDEFAULTRULE"] else token
                       for index, token in enumerate(attributes)]
            lines = wrap(tokens, "      ")
            lines[0] = "    " + lines[0]
            for route in routes:
                text = route_statement(route, place, names, False, args.tile, f"{place.name} {name}").text
                lines.append("      " + text)
            lines[-1] += " ;"
            nets.append(lines)
    say(f"nets: {len(nets)}, {len(joined)} top nets joined with {len(joins)} copies' pin nets")

    # Write the flat DEF
    output = args.out + ".tmp"
    with open(output, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        for section in top.sections:
            if section == "VIAS":
                body = merged_vias
            elif section == "NONDEFAULTRULES":
                body = merged_rules
            elif section == "COMPONENTS":
                body = components
            elif section == "SPECIALNETS":
                body = special
            elif section == "NETS":
                body = nets
            else:
                body = top.section(section)
            handle.write(f"{section} {len(body)} ;\n")
            for statement in body:
                handle.write("\n".join(statement) + "\n")
            handle.write(f"END {section}\n")
        for line in top.trailer:
            handle.write(line + "\n")
    for section in ("VIAS", "NONDEFAULTRULES"):
        if section not in top.sections and tile.section(section):
            raise DefError(f"{args.top} has no {section} section to take the tile's")
    os.replace(output, args.out)
    say(f"wrote {args.out} in {time.time() - started:.1f} s")


def component_line(statement, place, sizes, path):
    words = " ".join(statement).split()
    name, master = words[1], words[2]
    if master not in sizes:
        raise DefError(f"{path}: master {master} of {name} is in no LEF read")
    out = ["-", place.prefix + name, master]
    index = 3
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise DefError(f"{path}: component {name}: unexpected {words[index]}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            fx, fy, forient = place.instance(x, y, orient, *sizes[master])
            out += ["+", key, "(", str(fx), str(fy), ")", forient]
            index += 7
        elif key in ("SOURCE", "WEIGHT"):
            out += words[index:index + 3]
            index += 3
        elif key == "UNPLACED":
            out += ["+", key]
            index += 2
        else:
            raise DefError(f"{path}: component {name}: '+ {key}' is not handled")
    return "    " + " ".join(out) + " ;"


# Check

def component_key(statement):
    words = " ".join(statement).split()
    index = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
    if index is None:
        return words[1], (words[2], None, None, None, None)
    return words[1], (words[2], words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5])


def route_counts(routes, place, names, special, path, context):
    segments = vias = rects = 0
    shapes = []
    for route in routes:
        result = route_statement(route, place, names, special, path, context)
        segments += len(result.segments)
        vias += len(result.vias)
        rects += len(result.rects)
        if special:
            layer, width, shape = result.shapes
            for start, end in result.segments:
                a = place.point(*start) if place else start
                b = place.point(*end) if place else end
                shapes.append(("wire", layer, width, shape) + tuple(sorted([a, b])))
            for name, orient, x, y in result.vias:
                if place and place.orient != "N" and not orient:
                    name = names.get((name, place.orient), (names.get(name, name), None))[0]
                elif place:
                    name = names.get(name, name)
                shapes.append(("via", name, shape) + (place.point(x, y) if place else (x, y)))
    return segments, vias, rects, shapes


def parse_nets(document, path):
    nets = {}
    for statement in document.section("NETS"):
        header, routes = header_and_routes(statement, path)
        name, connections, attributes = parse_net_header(header, path)
        nets[name] = (connections, attributes, routes, statement)
    return nets


def pin_shapes(tile, path):
    shapes = {}
    for statement in tile.section("PINS"):
        words = " ".join(statement).split()
        name = words[1]
        if "SPECIAL" in words:
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        if len(layers) != 1 or "PORT" in words[words.index("PORT") + 1:]:
            raise DefError(f"{path}: pin {name} has {len(layers)} shapes, where one is handled")
        index = layers[0]
        layer = words[index + 1]
        x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
        place_index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
        px, py, orient = int(words[place_index + 2]), int(words[place_index + 3]), words[place_index + 5]
        a, b, c, d = ORIENTS[orient]
        corners = [(a * x + b * y + px, c * x + d * y + py) for x, y in ((x1, y1), (x2, y2))]
        shapes[name] = (layer, (min(p[0] for p in corners), min(p[1] for p in corners),
                               max(p[0] for p in corners), max(p[1] for p in corners)))
    return shapes


def check(args):
    started = time.time()
    problems = []

    def fail(message):
        problems.append(message)
        say(f"problem: {message}")

    top, tile, tile_name, places, sizes, lef_vias = read_inputs(args)
    flat = Def(args.flat)
    say(f"read {args.flat}")
    tile_names = {place.name for place in places}
    place_of = {place.name: place for place in places}
    counts = {place.name: collections.Counter() for place in places}
    counts["top"] = collections.Counter()

    # Header, pins and definitions
    if flat.header != top.header:
        fail("the header (die, rows, tracks) differs from the top's")
    if flat.section("PINS") != top.section("PINS"):
        fail("the pins differ from the top's")
    flat_vias = {statement_name(statement): normal(statement) for statement in flat.section("VIAS")}
    for section in ("VIAS", "NONDEFAULTRULES"):
        definitions = {statement_name(statement): normal(statement) for statement in flat.section(section)}
        for statement in top.section(section):
            if definitions.get(statement_name(statement)) != normal(statement):
                fail(f"{section}: the top's {statement_name(statement)} is missing or changed")
        renamed = {}
        for statement in tile.section(section):
            found = [name for name, text in definitions.items() if text == normal(statement)
                     and (name == statement_name(statement) or name.startswith(statement_name(statement) + "_"))]
            if not found:
                fail(f"{section}: the tile's {statement_name(statement)} is missing")
            else:
                renamed[statement_name(statement)] = found[0]
        if section == "VIAS":
            via_renames = renamed
        else:
            rule_renames = renamed
    names = dict(via_renames)
    for old, new in rule_renames.items():
        names[("rule", old)] = new
    for place in places:
        if place.orient == "N":
            continue
        for via in set(via_renames) | set(lef_vias):
            base = via_renames.get(via, via)
            mirrored = f"{base}_{place.orient}"
            names[(via, place.orient)] = (mirrored if mirrored in flat_vias else base, None)

    # Instances
    flat_components = dict(component_key(statement) for statement in flat.section("COMPONENTS"))
    if len(flat_components) != len(flat.section("COMPONENTS")):
        fail("components with the same name")
    for statement in top.section("COMPONENTS"):
        name, key = component_key(statement)
        if name in tile_names:
            if name in flat_components:
                fail(f"the copy {name} is still an instance")
            continue
        if flat_components.get(name) != key:
            fail(f"top instance {name} is missing or changed")
        counts["top"]["instances"] += 1
    expected_instances = []
    for place in places:
        wrong = 0
        for statement in tile.section("COMPONENTS"):
            name, (master, status, x, y, orient) = component_key(statement)
            fx, fy, forient = place.instance(x, y, orient, *sizes[master])
            flat_name = place.prefix + name
            expected_instances.append((flat_name, master, fx, fy, forient))
            if flat_components.get(flat_name) != (master, status, fx, fy, forient):
                wrong += 1
                if wrong <= 3:
                    fail(f"{place.name}: instance {flat_name} is missing or placed wrong "
                         f"(found {flat_components.get(flat_name)}, wanted {(master, status, fx, fy, forient)})")
            else:
                counts[place.name]["instances"] += 1
        if wrong > 3:
            fail(f"{place.name}: {wrong} instances missing or placed wrong in all")
    extra = len(flat_components) - counts["top"]["instances"] - sum(counts[p.name]["instances"] for p in places)
    if extra:
        fail(f"{extra} instances that are neither the top's nor a copy's")
    say(f"instances: {counts['top']['instances']} of the top, "
        + ", ".join(f"{p.name} {counts[p.name]['instances']}" for p in places))

    # Nets
    flat_nets = parse_nets(flat, args.flat)
    top_nets = parse_nets(top, args.top)
    tile_nets = parse_nets(tile, args.tile)
    pin_nets = {}
    for name, (connections, _, _, _) in tile_nets.items():
        for connection in connections:
            if connection[0] == "PIN":
                pin_nets[connection[1]] = name
    joins = {}
    for name, (connections, attributes, routes, statement) in top_nets.items():
        tile_connections = [connection for connection in connections if connection[0] in tile_names]
        if not tile_connections:
            if name not in flat_nets or flat_nets[name][3] != statement:
                fail(f"top net {name} is missing or changed")
            else:
                counts["top"]["nets"] += 1
            continue
        if name not in flat_nets:
            fail(f"top net {name} is missing")
            continue
        flat_connections, flat_attributes, flat_routes, _ = flat_nets[name]
        if flat_attributes != attributes:
            fail(f"top net {name}: attributes changed")
        if flat_routes[:len(routes)] != routes:
            fail(f"top net {name}: the top's own wiring changed")
        wanted = [connection for connection in connections if connection[0] not in tile_names]
        rest = flat_routes[len(routes):]
        if routes and rest and not rest[0].startswith("NEW "):
            fail(f"top net {name}: the copies' wiring does not continue the top's")
        for copy, pin in tile_connections:
            joins[(copy, pin)] = name
            tile_connections_, tile_attributes, tile_routes, _ = tile_nets[pin_nets[pin]]
            wanted += [(place_of[copy].prefix + c[0],) + c[1:] for c in tile_connections_ if c[0] != "PIN"]
        if sorted(flat_connections) != sorted(wanted):
            fail(f"top net {name}: connections differ from the top's and the copies'")
        counts["top"]["nets"] += 1
        # Count the copies' part of the wiring
        segments, vias, rects, _ = route_counts([r.replace("NEW ", "+ ROUTED ", 1) if i == 0 and r.startswith("NEW") else r
                                                for i, r in enumerate(rest)], None, {}, False, args.flat, name)
        wanted_segments = wanted_vias = wanted_rects = 0
        for copy, pin in tile_connections:
            s, v, r, _ = route_counts(tile_nets[pin_nets[pin]][2], None, {}, False, args.tile, pin)
            wanted_segments += s
            wanted_vias += v
            wanted_rects += r
            counts[copy]["nets"] += 1
            counts[copy]["segments"] += s + r
            counts[copy]["vias"] += v
        if (segments, vias, rects) != (wanted_segments, wanted_vias, wanted_rects):
            fail(f"top net {name}: the copies' wiring holds {segments} segments, {vias} vias and {rects} patches, "
                 f"not {wanted_segments}, {wanted_vias} and {wanted_rects}")
    for place in places:
        missing = 0
        for name, (connections, attributes, routes, _) in tile_nets.items():
            pins = [connection[1] for connection in connections if connection[0] == "PIN"]
            if pins and (place.name, pins[0]) in joins:
                continue
            flat_name = place.prefix + name
            if flat_name not in flat_nets:
                missing += 1
                if missing <= 3:
                    fail(f"{place.name}: net {flat_name} is missing")
                continue
            flat_connections, flat_attributes, flat_routes, _ = flat_nets[flat_name]
            wanted = sorted((place.prefix + c[0],) + c[1:] for c in connections if c[0] != "PIN")
            if sorted(flat_connections) != wanted:
                fail(f"{place.name}: net {flat_name} has other connections than the tile's")
            wanted_counts = route_counts(routes, place, names, False, args.tile, name)[:3]
            found_counts = route_counts(flat_routes, None, {}, False, args.flat, flat_name)[:3]
            if wanted_counts != found_counts:
                fail(f"{place.name}: net {flat_name} holds {found_counts} segments, vias and patches, "
                     f"not {wanted_counts}")
            expected_route = [route_statement(route, place, names, False, args.tile, name).text for route in routes]
            if expected_route != flat_routes:
                fail(f"{place.name}: net {flat_name}: wiring is not the tile's, moved to the copy")
            counts[place.name]["nets"] += 1
            counts[place.name]["segments"] += wanted_counts[0] + wanted_counts[2]
            counts[place.name]["vias"] += wanted_counts[1]
        if missing > 3:
            fail(f"{place.name}: {missing} nets missing in all")
    known = set(top_nets) | {p.prefix + n for p in places for n in tile_nets}
    unknown = [name for name in flat_nets if name not in known]
    if unknown:
        fail(f"{len(unknown)} nets that neither level holds, such as {unknown[0]}")
    say(f"nets: {counts['top']['nets']} of the top, "
        + ", ".join(f"{p.name} {counts[p.name]['nets']}" for p in places))

    # Supply wiring, shape for shape
    top_special = {statement_name(s): header_and_routes(s, args.top)[1] for s in top.section("SPECIALNETS")}
    tile_special = {statement_name(s): header_and_routes(s, args.tile)[1] for s in tile.section("SPECIALNETS")}
    flat_special = {statement_name(s): header_and_routes(s, args.flat)[1] for s in flat.section("SPECIALNETS")}
    if set(flat_special) != set(top_special):
        fail(f"special nets {sorted(flat_special)} are not the top's {sorted(top_special)}")
    for name, routes in top_special.items():
        found = flat_special.get(name, [])
        if found[:len(routes)] != routes:
            fail(f"special net {name}: the top's own wiring changed")
        _, _, _, found_shapes = route_counts(found[len(routes):], None, {}, True, args.flat, name)
        found_shapes = collections.Counter(found_shapes)
        for place in places:
            _, _, _, shapes = route_counts(tile_special.get(name, []), place, names, True, args.tile, name)
            wanted = collections.Counter(shapes)
            present = wanted & found_shapes
            counts[place.name]["special"] += sum(present.values())
            if present != wanted:
                fail(f"{place.name}: special net {name}: {sum((wanted - present).values())} of its "
                     f"{sum(wanted.values())} shapes are missing or moved")
            found_shapes -= present
        if found_shapes:
            fail(f"special net {name}: {sum(found_shapes.values())} shapes that neither level holds")

    # Expectations for the database check
    os.makedirs(args.expect, exist_ok=True)
    with open(os.path.join(args.expect, "instances.tsv"), "w") as handle:
        for row in expected_instances:
            handle.write("\t".join(str(value) for value in row) + "\n")
    pins = pin_shapes(tile, args.tile)
    with open(os.path.join(args.expect, "joins.tsv"), "w") as handle:
        for (copy, pin), net in sorted(joins.items()):
            layer, box = pins[pin]
            top_shapes = sum(route_counts(top_nets[net][2], None, {}, False, args.top, net)[0:3])
            top_others = len(top_nets[net][0]) - 1
            tile_others = sum(1 for connection in tile_nets[pin_nets[pin]][0] if connection[0] != "PIN")
            handle.write("\t".join([copy, pin, net, layer] + [str(v) for v in place_of[copy].rect(*box)]
                                   + [str(top_shapes), str(top_others), str(tile_others)]) + "\n")
    with open(os.path.join(args.expect, "copies.tsv"), "w") as handle:
        for place in places:
            box = place.box
            handle.write("\t".join([place.name, place.orient] + [str(v) for v in box]
                                   + [str(counts[place.name][key]) for key in
                                      ("instances", "nets", "segments", "vias", "special")]) + "\n")
    with open(os.path.join(args.expect, "nets.tsv"), "w") as handle:
        for place in places:
            for name, (connections, _, routes, _) in tile_nets.items():
                pins_here = [c[1] for c in connections if c[0] == "PIN"]
                flat_name = joins.get((place.name, pins_here[0])) if pins_here else None
                if flat_name:
                    continue
                s, v, r, _ = route_counts(routes, None, {}, False, args.tile, name)
                handle.write(f"{place.prefix + name}\t{place.name}\t{s + v + r}\n")
        for net in sorted(set(joins.values())):
            total = sum(route_counts(flat_nets[net][2], None, {}, False, args.flat, net)[0:3]) if net in flat_nets else -1
            handle.write(f"{net}\ttop\t{total}\n")
    say(f"wrote the database check's expectations to {args.expect}")

    # Report
    say(f"{'copy':8} {'instances':>9} {'nets':>6} {'segments':>9} {'vias':>7} {'special':>8}")
    for place in places:
        c = counts[place.name]
        say(f"{place.name:8} {c['instances']:9} {c['nets']:6} {c['segments']:9} {c['vias']:7} {c['special']:8}")
    say(f"text check took {time.time() - started:.1f} s")
    if problems:
        say(f"FAIL text check, {len(problems)} problems")
        return 1
    say("text check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flat layout of the engine: merge the tiles into the top's DEF, and check it")
    parser.add_argument("step", choices=("merge", "check"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="flat DEF to write")
    parser.add_argument("--flat", help="flat DEF to check")
    parser.add_argument("--expect", help="folder for the database check's expectations")
    args = parser.parse_args()
    try:
        if args.step == "merge":
            if not args.out:
                parser.error("merge needs --out")
            merge(args)
            return 0
        if not args.flat or not args.expect:
            parser.error("check needs --flat and --expect")
        return check(args)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        say(f"FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
