#!/usr/bin/env python3
# Glitch bar from the kit's cells

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = [("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")]
INVERTER = "INVx1"
SCAN_FLOPS = ["SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]
STEP = 0.001

# The kit's cards were written for BSIM-CMG 107 and the OSDI model is 111.0.0,
# which has none of these parameters. ngspice warns and ignores them, and only
# these warnings are let through.
IGNORED_CARD_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

ERROR_WORDS = re.compile(
    r"error|fatal|abort|interrupted|can't|cannot|unable|not found|no such|unknown|singular"
    r"|too small|fail|converge|illegal|undefined|unrecognized", re.I)


class CheckError(Exception):
    pass


def say(message):
    print(f"glitch_bar: {message}", flush=True)


def need_file(path):
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


def read_text(path):
    need_file(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_corner(liberty_dir, group, flavour):
    """Return (path, volts, degrees) of the one FF Liberty file of a group and flavour."""
    found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavour}_FF_nldm_*.lib*"))
    if len(found) != 1:
        raise CheckError(f"expected one {group} {flavour} FF Liberty file in {liberty_dir}, found {len(found)}")
    text = read_text(found[0])
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if not voltage or not temperature:
        raise CheckError(f"{found[0]} has no nom_voltage or nom_temperature")
    return found[0], float(voltage.group(1)), float(temperature.group(1))


def read_subcircuit(path, text, name, flavour):
    """Return the ports and devices of one cell of a CDL netlist."""
    match = re.search(rf"^\.SUBCKT\s+{re.escape(name)}\s+(.*?)^\.ENDS", text, re.M | re.S | re.I)
    if not match:
        raise CheckError(f"{path} has no subcircuit {name}")
    lines = re.sub(r"\n\+", " ", match.group(1)).splitlines()
    ports = lines[0].split()
    devices = []
    for line in lines[1:]:
        if not line.strip() or line.startswith("*"):
            continue
        fields = line.split()
        model = fields[5] if len(fields) > 5 else ""
        parameters = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
        if (not re.fullmatch(r"M\w+", fields[0]) or len(fields) - 6 != len(parameters)
                or model.lower() not in (f"nmos_{flavour.lower()}", f"pmos_{flavour.lower()}")
                or set(parameters) != {"w", "l", "nfin"}):
            raise CheckError(f"unparsed line of {name} in {path}: {line.strip()}")
        devices.append((fields[0], fields[1:5], model, parameters))
    return ports, devices


def spice_subcircuit(name, ports, devices, source):
    # Drop w, because BSIM-CMG takes the width from nfin, and prefix N, which ngspice needs for an OSDI device
    lines = [f"* {name} from {source}", f".subckt {name} {' '.join(ports)}"]
    for device, nodes, model, parameters in devices:
        lines.append(f"N{device} {' '.join(nodes)} {model} l={parameters['l']} nfin={parameters['nfin']}")
    lines.append(".ends")
    return "\n".join(lines)


def check_log(log, rows, degrees):
    """Raise on any error or unexpected warning in ngspice's output."""
    lines = log.splitlines()
    errors = []
    previous = ""
    for line in lines:
        text = line.strip()
        ignored = re.fullmatch(r"unrecognized parameter \((\w+)\) - ignored", text)
        if ignored and ignored.group(1).lower() in IGNORED_CARD_PARAMETERS:
            pass
        elif re.fullmatch(r"Warning: Model issue on line \d+ :", text):
            pass
        elif previous.startswith("Warning: Model issue") and text.startswith(".model "):
            pass
        elif ERROR_WORDS.search(text) or re.match(r"warning", text, re.I):
            errors.append(text)
        previous = text
    if errors:
        raise CheckError("ngspice: " + "\nglitch_bar: FAIL ngspice: ".join(errors[:6]))
    temperature = re.search(r"^Doing analysis at TEMP = ([0-9.eE+-]+)", log, re.M)
    if not temperature or abs(float(temperature.group(1)) - degrees) > 1e-6:
        raise CheckError(f"ngspice did not report its analysis at {degrees:g} C")
    written = re.search(r"^No\. of Data Rows : (\d+)", log, re.M)
    if not written or int(written.group(1)) != rows:
        raise CheckError(f"ngspice did not report {rows} data rows")


def read_sweep(path, names, rows, vdd):
    """Return the swept input and one output list per name from a wrdata file."""
    lines = read_text(path).splitlines()
    header = lines[0].split() if lines else []
    if header != ["v-sweep"] + names:
        raise CheckError(f"unparsed header of {path}: {' '.join(header) or 'empty file'}")
    if len(lines) - 1 != rows:
        raise CheckError(f"{path} has {len(lines) - 1} rows, not {rows}")
    sweep = []
    outputs = [[] for _ in names]
    for number, line in enumerate(lines[1:], start=2):
        try:
            values = [float(field) for field in line.split()]
        except ValueError:
            values = []
        if len(values) != len(names) + 1 or not all(math.isfinite(value) for value in values):
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
        sweep.append(values[0])
        for output, value in zip(outputs, values[1:]):
            output.append(value)
    if abs(sweep[0]) > 1e-9 or abs(sweep[-1] - vdd) > STEP / 2:
        raise CheckError(f"{path} sweeps {sweep[0]:g} V to {sweep[-1]:g} V, not 0 V to {vdd:g} V")
    return sweep, outputs


def unity_gain(sweep, output, vdd, label):
    """Return VIL, VIH, VOH and VOL of an inverting transfer curve."""
    if output[0] < 0.9 * vdd or output[-1] > 0.1 * vdd:
        raise CheckError(f"{label} does not invert: {output[0]:.3f} V at 0 V in, {output[-1]:.3f} V at {vdd:g} V in")
    middles = [(sweep[i] + sweep[i + 1]) / 2 for i in range(len(sweep) - 1)]
    gains = [(output[i + 1] - output[i]) / (sweep[i + 1] - sweep[i]) for i in range(len(sweep) - 1)]
    crossings = []
    for i in range(len(gains) - 1):
        if (gains[i] + 1) * (gains[i + 1] + 1) < 0 or gains[i] == -1:
            share = (-1 - gains[i]) / (gains[i + 1] - gains[i])
            crossings.append(middles[i] + share * (middles[i + 1] - middles[i]))
    if len(crossings) != 2:
        raise CheckError(f"{label} has {len(crossings)} points of gain -1, not 2")
    low, high = crossings

    def output_at(volts):
        index = min(int(volts / STEP), len(sweep) - 2)
        share = (volts - sweep[index]) / (sweep[index + 1] - sweep[index])
        return output[index] + share * (output[index + 1] - output[index])

    return low, high, output_at(low), output_at(high)


def write_deck(path, title, models, subcircuit, degrees, vdd, instance, probe, result):
    path.write_text("\n".join([
        f"* {title}",
        "* written by checks/glitch_bar.py",
        f".include {models.resolve()}",
        subcircuit,
        f".temp {degrees:g}",
        f"vdd vdd 0 {vdd:g}",
        "vin in 0 0",
        instance,
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        f"dc vin 0 {vdd:g} {STEP:g}",
        f"wrdata {result.name} {probe}",
        ".endc",
        ".end",
        "",
    ]))


def run_ngspice(work, deck, timeout, rows, degrees):
    """Run one deck in batch mode and check its log."""
    log_path = deck.with_suffix(".log")
    try:
        # Keep OpenMP to one thread, beside the second thread that ngspice runs of its own
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=dict(os.environ, OMP_NUM_THREADS="1"),
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"ngspice did not finish {deck.name} in {timeout:g} s")
    log_path.write_text(run.stdout)
    check_log(run.stdout, rows, degrees)
    if run.returncode != 0:
        raise CheckError(f"ngspice exited with {run.returncode} on {deck.name}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Glitch bar from the DC transfer of the kit's cells at the fast corner")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--models", type=Path, help="model cards, the kit's 7nm_FF.pm unless given")
    parser.add_argument("--work", type=Path, default=Path("build/flat/glitch_bar"))
    parser.add_argument("--timeout", type=float, default=120, help="seconds for each ngspice run")
    args = parser.parse_args()

    kit = args.pdk_root / "asap7"
    models = args.models or kit / "models" / "ngspice" / "7nm_FF.pm"
    osdi = kit / "models" / "osdi" / "bsimcmg.osdi"
    liberty_dir = args.flow_home / "platforms" / "asap7" / "lib" / "NLDM"

    try:
        # Read the fast corner from the Liberty files
        corners = []
        for flavour, _ in FLAVOURS:
            for group in ("INVBUF", "SEQ"):
                corners.append(liberty_corner(liberty_dir, group, flavour))
        if len({(volts, degrees) for _, volts, degrees in corners}) != 1:
            raise CheckError("the FF Liberty files disagree on nom_voltage or nom_temperature: "
                             + ", ".join(f"{path.name} {volts:g} V {degrees:g} C" for path, volts, degrees in corners))
        corner_file, vdd, degrees = corners[0]
        say(f"fast corner {vdd:g} V, {degrees:g} C, nom_voltage and nom_temperature of {len(corners)} FF Liberty files in {liberty_dir}")
        need_file(models)
        need_file(osdi)
        version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60).stdout
        version = re.search(r"ngspice-\S+", version)
        if not version:
            raise CheckError("ngspice -v printed no version")
        version = version.group(0)

        # Clear the last run's decks and results
        args.work.mkdir(parents=True, exist_ok=True)
        for stale in list(args.work.glob("*_ASAP7_75t_*.*")) + [args.work / "report.txt"]:
            stale.unlink(missing_ok=True)
        (args.work / ".spiceinit").write_text(f"osdi {osdi.resolve()}\n")
        rows = round(vdd / STEP) + 1

        # Sweep every cell and flavour, one deck each
        table = []
        for flavour, tag in FLAVOURS:
            netlist = kit / "netlist" / f"asap7sc7p5t_28_{tag}.cdl"
            text = read_text(netlist)
            for cell in [INVERTER] + SCAN_FLOPS:
                name = f"{cell}_ASAP7_75t_{tag}"
                ports, devices = read_subcircuit(netlist, text, name, flavour)
                subcircuit = spice_subcircuit(name, ports, devices, netlist)
                if cell == INVERTER:
                    cases = [("A to Y", f"x1 in vdd 0 out {name}", "v(out)", name)]
                else:
                    cases = []
                    for scan_in in (0, 1):
                        # Hold CLK low so the master latch is transparent and its keeper is off, and SE low to select D
                        pins = {"CLK": "0", "D": "in", "QN": "qn", "SE": "0", "SI": "vdd" if scan_in else "0",
                                "VDD": "vdd", "VSS": "0"}
                        if sorted(ports) != sorted(pins):
                            raise CheckError(f"{name} in {netlist} has pins {' '.join(ports)}")
                        cases.append((f"D to MH, SI={scan_in}", f"x1 {' '.join(pins[port] for port in ports)} {name}",
                                      "v(x1.mh)", f"{name}_si{scan_in}"))
                for path, instance, probe, stem in cases:
                    deck = args.work / f"{stem}.cir"
                    result = args.work / f"{stem}.txt"
                    write_deck(deck, f"DC transfer of {name} {path} at {vdd:g} V and {degrees:g} C",
                               models, subcircuit, degrees, vdd, instance, probe, result)
                    run_ngspice(args.work, deck, args.timeout, rows, degrees)
                    sweep, (output,) = read_sweep(result, [probe], rows, vdd)
                    low, high, output_high, output_low = unity_gain(sweep, output, vdd, f"{name} {path}")
                    table.append((cell, flavour, path, low, high, low - output_low, output_high - high, netlist))
                    say(f"{version} swept {name} {path}: VIL {low * 1e3:.1f} mV, VIH {high * 1e3:.1f} mV")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL {error}")
        return 1

    # Report the table
    lines = [
        f"Glitch bar by checks/glitch_bar.py: {version} DC sweeps of the kit's CDL cells with {models},",
        f"at {vdd:g} V and {degrees:g} C from the FF Liberty files in {liberty_dir}.",
        "NML is VIL - VOL and NMH is VOH - VIH, with VOL and VOH the outputs at the points of gain -1.",
        "",
        f"{'cell':<8} {'flavour':<7} {'path':<17} {'VIL mV':>8} {'VIH mV':>8} {'NML mV':>8} {'NMH mV':>8}"
        f" {'VIL %':>6} {'VDD-VIH %':>9} {'NML %':>6} {'NMH %':>6}",
    ]
    for cell, flavour, path, low, high, margin_low, margin_high, _ in table:
        lines.append(
            f"{cell:<8} {flavour:<7} {path:<17} {low * 1e3:8.1f} {high * 1e3:8.1f} {margin_low * 1e3:8.1f}"
            f" {margin_high * 1e3:8.1f} {100 * low / vdd:6.1f} {100 * (vdd - high) / vdd:9.1f}"
            f" {100 * margin_low / vdd:6.1f} {100 * margin_high / vdd:6.1f}")

    # Take the smallest noise margin as the bar
    margin = min(min(row[5], row[6]) for row in table)
    lowest = [row for row in table if min(row[5], row[6]) < margin + 5e-5]
    cell, flavour, path, _, _, margin_low, _, netlist = lowest[0]
    cells = ", ".join(dict.fromkeys(row[0] for row in lowest if row[1:3] == (flavour, path)))
    which = "NML" if margin_low < margin + 5e-5 else "NMH"
    bar = math.floor(100 * margin / vdd + 1e-9)

    # Report the input thresholds too
    threshold = min(min(row[3], vdd - row[4]) for row in table)
    lines += ["",
              f"Smallest of VIL and VDD - VIH: {threshold * 1e3:.1f} mV ({100 * threshold / vdd:.2f}% of VDD).",
              f"glitch_bar: BAR {bar} percent of VDD, from {which} {margin * 1e3:.1f} mV of {cells} {flavour} {path} "
              f"({100 * margin / vdd:.2f}% of {vdd:g} V), {version} DC sweep of {netlist.name} with {models.name}, "
              f"{vdd:g} V and {degrees:g} C from nom_voltage and nom_temperature of {corner_file.name} "
              f"and the other INVBUF and SEQ FF Liberty files"]
    report = args.work / "report.txt"
    report.write_text("\n".join(lines) + "\n")
    say(f"report in {report}")
    print("\n".join(lines), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
