"""SPEF reading for the clock scripts: name map, units and the sections of chosen nets."""
import re

ESCAPE = re.compile(r"\\(.)")
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
UNIT_LINES = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


class Spef:
    """One pass over a SPEF file. The sections of the nets in `wanted` (plain names) are kept as lines; every other
    line is checked for its shape only. `other` is called with (net, fields) for every coupling line of another
    net."""

    def __init__(self, path, wanted=(), other=None):
        self.path = path
        self.names = {}
        self.indices = {}
        self.sections = {}
        self.tokens = {}
        self.cap_factor = None
        self.units = {}
        self.nets = 0
        wanted = set(wanted)
        try:
            handle = open(path)
        except OSError as error:
            raise SpefError(str(error))
        with handle:
            self._read(handle, wanted, other)
        for keyword in UNIT_LINES:
            if keyword not in self.units:
                raise SpefError(f"{path}: no {keyword} line")
        if self.nets == 0:
            raise SpefError(f"{path}: no *D_NET section")

    def fail(self, number, message):
        raise SpefError(f"{self.path}:{number}: {message}")

    def _read(self, handle, wanted, other):
        part = "header"
        kept = None
        net = None
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            # header and name map
            if part == "header" and keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET"):
                part = "names"
            if part == "header":
                if keyword == "*NAME_MAP":
                    part = "names"
                    continue
                if keyword in UNIT_LINES:
                    self.units[keyword] = " ".join(fields[1:])
                    if keyword == "*C_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                            self.fail(number, f"capacitance unit not read: {line.strip()}")
                        self.cap_factor = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif not keyword.startswith("*"):
                    self.fail(number, f"header line not read: {line.strip()}")
                continue
            if part == "names":
                if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    part = "ports"
                    continue
                if keyword != "*D_NET":
                    if len(fields) != 2 or not keyword.startswith("*"):
                        self.fail(number, f"name map line not read: {line.strip()}")
                    self.names[keyword] = fields[1]
                    self.indices[plain(fields[1])] = keyword
                    continue
                part = "nets"
            if part == "ports":
                if keyword != "*D_NET":
                    if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                        self.fail(number, f"port line not read: {line.strip()}")
                    continue
                part = "nets"

            # net sections
            if keyword == "*D_NET":
                if net is not None:
                    self.fail(number, f"*D_NET inside the section of {net}")
                if len(fields) != 3:
                    self.fail(number, f"*D_NET line not read: {line.strip()}")
                net = plain(self.names.get(fields[1], fields[1]))
                self.nets += 1
                kept = [line] if net in wanted else None
                subsection = None
                continue
            if net is None:
                self.fail(number, f"line outside a net section: {line.strip()}")
            if kept is not None:
                kept.append(line)
            if keyword == "*END":
                if kept is not None:
                    if net in self.sections:
                        self.fail(number, f"net {net} given twice")
                    self.sections[net] = kept
                    self.tokens[net] = kept[0].split()[1]
                net = None
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                subsection = keyword
                continue
            if subsection == "*CONN":
                if keyword not in ("*I", "*P", "*N"):
                    self.fail(number, f"connection not read: {line.strip()}")
            elif subsection == "*CAP":
                if len(fields) == 4:
                    if other is not None and kept is None:
                        other(net, fields)
                elif len(fields) != 3:
                    self.fail(number, f"capacitance not read: {line.strip()}")
            elif subsection == "*RES":
                if len(fields) != 4:
                    self.fail(number, f"resistance not read: {line.strip()}")
            else:
                self.fail(number, f"line before *CONN: {line.strip()}")
        if net is not None:
            raise SpefError(f"{self.path}: the section of {net} has no *END")

    def capacitance(self, net):
        """Total, ground and coupling capacitance of one kept net in fF, checked against the *D_NET total."""
        lines = self.sections[net]
        total = float(lines[0].split()[2]) * self.cap_factor
        ground = coupling = 0.0
        inside = False
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                inside = fields[0] == "*CAP"
                continue
            if inside:
                value = float(fields[-1]) * self.cap_factor
                if len(fields) == 4:
                    coupling += value
                else:
                    ground += value
        if abs(ground + coupling - total) > 1e-3 + 1e-4 * total:
            raise SpefError(f"{self.path}: {net}: ground {ground:.4f} fF and coupling {coupling:.4f} fF do not add "
                            f"up to the *D_NET total {total:.4f} fF")
        return total, ground, coupling

    def nodes(self, net):
        """Node names of one kept net: its own internal nodes and the pins and ports that it connects."""
        found = set()
        index = self.tokens[net]
        inside = None
        for line in self.sections[net][1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                inside = fields[0]
                continue
            if inside == "*CONN":
                found.add(fields[1])
            elif inside in ("*CAP", "*RES"):
                for node in fields[1:-1]:
                    if node.split(":")[0] == index:
                        found.add(node)
        return found
