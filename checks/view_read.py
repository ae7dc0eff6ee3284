#!/usr/bin/env python3
# Block views read into the router and the timer

import argparse
import os
import re
import shlex
import subprocess
import sys

from block_ports import bits, read_ports, write_wrapper
from layout_files import Lef, ReadError

WARNING = re.compile(r"\[(WARNING|ERROR)[^\]]*\]|^Error\b|^\s*ERROR\b")


def say(text):
    print(f"view_read: {text}", flush=True)


def session(command, script, environment, log_path):
    """Run one router session; return its exit code, its own report lines and its warnings."""
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command + [script], env={**os.environ, **environment}, stdout=log,
                                  stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return 127, [], [f"cannot start {command[0]}: {error.strerror}"]
    with open(log_path) as log:
        lines = log.read().splitlines()
    reports = [line[len("view_read: "):] for line in lines if line.startswith("view_read: ")]
    warnings = [line for line in lines if WARNING.search(line)]
    return done.returncode, reports, warnings


def main():
    parser = argparse.ArgumentParser(description="Read a block's LEF and Liberty views as the level above does.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--router", required=True, help="command line that runs a Tcl script in the router")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_read.tcl")
    command = shlex.split(args.router)
    failures = []

    # Scratch design: one instance of the block, every pin on a port
    os.makedirs(args.work, exist_ok=True)
    try:
        ports = read_ports(args.netlist, args.block)
    except ReadError as error:
        say(f"FAIL {error}")
        return 1
    wrapper = os.path.join(args.work, f"{args.block}_scratch.v")
    write_wrapper(ports, args.block, f"{args.block}_scratch", wrapper)
    port_bits = dict((name, direction) for direction, name in bits(ports))
    say(f"{args.netlist}: {len(ports)} ports, {len(port_bits)} bits; scratch design {wrapper}")
    for path in [args.tech_lef, args.lef] + [item.partition("=")[2] for item in args.liberty]:
        if not os.path.isfile(path):
            failures.append(f"no file {path}")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1
    try:
        macro = Lef().read(args.lef).macros.get(args.block)
    except ReadError as error:
        macro = None
        failures.append(str(error))
    if macro is None:
        failures.append(f"{args.lef} has no macro {args.block}")
        for failure in failures:
            say(f"FAIL {failure}")
        return 1
    lef_layers = {}
    for pin in macro["pins"].values():
        for layer, _ in pin["shapes"]:
            lef_layers[layer] = lef_layers.get(layer, 0) + 1
    lef_obstructed = {layer for layer, _ in macro["obs"]}
    say(f"{args.lef}: {len(macro['pins'])} pins, shapes on {' '.join(f'{key} {value}' for key, value in lef_layers.items())}")
    common = {"VIEW_BLOCK": args.block, "VIEW_TECH_LEF": args.tech_lef, "VIEW_LEF": args.lef, "VIEW_WRAPPER": wrapper}

    # Router: the abstract placed once
    first = args.liberty[0].partition("=")[2]
    log = os.path.join(args.work, "place.log")
    code, reports, warnings = session(command, script, {**common, "VIEW_STEP": "place", "VIEW_LIBERTY": first}, log)
    say(f"router read {args.lef} (linked with {first}), log {log}")
    for line in reports:
        say(f"  {line}")
    if code != 0 or "done" not in reports:
        failures.append(f"the router session ended with exit {code} before its end, see {log}")
    for line in warnings:
        failures.append(f"router: {line.strip()}")
    for line in reports:
        if line.startswith("master "):
            continue
        match = re.match(r"(\d+) pins, shapes on (.*)$", line)
        if match:
            words = match.group(2).split()
            read_layers = {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}
            if int(match.group(1)) != len(macro["pins"]) or read_layers != lef_layers:
                failures.append(f"the router read {match.group(1)} pins with shapes {read_layers}, "
                                f"the LEF has {len(macro['pins'])} with {lef_layers}")
        match = re.match(r"obstructions on (.*)$", line)
        if match and set(match.group(1).split()) != lef_obstructed:
            failures.append(f"the router read obstructions on {match.group(1)}, the LEF has {' '.join(sorted(lef_obstructed))}")

    # Timer: each corner's model alone
    for item in args.liberty:
        corner, _, path = item.partition("=")
        log = os.path.join(args.work, f"liberty_{corner}.log")
        report = os.path.join(args.work, f"liberty_{corner}.rpt")
        code, reports, warnings = session(command, script, {**common, "VIEW_STEP": "liberty", "VIEW_LIBERTY": path,
                                                            "VIEW_REPORT": report}, log)
        pins = {}
        for line in reports:
            match = re.match(r"pin (\S+) (\S+)$", line)
            if match:
                pins[match.group(1)] = match.group(2)
            else:
                say(f"  {corner}: {line}")
        say(f"timer read {path} at {corner}: {len(pins)} pins, report {report}")
        if code != 0 or "done" not in reports:
            failures.append(f"the {corner} timer session ended with exit {code} before its end, see {log}")
        for line in warnings:
            failures.append(f"{corner} timer: {line.strip()}")
        signal_pins = {name: direction for name, direction in pins.items() if direction not in ("power", "ground")}
        missing = sorted(set(port_bits) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(port_bits))
        turned = sorted(name for name in set(port_bits) & set(signal_pins) if port_bits[name] != signal_pins[name])
        if pins and (missing or extra or turned):
            failures.append(f"{corner} model pins against the netlist: missing {missing[:5]}, extra {extra[:5]}, "
                            f"other direction {turned[:5]}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {args.block}: {len(failures)} faults")
        return 1
    say(f"PASS {args.block}: the LEF placed in the router and {len(args.liberty)} models read in the timer, no warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
