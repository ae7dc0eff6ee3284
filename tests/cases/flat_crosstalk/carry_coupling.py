#!/usr/bin/env python3
"""Setup extraction with more coupling on one copy's carry loop"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from coupling_spef import SpefCaseError, cap_scale, read_nets, write_scaled  # noqa: E402

REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
CARRY_STATE = re.compile(r"u_carry_unit\.state\[\d+\]")
CLOCK_PINS = {"CLK", "CK", "GCLK"}
SCAN_PINS = {"SI", "SE"}


def say(text):
    print(f"carry_coupling: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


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

    try:
        scale = cap_scale(args.setup)
        nominal = read_nets(args.nominal)
        registers, loop = carry_loop(nominal, args.tile)
        say(f"{len(loop)} nets on the carry loop of {args.tile}'s {registers} carry state registers")
        if not loop:
            fail(f"no carry loop found in {args.tile}")
        setup = read_nets(args.setup)
        coupling, added = write_scaled(args.setup, args.out, nominal, setup, loop, args.factor,
                                       f"cross-level coupling of the carry loop of {args.tile} multiplied by {args.factor:g}")
    except SpefCaseError as error:
        fail(str(error))

    say(f"cross-level coupling of the loop {coupling * scale:.2f} fF, {added * scale:.1f} fF added, written to {args.out}")
    if coupling <= 0:
        fail(f"the carry loop of {args.tile} has no cross-level coupling to multiply")


if __name__ == "__main__":
    main()
