#!/usr/bin/env python3
"""Write the frozen table's list of removed cells into an ECO sign-off file.

The ECO stage writes the cells that it removed, one database name a line
(build/eco1/eepp/5_func_place_removed.txt). The sign-off command prints a
cell's name with '.' for the hierarchy's '/', and its frozen table takes
names as it prints them. The list goes between the two marker lines of
the configuration, which stay; the rest of the file is left as it is.
"""

import argparse
import sys

BEGIN = "# BEGIN removed cells, written by scripts/eco_except.py"
END = "# END removed cells"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="file of removed cell names from the ECO stage")
    parser.add_argument("config", help="sign-off configuration to update")
    args = parser.parse_args()

    with open(args.removed) as stream:
        names = sorted(line.strip() for line in stream if line.strip())
    if not names:
        print(f"{args.removed}: no removed cells", file=sys.stderr)
        return 1

    with open(args.config) as stream:
        lines = stream.read().split("\n")
    try:
        first = lines.index(BEGIN)
        last = lines.index(END)
    except ValueError:
        print(f"{args.config}: marker lines not found", file=sys.stderr)
        return 1
    if last < first:
        print(f"{args.config}: marker lines out of order", file=sys.stderr)
        return 1

    block = ["except = ["]
    block += [f'  "{name.replace("/", ".")}",' for name in names]
    block += ["]"]
    lines[first + 1:last] = block
    with open(args.config, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{args.config}: {len(names)} removed cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
