# SPEF reader

import re

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
NAME_SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS"}
CAP_SCALE_FF = {"FF": 1.0, "PF": 1e3}
RES_SCALE_OHM = {"OHM": 1.0, "KOHM": 1e3}
TILE_NAME = re.compile(r"u_tile(\d+)/")
ESCAPE = re.compile(r"\\(.)")


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("token", "total", "conn", "pins", "ports", "grounds", "couplings", "resistors", "line")

    def __init__(self, token, total, line):
        self.token = token
        self.total = total
        self.line = line
        self.conn = []
        self.pins = []
        self.ports = []
        self.grounds = []
        self.couplings = []
        self.resistors = []

    def resistance(self):
        return sum(value for _, _, value in self.resistors)


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def owner_of(name):
    """Return u_tileN for a tile copy's net and top for every other net"""
    match = TILE_NAME.match(unescape(name))
    return f"u_tile{match.group(1)}" if match else "top"


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: '{text}' is no number") from None


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = []
        self.name_map = {}
        self.nets = []
        self.cap_scale = None
        self.res_scale = None
        self.read()
        self.index()

    def read(self):
        path = self.path
        section = "header"
        net = None
        part = None
        try:
            stream = open(path)
        except OSError as error:
            raise SpefError(f"cannot read {path}: {error.strerror}") from None
        with stream:
            for line_number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]

                # Inside one net
                if net is not None:
                    if key == "*END":
                        if len(fields) != 1:
                            raise SpefError(f"{path}:{line_number}: unparsed line in net {unescape(self.name(net.token))}: {line.strip()}")
                        net = None
                        continue
                    if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                        part = key
                        continue
                    if part == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                        net.conn.append(line.rstrip("\n"))
                        net.pins.append(fields[1])
                        if key == "*P":
                            net.ports.append(fields[1])
                        continue
                    if part == "*CAP" and len(fields) == 3:
                        net.grounds.append((fields[1], number(fields[2], path, line_number)))
                        continue
                    if part == "*CAP" and len(fields) == 4:
                        net.couplings.append((fields[1], fields[2], number(fields[3], path, line_number)))
                        continue
                    if part == "*RES" and len(fields) == 4:
                        net.resistors.append((fields[1], fields[2], number(fields[3], path, line_number)))
                        continue
                    raise SpefError(f"{path}:{line_number}: unparsed line in {part or '*D_NET'} of net "
                                    f"{unescape(self.name(net.token))}: {line.strip()}")

                # Between nets
                if key == "*D_NET":
                    if len(fields) != 3:
                        raise SpefError(f"{path}:{line_number}: unparsed *D_NET line: {line.strip()}")
                    net = Net(fields[1], number(fields[2], path, line_number), line_number)
                    self.nets.append(net)
                    section = "nets"
                    part = None
                    continue
                if section == "nets":
                    raise SpefError(f"{path}:{line_number}: unparsed line between nets: {line.strip()}")
                if key in NAME_SECTIONS and len(fields) == 1:
                    section = key
                    self.sections.append([key])
                    continue
                if section == "header":
                    if key not in HEADER_KEYS:
                        raise SpefError(f"{path}:{line_number}: unparsed header line: {line.strip()}")
                    self.header.append(line.rstrip("\n"))
                    if key == "*C_UNIT" and len(fields) == 3 and fields[2].upper() in CAP_SCALE_FF:
                        self.cap_scale = number(fields[1], path, line_number) * CAP_SCALE_FF[fields[2].upper()]
                    if key == "*R_UNIT" and len(fields) == 3 and fields[2].upper() in RES_SCALE_OHM:
                        self.res_scale = number(fields[1], path, line_number) * RES_SCALE_OHM[fields[2].upper()]
                    continue
                if section == "*NAME_MAP":
                    if len(fields) != 2 or not key.startswith("*"):
                        raise SpefError(f"{path}:{line_number}: unparsed line in *NAME_MAP: {line.strip()}")
                    self.name_map[key] = fields[1]
                elif section == "*PORTS" and (len(fields) < 2 or fields[1] not in ("I", "O", "B")):
                    raise SpefError(f"{path}:{line_number}: unparsed line in *PORTS: {line.strip()}")
                self.sections[-1].append(line.rstrip("\n"))

        if net is not None:
            raise SpefError(f"{path}: ends inside net {unescape(self.name(net.token))} of line {net.line}, so the file is cut short")
        if not self.nets:
            raise SpefError(f"{path}: holds no *D_NET")
        if self.cap_scale is None or self.res_scale is None:
            raise SpefError(f"{path}: no *C_UNIT or *R_UNIT that can be read")

    def index(self):
        self.net_by_token = {}
        self.pin_net = {}
        for position, net in enumerate(self.nets):
            if net.token in self.net_by_token:
                raise SpefError(f"{self.path}:{net.line}: net {net.token} given twice")
            self.net_by_token[net.token] = position
            for pin in net.pins:
                if self.pin_net.setdefault(pin, position) != position:
                    raise SpefError(f"{self.path}:{net.line}: {pin} is on two nets")

    def name(self, token):
        return self.name_map.get(token, token)

    def net_name(self, net):
        return unescape(self.name(net.token))

    def node_net(self, node):
        """Return the index of the net that holds a node, or None"""
        position = self.pin_net.get(node)
        if position is not None:
            return position
        head, colon, _ = node.rpartition(":")
        if colon:
            return self.net_by_token.get(head)
        return None

    def node_name(self, node):
        head, colon, tail = node.rpartition(":")
        if colon:
            return unescape(self.name(head)) + ":" + tail
        return unescape(self.name(node))

    def touches_instance(self, net, pattern):
        """Tell whether a net's connections reach an instance whose name matches"""
        for pin in net.pins:
            head, colon, _ = pin.rpartition(":")
            if colon and pattern.match(unescape(self.name(head))):
                return True
        return False


def split_couplings(spef):
    """Yield each net's index and its couplings as (own node, other net's index, value)"""
    for position, net in enumerate(spef.nets):
        sides = []
        for first, second, value in net.couplings:
            first_net = spef.node_net(first)
            second_net = spef.node_net(second)
            if first_net is None or second_net is None:
                unknown = first if first_net is None else second
                raise SpefError(f"{spef.path}: net {spef.net_name(net)} couples to {spef.node_name(unknown)}, "
                                f"which is on no net of the file")
            if first_net == position and second_net != position:
                sides.append((first, second_net, value))
            elif second_net == position and first_net != position:
                sides.append((second, first_net, value))
            else:
                raise SpefError(f"{spef.path}: net {spef.net_name(net)} lists a coupling of "
                                f"{spef.node_name(first)} and {spef.node_name(second)}, not one of its own node with another net")
        yield position, sides


def net_owners(spef):
    return [owner_of(spef.name(net.token)) for net in spef.nets]
