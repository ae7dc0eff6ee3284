#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        placed = None
        if place:
            placed = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name.replace("\\", "")] = (master, placed)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            if found and place:
                pins[found.group(1).replace("\\", "")] = (float(place.group(2)) / units, float(place.group(3)) / units, layer.group(1) if layer else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)", entry)
            if not found:
                continue
            head = entry.split("+")[0]
            nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    blockages.append((float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return {"units": units, "die": points, "components": components, "pins": pins, "nets": nets, "rows": rows, "blockages": blockages}


def die_edges(points):
    edges = []
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        edges.append((start, end))
    return edges


def side_of(point, points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    best = None
    for (x0, y0), (x1, y1) in die_edges(points):
        if x0 == x1:
            lo, hi = sorted((y0, y1))
            distance = abs(point[0] - x0) + max(0.0, lo - point[1], point[1] - hi)
        else:
            lo, hi = sorted((x0, x1))
            distance = abs(point[1] - y0) + max(0.0, lo - point[0], point[0] - hi)
        if best is None or distance < best[0]:
            best = (distance, (x0, y0), (x1, y1))
    _, (x0, y0), (x1, y1) = best
    if x0 == x1:
        if x0 == min(xs):
            return "west"
        return "east" if x0 == max(xs) else "notch_side"
    if y0 == min(ys):
        return "south"
    if y0 == max(ys):
        return "north"
    return "notch"


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in die_edges(points):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def is_filler(master):
    return master.startswith(("FILLER", "TAPCELL", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(__file__), "floorplan_targets.toml"))
    args = parser.parse_args()

    targets = tomllib.load(open(args.targets, "rb"))[args.block]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    sizes, lef_pins = read_lef(lefs + args.lef)
    print(f"check: reading {args.def_file}")
    design = read_def(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    def passed(message):
        print(f"ok   {message}")

    # Classify components
    macros = {}
    cells = {}
    for name, (master, placed) in design["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
            continue
        if placed is None:
            fail(f"{name} is not placed")
            continue
        if master.startswith("fakeram") or master.startswith("ssm_"):
            macros[name] = (master, placed)
        else:
            cells[name] = (master, placed)

    # Check macro orientation
    allowed = targets.get("macro_orientations", ["N", "FN", "S", "FS"])
    turned = [name for name, (master, placed) in macros.items() if placed[2] not in allowed]
    if turned:
        fail(f"macros turned 90 degrees: {', '.join(sorted(turned)[:8])}")
    else:
        passed(f"{len(macros)} macros upright")

    # Check macro overlaps and keep-outs
    boxes = []
    for name, (master, (x, y, orient)) in macros.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    overlaps = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]:
                overlaps.append(f"{a[0]}/{b[0]}")
    if overlaps:
        fail(f"macro overlaps: {', '.join(overlaps[:8])}")
    elif boxes:
        passed("no macro overlaps")
    halo = targets.get("macro_halo_um")
    if halo is not None and boxes:
        intruders = 0
        for name, (master, (x, y, orient)) in cells.items():
            if is_filler(master):
                continue
            width, height = sizes[master]
            for _, x0, y0, x1, y1 in boxes:
                if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                    intruders += 1
                    break
        if intruders:
            fail(f"{intruders} cells inside the {halo} um keep-out of a macro")
        else:
            passed(f"keep-out of {halo} um around every macro is clear")

    # Check plain channels: a gap between facing blocks too narrow for rows
    max_channel = targets.get("max_channel_um")
    if max_channel is not None and boxes:
        row_min = targets.get("row_min_um", 14.0)
        wide = []
        for i, a in enumerate(boxes):
            for b in boxes[i + 1:]:
                if a[2] < b[4] and b[2] < a[4]:
                    gap = max(b[1] - a[3], a[1] - b[3])
                elif a[1] < b[3] and b[1] < a[3]:
                    gap = max(b[2] - a[4], a[2] - b[4])
                else:
                    continue
                if max_channel < gap < row_min:
                    wide.append(f"{a[0]}/{b[0]} {gap:.2f} um")
        if wide:
            fail(f"plain channels wider than {max_channel} um: {', '.join(wide[:6])}")
        else:
            passed(f"plain channels at most {max_channel} um")

    # Check the outline
    die = design["die"]
    die_area = polygon_area(die)
    if "notch_fraction" in targets:
        xs = sorted({p[0] for p in die})
        ys = sorted({p[1] for p in die})
        if len(die) != 6:
            fail(f"outline has {len(die)} corners, an L needs 6")
        else:
            width = xs[-1] - xs[0]
            height = ys[-1] - ys[0]
            notch = width * height - die_area
            expected = targets["notch_fraction"] ** 2 * width * height
            if abs(notch - expected) > 0.02 * expected:
                fail(f"notch area {notch:.0f} um2, expected {expected:.0f}")
            else:
                passed(f"L outline {width:.1f} x {height:.1f} um, notch {notch:.0f} um2")

    # Check pin sides
    misplaced = []
    for pin, (x, y, layer) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        want = None
        for rule in targets["pin_sides"]:
            if fnmatch.fnmatchcase(pin, rule["pattern"]) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", pin), rule["pattern"]):
                want = rule["side"]
                break
        if want is None:
            misplaced.append(f"{pin} (no rule)")
            continue
        side = side_of((x, y), die)
        if side != want:
            misplaced.append(f"{pin} on {side}, wants {want}")
    if misplaced:
        fail(f"{len(misplaced)} pins on the wrong side: {'; '.join(misplaced[:6])}")
    else:
        passed(f"{len(design['pins'])} pins on their sides")

    # Check utilization
    core = 0.0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width = float(step_x) / design["units"] if int(count_x) > 1 else 0.054
        core += int(count_x) * site_width * 0.270 * int(count_y)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells.values() if not is_filler(m))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros.values())
    blocked = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in design["blockages"])
    free = core - blocked
    if free <= 0:
        fail("no free core area")
    else:
        utilization = 100.0 * cell_area / free
        target = targets["utilization_pct"]
        message = f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2 over rows {core:.0f} less keep-outs {blocked:.0f} um2), target at least {target}%"
        if utilization < target:
            fail(message)
        else:
            passed(message)
        print(f"figure: die {die_area:.0f} um2, macros {macro_area:.0f} um2, cells {len(cells)}")

    # Check the routing layer setting
    setup = open(args.setup).read()
    found = re.search(r"^\s*set\s+signal_layers\s+\{\s*\S+\s+(\S+)\s*\}", setup, re.M)
    if not found:
        fail(f"{args.setup} sets no signal_layers")
    elif found.group(1) != targets["top_routing_layer"]:
        fail(f"top routing layer {found.group(1)}, wants {targets['top_routing_layer']}")
    else:
        passed(f"signals routed up to {found.group(1)}")

    # Trace scan chains
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}
    flops = [name for name, master in masters.items() if re.match(r"(SDF|DFF|DHL|DLL)", master)]
    scan_flops = {name for name in flops if masters[name].startswith("SDF")}
    plain = [name for name in flops if name not in scan_flops and not masters[name].startswith("DFFASRHQN")]
    if plain:
        fail(f"{len(plain)} flip-flops not swapped for scan flip-flops, e.g. {plain[0]} ({masters[plain[0]]})")
    else:
        passed(f"{len(scan_flops)} scan flip-flops")
    chains = []
    seen = set()

    # Find the next scan stage behind a net, through at most a few buffers or inverters
    def next_stage(net):
        frontier = [net]
        for _ in range(6):
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return ("out", pin)
                    if inst in scan_flops and pin == "SI":
                        return ("flop", inst)
                    if masters.get(inst, "").startswith("ssm_tile") and pin.startswith("scan_in"):
                        return ("tile", (inst, pin.replace("scan_in", "scan_out")))
                for inst, pin in design["nets"].get(current, []):
                    master = masters.get(inst, "")
                    if re.match(r"(BUF|INV|CKINV|HB)", master) and lef_pins.get(master, {}).get(pin) == "INPUT":
                        driven = pin_net.get((inst, "Y"))
                        if driven:
                            following.append(driven)
            frontier = following
        return None

    for port in sorted(design["pins"]):
        if not re.match(r"scan_in\[\d+\]$", port):
            continue
        length = 0
        net = pin_net.get(("PIN", port))
        reached = None
        for _ in range(200000):
            if net is None:
                break
            found = next_stage(net)
            if found is None:
                break
            kind, where = found
            if kind == "out":
                reached = where
                break
            if kind == "flop":
                if where in seen:
                    break
                seen.add(where)
                length += 1
                net = pin_net.get((where, "QN"))
            else:
                net = pin_net.get(where)
        chains.append((port, length, reached))
    broken = [c for c in chains if c[2] is None]
    long_chains = [c for c in chains if c[1] > targets["max_chain_length"]]
    on_chains = sum(c[1] for c in chains)
    if len(chains) != targets["scan_chains"]:
        fail(f"{len(chains)} scan inputs, wants {targets['scan_chains']}")
    if broken:
        fail(f"{len(broken)} chains do not reach a scan output, e.g. {broken[0][0]}")
    if long_chains:
        fail(f"{len(long_chains)} chains longer than {targets['max_chain_length']}")
    if on_chains != len(scan_flops):
        fail(f"{on_chains} of {len(scan_flops)} scan flip-flops are on a chain")
    if not broken and not long_chains and on_chains == len(scan_flops) and len(chains) == targets["scan_chains"]:
        lengths = [c[1] for c in chains]
        passed(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops")

    print(f"{len(failures) == 0 and 'FLOORPLAN CHECK PASS' or 'FLOORPLAN CHECK FAIL'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
