#!/usr/bin/env python3
# Glitch bound from cross-level coupling

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spef_file import TILE_NAME, Spef, SpefError, net_owners, split_couplings, unescape  # noqa: E402

CHECK = "flat_glitch"
NOM_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", re.M)
LOAD_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(ff|pf)\s*\)", re.I)
GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN_CAP = re.compile(r"^\s*(rise_capacitance|fall_capacitance|capacitance)\s*:\s*([0-9.eE+-]+)")
INDEX = re.compile(r"\[\d+\]$")

TILE_OWN_NOTE = (
    "Coupling between a copy's net and a merged top net on that copy's pins counts only where it exceeds the "
    "coupling that the tile's own extraction gives between the same two tile nets (the copy's net and the tile "
    "port net that the merged net took in). That part is the same wires at the same spacing inside the tile, "
    "which the tile's sign-off extraction holds and which switch in one level's timing, so it is not cross-level. "
    "Coupling with any other top net, or with another copy's net, counts whole.")


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def open_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        return opener(path, "rt")
    except OSError as error:
        raise SpefError(f"cannot read the Liberty file {path}: {error}") from None


def supply_voltage(files):
    """Return the nom_voltage that every Liberty file gives, in volts"""
    found = {}
    for path in files:
        with open_text(path) as stream:
            head = stream.read(200000)
        match = NOM_VOLTAGE.search(head)
        if not match:
            raise SpefError(f"no nom_voltage in the head of {path}")
        found[path] = float(match.group(1))
    values = sorted(set(found.values()))
    if len(values) != 1:
        raise SpefError(f"the Liberty files disagree on nom_voltage: {', '.join(f'{v:g} V' for v in values)}")
    return values[0]


def pin_capacitance(files):
    """Return {(cell, pin): fF} with the lesser of rise_capacitance and
    fall_capacitance, or capacitance where neither is given. A bus gives its
    bits one value, and a pin without capacitance gives None."""
    table = {}
    for path in files:
        scale = None
        cell = pin = None
        with open_text(path) as stream:
            for line in stream:
                group = GROUP.match(line)
                if group:
                    if group.group(1) == "cell":
                        cell, pin = group.group(2), None
                    elif cell:
                        pin = group.group(2)
                        table[(cell, pin)] = {}
                    continue
                if scale is None:
                    unit = LOAD_UNIT.search(line)
                    if unit:
                        scale = float(unit.group(1)) * (1.0 if unit.group(2).lower() == "ff" else 1000.0)
                    continue
                if not (cell and pin):
                    continue
                value = PIN_CAP.match(line)
                if value:
                    table[(cell, pin)][value.group(1)] = float(value.group(2)) * scale
        if scale is None:
            raise SpefError(f"no capacitive_load_unit in {path}")

    result = {}
    for key, found in table.items():
        edges = [found[name] for name in ("rise_capacitance", "fall_capacitance") if name in found]
        if not edges and "capacitance" in found:
            edges = [found["capacitance"]]
        result[key] = min(edges) if edges else None
    return result


def load_capacitance(spef, net, table):
    """Return the input capacitance in fF of a net's cell loads. Drivers and
    ports are left out, since the kit's Liberty gives outputs no capacitance
    and the SPEF no port load."""
    total = 0.0
    for line in net.conn:
        fields = line.split()
        if fields[0] != "*I" or fields[2] == "O":
            continue
        node = spef.node_name(fields[1])
        if "*D" not in fields:
            raise SpefError(f"{spef.path}: pin {node} of net {spef.net_name(net)} names no cell (*D)")
        cell = fields[fields.index("*D") + 1]
        pin = fields[1].rpartition(":")[2]
        value = table.get((cell, pin), table.get((cell, INDEX.sub("", pin))))
        if value is None:
            raise SpefError(f"no Liberty capacitance for pin {node} ({cell} {pin}) on net {spef.net_name(net)}")
        total += value
    return total


def copy_pins(spef):
    """Return, for each net, {copy: [tile-side instance pins]} of the copies whose cells it connects"""
    result = []
    for net in spef.nets:
        copies = {}
        for pin in net.pins:
            head, colon, tail = pin.rpartition(":")
            if not colon:
                continue
            name = unescape(spef.name(head))
            match = TILE_NAME.match(name)
            if match:
                copies.setdefault(f"u_tile{match.group(1)}", []).append(f"{name[match.end():]}:{tail}")
        result.append(copies)
    return result


class TileCoupling:
    """Coupling between the tile's own nets in its sign-off extraction"""

    def __init__(self, path):
        self.spef = Spef(path)
        spef = self.spef
        self.net_index = {spef.net_name(net): position for position, net in enumerate(spef.nets)}
        self.pin_index = {}
        for pin, position in spef.pin_net.items():
            head, colon, tail = pin.rpartition(":")
            if colon:
                self.pin_index[f"{unescape(spef.name(head))}:{tail}"] = position
        self.pairs = {}
        for position, sides in split_couplings(spef):
            for _, other, value in sides:
                key = (position, other)
                self.pairs[key] = self.pairs.get(key, 0.0) + value * spef.cap_scale
        self.port_cache = {}

    def net_of(self, local, copy_net):
        position = self.net_index.get(local)
        if position is None:
            raise SpefError(f"{copy_net} has no net {local} in the tile's extraction {self.spef.path}")
        return position

    def port_nets(self, merged, pins):
        """Return the tile nets that hold a merged net's pins inside one copy"""
        key = (merged, tuple(pins))
        if key not in self.port_cache:
            found = set()
            for pin in pins:
                position = self.pin_index.get(pin)
                if position is None:
                    raise SpefError(f"{merged} reaches tile pin {pin}, which is on no net of {self.spef.path}")
                found.add(position)
            self.port_cache[key] = found
        return self.port_cache[key]

    def coupling(self, local_net, ports):
        return sum(self.pairs.get((local_net, port), 0.0) for port in ports)

    def names(self, ports):
        return ",".join(sorted(self.spef.net_name(self.spef.nets[port]) for port in ports))


def main():
    parser = argparse.ArgumentParser(description="Bound the glitch that cross-level coupling can give by charge sharing")
    parser.add_argument("--spef", type=Path, required=True, help="SPEF of the flat layout, with every coupling")
    parser.add_argument("--tile-spef", type=Path, required=True, help="the tile's sign-off SPEF, for its own coupling")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True,
                        help="fast corner Liberty files, for nom_voltage and pin capacitance")
    parser.add_argument("--macro-liberty", type=Path, nargs="*", default=[], help="SRAM Liberty files, for pin capacitance")
    parser.add_argument("--bar-pct", default="", help="largest glitch allowed, in percent of VDD")
    parser.add_argument("--bar-source", default="the command line", help="where the bar was read, for the report")
    parser.add_argument("--out", type=Path, required=True, help="table of the nets, worst first")
    parser.add_argument("--worst", type=int, default=10, help="nets to print")
    args = parser.parse_args()

    # The bar comes from the noise margin derivation, so no default is taken here
    try:
        bar = float(args.bar_pct)
    except ValueError:
        bar = None
    if bar is None or not 0 < bar < 100:
        raise SpefError(f"no glitch bar given, or not a percentage of VDD: '{args.bar_pct}' (from {args.bar_source})")
    say(f"bar {bar:g} % of VDD, from {args.bar_source}")

    vdd = supply_voltage(args.liberty)
    say(f"VDD {vdd:g} V, nom_voltage of {len(args.liberty)} fast corner Liberty files")
    pins = pin_capacitance(args.liberty + args.macro_liberty)
    say(f"input capacitance of {len(pins)} cell pins from {len(args.liberty) + len(args.macro_liberty)} Liberty files, "
        f"the lesser of rise and fall")

    tile = TileCoupling(args.tile_spef)
    say(f"read {args.tile_spef}, {len(tile.spef.nets)} tile nets, {len(tile.pairs) // 2} coupled pairs")
    spef = Spef(args.spef)
    owners = net_owners(spef)
    reached = copy_pins(spef)
    say(f"read {args.spef}, {len(spef.nets)} nets")
    say(TILE_OWN_NOTE)

    # Count each partner's coupling, less the tile's own between the same tile
    # nets. A merged net's wire inside a copy is the tile's port wire, so its
    # coupling there is the same wires at the same spacing that the tile's
    # sign-off extraction holds, and both nets switch in the tile's own timing.
    scale = spef.cap_scale
    rows = []
    whole_over = 0
    unlisted = 0.0
    for position, sides in split_couplings(spef):
        owner = owners[position]
        by_other = {}
        for _, other, value in sides:
            if owners[other] != owner:
                by_other[other] = by_other.get(other, 0.0) + value * scale
        cross = sum(by_other.values())
        if cross <= 0:
            continue
        tile_own = 0.0
        counted = {}
        for other, value in by_other.items():
            copy_net, merged = None, None
            if owner != "top" and owners[other] == "top" and owner in reached[other]:
                copy_net, merged, copy = position, other, owner
            elif owner == "top" and owners[other] != "top" and owners[other] in reached[position]:
                copy_net, merged, copy = other, position, owners[other]
            if copy_net is None:
                counted[other] = value
                continue
            copy_name = spef.net_name(spef.nets[copy_net])
            merged_name = spef.net_name(spef.nets[merged])
            local = tile.net_of(copy_name[len(copy) + 1:], copy_name)
            ports = tile.port_nets(merged_name, reached[merged][copy])
            own = min(value, tile.coupling(local, ports))
            if own == 0:
                unlisted += value
            tile_own += own
            counted[other] = value - own

        net = spef.nets[position]
        wire = (sum(value for _, value in net.grounds) + sum(value for _, _, value in sides)) * scale
        load = load_capacitance(spef, net, pins)
        total = wire + load
        excess = sum(counted.values())
        partner, partner_value = max(counted.items(), key=lambda item: (item[1], -item[0]))
        ratio = excess / total
        if cross / total * 100 > bar:
            whole_over += 1
        rows.append((ratio, spef.net_name(net), owner, spef.net_name(spef.nets[partner]), partner_value,
                     cross, tile_own, excess, wire, load))
    rows.sort(key=lambda row: (-row[0], row[1]))
    if not rows:
        raise SpefError(f"{args.spef} holds no cross-level coupling, so nothing was bounded")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.name + ".part")
    with open(partial, "w") as stream:
        stream.write(f"# Glitch bound VDD x counted / (wire + load) by checks/flat_glitch.py from {args.spef} and "
                     f"{args.tile_spef}, VDD {vdd:g} V, bar {bar:g} % of VDD from {args.bar_source}\n")
        stream.write("# cross_ff is all cross-level coupling, tile_own_ff the part that the tile's own extraction holds "
                     "between the same tile nets, counted_ff the rest; load_ff is the loads' least FF Liberty capacitance\n")
        stream.write("net\towner\tpartner\tpartner_ff\tcross_ff\ttile_own_ff\tcounted_ff\twire_ff\tload_ff\tratio\tbound_mv\n")
        for ratio, name, owner, partner, partner_value, cross, tile_own, excess, wire, load in rows:
            stream.write(f"{name}\t{owner}\t{partner}\t{partner_value:.4f}\t{cross:.4f}\t{tile_own:.4f}\t{excess:.4f}\t"
                         f"{wire:.4f}\t{load:.4f}\t{ratio:.4f}\t{ratio * vdd * 1000:.1f}\n")
    partial.replace(args.out)

    say(f"{len(rows)} nets with cross-level coupling, {sum(row[5] for row in rows):.1f} fF summed over the nets, of which "
        f"the tile's own extraction holds {sum(row[6] for row in rows):.1f} fF")
    say(f"{unlisted:.1f} fF lies between tile nets that the tile's extraction lists no coupling for and counts whole")
    say(f"{'net':<24} {'partner':<24} {'partner fF':>10} {'cross fF':>9} {'tile fF':>8} {'wire fF':>8} "
        f"{'load fF':>8} {'ratio %':>8} {'bound mV':>9}")
    for ratio, name, owner, partner, partner_value, cross, tile_own, excess, wire, load in rows[:args.worst]:
        say(f"{name:<24} {partner:<24} {partner_value:>10.3f} {cross:>9.3f} {tile_own:>8.3f} {wire:>8.3f} "
            f"{load:>8.3f} {ratio * 100:>8.2f} {ratio * vdd * 1000:>9.1f}")
    say(f"wrote {args.out}")
    say(f"for information: with the tile's own coupling counted too, {whole_over} nets would be over the bar")

    over = [row for row in rows if row[0] * 100 > bar]
    if over:
        ratio, name = over[0][:2]
        say(f"FAIL {len(over)} nets over the bar of {bar:g} % of VDD, worst {name} at {ratio * 100:.2f} % "
            f"({ratio * vdd * 1000:.1f} mV) with {over[0][3]}")
        sys.exit(1)
    say(f"PASS worst bound {rows[0][0] * 100:.2f} % of VDD on {rows[0][1]} with {rows[0][3]}, under the bar of {bar:g} %")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
