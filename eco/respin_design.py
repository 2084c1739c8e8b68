#!/usr/bin/env python3
"""Writes a respin design JSON: a base design JSON whose RTL and bench files are taken from the patched copy."""

import argparse
import json
import re
from pathlib import Path


def deleted_files(patches):
    deleted = set()
    for patch in patches:
        deleted.update(re.findall(r"^--- a/(\S+)\n\+\+\+ /dev/null$", Path(patch).read_text(), re.M))
    return deleted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="base design JSON")
    parser.add_argument("copy", type=Path, help="folder of the patched copy")
    parser.add_argument("patches", nargs="*", help="the patches applied to the copy")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    deleted = deleted_files(arguments.patches)

    def moved(files):
        kept = []
        for name in files:
            if name in deleted:
                continue
            path = arguments.copy / name
            if not path.is_file():
                raise SystemExit(f"respin_design: {path} is missing from the copy")
            kept.append(str(path))
        return kept

    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
