#!/usr/bin/env python3
import argparse
import hashlib
import os
import re


def section(path, name):
    blocks = open(path).read().split("\n\n")
    chosen = []
    current = None
    for block in blocks:
        first = block.strip().splitlines()[0] if block.strip() else ""
        header = re.fullmatch(r"# ([a-z][a-z ]*)", first)
        if header:
            current = header.group(1)
        if current == name:
            chosen.append(block)
    if not chosen:
        raise SystemExit(f"{path} has no section '{name}'")
    return "\n\n".join(chosen)


def main():
    parser = argparse.ArgumentParser(description="Writes a hash of a stage's inputs, only when it changes.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--section", action="append", default=[], help="FILE:NAME of a settings file")
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as data:
            digest.update(hashlib.sha256(data.read()).digest())
    for item in args.section:
        path, name = item.split(":", 1)
        digest.update(item.encode() + b"\0" + section(path, name).encode())
    for text in args.text:
        digest.update(text.encode() + b"\0")

    value = digest.hexdigest() + "\n"
    if os.path.exists(args.stamp) and open(args.stamp).read() == value:
        return
    with open(args.stamp, "w") as out:
        out.write(value)


if __name__ == "__main__":
    main()
