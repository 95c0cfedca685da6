# ==============================================================================
# spef.py : net totals and pins of a SPEF file
# ==============================================================================

import re

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Returns, for each net, its total capacitance in pF, the sum of its
    resistors in ohms and the set of its pins."""
    names = {}
    nets = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                cap_unit = float(fields[1]) * UNITS[fields[2]]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                res_unit = float(fields[1]) * UNITS[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = {"c": float(fields[2]) * cap_unit, "r": 0.0, "pins": set(), "cells": []}
                nets[names.get(fields[1], fields[1])] = net
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map":
                if re.match(r"\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                elif line.strip():
                    section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                fields = line.split()
                token = fields[1]
                if line.startswith("*I"):
                    instance, pin = token.rsplit(":", 1)
                    token = names.get(instance, instance) + ":" + pin
                    if fields[2] == "I" and "*D" in fields:
                        net["cells"].append((fields[fields.index("*D") + 1], pin))
                else:
                    token = names.get(token, token)
                net["pins"].add(token)
            elif section == "res" and line.strip():
                net["r"] += float(line.split()[3]) * res_unit
    if not nets:
        raise ValueError(f"{path}: no nets read")
    return nets


def read_pin_caps(paths):
    """Returns the capacitance of each input pin of the Liberty files, by
    cell and pin, in pF. A bus's own value stands for its bits under the
    bus's name."""
    caps = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
                         r'|\bbus\s*\(\s*"?(\w+)"?\s*\)'
                         r'|\bpin\s*\(\s*"?([\w\[\]$!:]+)"?\s*\)'
                         r'|^\s*capacitance\s*:\s*([\d.eE+-]+)', re.M)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            text = liberty.read()
        for match in pattern.finditer(text):
            if match.group(1):
                cell = match.group(1)
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3):
                pin = match.group(3)
            elif cell and pin:
                caps.setdefault((cell, pin), float(match.group(4)))
    if not caps:
        raise ValueError("no pin capacitance read from the Liberty files")
    return caps


def pin_cap(caps, cell, pin):
    """Capacitance of a pin, from its bus where the bit has none, or None."""
    if (cell, pin) in caps:
        return caps[(cell, pin)]
    return caps.get((cell, pin.split("[")[0]))


def read_name_map(spef, out=None):
    """Reads an open SPEF file up to its first net, copying the lines to out
    where given. Returns the name map, the capacitance unit in pF and the
    first line of the first net."""
    names = {}
    cap_unit = 1.0
    for line in spef:
        if line.startswith("*D_NET"):
            return names, cap_unit, line
        if out is not None:
            out.write(line)
        if line.startswith("*C_UNIT"):
            fields = line.split()
            cap_unit = float(fields[1]) * UNITS[fields[2]]
        elif re.match(r"\*\d+\s", line):
            key, value = line.split(None, 1)
            names[key] = value.strip()
    return names, cap_unit, ""


def read_totals(path):
    """Returns the total capacitance of each net in pF, from the *D_NET lines
    alone."""
    with open(path) as spef:
        names, cap_unit, line = read_name_map(spef)
        text = line + spef.read()
    totals = {names.get(name, name): float(value) * cap_unit
              for name, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M)}
    if not totals:
        raise ValueError(f"{path}: no nets read")
    return totals


def scale_nets(source, target, factors):
    """Copies a SPEF file with the capacitances of each net multiplied by its
    factor, by net name. Resistances, and nets without a factor, are kept."""
    with open(source) as spef, open(target, "w") as out:
        names, _, line = read_name_map(spef, out)
        factor = None
        in_caps = False
        while line:
            if line.startswith("*D_NET"):
                fields = line.split()
                factor = factors.get(names.get(fields[1], fields[1]))
                in_caps = False
                if factor is not None:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*"):
                in_caps = line.startswith("*CAP")
            elif in_caps and factor is not None and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
            line = spef.readline()
