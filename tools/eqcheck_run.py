#!/usr/bin/env python3
# Equivalence of a netlist with its RTL

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
}


def say(text):
    print(f"equivalence: {text}", flush=True)


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def remove_outputs(text, ports):
    """Turn outputs of the top into plain wires, as the reference has them."""
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))|\b{re.escape(port)}\s*,", "", header)
        if count != 1:
            sys.exit(f"equivalence: no output {port} in the netlist header")
        text_body = text[header_end:]
        text_body, count = re.subn(
            rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
            lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
            text_body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no declaration of output {port} in the netlist")
        text = header + text_body
        header_end = text.index(");")
        header = text[:header_end]
    return text


def run(command, log_path):
    """Run a command, echo its output and keep it in a log; return code and seconds."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"FAIL cannot start {command[0]}: {error}")
            return 5, 0.0
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        process.wait()
    return process.returncode, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to its RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, taken as hints")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, NAME=VALUE")
    parser.add_argument("--scan-outputs", nargs="*", default=[], help="outputs that scan stitching rewired")
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened blocks, compared at their pins")
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", default=os.path.join(os.path.dirname(__file__), "eqcheck_job.yaml"))
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below it
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    os.makedirs(os.path.join(work, "out"))
    liberty = [os.path.realpath(path) for path in args.liberty]
    say(f"{args.netlist} against the RTL of {args.top} in {work}")

    # Write the reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(work, "in", "ref.v"),
               "--findings", os.path.join(work, "in", "ref.findings")]
    for path in liberty:
        command += ["--lib", path]
    for port in args.scan_outputs:
        command += ["--remove-port", port]
    for module in args.blackbox:
        command += ["--blackbox", module]
    command += args.rtl
    say("writing the reference")
    code, seconds = run(command, os.path.join(work, "ref.log"))
    if code != 0:
        say(f"FAIL the reference was not written (exit {code})")
        return 5
    say(f"reference written in {seconds:.1f} s")

    # Name the findings that make an x of the reference matter
    with open(os.path.join(work, "in", "ref.findings")) as handle:
        kinds = sorted({line.split()[0] for line in handle if line.strip() and not line.startswith("#")})
    notable = [kind for kind in kinds if kind not in ("wire", "memory", "module", "file")]
    if notable:
        say(f"reference findings to read: {', '.join(notable)} (in/ref.findings)")

    # An x of the reference, such as a read past the end of an array, may
    # take any value that serves, as the reference's writer advises
    unknown = [kind for kind in kinds if kind in ("x", "undriven", "full_case", "parallel_case")]
    if unknown:
        say(f"the findings name {', '.join(unknown)}, so an x of the reference is a don't-care")

    # Copy the netlist, less the scan outputs when the chains are stitched
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.scan_outputs:
        netlist = remove_outputs(netlist, args.scan_outputs)
        say(f"scan outputs taken off both designs: {', '.join(args.scan_outputs)}")
    with open(os.path.join(work, "in", "net.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(work, "in", "stages"))
        hints = ["in/stages"]

        # Each stage names the hardened blocks without defining them, and the
        # checker reads a stage alone, so add the blocks' ports to each one
        if args.blackbox:
            with open(os.path.join(work, "in", "ref.v.boxes")) as handle:
                boxes = handle.read()
            folder = os.path.join(work, "in", "stages")
            for name in sorted(os.listdir(folder)):
                if name.endswith(".v"):
                    with open(os.path.join(folder, name), "a") as handle:
                        handle.write("\n" + boxes)
            say(f"ports of {', '.join(args.blackbox)} added to each stage")

    # Fill in the job
    constants = []
    for item in args.hold:
        name, value = item.split("=")
        constants.append(f"{name}: {value}")
    with open(args.template) as handle:
        job = handle.read()
    values = {
        "@TOP@": args.top,
        "@LIBERTY@": quoted(liberty),
        "@CLOCKS@": quoted(args.clock),
        "@CONSTANTS@": ", ".join(constants),
        "@HINTS@": quoted(hints),
        "@BUDGET@": str(args.budget),
        "@THREADS@": str(args.threads),
    }
    for key, value in values.items():
        job = job.replace(key, value)

    # Several clocks leave glitches and crossings to the crossing check
    if len(args.clock) > 1:
        job += "control_rule: off\n"
    if unknown:
        job = job.replace("golden_x: free", "golden_x: dont_care")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # Prove
    say(f"running eqcheck, budget {args.budget} s, {args.threads} threads")
    os.chdir(work)
    code, seconds = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"))
    verdict = VERDICTS.get(code, "unknown exit")
    if code == 0:
        say(f"PASS {args.top} equivalent in {seconds:.1f} s")
    else:
        say(f"FAIL {args.top} {verdict} (exit {code}) after {seconds:.1f} s, see {work}/out/eqcheck.log")
    return code


if __name__ == "__main__":
    sys.exit(main())
