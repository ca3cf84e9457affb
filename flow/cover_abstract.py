#!/usr/bin/env python3
import argparse
import os
import re
import sys


def cover(text, layers):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("no SIZE in the abstract")
    width, height = size.groups()
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    if not match:
        sys.exit("no OBS section in the abstract")
    indent = match.group(1)

    # obstruction shapes by layer, in the order written
    kept = []
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in layers:
                kept.append(line)
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                sys.exit(f"obstruction shape before any layer: {line.strip()}")
            if layer not in layers:
                kept.append(line)
        else:
            sys.exit(f"unread line in the obstructions: {line.strip()}")

    covers = []
    for name in layers:
        covers.append(f"{indent}  LAYER {name} ;")
        covers.append(f"{indent}    RECT 0 0 {width} {height} ;")
    section = f"{indent}OBS\n" + "\n".join(covers + kept) + f"\n{indent}END\n"
    return text[:match.start()] + section + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Replaces an abstract's obstructions on some layers by its whole outline.")
    parser.add_argument("--layers", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    covered = cover(text, args.layers.split())
    scratch = args.lef + ".part"
    with open(scratch, "w") as out:
        out.write(covered)
    os.replace(scratch, args.lef)
    print(f"{args.lef}: {args.layers} covered over the whole outline")


if __name__ == "__main__":
    main()
