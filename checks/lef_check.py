#!/usr/bin/env python3
# Abstract against the routed layout

import argparse
import sys
from collections import Counter, defaultdict

from layout_files import (Def, Lef, ReadError, covered, def_via_shapes, microns, orient_rect, outside_parts,
                          overlaps, polygon_rects)


def say(text):
    print(f"lef_check: {text}", flush=True)


def shape_rects(shape):
    kind, value = shape
    return [value] if kind == "rect" else polygon_rects(value)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its routed DEF.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEF of every master that the layout places")
    args = parser.parse_args()
    failures = []

    # Read the files
    try:
        tech = Lef().read(args.tech_lef)
        say(f"read {args.tech_lef}: {len(tech.layers)} layers, {len(tech.vias)} vias")
        cells = Lef()
        cells.layers = tech.layers
        for path in args.cell_lef:
            cells.read(path)
        say(f"read {len(args.cell_lef)} cell and block LEFs: {len(cells.macros)} masters")
        abstract = Lef().read(args.lef)
        say(f"read {args.lef}: macros {', '.join(abstract.macros) or 'none'}")
        layout = Def(args.def_file)
        say(f"read {args.def_file}: design {layout.design}, {len(layout.pins)} pins, "
            f"{len(layout.components)} components, {len(layout.wires)} wire shapes")
    except ReadError as error:
        say(f"FAIL {error}")
        return 1
    if args.block not in abstract.macros:
        say(f"FAIL {args.lef} has no macro {args.block}")
        return 1
    if layout.design != args.block:
        say(f"FAIL {args.def_file} holds design {layout.design}, not {args.block}")
        return 1
    if not layout.die:
        say(f"FAIL {args.def_file} has no DIEAREA")
        return 1
    macro = abstract.macros[args.block]
    units = layout.units

    # Outline
    left, bottom, right, top = layout.box()
    size = (right - left, top - bottom)
    if not macro["size"]:
        say(f"FAIL {args.lef} gives {args.block} no SIZE")
        return 1
    say(f"die {microns(layout.box(), units)} with {len(layout.die)} corners, LEF SIZE "
        f"{macro['size'][0] / units:g} x {macro['size'][1] / units:g}")
    if macro["size"] != size:
        failures.append(f"SIZE {macro['size']} is not the die's {size}")
    if macro["origin"] != (0, 0) or (left, bottom) != (0, 0):
        failures.append(f"origin: LEF {macro['origin']}, die lower left {(left, bottom)}")
    if not macro["foreign"] or macro["foreign"][0] != args.block:
        failures.append(f"FOREIGN is {macro['foreign']}, not {args.block}")
    if not (macro["class"] or "").startswith("BLOCK"):
        failures.append(f"CLASS is {macro['class']}, not BLOCK")
    frame = (0, 0, size[0], size[1])

    # Obstructions and pin shapes of the abstract, layer by layer
    obstruction = defaultdict(list)
    for layer, shape in macro["obs"]:
        obstruction[layer].extend(shape_rects(shape))
    pin_cover = defaultdict(list)
    for pin in macro["pins"].values():
        for layer, shape in pin["shapes"]:
            pin_cover[layer].extend(shape_rects(shape))
    outside = [(layer, rect) for cover in (obstruction, pin_cover) for layer, rects in cover.items()
               for rect in rects if not covered(rect, [frame])]
    if outside:
        failures.append(f"{len(outside)} LEF shapes outside SIZE, first {outside[0][0]} {microns(outside[0][1], units)}")
    order = list(tech.layers)
    say(f"LEF obstructs {len(obstruction)} layers: "
        f"{' '.join(sorted(obstruction, key=lambda name: order.index(name) if name in order else len(order)))}")

    # Notch: every routing layer closed over it, and no pin in it
    notch = outside_parts(layout.die)
    routing = tech.routing_layers()
    if notch:
        say(f"notch {' '.join(microns(part, units) for part in notch)}")
        for layer in routing:
            open_parts = [part for part in notch if not covered(part, obstruction[layer])]
            if open_parts:
                failures.append(f"notch open on {layer}: {' '.join(microns(part, units) for part in open_parts)}")
        in_notch = sorted({name for name, pin in macro["pins"].items() for _, shape in pin["shapes"]
                           for rect in shape_rects(shape) for part in notch if overlaps(rect, part)})
        if in_notch:
            failures.append(f"pins in the notch: {' '.join(in_notch[:10])}")
        if not any(item.startswith("notch") for item in failures):
            say(f"notch obstructed on all {len(routing)} routing layers ({' '.join(routing)})")
    else:
        say("die is a rectangle, no notch")

    # Pins: names, direction, use, layers and shapes
    layout_names = set(layout.pins)
    lef_names = set(macro["pins"])
    for name in sorted(layout_names - lef_names)[:10]:
        failures.append(f"pin {name} of the layout is not in the LEF")
    for name in sorted(lef_names - layout_names)[:10]:
        failures.append(f"pin {name} of the LEF is not in the layout")
    shape_faults = 0
    for name in sorted(layout_names & lef_names):
        placed = layout.pins[name]
        pin = macro["pins"][name]
        if (placed["direction"] or "INPUT") != (pin["direction"] or "INPUT").split()[0]:
            failures.append(f"pin {name} is {pin['direction']} in the LEF and {placed['direction']} in the layout")
        if (placed["use"] or "SIGNAL") != (pin["use"] or "SIGNAL"):
            failures.append(f"pin {name} has USE {pin['use']} in the LEF and {placed['use']} in the layout")
        wanted = Counter((layer, rect) for layer, shape in placed["shapes"]
                         for rect in (shape_rects(shape) if isinstance(shape[0], str) else [shape]))
        found = Counter((layer, rect) for layer, shape in pin["shapes"] for rect in shape_rects(shape))
        if wanted != found:
            shape_faults += 1
            if shape_faults <= 10:
                missing = list((wanted - found).elements())[:2]
                extra = list((found - wanted).elements())[:2]
                failures.append(f"pin {name} shapes differ: layout only {[(l, microns(r, units)) for l, r in missing]}, "
                                f"LEF only {[(l, microns(r, units)) for l, r in extra]}")
    layers_of_pins = Counter(layer for pin in macro["pins"].values() for layer, _ in pin["shapes"])
    say(f"{len(lef_names & layout_names)} pins in both, shapes on {dict(sorted(layers_of_pins.items()))}, "
        f"{shape_faults} with other shapes")

    # Obstructions over what the layout uses: wires, vias, pins and the cells' layers
    drawn = defaultdict(list)
    supply_pins = defaultdict(list)
    via_cache = {}
    for wire in layout.wires:
        if wire[0] == "segment":
            _, layer, width, start, end = wire
            if not width:
                width = tech.layers.get(layer, {}).get("width") or 0
                extension = width // 2
            else:
                extension = 0
            half = width // 2
            x1, y1, x2, y2 = min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])
            if y1 == y2:
                drawn[layer].append((x1 - extension, y1 - half, x2 + extension, y2 + half))
            else:
                drawn[layer].append((x1 - half, y1 - extension, x2 + half, y2 + extension))
        elif wire[0] == "via":
            _, name, orient, point = wire
            if name not in via_cache:
                if name in layout.vias:
                    via_cache[name] = def_via_shapes(layout.vias[name])
                elif name in tech.vias:
                    via_cache[name] = tech.vias[name]
                else:
                    via_cache[name] = None
            if via_cache[name] is None:
                failures.append(f"via {name} is defined in neither the DEF nor the technology LEF")
                via_cache[name] = []
            for layer, rect in via_cache[name]:
                drawn[layer].append(orient_rect(rect, (point[0], point[1], orient)))
        else:
            drawn[wire[0]].append(wire[1])
    for pin in layout.pins.values():
        target = supply_pins if pin["use"] in ("POWER", "GROUND") else drawn
        for layer, shape in pin["shapes"]:
            target[layer].extend(shape_rects(shape) if isinstance(shape[0], str) else [shape])
    unknown = Counter()
    for component in layout.components:
        master = cells.macros.get(component["master"])
        if master is None or component["place"] is None:
            unknown[component["master"]] += 1
            continue
        x, y, orient = component["place"]
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for layer in cells.macro_layers(component["master"]):
            drawn[layer].append((x, y, x + width, y + height))
    if unknown:
        failures.append(f"components without a LEF or a place: {dict(unknown.most_common(5))}")
    used = {layer: drawn[layer] + supply_pins[layer] for layer in set(drawn) | set(supply_pins)}
    for layer in sorted(used, key=lambda name: order.index(name) if name in order else len(order)):
        cover = obstruction[layer] + pin_cover[layer]
        kind = tech.layers.get(layer, {}).get("type")
        below = above = None
        if kind == "CUT" and layer in order:
            at = order.index(layer)
            below = next((name for name in reversed(order[:at]) if tech.layers[name]["type"] == "ROUTING"), None)
            above = next((name for name in order[at + 1:] if tech.layers[name]["type"] == "ROUTING"), None)
        open_shapes = []
        for rect in used[layer]:
            if covered(rect, cover):
                continue
            if kind == "CUT" and all(side is None or covered(rect, obstruction[side] + pin_cover[side])
                                     for side in (below, above)):
                continue
            open_shapes.append(rect)
        rule = f", or on {below} and {above}" if kind == "CUT" else ""
        if open_shapes:
            failures.append(f"{layer}: {len(open_shapes)} of {len(used[layer])} shapes not obstructed{rule}, "
                            f"first {microns(open_shapes[0], units)}")
        else:
            say(f"{layer}: {len(used[layer])} shapes, all under obstruction or pin{rule}")

    # Routing and cut layers with supply pins alone, open outside the notch. A
    # wire or via that lies wholly on a supply pin counts as part of it, as the
    # straps and their vias do. The cells draw the base layers wherever they
    # stand, so those stay closed.
    pin_only = []
    for layer in sorted(obstruction, key=lambda name: order.index(name) if name in order else len(order)):
        if tech.layers.get(layer, {}).get("type") not in ("ROUTING", "CUT"):
            continue
        if any(not covered(rect, supply_pins[layer]) for rect in drawn[layer]):
            continue
        pin_only.append(layer)
        if any(not covered(rect, notch) for rect in obstruction[layer]):
            failures.append(f"{layer} obstructed outside the notch, where the layout draws only pins or nothing")
    if pin_only:
        say(f"layers with supply pins alone or nothing: {' '.join(pin_only)}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {args.block}: {len(failures)} faults")
        return 1
    say(f"PASS {args.block}: outline, {len(lef_names)} pins and obstructions match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
