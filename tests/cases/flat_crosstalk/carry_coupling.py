#!/usr/bin/env python3
"""Setup extraction with more coupling on one copy's carry loop"""

import argparse
import re
import sys
from collections import defaultdict

ESCAPE = re.compile(r"\\(.)")
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
CARRY_STATE = re.compile(r"u_carry_unit\.state\[\d+\]")
CLOCK_PINS = {"CLK", "CK", "GCLK"}
SCAN_PINS = {"SI", "SE"}


def say(text):
    print(f"carry_coupling: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_nets(path):
    """Return the name map, and each net's connections and node capacitances"""
    names = {}
    nets = {}
    net = None
    part = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            if net is None and part == "map" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                names[head] = fields[1]
            elif head == "*NAME_MAP":
                part = "map"
            elif head == "*D_NET":
                net = {"conn": [], "caps": []}
                nets[ESCAPE.sub(r"\1", names.get(fields[1], fields[1]))] = net
                part = None
            elif net is None:
                continue
            elif head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                net = None
                part = None
            elif part == "*CONN" and head == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                net["conn"].append((ESCAPE.sub(r"\1", names.get(instance, instance)), pin, fields[2], cell))
            elif part == "*CAP":
                if len(fields) != 3:
                    fail(f"{path} holds a coupling capacitor ('{line.strip()}'), but its capacitors must all be grounded")
                net["caps"].append((fields[1], float(fields[2])))
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def carry_loop(nets, tile):
    """Return the nets on paths from the tile's carry state registers to
    their own data inputs, through logic only"""
    cells = {}
    inputs = defaultdict(set)
    outputs = defaultdict(set)
    for name, net in nets.items():
        for instance, pin, direction, cell in net["conn"]:
            if not instance.startswith(tile + "/"):
                continue
            cells[instance] = cell
            if direction == "O":
                outputs[instance].add(name)
            elif pin not in CLOCK_PINS:
                inputs[instance].add((name, pin))
    carry = [instance for instance in cells if CARRY_STATE.search(instance) and REGISTER_CELL.match(cells[instance])]
    if not carry:
        fail(f"no carry state register of {tile} in the extraction")

    # Walk forward from the state outputs through logic
    forward = set()
    work = [name for instance in carry for name in outputs[instance]]
    while work:
        name = work.pop()
        if name in forward:
            continue
        forward.add(name)
        for instance, pin, direction, cell in nets[name]["conn"]:
            if direction == "I" and instance in cells and not REGISTER_CELL.match(cell):
                work.extend(outputs[instance])

    # Walk back from the state data inputs through logic
    backward = set()
    work = [name for instance in carry for name, pin in inputs[instance] if pin not in SCAN_PINS]
    while work:
        name = work.pop()
        if name in backward:
            continue
        backward.add(name)
        for instance, pin, direction, cell in nets[name]["conn"]:
            if direction == "O" and instance in cells and not REGISTER_CELL.match(cell):
                work.extend(net for net, pin in inputs[instance])
    return len(carry), forward & backward


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="SPEF with cross-level coupling counted twice")
    parser.add_argument("--nominal", required=True, help="SPEF with cross-level coupling counted once")
    parser.add_argument("--tile", required=True, help="tile copy, such as u_tile3")
    parser.add_argument("--factor", type=float, required=True, help="factor on the carry loop's cross-level coupling")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.setup) as stream:
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", stream.read(4096), re.M | re.I)
    if not unit:
        fail(f"{args.setup} gives no *C_UNIT in pF or fF")
    scale = float(unit.group(1)) * (1e3 if unit.group(2).upper() == "PF" else 1.0)

    nominal = read_nets(args.nominal)
    registers, loop = carry_loop(nominal, args.tile)
    say(f"{len(loop)} nets on the carry loop of {args.tile}'s {registers} carry state registers")
    if not loop:
        fail(f"no carry loop found in {args.tile}")

    # Write the setup SPEF again, with each loop node's cross-level coupling
    # (setup minus nominal) counted twice the factor instead of twice
    setup = read_nets(args.setup)
    coupling = 0.0
    added = 0.0
    names = {}
    net = None
    part = None
    with open(args.setup) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            head = fields[0] if fields else ""
            if net is None and part == "map" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                names[head] = fields[1]
            elif head == "*NAME_MAP":
                part = "map"
                target.write(f"// {args.out}, written by carry_coupling.py from {args.setup}: cross-level coupling "
                             f"of the carry loop of {args.tile} multiplied by {args.factor:g}\n")
            elif head == "*D_NET":
                name = ESCAPE.sub(r"\1", names.get(fields[1], fields[1]))
                part = None
                net = None
                if name in loop:
                    net = name
                    reference = dict(nominal[name]["caps"])
                    scaled = []
                    for node, value in setup[name]["caps"]:
                        cross = max(0.0, value - reference.get(node, value))
                        coupling += cross
                        added += 2 * (args.factor - 1) * cross
                        scaled.append((node, value + 2 * (args.factor - 1) * cross))
                    line = f"*D_NET {fields[1]} {sum(value for _, value in scaled):.6g}\n"
            elif net is not None and head == "*CAP":
                part = "*CAP"
                target.write(line)
                for number, (node, value) in enumerate(scaled, 1):
                    target.write(f"{number} {node} {value:.6g}\n")
                continue
            elif net is not None and head in ("*RES", "*END"):
                part = None
                if head == "*END":
                    net = None
            elif net is not None and part == "*CAP":
                continue
            target.write(line)

    say(f"cross-level coupling of the loop {coupling * scale:.2f} fF, {added * scale:.1f} fF added, written to {args.out}")
    if coupling <= 0:
        fail(f"the carry loop of {args.tile} has no cross-level coupling to multiply")


if __name__ == "__main__":
    main()
