#!/usr/bin/env python3
# Block models against sign-off's port timing

import argparse
import fnmatch
import os
import shlex
import subprocess
import sys

from block_ports import read_ports, write_wrapper
from layout_files import ReadError

def say(text):
    print(f"liberty_timing: {text}", flush=True)


def names(field):
    """Object names of a sign-off record field such as 'ports:a' or '{ports:a} {ports:b}'."""
    return [item.split(":", 1)[1] for item in field.replace("{", " ").replace("}", " ").split() if ":" in item]


def read_signoff(path):
    """Constraints and slacks that a sign-off run recorded for one mode and corner."""
    run = {"clocks": {}, "uncertainty": {}, "reference": {}, "input": {}, "output": {}, "drivers": {}, "loads": {},
           "cases": {}, "derates": {}, "slacks": [], "pins": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                run["reference"][fields[1]] = float(fields[3])
                run["pins"][fields[1]] = fields[2]
            elif fields[0] == "slack":
                run["slacks"].append((fields[1], fields[2], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sdc":
                command, words = fields[1], fields[2:]
                if command == "create_clock":
                    run["clocks"][words[1]] = (float(words[3]), names(words[4])[0])
                elif command == "set_clock_uncertainty":
                    run["uncertainty"][(words[0].lstrip("-"), words[-1])] = float(words[1])
                elif command in ("set_input_delay", "set_output_delay") and "-clock" in words:
                    clock = names(words[words.index("-clock") + 1])[0]
                    side = "max" if "-max" in words else "min"
                    table = run["input" if command == "set_input_delay" else "output"]
                    for port in names(words[-1]):
                        table.setdefault(port, {})[side] = (clock, float(words[0]))
                elif command == "set_driving_cell":
                    for port in names(words[-1]):
                        run["drivers"][port] = (words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1])
                elif command == "set_load":
                    for port in names(words[-1]):
                        run["loads"][port] = float(words[-2])
                elif command == "set_timing_derate" and len(words) == 2:
                    # The derate of every cell and net, which the level above applies to the model's arcs
                    # too; the derates of named cells name none that the model holds
                    run["derates"][words[0].lstrip("-")] = float(words[1])
                elif command == "set_case_analysis":
                    for port in names(words[-1]):
                        run["cases"][port] = words[0]
    for key in ("clocks", "reference", "slacks"):
        if not run[key]:
            raise ReadError(f"{path} records no {key}")
    return run


def write_constraints(run, arrivals, path):
    """The sign-off constraints in ps, the port delays moved by the reference pin's clock arrival."""
    lines = []
    for name, (period, port) in run["clocks"].items():
        lines.append(f"create_clock -name {name} -period {period * 1000:.3f} [get_ports {{{port}}}]")
        for side in ("setup", "hold"):
            if (side, name) in run["uncertainty"]:
                lines.append(f"set_clock_uncertainty -{side} {run['uncertainty'][(side, name)] * 1000:.3f} [get_clocks {name}]")
    lines.append("set_propagated_clock [all_clocks]")
    for side, value in sorted(run["derates"].items()):
        lines.append(f"set_timing_derate -{side} {value:.6f}")
    for port, (cell, pin) in sorted(run["drivers"].items()):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {{{port}}}]")
    for port, load in sorted(run["loads"].items()):
        lines.append(f"set_load {load:.4f} [get_ports {{{port}}}]")
    for port, value in sorted(run["cases"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for kind in ("input", "output"):
        for port, sides in sorted(run[kind].items()):
            for side, (clock, delay) in sides.items():
                # A delay from a reference pin counts from its late arrival in max paths and its early
                # arrival in min paths, on inputs and outputs alike
                early, late = arrivals[clock]
                shift = late if side == "max" else early
                if kind == "output":
                    shift = -shift
                lines.append(f"set_{kind}_delay {(delay + shift) * 1000:.3f} -clock {clock} -{side} -add_delay "
                             f"[get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timer(router, script, environment, log):
    """Run one timer session; return its exit code and its log."""
    if os.path.exists(environment["TIMING_OUT"]):
        os.remove(environment["TIMING_OUT"])
    with open(log, "w") as handle:
        try:
            code = subprocess.run(shlex.split(router) + [script], env={**os.environ, **environment},
                                  stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"cannot start {router}: {error.strerror}\n")
            code = 127
    return code, log


def group_of(port, groups):
    bare = port.split("[")[0]
    for name, patterns in groups:
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(bare, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's Liberty model with sign-off's port slacks.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--model", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--cells", nargs="+", required=True, metavar="CORNER=FILE",
                        help="Liberty of every cell, macro and block that the netlist places, at each corner")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--group", nargs="+", required=True, metavar="NAME=PATTERN,...")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="how far a model's slack may lie above sign-off's (optimistic)")
    parser.add_argument("--pessimism-ps", type=float, required=True,
                        help="how far a model's slack may lie below sign-off's (pessimistic)")
    parser.add_argument("--router", required=True, help="command line that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_timing.tcl")
    groups = [(item.partition("=")[0], item.partition("=")[2].split(",")) for item in args.group]
    failures = []

    os.makedirs(args.work, exist_ok=True)
    try:
        ports = read_ports(args.netlist, args.block)
    except ReadError as error:
        say(f"FAIL {error}")
        return 1
    top = f"{args.block}_scratch"
    wrapper = os.path.join(args.work, f"{top}.v")
    write_wrapper(ports, args.block, top, wrapper)
    cells = {}
    for item in args.cells:
        corner, _, path = item.partition("=")
        cells.setdefault(corner, []).append(path)

    rows = []
    for item in args.model:
        corner, _, model = item.partition("=")
        record = os.path.join(args.signoff, "timing", args.mode, corner, "sta.tsv")
        try:
            run = read_signoff(record)
        except ReadError as error:
            failures.append(str(error))
            continue
        if not os.path.isfile(model):
            failures.append(f"no model {model}")
            continue
        references = ", ".join(f"{clock} {value * 1000:.1f} ps" for clock, value in run["reference"].items())
        say(f"{corner}: sign-off {record}, {len(run['slacks'])} slacks, mean clock arrival {references}")

        # Early and late arrival at each reference pin, with sign-off's netlist and parasitics, set
        # about sign-off's own mean arrival there
        netlist = os.path.join(args.signoff, "layout", "final.v")
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        pins = " ".join(f"{clock} {{{name}}}" for clock, name in run["pins"].items())
        out = os.path.join(args.work, f"{corner}_reference.tsv")
        code, log = timer(args.router, script, {"TIMING_STEP": "reference", "TIMING_LIBERTY": " ".join(cells.get(corner, [])),
                                                "TIMING_NETLIST": netlist, "TIMING_TOP": args.block, "TIMING_SPEF": spef,
                                                "TIMING_SDC": args.sdc, "TIMING_PINS": pins, "TIMING_OUT": out},
                          os.path.join(args.work, f"{corner}_reference.log"))
        arrivals = {}
        if code == 0 and os.path.isfile(out):
            with open(out) as handle:
                for line in handle:
                    clock, name, early, late = line.rstrip("\n").split("\t")
                    shift = run["reference"][clock] - (float(early) + float(late)) / 2000
                    arrivals[clock] = (float(early) / 1000 + shift, float(late) / 1000 + shift)
        if set(arrivals) != set(run["reference"]):
            failures.append(f"{corner}: no early and late arrival at the reference pins, see {log}")
            continue
        say(f"{corner}: reference arrival, early and late: " + ", ".join(
            f"{clock} {early * 1000:.1f} and {late * 1000:.1f} ps" for clock, (early, late) in arrivals.items()))

        # Time the model with sign-off's constraints
        constraints = os.path.join(args.work, f"{corner}.sdc")
        write_constraints(run, arrivals, constraints)
        out = os.path.join(args.work, f"{corner}.tsv")
        code, log = timer(args.router, script, {"TIMING_STEP": "model", "TIMING_LIBERTY": " ".join(cells.get(corner, []) + [model]),
                                                "TIMING_NETLIST": wrapper, "TIMING_TOP": top, "TIMING_SDC": constraints,
                                                "TIMING_OUT": out},
                          os.path.join(args.work, f"{corner}.log"))
        if code != 0 or not os.path.isfile(out):
            failures.append(f"{corner}: the timer ended with exit {code} and no {out}, see {log}")
            continue
        model_slack = {}
        with open(out) as handle:
            for line in handle:
                port, side, kind, slack, _ = line.rstrip("\n").split("\t")
                key = (port, "input" if side == "from" else "output", kind)
                model_slack[key] = min(float(slack) / 1000, model_slack.get(key, float("inf")))
        say(f"{corner}: model {model} timed on {len(model_slack)} port paths, log {log}")

        # Sign-off's worst slack of each port, from the paths that start or end there
        signoff_slack = {}
        for side, check, at_port, slack, end, start in run["slacks"]:
            kind = "setup" if side == "max" else "hold"
            if at_port:
                key = (end, "output", kind)
            elif start in run["input"]:
                key = (start, "input", kind)
            else:
                continue
            signoff_slack[key] = min(slack, signoff_slack.get(key, float("inf")))

        # Worst of each group, over the ports that both timed
        for name, _ in groups:
            for direction in ("input", "output"):
                for kind in ("setup", "hold"):
                    keys = [key for key in signoff_slack if key[1] == direction and key[2] == kind
                            and group_of(key[0], groups) == name]
                    if not keys:
                        continue
                    both = [key for key in keys if key in model_slack]
                    if not both:
                        failures.append(f"{corner} {name} {direction} {kind}: the model times none of {len(keys)} ports")
                        continue
                    signoff_worst = min(signoff_slack[key] for key in both)
                    model_worst = min(model_slack[key] for key in both)
                    rows.append((corner, name, direction, kind, len(both), signoff_worst, model_worst))

    # Side by side
    say(f"worst slack in ps, {args.mode} mode, model within {args.tolerance_ps:g} ps above and "
        f"{args.pessimism_ps:g} ps below sign-off")
    say(f"{'corner':6} {'group':10} {'ports':6} {'check':13} {'count':>5} {'sign-off':>9} {'model':>9} {'model-so':>9}  result")
    for corner, name, direction, kind, count, signoff_worst, model_worst in rows:
        difference = (model_worst - signoff_worst) * 1000
        check = f"{kind}" if direction == "input" else ("clock to out" if kind == "setup" else "out hold")
        verdict = "ok" if -args.pessimism_ps <= difference <= args.tolerance_ps else "FAIL"
        say(f"{corner:6} {name:10} {direction:6} {check:13} {count:5d} {signoff_worst * 1000:9.1f} "
            f"{model_worst * 1000:9.1f} {difference:9.1f}  {verdict}")
        if verdict != "ok":
            failures.append(f"{corner} {name} {direction} {kind}: model {model_worst * 1000:.1f} ps against "
                            f"sign-off {signoff_worst * 1000:.1f} ps")
    if not rows:
        failures.append("nothing compared")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {args.block}: {len(failures)} faults")
        return 1
    say(f"PASS {args.block}: {len(rows)} group figures within {args.tolerance_ps:g} ps above and "
        f"{args.pessimism_ps:g} ps below sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
