"""DEF files as text: sections, their entries, and the wiring of a net."""

import collections
import re

ENTRY_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                  "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS",
                  "STYLES"}

# Entries of these sections have no name of their own, so they are taken by place
UNNAMED_SECTIONS = {"BLOCKAGES", "FILLS", "STYLES"}


class Section:
    def __init__(self, name, opening):
        self.name = name
        self.opening = opening
        self.entries = []
        self.closing = None

    def count(self):
        match = re.match(r"\s*\S+\s+(\d+)\s*;", self.opening)
        return int(match.group(1)) if match else None


class DefFile:
    """Plain lines and sections in file order; an entry keeps its lines as written."""

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        section = None
        entry = None
        with open(path) as handle:
            for line in handle:
                word = line.split(None, 1)[0] if line.strip() else ""
                if section is None:
                    if word in ENTRY_SECTIONS and line.rstrip().endswith(";"):
                        section = Section(word, line)
                        if word in self.sections:
                            raise ValueError(f"{path}: section {word} twice")
                        self.sections[word] = section
                        self.parts.append(section)
                    else:
                        self.parts.append(line)
                    continue
                if word == "END" and line.split()[1:2] == [section.name]:
                    section.closing = line
                    section = None
                    entry = None
                elif word == "-":
                    entry = [line]
                    section.entries.append(entry)
                elif entry is None:
                    raise ValueError(f"{path}: line outside an entry in {section.name}: {line.strip()}")
                else:
                    entry.append(line)
        if section is not None:
            raise ValueError(f"{path}: section {section.name} has no END")
        for part in self.sections.values():
            if part.count() is not None and part.count() != len(part.entries):
                raise ValueError(f"{path}: {part.name} says {part.count()} entries, has {len(part.entries)}")

    def header(self):
        return [part for part in self.parts if isinstance(part, str)]

    def entry_map(self, name):
        """Entries of a section by their name (the word after the dash)."""
        result = collections.OrderedDict()
        section = self.sections.get(name)
        if section is None:
            return result
        for index, entry in enumerate(section.entries):
            key = entry[0].split()[1]
            if name in UNNAMED_SECTIONS:
                key = f"{key} #{index + 1}"
            if key in result:
                raise ValueError(f"{self.path}: {name} entry {key} twice")
            result[key] = "".join(entry)
        return result

    def write(self, path):
        with open(path, "w") as handle:
            for part in self.parts:
                if isinstance(part, str):
                    handle.write(part)
                    continue
                handle.write(part.opening)
                for entry in part.entries:
                    handle.writelines(entry)
                handle.write(part.closing)


def net_parts(text):
    """Connections, properties and wiring statements of a NETS entry."""
    body = text.strip().rstrip(";")
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    head = body[:match.start()] if match else body
    wiring = body[match.start():] if match else ""
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
    properties = " ".join(("+" + head.split("+", 1)[1]).split()) if "+" in head else ""
    return connections, properties, wiring


def wiring_items(wiring):
    """Wiring as a multiset of segments, vias and patches, each with its layer.

    Points given with '*' take the coordinate of the point before, so the same
    metal written in another order or path compares equal."""
    items = collections.Counter()
    statements = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", wiring)
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        rule = ""
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            rule = tokens[position + 1]
            position += 2
        if position < len(tokens) and tokens[position] == "STYLE":
            rule += " style" + tokens[position + 1]
            position += 2
        last = None
        last_kind = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                point = (x, y, extension)
                if last is not None and last_kind == "point":
                    ends = sorted([last, point])
                    items[("segment", layer, rule, ends[0], ends[1])] += 1
                last = point
                last_kind = "point"
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                items[("rect", layer, last, tuple(tokens[position + 2:close]))] += 1
                last_kind = "rect"
                position = close + 1
            elif token == "VIRTUAL":
                last_kind = "virtual"
                position += 1
            elif token == "MASK":
                layer = f"{tokens[0]} mask{tokens[position + 1]}"
                position += 2
            else:
                via = token
                position += 1
                if position < len(tokens) and tokens[position] in {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}:
                    via += " " + tokens[position]
                    position += 1
                items[("via", via, layer, last)] += 1
                last_kind = "point"
                # points after a via lie on its far layer, which the LEF would tell
                layer = "beyond " + token
    return items


def wiring_lengths(items):
    """Wire length by layer, in database units, from the segments' points."""
    lengths = collections.Counter()
    for item, count in items.items():
        if item[0] == "segment":
            (x0, y0, _), (x1, y1, _) = item[3], item[4]
            lengths[item[1].split()[0]] += count * (abs(x1 - x0) + abs(y1 - y0))
    return lengths


def item_layers(item):
    """Layer of a wire or patch, or the name of a via."""
    if item[0] == "via":
        return {item[1].split()[0]}
    return {item[1].split()[0]}
