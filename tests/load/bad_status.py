#!/usr/bin/env python3
"""Write a copy of a vector file whose first record expects another status.

The first line that is not a comment holds the record count; the next one is record 0, whose last
two hex digits are its expected output status. The copy inverts bit 0 of that status.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_status.py VECTORS COPY")
    lines = open(sys.argv[1]).read().splitlines()
    data = [i for i, line in enumerate(lines) if line.strip() and not line.lstrip().startswith("//")]
    if len(data) < 2:
        sys.exit(f"{sys.argv[1]}: no record 0")
    index = data[1]
    record = lines[index].strip()
    try:
        int(record, 16)
    except ValueError:
        sys.exit(f"{sys.argv[1]}: record 0 is not hex")
    last = int(record[-1], 16) ^ 1
    lines[index] = record[:-1] + f"{last:x}"
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
