#!/usr/bin/env python3
# Static supply drop of the flat engine

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

import numpy as np

CHECK = "flat_drop"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
ORIENTS = ("N", "S", "FN", "FS")


class InputError(Exception):
    pass


def say(message):
    print(f"{CHECK}: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"no input file {path}")
    return path


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Inputs of the solver

def read_sources(toml_file, size):
    with open(need_file(toml_file), "rb") as handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{toml_file}: {error}")
    sources = settings.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{toml_file}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise InputError(f"{toml_file}: sources.{net} is empty")
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise InputError(f"{toml_file}: sources.{net} entry {entry!r} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2]), size))
    return points


def read_liberty_units(files):
    """Return the nominal voltage and the resistance unit in ohms, which every file must agree on."""
    voltages = {}
    units = {}
    for path in files:
        with open_text(path) as handle:
            head = handle.read(20000)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", head, re.M)
        unit = re.search(r'^\s*pulling_resistance_unit\s*:\s*"?1(ohm|kohm|Mohm)"?\s*;', head, re.M)
        if not voltage or not unit:
            raise InputError(f"{path}: no nom_voltage or pulling_resistance_unit in its header")
        voltages[path] = float(voltage.group(1))
        units[path] = {"ohm": 1.0, "kohm": 1e3, "Mohm": 1e6}[unit.group(1)]
    if len(set(voltages.values())) != 1 or len(set(units.values())) != 1:
        raise InputError(f"the Liberty files disagree on nom_voltage {sorted(set(voltages.values()))}"
                         f" or the resistance unit {sorted(set(units.values()))}")
    return voltages[files[0]], units[files[0]]


def read_powers(path):
    rows = []
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: columns {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(POWER_COLUMNS)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{path} line {number}: total_w {fields[5]!r} is no number")
            if not math.isfinite(total) or total < 0:
                raise InputError(f"{path} line {number}: total_w {total} is not a power")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_lef_layers(path):
    """Return the routing and cut layers of a technology LEF in order, with their widths in microns
    and resistances in ohms, per square or per cut, where it gives them."""
    layers = []
    current = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "width": None, "resistance": None}
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE" and current["type"] is None:
                current["type"] = words[1]
            elif current is not None and words[0] == "WIDTH" and len(words) >= 2 and current["width"] is None:
                current["width"] = float(words[1].rstrip(";"))
            elif current is not None and words[0] == "RESISTANCE" and len(words) >= 2:
                current["resistance"] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
    if not any(layer["type"] == "ROUTING" for layer in layers):
        raise InputError(f"{path}: no routing layers")
    return layers


def read_layer_rc(path):
    """Return the resistances of set_layer_rc lines by layer, per micron for wires and per cut for vias."""
    values = {}
    with open(need_file(path)) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer", options.get("-via"))
            if name is None or "-resistance" not in options:
                continue
            try:
                values[name] = float(options["-resistance"])
            except ValueError:
                raise InputError(f"{path}: resistance {options['-resistance']!r} of {name} is no number")
    if not values:
        raise InputError(f"{path}: no set_layer_rc resistance")
    return values


def read_rule_resistance(path):
    """Return each metal's resistance per micron at the rules' own width, from its RESOVER table."""
    values = {}
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line.strip())
        if not match:
            continue
        table = re.match(r"^DIST count \d+ width ([0-9.]+)$", lines[index + 1].strip())
        first = lines[index + 2].split()
        if not table or len(first) != 4:
            raise InputError(f"{path} line {index + 2}: the RESOVER table of metal {match.group(1)} is not as expected")
        values[int(match.group(1))] = (float(first[3]), float(table.group(1)))
    if not values:
        raise InputError(f"{path}: no RESOVER tables")
    return values


def resistance_table(lef_file, rc_file, rules_file, unit):
    layers = read_lef_layers(lef_file)
    layer_rc = read_layer_rc(rc_file)
    rules = read_rule_resistance(rules_file)
    rc_name = os.path.basename(rc_file)
    rules_name = os.path.basename(rules_file)
    table = []
    agreement = []
    metal = 0
    for layer in layers:
        name = layer["name"]
        if layer["type"] == "ROUTING":
            metal += 1
            rule = rules.get(metal)
            if rule and rule[0] > 0 and name in layer_rc:
                agreement.append((name, layer_rc[name], rule[0]))
        if layer["resistance"]:
            table.append((name, layer["type"], layer["resistance"], f"{os.path.basename(lef_file)} RESISTANCE"))
            continue
        if layer["type"] == "ROUTING":
            if name in layer_rc:
                if not layer["width"]:
                    raise InputError(f"{lef_file}: {name} has no WIDTH")
                ohms = layer_rc[name] * unit * layer["width"]
                source = f"{rc_name}, {layer_rc[name]:g} per um at the LEF width {layer['width']:g} um"
            elif rule and rule[0] > 0:
                ohms = rule[0] * unit * rule[1]
                source = f"{rules_name} Metal {metal} RESOVER, {rule[0]:g} per um at its width {rule[1]:g} um"
            else:
                continue
        else:
            if name not in layer_rc:
                continue
            ohms = layer_rc[name] * unit
            source = f"{rc_name}, {layer_rc[name]:g} per cut"
        table.append((name, layer["type"], ohms, source))

    # Check the units of the rules against set_layer_rc on the highest layer that both give
    if not agreement:
        raise InputError(f"{rules_name} and {rc_name} give no layer in common")
    name, rc_value, rule_value = agreement[-1]
    if abs(rule_value / rc_value - 1) > 0.05:
        raise InputError(f"{rules_name} gives {name} {rule_value:g} per um and {rc_name} {rc_value:g},"
                         " so the rules' unit is not known")
    return table, agreement


def read_copies(def_file, lef_file, master):
    size = None
    with open_text(lef_file) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+" + re.escape(master) + r"\s*$(.*?)^\s*END\s+" + re.escape(master), text, re.M | re.S)
    if match:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.M)
    if not size:
        raise InputError(f"{lef_file}: no SIZE of {master}")
    width, height = float(size.group(1)), float(size.group(2))
    units = None
    copies = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    with open_text(def_file) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
            found = pattern.match(line)
            if found:
                name, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
                if orient not in ORIENTS:
                    raise InputError(f"{def_file}: {name} has orientation {orient}, which this check does not map")
                copies.append((name, orient, x, y, x + round(width * units), y + round(height * units)))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or not copies:
        raise InputError(f"{def_file}: no DEF units or no placed {master}")
    return units, copies


def prepare(args):
    os.makedirs(args.out, exist_ok=True)

    # Supply and resistance unit
    supply, unit = read_liberty_units(args.liberty)
    say(f"supply {supply:g} V, the nom_voltage of {len(args.liberty)} typical Liberty files; resistance unit {unit:g} ohm")

    # Feed points
    points = read_sources(args.toml, args.source_size)
    for net, entries in sorted(points.items()):
        layers = sorted({entry[0] for entry in entries})
        if layers != [args.source_layer]:
            raise InputError(f"{args.toml}: sources.{net} lie on {layers}, and the solver feeds {args.source_layer} alone")
        volts = supply if net == args.power_net else 0.0
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
            for _, x, y, size in entries:
                handle.write(f"{x:.3f}, {y:.3f}, {size:g}, {volts:g}\n")
        say(f"{net}: {len(entries)} feed points from {args.toml}, each a {args.source_size:g} um square on {args.source_layer} at {volts:g} V")
    with open(os.path.join(args.out, "settings.tsv"), "w") as handle:
        handle.write(f"supply\t{supply}\n")
        handle.write(f"nets\t{' '.join(sorted(points))}\n")

    # Wire and via resistances. set_layer_rc gives them in the Liberty's resistance unit, per micron or per cut.
    table, agreement = resistance_table(args.tech_lef, args.rc_script, args.rc_rules, unit)
    with open(os.path.join(args.out, "resistances.tsv"), "w") as handle:
        handle.write("layer\ttype\tohms\tsource\n")
        for name, kind, ohms, source in table:
            handle.write(f"{name}\t{kind}\t{ohms:.6g}\t{source}\n")
            unit_name = "ohm per square" if kind == "ROUTING" else "ohm per cut"
            say(f"resistance {name} {ohms:.4g} {unit_name}, from {source}")
    from_rules = [name for name, _, _, source in table if source.startswith(os.path.basename(args.rc_rules))]
    say(f"resistances: {' '.join(from_rules) or 'no layer'} missing from {os.path.basename(args.tech_lef)} and"
        f" {os.path.basename(args.rc_script)}, so taken from {args.rc_rules}")
    for name, rc_value, rule_value in agreement[-2:]:
        say(f"resistance check: {name} is {rc_value:g} per um in {os.path.basename(args.rc_script)}"
            f" and {rule_value:g} in {os.path.basename(args.rc_rules)}")

    # Copies of the tile
    units, copies = read_copies(args.top_def, args.tile_lef, args.tile_master)
    with open(os.path.join(args.out, "copies.tsv"), "w") as handle:
        handle.write("copy\torient\tx0\ty0\tx1\ty1\n")
        for row in copies:
            handle.write("\t".join(str(value) for value in row) + "\n")
    say(f"{len(copies)} copies of {args.tile_master} in {args.top_def}: {' '.join(row[0] for row in copies)}")

    # Instance powers
    top_rows = read_powers(args.top_power)
    tile_rows = read_powers(args.tile_power)
    tile_total = sum(total for _, _, total in tile_rows)
    tiles = sorted(name for name, cell, _ in top_rows if cell == args.tile_master)
    if tiles != sorted(row[0] for row in copies):
        raise InputError(f"{args.top_power} lists the tiles {tiles}, and {args.top_def} places {[row[0] for row in copies]}")
    srams = [(name, cell, total) for name, cell, total in top_rows if cell in args.macros]
    if len(srams) != args.sram_count:
        raise InputError(f"{args.top_power} lists {len(srams)} SRAMs of {args.macros}, not {args.sram_count}")
    # Add each SRAM's drop allowance to its workload power, as the limits state it
    try:
        with open(args.limits, "rb") as handle:
            allowance = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"no [power.macro_mw] table in {args.limits}: {error}")
    missing = sorted(set(args.macros) - set(allowance))
    if missing:
        raise InputError(f"{args.limits} gives no drop allowance for {' '.join(missing)}")
    powers = []
    for name, cell, total in top_rows:
        if cell == args.tile_master:
            if args.layout == "top":
                powers.append((name, cell, tile_total, "tile sum"))
            continue
        if cell in args.macros:
            used = total + float(allowance[cell]) * 1e-3
            say(f"SRAM {name} ({cell}) {total * 1e3:.3f} mW on the workload and {float(allowance[cell]):g} mW allowed, {used * 1e3:.3f} mW used")
            powers.append((name, cell, used, "SRAM"))
        else:
            powers.append((name, cell, total, "top"))
    say(f"SRAMs: {len(srams)} in {args.top_power}, each at its workload power plus the allowance of {args.limits}")
    if args.layout == "flat":
        for tile in tiles:
            for name, cell, total in tile_rows:
                powers.append((f"{tile}/{name}", cell, total, "tile"))
        say(f"copies: each of the {len(tiles)} takes the tile's own sign-off workload from {args.tile_power}"
            f" ({len(tile_rows)} instances, {tile_total * 1e3:.3f} mW), since each level's sign-off gives one tile's activity")
    else:
        say(f"copies: the top alone holds the tiles as abstracts, each drawing the tile's sum {tile_total * 1e3:.3f} mW")
    with open(os.path.join(args.out, "powers.tsv"), "w") as handle:
        for name, cell, total, origin in powers:
            handle.write(f"{name}\t{cell}\t{total:.9e}\t{origin}\n")
    say(f"powers of {len(powers)} instances written, {sum(row[2] for row in powers) * 1e3:.3f} mW in all")


# Results of the solver

def read_report(path, net):
    with open(need_file(path)) as handle:
        text = handle.read()
    if not re.search(rf"All shapes on net {re.escape(net)} are connected", text):
        raise InputError(f"{net}: the solver did not find every shape of the net connected, see {path}")
    faults = re.findall(r"^\[(?:WARNING PSM|ERROR)-?[^\]]*\].*$", text, re.M)
    if faults:
        raise InputError(f"{net}: the solver gave {len(faults)} warnings or errors, such as {faults[0]!r}, see {path}")
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst_voltage", "Worstcase voltage"),
                       ("worst_drop", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+)", text, re.M)
        if not match:
            raise InputError(f"{net}: no '{label}' line in the solver's report, see {path}")
        figures[key] = float(match.group(1))
    return figures


def read_voltages(path):
    names = []
    values = []
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header {header!r}, not {VOLTAGE_HEADER!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise InputError(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise InputError(f"{path} line {number}: {line.strip()!r} is not a place and a voltage")
            names.append((fields[0].replace("\\", ""), fields[2]))
    if not names:
        raise InputError(f"{path}: no instances")
    return names, np.array(values)


def solve_deck(deck, work, ngspice, timeout):
    """Solve the solver's own network again for its inner nodes, and return them by name."""
    circuit = os.path.join(work, os.path.basename(deck) + ".cir")
    raw = circuit + ".raw"
    log = circuit + ".log"
    with open(need_file(deck)) as source, open(circuit, "w") as target:
        for line in source:
            upper = line.lstrip().upper()
            # Drop the deck's HSPICE .SAVE and .OPTION lines, which ngspice would misread
            if upper.startswith(".SAVE") or upper.startswith(".OPTION"):
                continue
            if upper.startswith(".OP"):
                target.write(".options klu\n")
            target.write(line)
    if os.path.exists(raw):
        os.remove(raw)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([ngspice, "-b", "-r", raw, circuit], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"ngspice took over {timeout} s on {circuit}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or not os.path.isfile(raw) or re.search(r"^\s*Error", text, re.M | re.I):
        raise InputError(f"ngspice failed on {circuit} with exit {result.returncode}, see {log}")
    os.remove(circuit)
    with open(raw, "rb") as handle:
        header = []
        while True:
            line = handle.readline()
            if not line:
                raise InputError(f"{raw}: no data")
            if line.startswith(b"Binary:"):
                break
            header.append(line.decode())
        count = points = None
        variables = []
        listing = False
        for line in header:
            if line.startswith("No. Variables:"):
                count = int(line.split(":")[1])
            elif line.startswith("No. Points:"):
                points = int(line.split(":")[1])
            elif line.startswith("Variables:"):
                listing = True
            elif listing:
                variables.append(line.split())
        if count is None or points != 1 or len(variables) != count:
            raise InputError(f"{raw}: the header does not list one point of {count} variables")
        data = np.frombuffer(handle.read(), dtype="<f8")
    if data.size != count:
        raise InputError(f"{raw}: {data.size} values for {count} variables")
    nodes = {}
    for (_, name, kind), value in zip(variables, data):
        if kind == "voltage" and name.startswith("v(") and name.endswith(")"):
            nodes[name[2:-1]] = value
    if not nodes:
        raise InputError(f"{raw}: no node voltages")
    say(f"ngspice solved {len(nodes)} nodes of {deck} in {time.time() - start:.1f} s")
    return nodes


def node_place(name):
    """Return the layer and place in DEF units of a node of the solver's deck."""
    match = re.match(r"^(?:itermnode|node)_([a-z0-9]+)_(-?\d+)_(-?\d+)$", name)
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3))


def read_deck_links(deck):
    """Return the resistors between different layers, and the nodes that the sources hold."""
    vias = []
    held = []
    with open(need_file(deck)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith(("*", ".", "I")):
                continue
            if words[0].startswith("R") and len(words) == 4 and words[3].startswith("R="):
                first, second = words[1].lower(), words[2].lower()
                if first.split("_")[1:2] != second.split("_")[1:2]:
                    vias.append((first, second))
            elif words[0].startswith("V") and len(words) == 5 and words[2] == "0":
                held.append(words[1].lower())
            else:
                raise InputError(f"{deck} line {number}: {line.strip()[:80]!r} is not a resistor, source or comment")
    return vias, held


def judge(args):
    problems = []
    with open(need_file(os.path.join(args.out, "settings.tsv"))) as handle:
        settings = dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)
    supply = float(settings["supply"])
    with open(need_file(os.path.join(args.out, "copies.tsv"))) as handle:
        handle.readline()
        copies = []
        for line in handle:
            name, orient, *box = line.split()
            copies.append((name, tuple(int(value) for value in box)))
    units = args.def_units
    with open(need_file(os.path.join(args.out, "powers.tsv"))) as handle:
        expected_power = sum(float(line.split("\t")[2]) for line in handle)

    rails = {}
    copy_rows = []
    for net in args.nets:
        power_net = net == args.power_net
        report = read_report(os.path.join(args.out, f"{net}.solver.log"), net)
        names, values = read_voltages(os.path.join(args.out, f"{net}.voltage.csv"))
        say(f"{net}: the solver reports {report['power'] * 1e3:.2f} mW, worst drop {report['worst_drop'] * 1e3:.3f} mV"
            f" ({report['percent']:.2f}%), at {len(names)} instances")
        if abs(report["power"] - expected_power) > max(1e-6, 0.01 * expected_power):
            problems.append(f"{net}: the solver took {report['power'] * 1e3:.3f} mW, and the instances were given"
                            f" {expected_power * 1e3:.3f} mW")
        if abs(report["supply"] - (supply if power_net else 0.0)) > 1e-6:
            problems.append(f"{net}: the solver took {report['supply']:g} V, not {supply if power_net else 0:g} V")

        # Worst instance over the flat layout
        drops = supply - values[:, 2] if power_net else values[:, 2]
        worst = int(np.argmax(drops))
        drop = float(drops[worst])
        if abs(drop - report["worst_drop"]) > max(1e-6, 0.006 * report["worst_drop"]):
            problems.append(f"{net}: the worst instance drops {drop * 1e3:.3f} mV, and the solver reports"
                            f" {report['worst_drop'] * 1e3:.3f} mV")
        rails[net] = (drop, names[worst][0], values[worst, 0], values[worst, 1], report["power"])

        # Inner nodes, and the solver's own voltages at the instances against them
        deck = os.path.join(args.out, f"{net}.sp")
        nodes = solve_deck(deck, args.out, args.ngspice, args.timeout)
        keys = [f"itermnode_{layer.lower()}_{round(x * units)}_{round(y * units)}" for (_, layer), (x, y, _) in
                zip(names, values)]
        found = np.array([key in nodes for key in keys])
        again = np.array([nodes.get(key, np.nan) for key in keys])
        if not found.any():
            raise InputError(f"{net}: no instance of the voltage file is a node of {deck}")
        differences = np.abs(again[found] - values[found, 2])
        largest = float(differences.max())
        say(f"{net}: ngspice agrees with the solver at {int(found.sum())} instance nodes within {largest * 1e6:.2f} uV")
        if largest > args.agreement:
            problems.append(f"{net}: ngspice and the solver differ by {largest * 1e6:.1f} uV at an instance,"
                            f" over {args.agreement * 1e6:g} uV")

        # Feed points that hold no node
        vias, held = read_deck_links(deck)
        held_places = [node_place(name) for name in held]
        with open(need_file(os.path.join(args.out, f"{net}.vsrc"))) as handle:
            sources = [tuple(float(value) for value in line.split(",")[:3]) for line in handle if line.strip()]
        empty = 0
        for x, y, size in sources:
            half = size / 2 * units
            if not any(place and abs(place[1] - x * units) <= half and abs(place[2] - y * units) <= half
                       for place in held_places):
                empty += 1
        say(f"{net}: {len(held)} nodes held by {len(sources)} feed points")
        if empty:
            problems.append(f"{net}: {empty} feed points hold no node of the grid")

        # Each copy's share: from the top's vias on its M6 straps to its cells
        strap_nodes = {}
        for first, second in vias:
            for lower, upper in ((first, second), (second, first)):
                place = node_place(lower)
                other = node_place(upper)
                if place and other and place[0] == args.strap_layer.lower() and other[0] == args.via_layer_above.lower():
                    strap_nodes[lower] = place
        owner = np.array([name.split("/", 1)[0] if "/" in name else "" for name, _ in names])
        for copy, (x0, y0, x1, y1) in copies:
            landing = [name for name, place in strap_nodes.items() if x0 <= place[1] <= x1 and y0 <= place[2] <= y1]
            cells = np.nonzero(owner == copy)[0]
            if not landing:
                problems.append(f"{copy} {net}: no via of the top lands on its {args.strap_layer} straps")
                continue
            if args.layout == "top":
                continue
            if not len(cells):
                problems.append(f"{copy} {net}: no cell of the copy in the voltage file")
                continue
            landing_volts = np.array([nodes[name] for name in landing])
            if power_net:
                top_volts = float(landing_volts.max())
                cell = cells[int(np.argmin(values[cells, 2]))]
                share = top_volts - values[cell, 2]
            else:
                top_volts = float(landing_volts.min())
                cell = cells[int(np.argmax(values[cells, 2]))]
                share = values[cell, 2] - top_volts
            copy_rows.append((copy, net, len(landing), top_volts, float(values[cell, 2]), float(share),
                              names[cell][0], float(values[cell, 0]), float(values[cell, 1])))
        if args.layout == "top":
            say(f"{net}: the top alone holds no cells in the copies, so no copy's share is computed")

    # Per-copy rows
    path = os.path.join(args.out, "drop.tsv")
    with open(path, "w") as handle:
        handle.write(f"# Each copy's share of the static drop, by checks/flat_drop.tcl ({args.layout} layout)\n")
        handle.write("copy\tnet\tvia_nodes\tvia_v\tcell_v\tshare_mv\tshare_pct\tworst_instance\tx_um\ty_um\n")
        for copy, net, count, top_volts, cell_volts, share, name, x, y in copy_rows:
            handle.write(f"{copy}\t{net}\t{count}\t{top_volts:.6f}\t{cell_volts:.6f}\t{share * 1e3:.3f}\t"
                         f"{share / supply * 100:.3f}\t{name}\t{x:.3f}\t{y:.3f}\n")

    # Sign-off's own figures of both levels
    signoff = []
    for report_file in args.signoff_reports:
        with open(need_file(report_file)) as handle:
            try:
                figure = json.load(handle)["figures"]["ir_drop_pct"]
            except (json.JSONDecodeError, KeyError, TypeError):
                raise InputError(f"{report_file}: no figures.ir_drop_pct")
        if not isinstance(figure, (int, float)):
            raise InputError(f"{report_file}: ir_drop_pct {figure!r} is no number")
        signoff.append((report_file, float(figure)))

    # Tables
    lines = [f"Static drop of the {args.layout} engine at {supply:g} V, by checks/flat_drop.tcl (the layout tool's solver)",
             "", f"{'rail':<5} {'power mW':>9} {'worst mV':>9} {'worst %':>8} {'limit %':>8}  place"]
    for net in args.nets:
        drop, name, x, y, power = rails[net]
        percent = drop / supply * 100
        lines.append(f"{net:<5} {power * 1e3:9.2f} {drop * 1e3:9.3f} {percent:8.3f} {args.limit_pct:8.2f}  {name} ({x:.3f}, {y:.3f}) um")
        if percent > args.limit_pct:
            problems.append(f"{net}: worst drop {percent:.3f}% of the supply, over {args.limit_pct:g}%")
    worst_flat = max(rails[net][0] for net in args.nets) / supply * 100
    total = sum(figure for _, figure in signoff)
    lines.append("")
    lines.append("Sign-off's own figures, each level alone: " + " + ".join(
        f"{figure:.3f}% ({report_file})" for report_file, figure in signoff) + f" = {total:.3f}%; {args.layout} {worst_flat:.3f}%")
    if copy_rows:
        lines.append("")
        lines.append(f"Each copy's share, from the highest of the nodes where the top's vias meet its {args.strap_layer} straps"
                     " to its lowest cell (VDD), and the mirror for VSS")
        lines.append(f"{'copy':<8} {'rail':<5} {'nodes':>5} {'via V':>9} {'cell V':>9} {'share mV':>9} {'share %':>8} {'limit %':>8}  worst cell")
        for copy, net, count, top_volts, cell_volts, share, name, x, y in copy_rows:
            percent = share / supply * 100
            lines.append(f"{copy:<8} {net:<5} {count:5d} {top_volts:9.6f} {cell_volts:9.6f} {share * 1e3:9.3f} {percent:8.3f}"
                         f" {args.share_limit_pct:8.2f}  {name} ({x:.3f}, {y:.3f}) um")
            if percent > args.share_limit_pct:
                problems.append(f"{copy} {net}: share {percent:.3f}% of the supply, over {args.share_limit_pct:g}%")
        worst_copy = max(copy_rows, key=lambda row: row[5])
        lines.append(f"Worst copy: {worst_copy[0]} on {worst_copy[1]}, {worst_copy[5] * 1e3:.3f} mV"
                     f" ({worst_copy[5] / supply * 100:.3f}%)")
    lines.append("")
    lines.append("Each copy draws the tile's own sign-off workload; no copy's activity from the engine's workload was run.")
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    say(f"table in {summary}, per-copy rows in {path}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Static supply drop of the flat engine: solver inputs and judgement")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="write the feed points, resistances, copies and instance powers")
    inputs.add_argument("--out", required=True)
    inputs.add_argument("--layout", choices=("flat", "top"), default="flat")
    inputs.add_argument("--toml", required=True)
    inputs.add_argument("--liberty", nargs="+", required=True)
    inputs.add_argument("--tech-lef", required=True)
    inputs.add_argument("--rc-script", required=True)
    inputs.add_argument("--rc-rules", required=True)
    inputs.add_argument("--top-def", required=True)
    inputs.add_argument("--tile-lef", required=True)
    inputs.add_argument("--tile-master", default="ssm_tile")
    inputs.add_argument("--top-power", required=True)
    inputs.add_argument("--tile-power", required=True)
    inputs.add_argument("--macros", nargs="+", required=True)
    inputs.add_argument("--sram-count", type=int, default=11)
    inputs.add_argument("--limits", required=True, help="limits file with the SRAMs' drop allowance")
    inputs.add_argument("--power-net", default="VDD")
    inputs.add_argument("--source-layer", default="M9")
    inputs.add_argument("--source-size", type=float, required=True, help="microns")

    report = commands.add_parser("report", help="judge the solver's results")
    report.add_argument("--out", required=True)
    report.add_argument("--layout", choices=("flat", "top"), default="flat")
    report.add_argument("--nets", nargs="+", required=True)
    report.add_argument("--power-net", default="VDD")
    report.add_argument("--def-units", type=int, required=True)
    report.add_argument("--strap-layer", default="M6")
    report.add_argument("--via-layer-above", default="M7")
    report.add_argument("--limit-pct", type=float, default=3.0)
    report.add_argument("--share-limit-pct", type=float, default=1.0)
    report.add_argument("--agreement", type=float, default=5e-6, help="volts")
    report.add_argument("--signoff-reports", nargs=2, required=True)
    report.add_argument("--ngspice", default="ngspice")
    report.add_argument("--timeout", type=int, default=1800)

    args = parser.parse_args()
    try:
        if args.command == "inputs":
            prepare(args)
            return 0
        problems = judge(args)
    except InputError as error:
        say(f"FAIL {error}")
        return 1
    except OSError as error:
        say(f"FAIL {error}")
        return 1
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        return 1
    if args.layout == "top":
        say(f"PASS {' '.join(args.nets)} on the top alone, where no copy's share is judged")
    else:
        say(f"PASS {' '.join(args.nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
