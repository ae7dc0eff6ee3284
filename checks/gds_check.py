#!/usr/bin/env python3
# Layout stream against the abstract and the routed layout

import argparse
import sys
from collections import Counter

import klayout.db as kdb

from layout_files import Def, Lef, ReadError, microns, outside_parts


def say(text):
    print(f"gds_check: {text}", flush=True)


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    return layout


def shape_counts(layout, cell):
    """Shapes under a cell, its children's included, for each GDS layer and datatype."""
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def distinct_shapes(layout, cell):
    """Each layer's shapes of the cell alone, as text, and how many are repeats."""
    shapes = {}
    repeats = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = [str(shape) for shape in cell.shapes(index).each()]
        if found:
            shapes[(info.layer, info.datatype)] = set(found)
            repeats += len(found) - len(set(found))
    return shapes, repeats


def instances(cell):
    layout = cell.layout()
    return sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
                  for instance in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description="Compare a block's GDS with its LEF outline and its DEF's masters.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--hardened", nargs="*", default=[], metavar="NAME=GDS",
                        help="hardened blocks inside, each against its own GDS")
    parser.add_argument("--outline-layer", required=True, help="LAYER/DATATYPE of the die outline")
    parser.add_argument("--reference", help="stream whose geometry this one must hold exactly")
    args = parser.parse_args()
    failures = []

    # Read the files
    try:
        abstract = Lef().read(args.lef)
        layout = Def(args.def_file)
        stream = read_layout(args.gds)
    except ReadError as error:
        say(f"FAIL {error}")
        return 1
    if args.block not in abstract.macros or not abstract.macros[args.block]["size"]:
        say(f"FAIL {args.lef} has no macro {args.block} with a SIZE")
        return 1
    units = abstract.units
    tops = [cell.name for cell in stream.top_cells()]
    say(f"read {args.gds}: {stream.cells()} cells, top {' '.join(tops) or 'none'}, database unit {stream.dbu:g} um")
    masters = Counter(component["master"] for component in layout.components)
    say(f"read {args.def_file}: {len(layout.components)} components of {len(masters)} masters")

    # Top cell and its box against the LEF's outline
    if tops != [args.block]:
        failures.append(f"top cells are {tops}, not {args.block} alone")
    top = stream.cell(args.block)
    if top is None:
        for failure in failures + [f"no cell {args.block}"]:
            say(f"FAIL {failure}")
        return 1
    box = top.bbox().to_dtype(stream.dbu)
    found = tuple(int(round(value * units)) for value in (box.left, box.bottom, box.right, box.top))
    width, height = abstract.macros[args.block]["size"]
    say(f"{args.block} box {microns(found, units)}, LEF outline {microns((0, 0, width, height), units)}")
    if found != (0, 0, width, height):
        failures.append(f"box {microns(found, units)} is not the LEF outline {microns((0, 0, width, height), units)}")

    # Outline polygon, and nothing drawn in the notch
    outline_layer, outline_type = (int(value) for value in args.outline_layer.split("/"))
    outline_index = stream.find_layer(outline_layer, outline_type)
    die = kdb.Region(kdb.Polygon([kdb.Point(int(round(x * 0.001 / stream.dbu)), int(round(y * 0.001 / stream.dbu)))
                                  for x, y in layout.die]))
    outlines = [kdb.Region(shape.polygon) for shape in top.shapes(outline_index).each()
                if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon()] if outline_index is not None else []
    if any((outline ^ die).is_empty() for outline in outlines):
        say(f"outline on {args.outline_layer} is the die's {len(layout.die)}-corner polygon")
    else:
        failures.append(f"no shape on {args.outline_layer} has the die's outline")
    for part in outside_parts(layout.die):
        region = kdb.Box(*(int(round(value * 0.001 / stream.dbu)) for value in part))
        inside = 0
        for index in stream.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(index, kdb.Box(region).enlarged(-1, -1))
            while not shapes.at_end():
                drawn = kdb.Region(shapes.shape().polygon.transformed(shapes.trans())) if shapes.shape().polygon else kdb.Region()
                if not (drawn & kdb.Region(region)).is_empty():
                    inside += 1
                shapes.next()
        if inside:
            failures.append(f"{inside} shapes in the notch {microns(part, units)}")
        else:
            say(f"notch {microns(part, units)} holds no shape")

    # Each shape once in every cell
    repeated = {}
    for cell in stream.each_cell():
        _, repeats = distinct_shapes(stream, cell)
        if repeats:
            repeated[cell.name] = repeats
    if repeated:
        first = ", ".join(f"{name} {count}" for name, count in sorted(repeated.items())[:3])
        failures.append(f"{len(repeated)} cells hold {sum(repeated.values())} repeated shapes ({first}, ...)")
    else:
        say(f"no cell of {stream.cells()} holds a shape twice")

    # The same geometry as the routed stream, cell by cell
    if args.reference:
        try:
            reference = read_layout(args.reference)
        except ReadError as error:
            failures.append(str(error))
            reference = None
        if reference is not None:
            differ = []
            for cell in reference.each_cell():
                own = stream.cell(cell.name)
                if own is None or distinct_shapes(reference, cell)[0] != distinct_shapes(stream, own)[0] \
                        or instances(cell) != instances(own):
                    differ.append(cell.name)
            extra = sorted({cell.name for cell in stream.each_cell()} - {cell.name for cell in reference.each_cell()})
            if differ or extra:
                failures.append(f"against {args.reference}: cells {' '.join((differ + extra)[:8])} differ")
            else:
                say(f"every one of {reference.cells()} cells holds the shapes and instances of {args.reference}")

    # Every master of the layout, and the empty ones named
    missing = sorted(name for name in masters if stream.cell(name) is None)
    if missing:
        failures.append(f"{len(missing)} masters of the layout have no cell: {' '.join(missing[:10])}")
    empty = sorted(name for name in masters if stream.cell(name) is not None and stream.cell(name).bbox().empty())
    say(f"all {len(masters) - len(missing)} of {len(masters)} masters have a cell")
    for name in empty:
        say(f"empty cell {name}, placed {masters[name]} times: a stub with no layout")

    # Hardened blocks against their own streams
    for item in args.hardened:
        name, _, path = item.partition("=")
        cell = stream.cell(name)
        if cell is None or name not in masters:
            failures.append(f"hardened block {name} is {'not placed' if cell else 'not in the stream'}")
            continue
        try:
            own = read_layout(path)
        except ReadError as error:
            failures.append(str(error))
            continue
        own_top = own.cell(name)
        if own_top is None:
            failures.append(f"{path} has no cell {name}")
            continue
        inside = shape_counts(stream, cell)
        alone = shape_counts(own, own_top)
        say(f"{name} in {args.block}: {sum(inside.values())} shapes on {len(inside)} layers, box {cell.bbox().to_dtype(stream.dbu)}; "
            f"in {path}: {sum(alone.values())} shapes on {len(alone)} layers, box {own_top.bbox().to_dtype(own.dbu)}")
        if cell.bbox().empty():
            failures.append(f"hardened block {name} is empty in {args.gds}")
            continue
        subtree = [own_top] + [own.cell(index) for index in own_top.called_cells()]
        differ = [child.name for child in subtree if stream.cell(child.name) is None
                  or distinct_shapes(own, child)[0] != distinct_shapes(stream, stream.cell(child.name))[0]
                  or instances(child) != instances(stream.cell(child.name))]
        if differ:
            failures.append(f"{len(differ)} of the {len(subtree)} cells under {name} differ from {path}: {' '.join(differ[:8])}")
        else:
            say(f"all {len(subtree)} cells under {name} hold the shapes and instances of {path}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {args.block}: {len(failures)} faults")
        return 1
    say(f"PASS {args.block}: top cell, outline and {len(masters)} masters, {len(empty)} of them empty stubs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
