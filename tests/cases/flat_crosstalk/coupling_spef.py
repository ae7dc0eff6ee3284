"""Setup extractions with more cross-level coupling on chosen nets"""

import re

ESCAPE = re.compile(r"\\(.)")


class SpefCaseError(Exception):
    pass


def cap_scale(path):
    """Return the file's capacitance unit in fF"""
    with open(path) as stream:
        unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", stream.read(4096), re.M | re.I)
    if not unit:
        raise SpefCaseError(f"{path} gives no *C_UNIT in pF or fF")
    return float(unit.group(1)) * (1e3 if unit.group(2).upper() == "PF" else 1.0)


def read_nets(path):
    """Return each net's connections and node capacitances"""
    names = {}
    nets = {}
    net = None
    part = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefCaseError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            if net is None and part == "map" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                names[head] = fields[1]
            elif head == "*NAME_MAP":
                part = "map"
            elif head == "*D_NET":
                net = {"conn": [], "caps": []}
                nets[ESCAPE.sub(r"\1", names.get(fields[1], fields[1]))] = net
                part = None
            elif net is None:
                continue
            elif head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                net = None
                part = None
            elif part == "*CONN" and head == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                net["conn"].append((ESCAPE.sub(r"\1", names.get(instance, instance)), pin, fields[2], cell))
            elif part == "*CAP":
                if len(fields) != 3:
                    raise SpefCaseError(f"{path} holds a coupling capacitor ('{line.strip()}'), "
                                        "but its capacitors must all be grounded")
                net["caps"].append((fields[1], float(fields[2])))
    if not nets:
        raise SpefCaseError(f"{path} holds no nets")
    return nets


def write_scaled(source_path, out_path, nominal, setup, chosen, factor, note):
    """Write the setup SPEF again with the cross-level coupling of each node
    of the chosen nets (setup minus nominal) counted twice the factor instead
    of twice. Return that coupling and what was added, in file units."""
    coupling = 0.0
    added = 0.0
    names = {}
    net = None
    part = None
    scaled = []
    with open(source_path) as source, open(out_path, "w") as target:
        for line in source:
            fields = line.split()
            head = fields[0] if fields else ""
            if net is None and part == "map" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                names[head] = fields[1]
            elif head == "*NAME_MAP":
                part = "map"
                target.write(f"// {out_path}, written from {source_path}: {note}\n")
            elif head == "*D_NET":
                name = ESCAPE.sub(r"\1", names.get(fields[1], fields[1]))
                part = None
                net = None
                if name in chosen:
                    net = name
                    reference = dict(nominal[name]["caps"])
                    scaled = []
                    for node, value in setup[name]["caps"]:
                        cross = max(0.0, value - reference.get(node, value))
                        coupling += cross
                        added += 2 * (factor - 1) * cross
                        scaled.append((node, value + 2 * (factor - 1) * cross))
                    line = f"*D_NET {fields[1]} {sum(value for _, value in scaled):.6g}\n"
            elif net is not None and head == "*CAP":
                part = "*CAP"
                target.write(line)
                for number, (node, value) in enumerate(scaled, 1):
                    target.write(f"{number} {node} {value:.6g}\n")
                continue
            elif net is not None and head in ("*RES", "*END"):
                part = None
                if head == "*END":
                    net = None
            elif net is not None and part == "*CAP":
                continue
            target.write(line)
    return coupling, added
