#!/usr/bin/env python3
"""Rewrites a DEF so that every routed net but the listed ones becomes a special net with its wires as fixed shapes."""

import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


def lef_layers(paths):
    """Default width and the vias' layers from LEF files, in DEF units of the design."""
    widths = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, flags=re.M)
                if width:
                    widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, flags=re.M)
    return widths, vias


def def_vias(text):
    """Layers of the vias that the DEF defines."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, flags=re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, flags=re.S)
            if not match:
                continue
            name, body = match.groups()
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                vias[name] = list(layers.groups())
            else:
                vias[name] = list(dict.fromkeys(re.findall(r"\+\s*RECT\s+(\S+)", body)))
    return vias


def shapes(name, wiring, widths, vias, units):
    """Wires of a regular net as (layer, x1, y1, x2, y2) boxes and vias as (via, x, y)."""
    boxes = []
    placed = []
    tokens = re.findall(r"\S+", wiring.replace("(", " ( ").replace(")", " ) "))
    index = 0
    layer = None
    point = None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            if token not in widths:
                raise DefError(f"{name}: unknown routing layer {token}")
            layer = token
            point = None
            expect_layer = False
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{name}: bad point {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            half = round(widths[layer] * units / 2)
            extension = int(values[2]) if len(values) == 3 else half
            if point is not None:
                x0, y0, extension0 = point
                if x0 != x and y0 != y:
                    raise DefError(f"{name}: diagonal wire")
                if y0 == y and x0 != x:
                    low, high = ((x0, extension0), (x, extension)) if x0 < x else ((x, extension), (x0, extension0))
                    boxes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif x0 == x and y0 != y:
                    low, high = ((y0, extension0), (y, extension)) if y0 < y else ((y, extension), (y0, extension0))
                    boxes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
            point = (x, y, extension)
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise DefError(f"{name}: bad RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            boxes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        # The tree's rules keep the default widths, so a taper changes nothing.
        if token == "TAPER":
            index += 1
            continue
        if token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
            raise DefError(f"{name}: {token} is not handled")
        if token not in vias:
            raise DefError(f"{name}: unknown via {token}")
        if point is None:
            raise DefError(f"{name}: via {token} without a point")
        routing = [layer_name for layer_name in vias[token] if layer_name in widths]
        if layer not in routing or len(routing) != 2:
            raise DefError(f"{name}: via {token} does not join {layer}")
        placed.append((token, routing[0], point[0], point[1]))
        layer = routing[1] if routing[0] == layer else routing[0]
        point = (point[0], point[1], round(widths[layer] * units / 2))
        index += 1
    return boxes, placed


def paths_of(wiring):
    """The wiring's paths, each as its text after ROUTED or NEW."""
    return [path.strip() for path in re.split(r"\bNEW\b", wiring) if path.strip()]


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))


def trim(name, wiring, lost, pins, widths, vias, units):
    """The wiring less the vias onto the lost pins and every stub left open by them.

    The wiring is cut into pieces: single wire segments, split wherever
    another piece ends or a via stands on them, vias and patches. The vias
    onto lost pins go first. Then a segment goes while one of its ends
    touches no other segment or via on its layer and no shape of a pin that
    the net keeps, a via while one of its two layers touches none, and a
    patch while its point touches none (a patch counts for nothing else). What is left is written one piece a
    path, at the coordinates and end extensions of the wiring.
    """
    pieces = []
    for path in paths_of(wiring):
        tokens = re.findall(r"\S+", path.replace("(", " ( ").replace(")", " ) "))
        layer = tokens[0]
        if layer not in widths:
            raise DefError(f"{name}: unknown routing layer {layer}")
        point = None
        extension = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    raise DefError(f"{name}: bad point {values}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_extension = values[2] if len(values) == 3 else None
                if point is not None and (x, y) != point:
                    if x != point[0] and y != point[1]:
                        raise DefError(f"{name}: diagonal wire")
                    pieces.append({"kind": "segment", "layer": layer, "ends": [(point, extension), ((x, y), new_extension)]})
                point = (x, y)
                extension = new_extension
                index = close + 1
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{name}: bad RECT")
                pieces.append({"kind": "patch", "layer": layer, "point": point,
                               "box": " ".join(tokens[index + 2:index + 6])})
                index += 7
            elif token == "TAPER":
                index += 1
            elif token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                raise DefError(f"{name}: {token} is not handled")
            else:
                if token not in vias:
                    raise DefError(f"{name}: unknown via {token}")
                if point is None:
                    raise DefError(f"{name}: via {token} without a point")
                routing = [layer_name for layer_name in vias[token] if layer_name in widths]
                if layer not in routing or len(routing) != 2:
                    raise DefError(f"{name}: via {token} does not join {layer}")
                pieces.append({"kind": "via", "name": token, "layer": layer, "layers": routing, "point": point})
                layer = routing[1] if routing[0] == layer else routing[0]
                extension = None
                index += 1

    # Split the segments wherever another piece ends or a via stands
    stops = {}
    for piece in pieces:
        if piece["kind"] == "segment":
            for point, _ in piece["ends"]:
                stops.setdefault(piece["layer"], set()).add(point)
        elif piece["kind"] == "via":
            for layer_name in piece["layers"]:
                stops.setdefault(layer_name, set()).add(piece["point"])
    split = []
    for piece in pieces:
        if piece["kind"] != "segment":
            split.append(piece)
            continue
        (start, start_extension), (end, end_extension) = piece["ends"]
        inner = sorted((point for point in stops.get(piece["layer"], ())
                        if point not in (start, end) and on_segment(point, start, end)),
                       key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        chain = [(start, start_extension)] + [(point, None) for point in inner] + [(end, end_extension)]
        for first, second in zip(chain, chain[1:]):
            split.append({"kind": "segment", "layer": piece["layer"], "ends": [first, second]})
    pieces = split

    alive = [not (piece["kind"] == "via" and piece["layers"][0] == "M1" and piece["point"] in lost)
             for piece in pieces]

    def touches(layer, point, skip):
        if any(pin_layer == layer and x0 <= point[0] <= x1 and y0 <= point[1] <= y1
               for pin_layer, x0, y0, x1, y1 in pins):
            return True
        for index, piece in enumerate(pieces):
            if index == skip or not alive[index]:
                continue
            if piece["kind"] == "segment" and piece["layer"] == layer \
                    and on_segment(point, piece["ends"][0][0], piece["ends"][1][0]):
                return True
            if piece["kind"] == "via" and piece["point"] == point and layer in piece["layers"]:
                return True
        return False

    changed = True
    while changed:
        changed = False
        for index, piece in enumerate(pieces):
            if not alive[index]:
                continue
            if piece["kind"] == "segment":
                ends = [(piece["layer"], point) for point, _ in piece["ends"]]
            elif piece["kind"] == "via":
                ends = [(layer_name, piece["point"]) for layer_name in piece["layers"]]
            else:
                ends = [(piece["layer"], piece["point"])]
            if not all(touches(layer, point, index) for layer, point in ends):
                alive[index] = False
                changed = True

    def point_text(point, extension):
        return f"( {point[0]} {point[1]}{'' if extension is None else ' ' + extension} )"

    kept = []
    for piece, keep in zip(pieces, alive):
        if not keep:
            continue
        if piece["kind"] == "segment":
            kept.append(f"{piece['layer']} " + " ".join(point_text(*end) for end in piece["ends"]))
        elif piece["kind"] == "via":
            kept.append(f"{piece['layer']} {point_text(piece['point'], None)} {piece['name']}")
        else:
            kept.append(f"{piece['layer']} {point_text(piece['point'], None)} RECT ( {piece['box']} )")
    return kept, alive.count(False)


def special_wiring(boxes, placed):
    """Boxes as truncated stripes, so that the router reads them exactly as drawn."""
    paths = []
    for layer, x1, y1, x2, y2 in boxes:
        if x2 <= x1 or y2 <= y1:
            continue
        # The shorter side is the width, so that no wide-wire rule applies.
        horizontal = (y2 - y1) % 2 == 0 and ((x2 - x1) >= (y2 - y1) or (x2 - x1) % 2)
        if horizontal:
            middle = (y1 + y2) // 2
            paths.append(f"{layer} {y2 - y1} + SHAPE STRIPE ( {x1} {middle} ) ( {x2} {middle} )")
        elif (x2 - x1) % 2 == 0:
            middle = (x1 + x2) // 2
            paths.append(f"{layer} {x2 - x1} + SHAPE STRIPE ( {middle} {y1} ) ( {middle} {y2} )")
        else:
            raise DefError(f"box {layer} ( {x1} {y1} ) ( {x2} {y2} ) is odd in both directions")
    for via, bottom, x, y in placed:
        paths.append(f"{bottom} 0 ( {x} {y} ) {via}")
    if not paths:
        return ""
    return "\n  + ROUTED " + "\n    NEW ".join(paths)


def hold(text, routed, lost, pins, widths, vias):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    nets = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS\n", text, flags=re.M | re.S)
    if not nets:
        raise DefError("no NETS section")
    kept = []
    held = []
    trimmed = []
    for statement in re.findall(r"^\s*-\s.*?;\s*$", nets.group(2), flags=re.M | re.S):
        name = statement.split()[1]
        if name in routed:
            kept.append(statement.strip())
            continue
        head, _, wiring = statement.partition("+ ROUTED")
        if not wiring:
            head = statement.rstrip().rstrip(";")
        wiring = wiring.rstrip().rstrip(";")
        if name in lost:
            if not wiring:
                raise DefError(f"{name}: a net to trim has no wires")
            paths, removed = trim(name, wiring, lost[name], pins.get(name, []), widths, vias, units)
            wiring = " NEW ".join(paths)
            trimmed.append((head.strip() + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;", removed))
        head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head)
        boxes, placed = shapes(name, wiring, widths, vias, units) if wiring else ([], [])
        held.append(head.strip() + special_wiring(boxes, placed) + "\n ;")
    missing = set(lost) - {statement.split()[1] for statement, _ in trimmed}
    if missing:
        raise DefError(f"nets to trim are missing: {' '.join(sorted(missing))}")
    missing = routed - {statement.split()[1] for statement in kept}
    if missing:
        raise DefError(f"nets to route are missing: {' '.join(sorted(missing))}")

    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():]
    special = re.search(r"^SPECIALNETS\s+(\d+)\s*;\n(.*?)^END SPECIALNETS\n", text, flags=re.M | re.S)
    if not special:
        raise DefError("no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    return (text[:special.start()] + f"SPECIALNETS {count} ;\n" + special.group(2) + "\n".join(held)
            + "\nEND SPECIALNETS\n" + text[special.end():]), len(held), trimmed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("nets", help="file of the nets left to route, one a line")
    parser.add_argument("def_out")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--trim", help="nets that lost pins: 'lost NET X Y' for the via onto each lost pin, "
                        "'pin NET LAYER X0 Y0 X1 Y1' for each shape of a pin that the net keeps")
    parser.add_argument("--trimmed", help="DEF NETS entries of the trimmed nets, written here")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.def_in).read_text()
        routed = set(Path(arguments.nets).read_text().split())
        lost = {}
        pins = {}
        if arguments.trim:
            for line in Path(arguments.trim).read_text().splitlines():
                fields = line.split()
                if fields[0] == "lost" and len(fields) == 4:
                    lost.setdefault(fields[1], set()).add((int(fields[2]), int(fields[3])))
                elif fields[0] == "pin" and len(fields) == 7:
                    pins.setdefault(fields[1], []).append((fields[2], *(int(value) for value in fields[3:])))
                else:
                    raise DefError(f"{arguments.trim}: unparsed line: {line}")
        widths, vias = lef_layers(arguments.lef)
        vias.update(def_vias(text))
        result, held, trimmed = hold(text, routed, lost, pins, widths, vias)
    except (DefError, OSError, ValueError) as error:
        print(f"hold_nets: {error}", file=sys.stderr)
        return 1
    Path(arguments.def_out).write_text(result)
    if arguments.trimmed:
        Path(arguments.trimmed).write_text(f"NETS {len(trimmed)} ;\n" + "\n".join(entry for entry, _ in trimmed)
                                           + "\nEND NETS\n")
    for entry, removed in trimmed:
        print(f"hold_nets: {entry.split()[1]} trimmed, {removed} wire pieces removed")
    print(f"hold_nets: {held} nets held as special nets, {len(routed)} left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
