#!/usr/bin/env python3
"""Setup extraction with more coupling on one register's capture clock"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from coupling_spef import SpefCaseError, cap_scale, read_nets, write_scaled  # noqa: E402

# Clock inputs of the buffers and clock gates in a clock tree
CLOCK_INPUTS = ("CLK", "A")


def say(text):
    print(f"clock_coupling: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def clock_path(nets, register):
    """Return the nets from the clock port to the register's clock pin"""
    loads = {}
    drivers = {}
    inputs = {}
    for name, net in nets.items():
        for instance, pin, direction, cell in net["conn"]:
            if direction == "O":
                drivers.setdefault(name, []).append(instance)
            else:
                loads[(instance, pin)] = name
                inputs.setdefault(instance, set()).add(pin)

    path = []
    instance, pin = register, "CLK"
    while True:
        name = loads.get((instance, pin))
        if name is None:
            fail(f"no net reaches {instance}:{pin}")
        if name in path or len(path) > 64:
            fail(f"the clock path of {register} does not end at a port")
        path.append(name)
        sources = drivers.get(name, [])
        if not sources:
            return path
        if len(sources) != 1:
            fail(f"{name} has {len(sources)} drivers")
        instance = sources[0]
        pin = next((pin for pin in CLOCK_INPUTS if pin in inputs.get(instance, ())), None)
        if pin is None:
            fail(f"{instance}, which drives {name}, has no clock input {' or '.join(CLOCK_INPUTS)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="SPEF with cross-level coupling counted twice")
    parser.add_argument("--nominal", required=True, help="SPEF with cross-level coupling counted once")
    parser.add_argument("--register", required=True, help="register instance whose clock pin CLK captures the chosen path")
    parser.add_argument("--factor", type=float, required=True, help="factor on the cross-level coupling of its clock path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        scale = cap_scale(args.setup)
        nominal = read_nets(args.nominal)
        path = clock_path(nominal, args.register)
        say(f"{len(path)} nets from the clock port to {args.register}:CLK, {', '.join(reversed(path))}")
        setup = read_nets(args.setup)
        coupling, added = write_scaled(args.setup, args.out, nominal, setup, set(path), args.factor,
                                       f"cross-level coupling of the clock path of {args.register} multiplied by {args.factor:g}")
    except SpefCaseError as error:
        fail(str(error))

    say(f"cross-level coupling of the clock path {coupling * scale:.2f} fF, {added * scale:.1f} fF added, written to {args.out}")
    if coupling <= 0:
        fail(f"the clock path of {args.register} has no cross-level coupling to multiply")


if __name__ == "__main__":
    main()
