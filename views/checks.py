"""Judging and the layout readers that the view checks share."""

import re
from collections import Counter

# Verilog tokens: escaped names, names, sized constants, punctuation
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


class Checks:
    """One PASS or FAIL line an item, and the closing line."""

    def __init__(self, name):
        self.name = name
        self.failures = 0

    def judge(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1

    def finish(self):
        print(f"{self.name}: {'failed (' + str(self.failures) + ')' if self.failures else 'passed'}")
        return 1 if self.failures else 0


def read_components(path):
    """Masters of the components of a DEF, counted."""
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"component not understood: {statement.strip()[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise CheckError(f"COMPONENTS declares {section.group(1)} cells, {sum(masters.values())} read")
    return masters


def plain(name):
    """A name without its Verilog or SPEF escapes."""
    return name[1:] if name.startswith("\\") else name.replace("\\", "")


class Netlist:
    """A flat gate-level module: ports, instances and their connections."""

    def __init__(self, path):
        with open(path, encoding="ascii", errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.parse(path)

    def take(self):
        if self.position >= len(self.tokens):
            raise CheckError("the netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CheckError(f"netlist: '{token}' expected, '{found}' found")

    def bits(self, name):
        """Bit names of a declared name."""
        width = self.ranges.get(name)
        if width is None:
            return [plain(name)]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{plain(name)}[{bit}]" for bit in range(high, low - step, -step)]

    def expression(self):
        """Nets of a connection: a name, a bit, a constant or a concatenation."""
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    raise CheckError(f"netlist: ',' or '}}' expected in a concatenation, '{token}' found")
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return [token]
        if self.tokens[self.position] == "[":
            self.take()
            bit = self.take()
            self.expect("]")
            return [f"{plain(token)}[{bit}]"]
        return self.bits(token)

    def parse(self, path):
        self.ranges = {}
        if self.take() != "module":
            raise CheckError(f"{path} does not open with a module")
        self.name = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.tokens[self.position] == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    width = (high, low)
                while True:
                    name = self.take()
                    if width:
                        self.ranges[name] = width
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"netlist: declaration of {name} not understood")
                continue
            if token == "assign":
                raise CheckError("netlist: assign statements are not expected")
            master = token
            name = plain(self.take())
            self.expect("(")
            connections = {}
            while self.tokens[self.position] != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                connections[pin] = self.expression()
                self.expect(")")
                if self.tokens[self.position] == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            if name in self.instances:
                raise CheckError(f"netlist: instance {name} is declared twice")
            self.instances[name] = (master, connections)
        del self.tokens

    def masters(self):
        return Counter(master for master, _ in self.instances.values())
