#!/usr/bin/env python3
"""Net capacitance as written in SPEF files"""

import argparse
import mmap
import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    print(f"spef_net_caps: FAIL {message}")
    sys.exit(1)


def spellings(name):
    # The writer may escape the hierarchy divider of a flat name, or not
    return [name.encode(), name.replace("/", "\\/").encode()]


def map_key(data, spelling):
    # Return the name map's key of a name, if the file has a map entry for it
    tail = b" " + spelling + b"\n"
    found = data.find(tail)
    while found >= 0:
        start = data.rfind(b"\n", 0, found) + 1
        if re.fullmatch(rb"\*\d+", data[start:found]):
            return data[start:found]
        found = data.find(tail, found + 1)
    return None


def net_capacitance(data, name, scale):
    candidates = [key for key in (map_key(data, spelling) for spelling in spellings(name)) if key]
    candidates += spellings(name)
    for candidate in candidates:
        start = data.find(b"\n*D_NET " + candidate + b" ")
        if start >= 0:
            break
    else:
        return None
    start += 1
    stop = data.find(b"\n*END", start)
    if stop < 0:
        fail(f"the section of net {name} has no *END")
    lines = data[start:stop].decode(errors="replace").splitlines()
    header = float(lines[0].split()[2]) * scale
    if "*CAP" not in lines:
        fail(f"the section of net {name} has no *CAP")

    # Sum the capacitors, grounded or coupling
    total = 0.0
    for line in lines[lines.index("*CAP") + 1:]:
        if line.startswith("*"):
            break
        fields = line.split()
        if len(fields) in (3, 4):
            total += float(fields[-1]) * scale
    return header, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", action="append", required=True, help="net name, as the timer gives it")
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()

    for path in args.spef:
        try:
            with open(path, "rb") as handle:
                data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        unit = re.search(rb"^\*C_UNIT\s+(\S+)\s+(\S+)", data[:4096], re.M)
        if not unit or unit.group(2).decode().upper() not in UNITS:
            fail(f"{path} has no *C_UNIT in fF, pF or nF")
        scale = float(unit.group(1)) * UNITS[unit.group(2).decode().upper()]

        # Print each net's header total and the sum of its capacitors, in fF
        for name in args.net:
            found = net_capacitance(data, name, scale)
            if found is None:
                fail(f"{path} has no net {name}")
            print(f"{path} {name} {found[0]:.6f} {found[1]:.6f}")


if __name__ == "__main__":
    main()
