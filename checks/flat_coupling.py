#!/usr/bin/env python3
# Cross-level coupling of the flat extraction

import argparse
import re
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spef_file import Spef, SpefError, net_owners, split_couplings  # noqa: E402

CHECK = "flat_coupling"
MERGED_NOTE = ("A merged net keeps the top's name, so its wire inside a tile is classed with the top and its coupling "
               "to that tile's nets counts as cross-level. That errs on the safe side for data paths: whatever its "
               "aggressors do, a coupling acts as between none and twice its value, and the setup view takes twice, "
               "which only slows a data path, while the hold view takes none, which only speeds it.")
TILE_INSTANCE = re.compile(r"u_tile\d+$")
TILE_CELL = re.compile(r"u_tile\d+/")
TILE_NET = re.compile(r"(u_tile\d+)/(.*)$")

# Timing views: factor on cross-level coupling, written as flat_<view>.spef
VIEWS = {
    "setup": (2.0, "cross-level coupling counted twice, as if its aggressors switch against the victim"),
    "hold": (0.0, "cross-level coupling left out, as if its aggressors switch with the victim"),
    "nominal": (1.0, "cross-level coupling counted once"),
}


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def load(path):
    started = time.time()
    spef = Spef(path)
    say(f"read {path}, {len(spef.nets)} nets in {time.time() - started:.1f} s")
    return spef


def summarize(spef, owners):
    """Return each net's ground, same-owner and cross-level coupling in fF,
    and its largest cross-level coupling to one net with that net"""
    scale = spef.cap_scale
    rows = []
    pair_sums = {}
    for position, sides in split_couplings(spef):
        net = spef.nets[position]
        ground = sum(value for _, value in net.grounds) * scale
        same = 0.0
        cross = 0.0
        by_net = {}
        for _, other, value in sides:
            if owners[other] == owners[position]:
                same += value
            else:
                cross += value
                by_net[other] = by_net.get(other, 0.0) + value
            key = (position, other) if position < other else (other, position)
            sums = pair_sums.setdefault(key, [0.0, 0.0])
            sums[0 if position == key[0] else 1] += value
        largest = max(by_net.items(), key=lambda item: item[1]) if by_net else (None, 0.0)
        listed = ground + (same + cross) * scale
        if abs(listed - net.total * scale) > 1e-6 + 1e-4 * listed:
            raise SpefError(f"{spef.path}:{net.line}: net {spef.net_name(net)} totals {net.total * scale:.4f} fF "
                            f"but its capacitors add up to {listed:.4f} fF")
        rows.append((ground, same * scale, cross * scale, listed, largest[1] * scale, largest[0]))

    # Both nets of a pair must list the same coupling, since each grounds its own side
    uneven = [(key, sums) for key, sums in pair_sums.items() if abs(sums[0] - sums[1]) > 1e-9 + 1e-4 * max(sums)]
    if uneven:
        (first, second), sums = uneven[0]
        raise SpefError(f"{spef.path}: {len(uneven)} pairs of nets list their coupling unevenly, for example "
                        f"{spef.net_name(spef.nets[first])} ({sums[0] * scale:.4f} fF) and "
                        f"{spef.net_name(spef.nets[second])} ({sums[1] * scale:.4f} fF)")
    return rows


def nets_by_name(spef):
    return {spef.net_name(net): net for net in spef.nets}


def percent(values, share):
    ordered = sorted(values, key=abs)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else 0.0


def compare(flat, owners, rows, tile, top, out_dir):
    """Compare each net that lies wholly inside one level with that level's
    sign-off extraction. Return the table's groups and the unmatched nets."""
    tile_nets = nets_by_name(tile)
    top_nets = nets_by_name(top)
    tile_pin_nets = {name for name, net in tile_nets.items() if net.ports}
    merged_top = {name for name, net in top_nets.items() if top.touches_instance(net, TILE_INSTANCE)}
    groups = {}
    unmatched = []
    excluded = {"tile pin": 0, "merged": 0}
    seen_tile = {}
    seen_top = set()

    for position, net in enumerate(flat.nets):
        name = flat.net_name(net)
        owner = owners[position]
        if owner == "top":
            if name in merged_top or flat.touches_instance(net, TILE_CELL):
                excluded["merged"] += 1
                seen_top.add(name)
                continue
            level = "top"
            reference = top_nets.get(name)
            seen_top.add(name)
        else:
            level = "tile"
            local = TILE_NET.match(name).group(2)
            seen_tile.setdefault(owner, set()).add(local)
            if local in tile_pin_nets:
                excluded["tile pin"] += 1
                continue
            reference = tile_nets.get(local)
        if reference is None:
            unmatched.append((name, f"not in the {level} sign-off extraction"))
            continue
        reference_source = top if level == "top" else tile
        reference_total = reference.total * reference_source.cap_scale
        if reference_total <= 0:
            unmatched.append((name, f"no capacitance in the {level} sign-off extraction"))
            continue
        flat_total = rows[position][3]
        ratio_c = (flat_total - reference_total) / reference_total
        reference_r = reference.resistance() * reference_source.res_scale
        ratio_r = (net.resistance() * flat.res_scale - reference_r) / reference_r if reference_r > 0 else None
        coupled = "with" if rows[position][2] > 0 else "without"
        entry = (ratio_c, ratio_r, name, reference_total, flat_total)
        groups.setdefault((level, coupled), []).append(entry)
        if owner != "top":
            groups.setdefault((owner, coupled), []).append(entry)

    # Nets of sign-off that the flat extraction lacks
    copies = sorted({owner for owner in owners if owner != "top"}, key=lambda name: int(name[6:]))
    for copy in copies:
        for name in sorted(set(tile_nets) - tile_pin_nets - seen_tile.get(copy, set())):
            unmatched.append((f"{copy}/{name}", "in the tile sign-off extraction but not in the flat one"))
    for name in sorted(set(top_nets) - seen_top):
        unmatched.append((name, "in the top sign-off extraction but not in the flat one"))

    with open(out_dir / "compared.tsv", "w") as stream:
        stream.write(f"# Nets of {flat.path} compared with sign-off's extraction of their level (checks/flat_coupling.py)\n")
        stream.write("net\tlevel\tcross_level\tsignoff_ff\tflat_ff\tdiff_c_pct\tdiff_r_pct\n")
        for (level, coupled), entries in groups.items():
            if level not in ("top", "tile"):
                continue
            for ratio_c, ratio_r, name, reference_total, flat_total in entries:
                resistance = f"{ratio_r * 100:.4f}" if ratio_r is not None else "-"
                stream.write(f"{name}\t{level}\t{coupled}\t{reference_total:.5f}\t{flat_total:.5f}\t"
                             f"{ratio_c * 100:.4f}\t{resistance}\n")
    with open(out_dir / "unmatched.txt", "w") as stream:
        stream.write(f"# Nets of {flat.path} and the sign-off extractions that could not be paired (checks/flat_coupling.py)\n")
        for name, reason in unmatched:
            stream.write(f"{name}\t{reason}\n")
    return groups, excluded, unmatched, copies


def table(groups, copies):
    lines = [f"{'nets of':<8} {'cross coupling':<15} {'nets':>7} {'C median %':>11} {'C p99 %':>9} "
             f"{'C worst %':>10} {'R median %':>11} {'R worst %':>10}"]
    for level in ["top", "tile"] + copies:
        for coupled in ("without", "with"):
            entries = groups.get((level, coupled), [])
            capacitance = [entry[0] * 100 for entry in entries]
            resistance = [entry[1] * 100 for entry in entries if entry[1] is not None]
            label = "copies" if level == "tile" else level
            if not entries:
                lines.append(f"{label:<8} {coupled:<15} {0:>7}")
                continue
            lines.append(f"{label:<8} {coupled:<15} {len(entries):>7} {statistics.median(capacitance):>11.3f} "
                         f"{percent(capacitance, 0.99):>9.3f} {max(capacitance, key=abs):>10.3f} "
                         f"{statistics.median(resistance) if resistance else 0:>11.3f} "
                         f"{max(resistance, key=abs) if resistance else 0:>10.3f}")
    return lines


def write_view(flat, owners, path, factor, note, source):
    """Write the extraction with every coupling grounded at both its nodes,
    cross-level coupling scaled by factor and coupling within one owner kept once"""
    started = time.time()
    partial = path.with_name(path.name + ".part")
    with open(partial, "w") as stream:
        stream.write("\n".join(flat.header) + "\n")
        stream.write(f"// {path.name}, written by checks/flat_coupling.py from {source}: every coupling grounded at both its nodes,\n")
        stream.write(f"// {note}, coupling within one owner (a tile copy or the top) counted once\n\n")
        for section in flat.sections:
            stream.write("\n".join(section) + "\n\n")
        for position, sides in split_couplings(flat):
            net = flat.nets[position]
            grounds = {}
            for node, value in net.grounds:
                grounds[node] = grounds.get(node, 0.0) + value
            for node, other, value in sides:
                scale = factor if owners[other] != owners[position] else 1.0
                grounds[node] = grounds.get(node, 0.0) + value * scale
            total = sum(grounds.values())
            parts = [f"*D_NET {net.token} {total:.6g}", "*CONN", *net.conn, "*CAP"]
            parts.extend(f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(grounds.items(), 1))
            if net.resistors:
                parts.append("*RES")
                parts.extend(f"{number} {first} {second} {value:.6g}"
                             for number, (first, second, value) in enumerate(net.resistors, 1))
            parts.append("*END\n\n")
            stream.write("\n".join(parts))

    # Replace the view at once, since timing sessions may be reading it
    partial.replace(path)
    say(f"wrote {path}, {path.stat().st_size / 1e6:.1f} MB in {time.time() - started:.1f} s")


def cross_level_summary(spef, rows, label):
    crossed = [position for position, row in enumerate(rows) if row[2] > 0]
    say(f"{label}: {len(crossed)} nets with cross-level coupling, {sum(rows[p][2] for p in crossed):.1f} fF in all")
    if crossed:
        most = max(crossed, key=lambda position: rows[position][2])
        single = max(crossed, key=lambda position: rows[position][4])
        say(f"{label}: largest cross-level coupling on one net: {rows[most][2]:.3f} fF of {rows[most][3]:.3f} fF "
            f"on {spef.net_name(spef.nets[most])}")
        say(f"{label}: largest cross-level coupling between two nets: {rows[single][4]:.3f} fF, "
            f"{spef.net_name(spef.nets[single])} and {spef.net_name(spef.nets[rows[single][5]])}")
    return len(crossed), sum(rows[p][2] for p in crossed)


def main():
    parser = argparse.ArgumentParser(description="Compare the flat extraction with sign-off's and split its coupling by level")
    parser.add_argument("--flat", type=Path, required=True,
                        help="SPEF of the flat layout at sign-off's coupling threshold, for the comparison")
    parser.add_argument("--flat-threshold", required=True, help="coupling threshold of --flat in fF, for the report")
    parser.add_argument("--full", type=Path, help="SPEF of the flat layout at coupling threshold 0, for the views")
    parser.add_argument("--tile-spef", type=Path, required=True, help="sign-off SPEF of ssm_tile")
    parser.add_argument("--top-spef", type=Path, required=True, help="sign-off SPEF of ssm_engine")
    parser.add_argument("--out", type=Path, required=True, help="folder for the timing views and reports")
    parser.add_argument("--agree-pct", type=float, required=True,
                        help="largest median difference of capacitance in percent on nets without cross-level coupling")
    parser.add_argument("--resistance-pct", type=float, required=True,
                        help="largest difference of resistance in percent on any compared net")
    parser.add_argument("--no-views", action="store_true", help="compare only")
    args = parser.parse_args()
    if not args.no_views and args.full is None:
        raise SpefError("no --full extraction given for the views")
    args.out.mkdir(parents=True, exist_ok=True)

    # Comparison with sign-off, on the extraction at sign-off's threshold
    say(f"{args.flat} (coupling threshold {args.flat_threshold} fF, as sign-off's) serves the comparison with sign-off only")
    flat = load(args.flat)
    owners = net_owners(flat)
    copies_seen = sorted({owner for owner in owners if owner != "top"})
    say(f"{owners.count('top')} top nets and {len(owners) - owners.count('top')} nets in {len(copies_seen)} tile copies")
    rows = summarize(flat, owners)
    compared_crossed, compared_cross = cross_level_summary(flat, rows, args.flat.name)
    tile = load(args.tile_spef)
    top = load(args.top_spef)
    groups, excluded, unmatched, copies = compare(flat, owners, rows, tile, top, args.out)
    del tile, top
    lines = table(groups, copies)

    # Problems of the comparison
    problems = []
    for level in ("top", "tile"):
        entries = groups.get((level, "without"), [])
        if not entries:
            problems.append(f"no {level} net without cross-level coupling was compared")
            continue
        median = statistics.median(abs(entry[0]) for entry in entries) * 100
        say(f"{level} nets without cross-level coupling: median |dC| {median:.3f} %, "
            f"worst {max(entries, key=lambda entry: abs(entry[0]))[0] * 100:.2f} %")
        if median > args.agree_pct:
            problems.append(f"{level} nets without cross-level coupling differ from sign-off by a median "
                            f"{median:.2f} % of capacitance, over {args.agree_pct} %")
        for coupled in ("without", "with"):
            resistance = [entry for entry in groups.get((level, coupled), []) if entry[1] is not None]
            if resistance:
                worst = max(resistance, key=lambda entry: abs(entry[1]))
                if abs(worst[1]) * 100 > args.resistance_pct:
                    problems.append(f"{level} net {worst[2]} differs from sign-off by {worst[1] * 100:.3f} % "
                                    f"of resistance, over {args.resistance_pct} %, so its wires are not those of its level")
    if unmatched:
        problems.append(f"{len(unmatched)} nets could not be paired with sign-off's, see {args.out / 'unmatched.txt'}")
    del flat, rows, groups

    # Net table and timing views, from the extraction that keeps every coupling
    full_note = None
    if not args.no_views:
        say(f"{args.full} (coupling threshold 0) gives the net table and the timing views, since couplings under "
            f"the threshold are left out of a SPEF, not grounded")
        full = load(args.full)
        full_owners = net_owners(full)
        full_rows = summarize(full, full_owners)
        full_crossed, full_cross = cross_level_summary(full, full_rows, args.full.name)
        full_note = (f"{args.full.name} (coupling threshold 0): {full_crossed} nets with cross-level coupling, "
                     f"{full_cross:.1f} fF in all; {args.flat.name} (threshold {args.flat_threshold} fF): "
                     f"{compared_crossed} nets, {compared_cross:.1f} fF")
        partial = args.out / "nets.tsv.part"
        with open(partial, "w") as stream:
            stream.write(f"# Capacitance of each net of {args.full} in fF, by checks/flat_coupling.py\n")
            stream.write("net\towner\tground_ff\tsame_owner_ff\tcross_level_ff\ttotal_ff\tlargest_cross_ff\tlargest_cross_net\n")
            for position, (ground, same, cross, total, largest, partner) in enumerate(full_rows):
                partner_name = full.net_name(full.nets[partner]) if partner is not None else "-"
                stream.write(f"{full.net_name(full.nets[position])}\t{full_owners[position]}\t{ground:.5f}\t{same:.5f}\t"
                             f"{cross:.5f}\t{total:.5f}\t{largest:.5f}\t{partner_name}\n")
        partial.replace(args.out / "nets.tsv")
        for view, (factor, note) in VIEWS.items():
            write_view(full, full_owners, args.out / f"flat_{view}.spef", factor, note, args.full)

    report = args.out / "comparison.txt"
    with open(report, "w") as stream:
        stream.write(f"Total capacitance and resistance of {args.flat} against the sign-off extractions "
                     f"{args.tile_spef} and {args.top_spef}, by checks/flat_coupling.py\n")
        stream.write(f"{args.flat.name} was extracted at a coupling threshold of {args.flat_threshold} fF, as sign-off's "
                     f"extractions were, so the differences come from the other level's geometry alone.\n")
        if full_note:
            stream.write(f"The timing views and the glitch bound are made from {args.full.name}, extracted at threshold 0, "
                         f"because couplings under the threshold are left out of a SPEF, not grounded.\n")
        stream.write("Differences are (flat - sign-off) / sign-off. The C p99 column is the 99th percentile of the magnitude.\n\n")
        stream.write("\n".join(lines) + "\n\n")
        stream.write(f"Left out: {excluded['merged']} top nets on a tile pin, {excluded['tile pin']} tile copy nets on a tile pin\n")
        stream.write(f"Unmatched: {len(unmatched)} nets, listed in {args.out / 'unmatched.txt'}\n")
        if full_note:
            stream.write(f"Cross-level coupling: {full_note}\n")
        stream.write("\n" + MERGED_NOTE + "\n")
    for line in lines:
        say(line)
    say(f"left out {excluded['merged']} top nets on a tile pin and {excluded['tile pin']} tile copy nets on a tile pin")
    say(f"{len(unmatched)} nets unmatched, listed in {args.out / 'unmatched.txt'}")
    for name, reason in unmatched[:5]:
        say(f"unmatched {name}: {reason}")
    say(MERGED_NOTE)
    say("the rules hold one process corner, so these views serve SS, TT and FF alike")

    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        sys.exit(1)
    say(f"PASS nets without cross-level coupling agree with sign-off within a median {args.agree_pct} % of "
        f"capacitance, and every compared net within {args.resistance_pct} % of resistance")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
