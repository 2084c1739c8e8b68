#!/usr/bin/env python3
"""Write the engine's south-edge pin order from the hub interface table."""

import argparse
import ast
import re
import sys


class TableError(Exception):
    pass


def section(text, title):
    lines = text.splitlines()
    for number, line in enumerate(lines[:-1]):
        underline = lines[number + 1]
        if line.strip() == title and re.fullmatch(r"-{3,}", underline.strip()):
            body = []
            for rest_number in range(number + 2, len(lines)):
                rest = lines[rest_number]
                following = lines[rest_number + 1] if rest_number + 1 < len(lines) else ""
                if rest.strip() and re.fullmatch(r"[-=]{3,}", following.strip()):
                    break
                body.append(rest)
            return body
    raise TableError(f"no section '{title}'")


def list_table(body):
    """Rows of the first list-table in a section, each a list of cell strings."""
    start = next((n for n, line in enumerate(body) if line.strip() == ".. list-table::"), None)
    if start is None:
        raise TableError("no list-table")
    rows = []
    cell = None
    for line in body[start + 1:]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
            cell = rows[-1]
        elif stripped.startswith("- "):
            if cell is None:
                raise TableError(f"cell outside a row: {line!r}")
            cell.append(stripped[2:])
        elif stripped == "-":
            cell.append("")
        elif cell is not None:
            cell[-1] = (cell[-1] + " " + stripped).strip()
        else:
            raise TableError(f"unparsed line: {line!r}")
    if not rows:
        raise TableError("empty list-table")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise TableError(f"row has {len(row)} cells, header {len(header)}: {row}")
    return header, rows[1:]


def index_value(expression, names):
    # Index arithmetic as the table writes it: 128s+8b+7 means 128*s + 8*b + 7.
    source = re.sub(r"(\d)\s*([a-z])", r"\1*\2", expression.strip())
    tree = ast.parse(source, mode="eval")

    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult)):
            left, right = value(node.left), value(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            return left * right
        raise TableError(f"unsupported index expression '{expression}'")

    return value(tree)


def split_items(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def expand_item(item, names):
    """Pin names of one item, in the order written (a range [7:0] gives bit 7 first)."""
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[([^\]:]+)(?::([^\]]+))?\])?", item)
    if not match:
        raise TableError(f"unparsed pin item '{item}'")
    name, first, last = match.groups()
    if first is None:
        return [name]
    first_index = index_value(first, names)
    if last is None:
        return [f"{name}[{first_index}]"]
    last_index = index_value(last, names)
    step = -1 if last_index < first_index else 1
    return [f"{name}[{bit}]" for bit in range(first_index, last_index + step, step)]


def expand_pins(text, names):
    loop = re.fullmatch(r"for\s+([a-z])\s*=\s*(\d+)\s+to\s+(\d+)\s*:\s*(.+)", text.strip())
    if not loop:
        pins = []
        for item in split_items(text):
            pins.extend(expand_item(item, names))
        return pins
    variable, low, high, body = loop.groups()
    pins = []
    for value in range(int(low), int(high) + 1):
        inner = dict(names)
        inner[variable] = value
        for item in split_items(body):
            pins.extend(expand_item(item, inner))
    return pins


def engine_ports(text):
    header, rows = list_table(section(text, "Engine ports"))
    columns = [cell.lower() for cell in header]
    try:
        port_column, width_column, clock_column = (columns.index(key) for key in ("port", "width", "clock"))
    except ValueError:
        raise TableError(f"Engine ports table lacks port, width or clock: {header}")
    ports = {}
    for row in rows:
        names = [name.strip() for name in row[port_column].split(",")]
        widths = [width.strip() for width in row[width_column].split(",")]
        if len(widths) == 1:
            widths = widths * len(names)
        if len(widths) != len(names):
            raise TableError(f"names and widths differ in {row}")
        for name, width in zip(names, widths):
            ports[name] = (int(width), row[clock_column].strip())
    return ports


def hub_order(text):
    header, rows = list_table(section(text, "Hub interface table"))
    if [cell.lower() for cell in header][:3] != ["position", "group", "pins, west to east"]:
        raise TableError(f"unexpected hub table header {header}")
    templates = {}
    order = []
    expected_position = 1
    for position_text, group_text, pins_text in rows:
        positions = re.fullmatch(r"(\d+)(?:\s+to\s+(\d+))?", position_text.strip())
        if not positions:
            raise TableError(f"unparsed position '{position_text}'")
        first_position = int(positions.group(1))
        last_position = int(positions.group(2) or first_position)
        if first_position != expected_position:
            raise TableError(f"position {first_position} follows {expected_position - 1}")
        expected_position = last_position + 1

        byte_group = re.fullmatch(r"byte\s+b\s*=\s*(\d+)\s+to\s+(\d+)", group_text.strip())
        if byte_group:
            low, high = int(byte_group.group(1)), int(byte_group.group(2))
            if high - low != last_position - first_position:
                raise TableError(f"positions {position_text} and bytes {group_text} differ in count")
            reuse = re.fullmatch(r"as for bytes\s+(\d+)\s+to\s+(\d+)", pins_text.strip())
            template = templates.get(reuse.groups()) if reuse else pins_text
            if template is None:
                raise TableError(f"'{pins_text}' names no earlier group")
            templates[(str(low), str(high))] = template
            for byte in range(low, high + 1):
                order.extend(expand_pins(template, {"b": byte}))
        elif last_position == first_position:
            order.extend(expand_pins(pins_text, {}))
        else:
            raise TableError(f"unparsed group '{group_text}'")
    return order


def check(order, ports):
    seen = set()
    for pin in order:
        if pin in seen:
            raise TableError(f"{pin} appears twice")
        seen.add(pin)
    for name, (width, clock) in ports.items():
        if not (name.startswith("fab_") or name == "clk"):
            continue
        bits = {pin for pin in order if pin == name or pin.startswith(name + "[")}
        if name in seen:
            continue
        if len(bits) != width:
            raise TableError(f"{name} has {len(bits)} of its {width} bits in the hub order")
    for pin in order:
        base = pin.split("[")[0]
        if base not in ports:
            raise TableError(f"{pin} is not an engine port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("interface", help="the interface document (reStructuredText)")
    parser.add_argument("-o", "--output", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    with open(arguments.interface, encoding="utf-8") as handle:
        text = handle.read()
    try:
        ports = engine_ports(text)
        order = hub_order(text)
        check(order, ports)
    except TableError as error:
        sys.exit(f"pin_order: {arguments.interface}: {error}")

    # A bare bus name stands for all its bits, most significant first, which
    # the pin script takes from the netlist because the table gives no range.
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("# Generated by flow/pin_order.py from the hub interface table of the\n")
        handle.write("# interface document. Do not edit.\n")
        handle.write("set hub_pin_order {\n")
        for pin in order:
            handle.write(f"  {pin}\n")
        handle.write("}\n")
    print(f"pin_order: {len(order)} entries written to {arguments.output}")


if __name__ == "__main__":
    main()
