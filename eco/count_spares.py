#!/usr/bin/env python3
"""Counts the spare cells that a metal-only ECO used, per change, from the base's and the respin's netlists."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_r\d+c\d+_")
# Pins that only carry the scan chain or the clock: a spare flop's QN into
# the next flop's SI is the chain, not a change's logic.
SCAN_PINS = {"SI", "SE", "CLK"}
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
LIMIT = 30
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\\]*?)\s*\)")


class NetlistError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and output ports, from a flat Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    body = modules[0]
    header, _, statements = body.partition(";")
    outputs = set()
    aliases = defaultdict(set)
    instances = {}
    for statement in statements.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "output":
            for name in re.sub(r"\[[^\]]*\]", "", statement[len(keyword):]).split(","):
                outputs.add(unescape(name))
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", statement)
            if not match:
                raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
            aliases[unescape(match.group(2))].add(unescape(match.group(1)))
            continue
        if keyword in ("input", "inout", "wire", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        rest = connections
        for connection in CONNECTION.finditer(connections):
            pin, net = connection.groups()
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            else:
                pins[pin] = unescape(net) if net.strip() else None
            rest = rest.replace(connection.group(0), "", 1)
        if rest.strip(" \n,"):
            raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances, outputs, aliases


def is_output(pin):
    return pin in OUTPUT_PINS


def used_spares(base, patched):
    """Spares whose connections differ from the base, each with its cell."""
    used = {}
    for name, (cell, pins) in base.items():
        if not SPARE.match(name):
            continue
        if name not in patched:
            raise NetlistError(f"spare {name} is missing from the respin")
        new_cell, new_pins = patched[name]
        if new_cell != cell:
            raise NetlistError(f"spare {name} changed from {cell} to {new_cell}")
        if new_pins != pins:
            used[name] = cell
    for name in patched:
        if SPARE.match(name) and name not in base:
            raise NetlistError(f"spare {name} is not in the base")
    return used


def endpoints(name, instances, ports, used, loads):
    """Cells and ports that a used spare reaches through other used spares."""
    reached = set()
    seen = {name}
    queue = [name]
    while queue:
        current = queue.pop()
        for pin, net in instances[current][1].items():
            if net is None or not is_output(pin):
                continue
            reached.update(ports.get(net, ()))
            for load, load_pin in loads.get(net, ()):
                if load_pin in SCAN_PINS:
                    continue
                if load in used:
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                else:
                    reached.add(load)
    return reached


def count(base_path, patched_path, changes, limit=LIMIT):
    base, _, _ = read_netlist(base_path)
    patched, outputs, aliases = read_netlist(patched_path)
    used = used_spares(base, patched)

    # Output ports by the net that reaches them, directly or by an assign
    ports = defaultdict(set)
    for port in outputs:
        ports[port].add(port)
    for net, names in aliases.items():
        ports[net].update(name for name in names if name in outputs)

    loads = defaultdict(list)
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if net is not None and not is_output(pin):
                loads[net].append((name, pin))

    gates = defaultdict(list)
    flops = defaultdict(list)
    unattributed = []
    for name, cell in sorted(used.items()):
        reached = endpoints(name, patched, ports, used, loads)
        owners = [change for change, patterns in changes
                  if any(fnmatch.fnmatchcase(point, pattern) for point in reached for pattern in patterns)]
        if not owners:
            unattributed.append(name)
        for owner in owners:
            (flops if cell.startswith(("SDF", "DFF")) else gates)[owner].append(name)
    return gates, flops, unattributed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's final netlist")
    parser.add_argument("patched", help="the respin's final netlist")
    parser.add_argument("--change", nargs="+", action="append", required=True, metavar=("NAME", "PATTERN"),
                        help="a change and the cells or ports (glob) that its logic drives")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most spare gates a change may use")
    arguments = parser.parse_args()

    changes = []
    for entry in arguments.change:
        if len(entry) < 2:
            parser.error(f"--change {entry[0]} needs at least one pattern")
        changes.append((entry[0], entry[1:]))

    try:
        gates, flops, unattributed = count(arguments.base, arguments.patched, changes, arguments.limit)
    except (NetlistError, OSError) as error:
        print(f"count_spares: {error}", file=sys.stderr)
        return 2

    status = 0
    for change, _ in changes:
        number = len(gates[change])
        verdict = "over the limit" if number > arguments.limit else "within the limit"
        print(f"{change}: {number} spare gates, {len(flops[change])} spare flops ({verdict} of {arguments.limit})")
        for name in gates[change] + flops[change]:
            print(f"  {name}")
        if number > arguments.limit:
            status = 1
    if unattributed:
        print(f"count_spares: used spares that drive no change: {' '.join(unattributed)}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
