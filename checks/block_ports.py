# Ports of a block's netlist, and a wrapper that holds one instance of it

import re

from layout_files import ReadError

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def read_ports(path, module):
    """Return (direction, name, msb, lsb) of every port of the module, supplies left out."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ReadError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, msb, lsb, names in DECLARATION.findall(text[start.end():end]):
        for name in names.split(","):
            name = name.strip()
            if name in ("VDD", "VSS"):
                continue
            ports.append((direction, name, int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        raise ReadError(f"module {module} in {path} has no ports")
    return ports


def bits(ports):
    """Every port bit as (direction, name), buses as NAME[N]."""
    found = []
    for direction, name, msb, lsb in ports:
        if msb is None:
            found.append((direction, name))
        else:
            step = 1 if lsb >= msb else -1
            found.extend((direction, f"{name}[{index}]") for index in range(msb, lsb + step, step))
    return found


def write_wrapper(ports, block, top, path):
    lines = [f"module {top} ({', '.join(name for _, name, _, _ in ports)});"]
    for direction, name, msb, lsb in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
    lines.append(f"  {block} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
