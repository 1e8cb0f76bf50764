# ============================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================
"""Instances, pin connections and ports of a flat netlist written by the layout tools."""

import re

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.loads = {}          # net -> [(instance, pin)]
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}        # left net of an assign -> right net
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "module")):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                for name in names.split(","):
                    name = net_name(name)
                    bits = [name] if high is None else [
                        f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    target = self.inputs if direction == "input" else self.outputs
                    target.update(bits)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, connections = instance.groups()
                name = net_name(name)
                self.cells[name] = master
                pins = {}
                for pin, net in CONNECTION.findall(connections):
                    net = net_name(net)
                    if net:
                        pins[pin] = net
                        self.loads.setdefault(net, []).append((name, pin))
                self.pins[name] = pins

    def drivers_of_alias(self):
        """Nets that an assign copies, as {source: [copies]}."""
        copies = {}
        for left, right in self.aliases.items():
            copies.setdefault(right, []).append(left)
        return copies


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    """(instance, master) of every instance in a DEF or a Verilog netlist."""
    if path.endswith(".def"):
        components = []
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    inside = False
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        components.append((match.group(1), match.group(2)))
        return components
    netlist = Netlist(path)
    return [(instance, master) for instance, master in netlist.cells.items()]


def read_lef_sizes(paths):
    """{master: area in um2} from the SIZE statements of LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes
