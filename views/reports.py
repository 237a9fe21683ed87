"""Flat timing reports of the view checks."""

import re

from checks import CheckError

CLOCK_PORT = "clk"
SECTION = re.compile(r"^== (\w+)(?: (.*))?$")
COLUMNS = ("Cap", "Slew", "Delay", "Time")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$")
POINT = re.compile(r"^\s*([v^])?\s*(.*?)\s*$")
DERATE = re.compile(r"^set_timing_derate -(early|late) ([\d.]+) -cell_delay\s*$", re.M)
WORD = re.compile(r"\S+")
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)


def number(text, what):
    try:
        return float(text)
    except ValueError as error:
        raise CheckError(f"{what} is not a number: '{text}'") from error


def read_sections(path):
    """The report's sections by name, each a list of (argument, lines)."""
    sections = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle.read().splitlines():
            match = SECTION.match(line)
            if match:
                current = []
                sections.setdefault(match.group(1), []).append((match.group(2), current))
            elif current is None:
                raise CheckError(f"{path}: text before the first section: {line[:60]}")
            else:
                current.append(line)
    if "end" not in sections:
        raise CheckError(f"{path} stops before its end, so the session did not finish")
    return sections


def split_columns(line, edges):
    """Figures of a path line by the right edges of its columns, and where the
    rest of the line starts. A figure wider than its column (a time past 10 ns)
    runs on to the right and moves every later column along with it."""
    fields = []
    shift = 0
    position = 0
    for edge in edges:
        end = edge + shift
        word = WORD.search(line, position)
        if word is None or word.start() >= end:
            fields.append("")
            position = end
            continue
        fields.append(word.group(0))
        shift += max(0, word.end() - end)
        position = max(end, word.end())
    return fields, position


def parse_path(lines, direction):
    """Figures of one path report, or None where it found no path."""
    text = "\n".join(lines)
    if "No paths found" in text:
        return None
    header = next((index for index, line in enumerate(lines) if line.split()[-1:] == ["Description"]), None)
    if header is None or not lines[header + 1].startswith("---"):
        raise CheckError("path report without its table header")
    edges = []
    for name in COLUMNS:
        position = lines[header].find(name)
        if position < 0:
            raise CheckError(f"path report without the {name} column")
        edges.append(position + len(name))
    point_name = re.search(rf"^{'Startpoint' if direction == 'in' else 'Endpoint'}: (\S+)", text, re.M)
    if point_name is None:
        raise CheckError("path report without its start or end point")
    port = point_name.group(1)

    points = []
    for line in lines[header + 2:]:
        if line.startswith("---"):
            break
        if not line.strip():
            continue
        fields, start = split_columns(line, edges)
        match = POINT.match(line[start:])
        cap, slew, delay, time = (number(field, "a path figure") if field else None for field in fields)
        points.append({"cap": cap, "slew": slew, "delay": delay, "time": time,
                       "edge": match.group(1), "description": match.group(2)})

    def find(description):
        found = [point for point in points if point["description"] == description]
        if not found:
            raise CheckError(f"path report has no line '{description}'")
        return found

    clock_edges = [point for point in points if re.match(r"^clock \S+ \((rise|fall) edge\)$", point["description"])]
    if len(clock_edges) != 2:
        raise CheckError(f"path report has {len(clock_edges)} clock edges, not two")
    port_point = find(f"{port} ({direction})")[0]
    port_index = points.index(port_point)
    loads = [point["cap"] for point in points[:port_index] if point["cap"] is not None]
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if slack is None:
        raise CheckError("path report without its slack")
    uncertainty = [point for point in points if point["description"] == "clock uncertainty"]
    return {
        "port": port,
        "port_arrival": port_point["time"],
        "port_slew": port_point["slew"] or 0.0,
        "load": loads[-1] if direction == "out" and loads else None,
        "clock_slew": find(f"{CLOCK_PORT} (in)")[0]["slew"] or 0.0,
        "clock_loads": [point["cap"] for point in find(f"{CLOCK_PORT} (in)") if point["cap"] is not None],
        "launch_edge": clock_edges[0]["time"],
        "edge": clock_edges[1]["time"],
        "uncertainty": uncertainty[0]["delay"] if uncertainty else 0.0,
        "slack": float(slack.group(1)),
        "cells": re.findall(r"\((\w+)\)$", "\n".join(point["description"] for point in points), re.M),
    }


def read_flat_report(path):
    sections = read_sections(path)
    report = {"messages": {}, "ports": {}, "groups": {}, "latency": None, "clock_load": None}
    for name in ("spef", "sdc"):
        for _, lines in sections.get(name, []):
            report["messages"][name] = [line for line in lines if line.strip()]
    slack = {}
    for _, lines in sections.get("slack", []):
        for line in lines:
            words = line.split()
            if len(words) != 2 or words[0] not in ("setup", "hold"):
                raise CheckError(f"{path}: slack line not understood: {line}")
            slack[words[0]] = number(words[1], f"{words[0]} slack")
    report["slack"] = slack
    for _, lines in sections.get("ports", []):
        for line in lines:
            words = line.split()
            if len(words) != 3 or words[1] not in ("input", "output"):
                raise CheckError(f"{path}: port line not understood: {line}")
            report["ports"][words[0]] = (words[1], words[2])
    for argument, lines in sections.get("group", []):
        words = (argument or "").split()
        if len(words) != 3 or words[1] not in ("in", "out") or words[2] not in ("max", "min"):
            raise CheckError(f"{path}: group heading not understood: {argument}")
        try:
            path_figures = parse_path(lines, words[1])
        except CheckError as error:
            raise CheckError(f"{path}, group {argument}: {error}") from error
        report["groups"][tuple(words)] = path_figures
        if path_figures is not None and path_figures["clock_loads"]:
            load = min(path_figures["clock_loads"])
            report["clock_load"] = load if report["clock_load"] is None else min(load, report["clock_load"])
    for _, lines in sections.get("latency", []):
        found = [LATENCY.match(line) for line in lines if LATENCY.match(line)]
        if found:
            report["latency"] = (float(found[0].group(1)), float(found[0].group(2)))
    return report


def read_sdc_text(path):
    """Text of an SDC and of the files that it sources beside it."""
    texts = []
    pending = [path]
    while pending:
        name = pending.pop()
        with open(name, encoding="utf-8") as handle:
            text = handle.read()
        texts.append(text)
        folder = name.rsplit("/", 1)[0] if "/" in name else "."
        pending.extend(f"{folder}/{sourced}" for sourced in SOURCED.findall(text))
        if len(texts) > 20:
            raise CheckError(f"{path} sources files in a loop")
    return "\n".join(texts)


def derates(text):
    """Early and late cell derates that an SDC sets for every cell."""
    found = {}
    for side, value in DERATE.findall(text):
        found.setdefault(side, float(value))
    if set(found) != {"early", "late"}:
        raise CheckError("the constraints set no early and late cell derate")
    return found["early"], found["late"]
