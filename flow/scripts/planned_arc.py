#!/usr/bin/env python3
"""Give an output pin of a block's Liberty view the timing arcs of another pin.

planned_arc.py LIBERTY PIN MODEL_PIN

The base slice drives stat_ptr_err from a tie cell, so write_timing_model
gives that pin no arc, and the engine would never time the nets that the
respin drives from a flop in the slice. The base slice's views therefore
give stat_ptr_err the arcs of stat_meta_err, the registered output beside
it. The file is rewritten in place.
"""

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def pin_group(text, name):
    matches = list(re.finditer(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} pin groups named {name}")
    start = matches[0].start()
    return start, group_end(text, start)


def timing_groups(text):
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        groups.append(text[match.start():group_end(text, match.start())])
    return groups


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: planned_arc.py LIBERTY PIN MODEL_PIN")
    path, pin, model_pin = sys.argv[1:]
    text = open(path).read()

    model_start, model_end = pin_group(text, model_pin)
    model = text[model_start:model_end]
    if not re.search(r"direction\s*:\s*output\s*;", model):
        sys.exit(f"planned_arc: {model_pin} is not an output in {path}")
    arcs = timing_groups(model)
    if not arcs or not all(re.search(r'related_pin\s*:\s*"?clk"?\s*;', arc) for arc in arcs):
        sys.exit(f"planned_arc: {model_pin} has {len(arcs)} arcs in {path}, expected arcs from clk only")

    start, end = pin_group(text, pin)
    group = text[start:end]
    if not re.search(r"direction\s*:\s*output\s*;", group):
        sys.exit(f"planned_arc: {pin} is not an output in {path}")
    if timing_groups(group):
        sys.exit(f"planned_arc: {pin} already has timing arcs in {path}")

    # Indent the copies as the pin's own attributes are indented
    indent = re.search(r"\n([ \t]*)direction", group).group(1)
    model_indent = re.search(r"\n([ \t]*)timing\s*\(", model).group(1)
    copies = []
    for arc in arcs:
        lines = arc.split("\n")
        copies.append("\n".join([indent + lines[0]] + [
            indent + line[len(model_indent):] if line.startswith(model_indent) else line for line in lines[1:]]))
    closing = re.search(r"\n([ \t]*)\}\s*$", group)
    body = group[:closing.start()].rstrip() + "\n" + "\n".join(copies) + "\n" + closing.group(1) + "}"
    text = text[:start] + body + text[end:]
    with open(path, "w") as stream:
        stream.write(text)
    print(f"planned_arc: {pin} takes {len(arcs)} arcs of {model_pin} in {path}")


if __name__ == "__main__":
    main()
